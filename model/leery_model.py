#==============================================================================
# leery_model.py
# Bit-accurate reference model of the aligner
#==============================================================================

import math

#------------------------------------------------------------------------------
# Constants
#------------------------------------------------------------------------------

CARRIERS         = 4
EB_WORDS         = 64
DL_INSTANTS      = 512
POINTER_SPACE    = 1024
DELAY_CAP        = 400
PHASE_BITS       = 24
SINCOS_BITS      = 12
SINCOS_AMPLITUDE = 2047
REF_TIME_BITS    = 24


#------------------------------------------------------------------------------
# Integer helpers
#------------------------------------------------------------------------------

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


#------------------------------------------------------------------------------
# Sine and cosine
#------------------------------------------------------------------------------

def sincos(index):
    # Half-LSB angle offset keeps every entry away from a zero crossing.
    theta = 2.0 * math.pi * (index + 0.5) / (1 << SINCOS_BITS)
    cosine = round_half_away(SINCOS_AMPLITUDE * math.cos(theta))
    sine = round_half_away(SINCOS_AMPLITUDE * math.sin(theta))
    return cosine, sine


def sincos_table():
    return [sincos(index) for index in range(1 << SINCOS_BITS)]


#------------------------------------------------------------------------------
# Instants and derotation
#------------------------------------------------------------------------------

def pair_words(word0, word1):
    return (wrap(word1, 64) << 64) | wrap(word0, 64)


def split_antennas(instant):
    antennas = []
    for antenna in range(4):
        field = instant >> (32 * antenna)
        antennas.append((to_signed(field, 16), to_signed(field >> 16, 16)))
    return antennas


def join_antennas(antennas):
    instant = 0
    for antenna, (i_value, q_value) in enumerate(antennas):
        field = (wrap(q_value, 16) << 16) | wrap(i_value, 16)
        instant |= field << (32 * antenna)
    return instant


def derotate_sample(i_value, q_value, cosine, sine):
    sum_i = i_value * cosine + q_value * sine
    sum_q = q_value * cosine - i_value * sine
    out_i = saturate((sum_i + 1024) >> 11, 16)
    out_q = saturate((sum_q + 1024) >> 11, 16)
    return out_i, out_q


def derotate(instant, phase, table=None):
    index = wrap(phase, PHASE_BITS) >> (PHASE_BITS - SINCOS_BITS)
    cosine, sine = table[index] if table else sincos(index)
    antennas = [derotate_sample(i, q, cosine, sine) for i, q in split_antennas(instant)]
    return join_antennas(antennas)


class Nco:
    def __init__(self):
        self.phase = [0] * CARRIERS

    def flush(self, carrier):
        self.phase[carrier] = 0

    def grant(self, carrier, frequency_word):
        used = self.phase[carrier]
        self.phase[carrier] = wrap(used + frequency_word, PHASE_BITS)
        return used


#------------------------------------------------------------------------------
# Elastic buffer lane side
#------------------------------------------------------------------------------

