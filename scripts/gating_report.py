#!/usr/bin/env python3
#==============================================================================
# gating_report.py
# Clock-gated share of the flip-flops by domain
#==============================================================================
"""Report clock gating by domain from a flat gate-level netlist.

Every flip-flop's clock pin is traced back through buffers, inverters and
clock gates to a clock port. Register bits are grouped by name, and a group
of at least --min-bits bits qualifies when one of its bits is not behind a
clock gate and its own output reaches its D pin through the combinational
logic (a hold or feedback path; the scan input is not followed). Every
qualifying group must match an entry of the exceptions file, and every entry
must match at least one qualifying group.

Exit status: 0 on a pass, 1 on a miss or on any input that cannot be read or
traced in full.
"""

import argparse
import collections
import gzip
import os
import re
import sys

CLOCKS = ["core_clk", "ctl_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
LIBRARY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeregfile_64x64", "fakeram_256x128"]


class ReadError(Exception):
    pass


#==============================================================================
# Liberty
#==============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_roles = {}
        self.flop = False
        self.latch = False
        self.gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.flop:
            return "flop"
        if self.latch or self.clock_pins:
            return "boundary"
        return "logic"

    def passes_clock(self):
        """Input pin of a one-input buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = re.sub(r"[\s()]", "", self.functions.get(self.outputs[0], ""))
        if function in (source, "!" + source, source + "'"):
            return source
        return None


LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|pg_pin)\s*\(\s*\"?([^)\"\s]+)\"?\s*\)"
    r"|\b(direction|function)\s*:\s*\"?([^;\"]*)\"?\s*;"
    r"|\b(clock)\s*:\s*true\b"
    r"|\b(clock_gating_integrated_cell)\s*:"
    r"|\b(clock_gate_(?:clock|enable|test|out)_pin)\s*:\s*true\b"
    r"|\b(ff|latch)\s*\(")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value, clock, gating, role, state = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                # bit pins inside a bus take the bus's direction
                if group == "pin" and pin is not None and name.startswith(pin[4:] + "["):
                    continue
                pin = ("bus:" + name) if group == "bus" else name
            elif group == "pg_pin":
                pin = None
            elif attribute == "direction" and pin is not None:
                cell.pins[pin.replace("bus:", "")] = value.strip()
            elif attribute == "function" and pin is not None:
                cell.functions[pin.replace("bus:", "")] = value.strip()
            elif clock and pin is not None:
                cell.clock_pins.add(pin.replace("bus:", ""))
            elif gating:
                cell.gate = True
            elif role and pin is not None:
                cell.gate_roles[role] = pin
            elif state == "ff":
                cell.flop = True
            elif state == "latch":
                cell.latch = True
    if not cells:
        raise ReadError("no cell in the Liberty files")
    return cells


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    stamps = {"SEQ": "220123", "INVBUF": "220122"}
    paths = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            stamp = stamps.get(group, "211120")
            name = f"asap7sc7p5t_{group}_{threshold}_SS_nldm_{stamp}.lib"
            if group != "SEQ":
                name += ".gz"
            paths.append(os.path.join(folder, name))
    paths += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    return paths


#==============================================================================
# Netlist
#==============================================================================
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
VERILOG_TOKEN = re.compile(
    r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = {}


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            break
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Expression:
    """Bits of a connection, most significant first."""

    def __init__(self, netlist, tokens, where):
        self.netlist = netlist
        self.tokens = tokens
        self.index = 0
        self.where = where

    def fail(self, text):
        raise ReadError(f"{self.where}: {text} in '{' '.join(self.tokens)}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'}")
        self.index += 1
        return token

    def parse(self):
        bits = self.term()
        if self.peek() is not None:
            self.fail("unparsed tail")
        return bits

    def term(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.term()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(3).replace("_", "")
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return ["1'b" + digit for digit in digits]
        if not re.fullmatch(IDENTIFIER, token):
            self.fail(f"unexpected '{token}'")
        name = clean_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.netlist.vectors:
            high, low = self.netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_netlist(path):
    with open_text(path) as handle:
        text = strip_verilog(handle.read())
    modules = re.findall(r"\bmodule\b", text)
    ends = re.findall(r"\bendmodule\b", text)
    if len(modules) != 1 or len(ends) != 1:
        raise ReadError(f"{path}: {len(modules)} modules and {len(ends)} ends, a flat netlist has one of each")
    body = text[text.index("module"):text.rindex("endmodule")]
    header, body = body.split(";", 1)

    netlist = Netlist()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = tokens_of(statement)
        keyword = words[0]
        where = f"{path}: '{statement[:60]}'"
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            rest = words[1:]
            span = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise ReadError(f"{where}: unparsed range")
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [clean_name(word) for word in rest if word != ","]:
                if span:
                    netlist.vectors[name] = span
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                raise ReadError(f"{where}: unparsed assignment")
            target = Expression(netlist, tokens_of(match.group(1)), where).parse()
            source = Expression(netlist, tokens_of(match.group(2)), where).parse()
            if len(target) != len(source):
                raise ReadError(f"{where}: assignment of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                netlist.aliases[left] = right
            continue
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise ReadError(f"{where}: unparsed statement")
        master, name, connections = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", connections):
            start = pin_match.end()
            depth = 1
            position = start
            while depth:
                if position >= len(connections):
                    raise ReadError(f"{where}: unbalanced pin {pin_match.group(1)}")
                depth += {"(": 1, ")": -1}.get(connections[position], 0)
                position += 1
            inner = connections[start:position - 1].strip()
            pins[pin_match.group(1)] = (
                Expression(netlist, tokens_of(inner), where).parse() if inner else [])
        leftover = re.sub(r"\.(\w+)\s*\((?:[^()]|\([^()]*\))*\)", "", connections)
        if leftover.replace(",", "").strip():
            raise ReadError(f"{where}: connections by order are not read")
        netlist.instances.append((master, clean_name(name), pins))
    if not netlist.instances:
        raise ReadError(f"{path}: no instance")
    return netlist


#==============================================================================
# Design graph
#==============================================================================
Flop = collections.namedtuple("Flop", "name master clock data outputs")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.flops = []
        self.gates = []
        self.physical = 0
        self.build()

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise ReadError(f"assignment loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def build(self):
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers[bit] = ("port", port)
        for master, name, pins in self.netlist.instances:
            cell = self.cells.get(master)
            if cell is None:
                if not any(pins.values()):
                    self.physical += 1
                    continue
                raise ReadError(f"{name}: cell {master} is in no Liberty file read")
            for pin, bits in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ReadError(f"{name}: {master} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        bit = self.resolve(bit)
                        if bit.startswith("1'b"):
                            raise ReadError(f"{name}: output {pin} on a constant")
                        if bit in self.drivers:
                            raise ReadError(f"net {bit} has two drivers, {name} and {self.drivers[bit][1]}")
                        self.drivers[bit] = ("cell", name, master, pins)
            if cell.kind == "flop":
                self.flops.append(self.flop_of(cell, name, pins))
            elif cell.kind == "gate":
                self.gates.append((name, cell, pins))

    def port_bits(self, port):
        if port in self.netlist.vectors:
            high, low = self.netlist.vectors[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def flop_of(self, cell, name, pins):
        clocks = sorted(cell.clock_pins)
        if len(clocks) != 1 or "D" not in cell.pins:
            raise ReadError(f"{name}: {cell.name} has no single clock pin and D pin")
        clock = pins.get(clocks[0], [])
        data = pins.get("D", [])
        if len(clock) != 1 or len(data) != 1:
            raise ReadError(f"{name}: clock or D pin of {cell.name} unconnected")
        outputs = set()
        for pin in cell.outputs:
            outputs.update(self.resolve(bit) for bit in pins.get(pin, []))
        return Flop(name, cell.name, self.resolve(clock[0]), self.resolve(data[0]), outputs)

    #--------------------------------------------------------------------------
    # Clock tracing
    #--------------------------------------------------------------------------
    def trace_clock(self, net, memo):
        """Clock port and the clock gates passed, from a clock net."""
        path = []
        gates = []
        while True:
            if net in memo:
                port, behind = memo[net]
                gates += behind
                break
            path.append((net, len(gates)))
            driver = self.drivers.get(net)
            if driver is None:
                raise ReadError(f"clock net {net} has no driver")
            if driver[0] == "port":
                port = driver[1]
                break
            _, name, master, pins = driver
            cell = self.cells[master]
            if cell.kind == "gate":
                source = cell.gate_roles.get("clock_gate_clock_pin")
                gates.append(name)
            else:
                source = cell.passes_clock()
            if source is None:
                raise ReadError(f"clock net {net} is driven by {name} ({master}), "
                                "neither a buffer, an inverter nor a clock gate")
            bits = pins.get(source, [])
            if len(bits) != 1:
                raise ReadError(f"{name}: clock input {source} unconnected")
            net = self.resolve(bits[0])
            if len(path) > 10000:
                raise ReadError(f"clock path from {path[0][0]} does not end")
        for seen, count in path:
            memo[seen] = (port, gates[count:])
        return port, gates

    #--------------------------------------------------------------------------
    # Feedback
    #--------------------------------------------------------------------------
    def feeds_back(self, flop):
        """Whether the flop's own output reaches its D pin through logic."""
        if not flop.outputs:
            return False
        queue = collections.deque([flop.data])
        seen = {flop.data}
        while queue:
            net = queue.popleft()
            if net in flop.outputs:
                return True
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            _, name, master, pins = driver
            if self.cells[master].kind != "logic":
                continue
            for pin in self.cells[master].inputs:
                for bit in pins.get(pin, []):
                    bit = self.resolve(bit)
                    if bit not in seen and not bit.startswith("1'b"):
                        seen.add(bit)
                        queue.append(bit)
        return False


#==============================================================================
# Register groups and exceptions
#==============================================================================
def group_of(name):
    """Register name without the cell-kind tag and the bit index."""
    name = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return match.group(1) if match else name


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def read_exceptions(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 1)
            if len(words) < 2:
                raise ReadError(f"{path}:{number}: an entry needs a group pattern and a reason")
            entries.append((words[0], words[1], f"{path}:{number}"))
    return entries


#==============================================================================
# Report
#==============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate-level Verilog netlist (.v or .v.gz)")
    parser.add_argument("--exceptions", nargs="+",
                        default=[os.path.join(os.path.dirname(__file__), "gating_exceptions.txt")],
                        help="files of groups left ungated, a pattern and a reason a line")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the ASAP7 SS views)")
    parser.add_argument("--min-bits", type=int, default=8, help="smallest group that must be gated (8)")
    parser.add_argument("--clocks", nargs="+", default=CLOCKS, help="clock ports, in report order")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty or default_liberty())
        design = Design(read_netlist(args.netlist), cells)
        entries = [entry for path in args.exceptions for entry in read_exceptions(path)]

        memo = {}
        domains = collections.OrderedDict((clock, [0, 0, 0]) for clock in args.clocks)
        bits = collections.defaultdict(list)
        for flop in design.flops:
            port, gates = design.trace_clock(flop.clock, memo)
            if port not in domains:
                raise ReadError(f"{flop.name}: clock traces to {port}, not a clock port")
            domains[port][0] += 1
            domains[port][1] += 1 if gates else 0
            bits[group_of(flop.name)].append((flop, bool(gates)))
        for name, cell, pins in design.gates:
            source = cell.gate_roles.get("clock_gate_clock_pin")
            clock = pins.get(source, [])
            if len(clock) != 1:
                raise ReadError(f"{name}: clock pin of the gate unconnected")
            port, _ = design.trace_clock(design.resolve(clock[0]), memo)
            if port not in domains:
                raise ReadError(f"{name}: gate clock traces to {port}, not a clock port")
            domains[port][2] += 1
    except (OSError, ValueError, ReadError) as error:
        print(f"GATING REPORT ERROR {error}")
        return 1

    if not design.flops:
        print(f"GATING REPORT ERROR {args.netlist}: no flip-flop")
        return 1

    print(f"{'domain':10} {'flip-flops':>10} {'gated':>8} {'share':>8} {'gates':>6}")
    totals = [0, 0, 0]
    for clock, (count, gated, gates) in domains.items():
        share = 100.0 * gated / count if count else 0.0
        print(f"{clock:10} {count:10d} {gated:8d} {share:7.1f}% {gates:6d}")
        totals = [total + value for total, value in zip(totals, (count, gated, gates))]
    print(f"{'total':10} {totals[0]:10d} {totals[1]:8d} {100.0 * totals[1] / totals[0]:7.1f}% {totals[2]:6d}")
    if design.physical:
        print(f"left out: {design.physical} cells without connections and Liberty view")

    # Ungated groups that hold their value
    qualifying = {}
    for group, members in sorted(bits.items()):
        if len(members) < args.min_bits:
            continue
        ungated = [flop for flop, gated in members if not gated]
        if not ungated:
            continue
        holding = sum(1 for flop in ungated if design.feeds_back(flop))
        if holding:
            qualifying[group] = (len(members), len(ungated), holding)

    matched = collections.Counter()
    missing = []
    print()
    print(f"Ungated groups of {args.min_bits} or more bits with a hold or feedback path: {len(qualifying)}")
    print(f"{'group':44} {'bits':>5} {'ungated':>8} {'feedback':>8}  reason")
    for group, (count, ungated, holding) in qualifying.items():
        reason = None
        for pattern, text, number in entries:
            if pattern_regex(pattern).fullmatch(group):
                matched[number] += 1
                reason = reason or text
        if reason is None:
            missing.append(group)
            reason = "NOT LISTED"
        print(f"{group:44} {count:5d} {ungated:8d} {holding:8d}  {reason}")

    stale = [(pattern, place) for pattern, _, place in entries if not matched[place]]
    for pattern, place in stale:
        print(f"STALE {place}: {pattern} matches no ungated group that holds its value")

    ungated_bits = sum(ungated for _, ungated, _ in qualifying.values())
    if missing or stale:
        print(f"GATING REPORT FAIL {len(missing)} groups not listed, {len(stale)} stale entries, "
              f"{ungated_bits} ungated bits in qualifying groups")
        return 1
    print(f"GATING REPORT PASS {totals[1]} of {totals[0]} flip-flops gated "
          f"({100.0 * totals[1] / totals[0]:.1f}%) by {totals[2]} gates, "
          f"{len(qualifying)} groups listed as exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