class LaneWriter:
    """Word acceptance of one lane after a clear: wait for a marker, keep
    pairs whole, drop pairs while the buffer is full."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.synced = False
        self.phase = 0
        self.dropping = False
        self.overflow = False

    def offer(self, word, marker, space):
        """Returns True when the word is written. space is the number of free
        words that the lane side sees. A pair is taken only when both of its
        words fit, so word 1 is never refused."""
        if not self.synced:
            if not marker:
                return False
            self.synced = True
            self.phase = 0
        if self.phase == 0:
            self.dropping = space < 2
            if self.dropping:
                self.overflow = True
        written = not self.dropping
        self.phase ^= 1
        return written


def pair_stream(words):
    """Pairs written words (word, marker) into instants (data, marked)."""
    instants = []
    for index in range(0, len(words) - 1, 2):
        word0, marker0 = words[index]
        word1, _ = words[index + 1]
        instants.append((pair_words(word0, word1), bool(marker0)))
    return instants


#------------------------------------------------------------------------------
# Delay line and read eligibility
#------------------------------------------------------------------------------

class DelayLine:
    def __init__(self):
        self.flush()
        self.target = 0

    def flush(self):
        self.wp = 0
        self.rp = 0
        self.store = [None] * DL_INSTANTS
        self.marker_pointer = 0
        self.marker_valid = False
        self.applied = 0
        self.overflow = False
        self.marker_close = False
        self.started = False

    def occupancy(self):
        return (self.wp - self.rp) % POINTER_SPACE

    def write(self, data, marked):
        if self.occupancy() == DL_INSTANTS:
            self.overflow = True
            return False
        self.store[self.wp % DL_INSTANTS] = data
        if marked:
            if self.marker_valid:
                self.marker_close = True
            else:
                self.marker_pointer = self.wp
                self.marker_valid = True
            if not self.started:
                self.applied = self.target
                self.started = True
        self.wp = (self.wp + 1) % POINTER_SPACE
        return True

    def set_target(self, target):
        self.target = min(target, DELAY_CAP)

    def apply_at_symbol(self):
        if self.marker_valid and self.rp == self.marker_pointer:
            self.applied = self.target

    def eligible(self):
        self.apply_at_symbol()
        return self.occupancy() > self.applied

    def read(self):
        marked = self.marker_valid and self.rp == self.marker_pointer
        if marked:
            self.marker_valid = False
        data = self.store[self.rp % DL_INSTANTS]
        self.rp = (self.rp + 1) % POINTER_SPACE
        return data, marked


#------------------------------------------------------------------------------
# Timing loop and delay selection
#------------------------------------------------------------------------------

def marker_offset(arrival, ref_sym_time):
    difference = to_signed(arrival - ref_sym_time, REF_TIME_BITS)
    return saturate(difference, 20)


class TimingLoop:
    def __init__(self):
        self.clear()

    def clear(self):
        self.x = 0
        self.v = 0
        self.valid = False

    def state(self):
        return (self.x, self.v, self.valid)

    def restore(self, state):
        self.x, self.v, self.valid = state

    def marker(self, offset, kp, ki):
        target = offset << 8
        if not self.valid:
            self.x = target
            self.v = 0
            self.valid = True
            return
        error = saturate(target - self.x, 28)
        self.v = saturate(self.v + ((error * ki) >> 16), 28)
        self.x = saturate(self.x + self.v + ((error * kp) >> 16), 28)


def delay_calc(states, enabled, cap=DELAY_CAP):
    """states: (x, v, valid) per carrier. Returns (delays, reference, ref_valid)."""
    reference = None
    for carrier, (x, _, valid) in enumerate(states):
        if valid and enabled[carrier]:
            if reference is None or x > states[reference][0]:
                reference = carrier
    delays = []
    for carrier, (x, _, valid) in enumerate(states):
        if reference is None or not valid:
            delays.append(0)
        else:
            delays.append(max(0, min(cap, (states[reference][0] - x) >> 12)))
    return delays, reference, reference is not None


#------------------------------------------------------------------------------
# Frequency loop
#------------------------------------------------------------------------------

class FrequencyLoop:
    def __init__(self):
        self.clear()

    def clear(self):
        self.accumulator = 0

    def report(self, error, kf):
        product = to_signed(error, 16) * wrap(kf, 16)
        self.accumulator = saturate(self.accumulator + product, 32)

    def load(self, word):
        self.accumulator = to_signed(word, 24) << 8

    def frequency_word(self):
        return self.accumulator >> 8

    def register(self):
        return wrap(self.frequency_word(), 32)


#------------------------------------------------------------------------------
# Register map
#------------------------------------------------------------------------------

REGISTERS = {
    "ID":     (0x000, 0x4C43_0100),
    "CTRL":   (0x004, 0x0000_00F7),
    "STATUS": (0x008, 0x0000_0000),
    "TL_KP":  (0x010, 0x0000_2000),
    "TL_KI":  (0x014, 0x0000_0200),
    "FL_KF":  (0x018, 0x0000_0100),
}

CTRL_TL_ENABLE  = 1 << 0
CTRL_AUTO_DELAY = 1 << 1
CTRL_FL_ENABLE  = 1 << 2


def delay_register(carrier):
    return 0x020 + 4 * carrier


def delay_applied_register(carrier):
    return 0x030 + 4 * carrier


def arrival_register(carrier):
    return 0x040 + 4 * carrier


def freq_register(carrier):
    return 0x050 + 4 * carrier


#------------------------------------------------------------------------------
# Carrier read path at transaction level
#------------------------------------------------------------------------------

class ReadPath:
    """Delay lines, round-robin reads and derotation, one grant per step."""

    def __init__(self, frequency_words=None):
        self.lines = [DelayLine() for _ in range(CARRIERS)]
        self.nco = Nco()
        self.frequency_words = list(frequency_words or [0] * CARRIERS)
        self.enabled = [True] * CARRIERS
        self.last = CARRIERS - 1
        self.table = sincos_table()

    def flush(self, carrier):
        self.lines[carrier].flush()
        self.nco.flush(carrier)
        self.frequency_words[carrier] = 0

    def write(self, carrier, data, marked):
        return self.lines[carrier].write(data, marked)

    def grant(self):
        for step in range(1, CARRIERS + 1):
            carrier = (self.last + step) % CARRIERS
            if self.enabled[carrier] and self.lines[carrier].eligible():
                self.last = carrier
                data, marked = self.lines[carrier].read()
                phase = self.nco.grant(carrier, self.frequency_words[carrier])
                return carrier, derotate(data, phase, self.table), marked
        return None
