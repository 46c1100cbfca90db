..
   ==========================================================================
   fast_01_bench.rst
   Release 3.0 testbench at 0.8138 ns on release 1.1's RTL
   ==========================================================================

======================================
Release 3.0: testbench at 0.8138 ns
======================================

1 Throughput floor
==================

The testbench of release 3.0 is release 1.1's with one patch,
``fast/tb.patch``, which make applies to the copy after the ECO 1 patches.
It replaces the workload run's fixed floor of 4,369 by the load of four
lanes at 245.76 MHz for the run's core period, rounded to the nearest
instant (Leery-CATA block specification, section 17.2). That load is 4,915.2
instants per 10,000 core cycles for each nanosecond of the period, so the
floor is 4,369 at 0.8889 ns (4,369.1) and 4,000 at 0.8138 ns (3,999.99).
The diff holds the floor and its two uses in the workload run, and nothing
else. The RTL is release 1.1's, since release 3.0 has no RTL patch.

The floor is taken from the nominal lane rate, not from the testbench's lane
period of 4.068 ns (245.82 MHz). At 4.068 ns the offered load is 4,370.2 and
4,001.0, which round to 4,370 and 4,001. The formula of row F1 of the
Leery-CATA design review is written with 4.068 ns, but its floors are those
of the nominal rate, and a floor of 4,001 fails the workload run of a design
that loses no instant (run V5).

2 Runs
======

The runs are listed below. Each simulator target made its copy in
``build/fast/tb/src`` from the RTL, the testbench and the ECO 1 patches of
commit ``23831a5`` (unchanged since ``3208b3e``), with ``fast/tb.patch`` of
the working tree applied. The 14 runs of a set are the twelve that sign-off
runs, ``core_stop_held`` and ``core_stop_released``, at the default seed.

=====  ===================================  ===========  =========================================
Run    Simulator and runs                   Core period  Result
=====  ===================================  ===========  =========================================
V1     Verilator, 14 runs                   0.8138 ns    13 pass, ``stalls`` fails
P1     four-state simulator, 14 runs        0.8138 ns    13 pass, ``stalls`` fails
V2     Verilator, ``DEROT_LANES`` = 2,      0.8138 ns    ``workload`` passes, ``stalls`` fails
       ``workload`` and ``stalls``
P2     four-state simulator, as V2          0.8138 ns    ``workload`` passes, ``stalls`` fails
V3     Verilator, 14 runs                   0.8889 ns    all pass
P3     four-state simulator, 14 runs        0.8889 ns    all pass
V4     Verilator, as V2                     0.8889 ns    both pass
P4     four-state simulator, as V2          0.8889 ns    both pass
L1     Verilator with late-take             0.8138 ns    all 128 pass, every clear reopens by
       synchronizer models, 8 runs, seeds                lane edge 10
       1 to 8, crossing models ``first``
       and ``wire``
V5     Verilator, ``workload`` with the     0.8138 ns    fails on the floor alone, as it must
       floor raised to 4,001
B1     sign-off, groups lock, design and    0.8138 ns    lock and design pass, bench fails on
       bench                                             ``stalls`` (19 of 20 items)
=====  ===================================  ===========  =========================================

The commands were the following.

.. code-block:: text

   make fast-sim              # V1, P1, V2, P2
   make fast-sim-1v1          # V3, P3, V4, P4
   make fast-sim-late-sync    # L1
   make fast-floor-bad        # V5 (tests/throughput_floor_bad.sh)
   make fast-bench            # B1, signoff run ... --only lock,design,bench

3 Workload figures
==================

The workload figures are listed below, in instants per 10,000 core cycles.
Release 1.1 gave 4,370.1 at 0.8889 ns (sign-off run S10), and V3 gives the
same figure on the copy of release 3.0.

=============  ===========  =====  =====================  ===========
Runs           Core period  Floor  Offered at 4.068 ns    Figure
=============  ===========  =====  =====================  ===========
V3, P3         0.8889 ns    4,369  4,370.2                4,370.1
V4, P4         0.8889 ns    4,369  4,370.2                4,370.0
V1, P1, B1     0.8138 ns    4,000  4,001.0                4,001.0
V2, P2         0.8138 ns    4,000  4,001.0                4,000.8
=============  ===========  =====  =====================  ===========

V4, P4, V2 and P2 ran at ``DEROT_LANES`` = 2. A copy of the testbench that
printed the figure to four places (run D1, once at each period, not kept)
gave 4,370.0616 (44,136 instants over 100,994 cycles) and 4,000.9704 (40,406
instants over 100,988 cycles).

V5 made a copy with the floor one instant above the load at 0.8138 ns and
ran the workload run, which failed on the floor alone:

.. code-block:: text

   FIGURE instants_per_10k_cycles 4001.0
   ERROR 93284.981 ns [workload] throughput 4001.0 instants per 10,000 cycles is below 4001
   throughput_floor_bad: the workload run failed at a floor of 4001 as expected

The figure is 0.03 below that floor, so V5 fails by a narrow margin. The
margin is fixed, because the figure cannot pass the load of the testbench's
lanes (4,000.98).

4 Failed run: ``stalls`` at 0.8138 ns
=====================================

``stalls`` fails at 0.8138 ns in both simulators and at both lane counts,
and in sign-off run B1, with the same four lines at four lanes:

.. code-block:: text

   ERROR 29897.791 ns [stalls] carrier 3 instant 3478 (marked 1, sent 28689.349 ns) left with out_marker 0, expected 1
   ERROR 30511.396 ns [stalls] carrier 2 instant 3448 (marked 1, sent 28445.809 ns) left with out_marker 0, expected 1
   ERROR 34271.202 ns [stalls] DL_OVERFLOW cleared by W1C: register 008 reads 000000c0, expected 00000000 (mask ffffffff)
   ERROR 41339.869 ns [stalls] no status bit after recovery: register 008 reads 000000c0, expected 00000000 (mask ffffffff)

The last part of the run holds ``out_ready`` low for 6,000 core cycles, past
rule (d), so every delay line fills and drops instants, and the testbench
allows losses there. The stall starts a fixed time after a carrier 0 marker,
so where it ends against the markers of carriers 2 and 3 depends on the core
period alone. Seeds 1 to 20 all failed in the same way at 0.8138 ns and all
passed at 0.8889 ns.

A copy of the testbench that printed the stall and the markers of carriers 2
and 3 (run D2, not kept) shows the cause. At 0.8889 ns the stall ends at
28,848 ns, and the marked instants 3448 and 3478 arrive before that, at
lines that have been full for more than 1 us, so they are dropped with their
markers. At 0.8138 ns the same 6,000 cycles end at
28,388 ns, 58 ns before instant 3448 and 301 ns before instant 3478 were
sent. Both are then written while the marked instants 2900 and 2930, sent
during the stall, are still unread (their markers leave at 29,338 and
28,747 ns). The dropped instants between them leave the two markers fewer
than 512 instants apart in the line, so the design records no marker for
the later ones and sets ``MARKER_CLOSE`` for carriers 2 and 3 (STATUS
``0x000000c0``). That is the behaviour that the interface notes give for a marked
instant closer than 512 instants to an unread one. The testbench expects
``out_marker`` on both instants and no status bit after the
``DL_OVERFLOW`` clear.

The failure therefore lies in the run's expectation at this period, not in
a fault seen in the design. The bench patch of release 3.0 changes only the
floor (Leery-CATA block specification, section 17.9), so the run stays
failed as a listed miss. Answering it needs a change to the ``stalls`` run,
for example an overflow that ends at the same place against the markers at
both periods, or a scoreboard that accepts ``MARKER_CLOSE`` after an
overflow.

A second trace on another copy (run D3, not kept, default seed, Verilator,
four lanes) followed every marked write of carriers 2 and 3, the line
pointers and every drop. Both lines were full when the stall ended. Carrier
2 had dropped 337 instants and carrier 3 103, all at an occupancy of 512,
and 211 + 337 and 445 + 103 both give the markers' spacing of 548 instants
at the lane, so no instant was lost elsewhere. At the writes of instants
3448 (28,467.9 ns) and 3478 (28,712.1 ns) the earlier marker pointer was
still valid and not granted in that cycle, which is the interface's case
for ``MARKER_CLOSE``. The same copy with the stall lengthened to 6,554
cycles at 0.8138 ns, the 5,333.6 ns of the 0.8889 ns run, passed with the
same output counts as the 0.8889 ns run, and with the stall shortened to
5,800 cycles at 0.8889 ns it failed on carrier 3. The release 1.1 run
therefore passes at 0.8889 ns with a margin of about 145 core cycles, and
the sentence of the specification that markers 512 instants apart always
find the pointer free held only without drops between them; section 6.2
now says so.

The patch of section 8 changes the testbench's expectation at this cause,
and ``stalls`` passes with it at both periods.

5 Late synchronizer takes
=========================

L1 ran the late-take testbench at 0.8138 ns on the release 3.0 copy. Every
run passed, and the slowest clear reopened at lane edge 10, against the
bound of 12 and release 1.1's lane edge 10 (37.3 ns):

.. code-block:: text

   FIGURE reopen_lane_cycles_max 10 (first: 37.130 ns, resets_min seed 1; 875818 late takes; bound 12)
   FIGURE reopen_lane_cycles_max 10 (wire: 37.075 ns, resets_min seed 1; 150724 late takes; bound 12)

6 Sign-off run B1
=================

Sign-off passed the core period of 0.8138 ns from the grade's design
description to every run and found it applied (``clock/core_clk``: "period_ns
is 0.8138; the runs applied 0.8138 ns"). The verdict lines were:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   FAIL  bench        19 of 20 items passed, 52 s
           fail run/test=stalls: BENCH FAIL, after: ERROR 29897.791 ns [stalls] carrier 3 instant 3478 (marked 1, sent 28689.349 ns) left with out_marker 0, expected 1; ...
   figures: bench_instants_per_10k_cycles=4001
   SIGNOFF FAIL leery_cata-fast (not signed off): 2 passed; failed: bench; not run: coverage, mutants, gatesim, ...

7 Not run or not checked
========================

The following were not run or not checked.

* Sign-off's coverage, mutants and gatesim checks were not run in B1. In
  the whole sign-off runs (S29 to S32) they end open on ``stalls``, since
  every run must pass on the unchanged RTL and on the netlists.
* The late-take runs in the four-state simulator, and the runs from random
  register values, were not run on the release 3.0 copy.
* Every run used the default seed, except ``stalls`` at seeds 1 to 20 and
  the late-take runs at seeds 1 to 8.
* The testbench holds ``rst_ctl_n`` low for 10 ctl cycles, 16.3 ns at this
  grade against the minimum of 17.8 ns (specification section 17.9). The
  patch leaves that as it is.
* The testbench notes in the copy still give the floor as 4,369, since the
  patch changes only the floor in the code.

8 Marker-close prediction and ctl reset length
==============================================

The patch of release 3.0 now holds two more changes besides the floor of
section 1. Its scoreboard predicts the marker-close case of the marker rule
after drops (Leery-CATA block specification, sections 6.2 and 17.9) in the
windows where it allows losses, and ``rst_ctl_n`` is held low for its
minimum of 17.8 ns in time. The stimulus of every run is unchanged, and the
scoreboard and the explicit close checks outside the lenient windows are as
before. The RTL is release 1.1's.

8.1 Prediction
--------------

For each carrier the testbench keeps the held marker, the last instant that
left with ``out_marker``. A lane reset, a core reset or a carrier disable
ends it. A marked instant is judged against it when it leaves, if its
carrier was scored with loss allowed when it was sent or when it left,
including the lenient continuation of a flush window. Every other instant
keeps the check against its expected marker.

The write of a marked instant lies at a core edge after
:math:`t_s + W_{min}` and at or before :math:`t_s + W_{max}`, where
:math:`t_s` is the lane edge that launches its word 0 (the testbench's send
time, with no pin delay). The figures are those of specification section
6.5, widened by 1 ps for the rounding of the periods to femtoseconds:

.. math::

   W_{min} = 4 T_L + 7 T_C - 0.35\ \mathrm{ns}, \qquad
   W_{max} = 4 T_L + 9 T_C + 0.95\ \mathrm{ns}

The held marker was granted G core edges before the edge t at which the
testbench took it from the pins. G is the grant-to-pin latency of sections
7.1 and 7.2 (7 to 9 edges at four lanes, 8 to 9 at two, while ``out_ready``
is high from the grant on) and one edge more, because the output register
loads at one edge and the transfer is sampled at the next: 8 to 10 at four
lanes and 9 to 10 at two. The latest grant, t - 8 or t - 9, always holds,
because the pipeline is never shorter. The earliest, t - 10, holds only if
``out_ready`` was high at every edge from t - 10 to t. Otherwise the held
marker may have waited in the FIFO, and no close is taken as certain.

A marked instant written in the cycle in which the held marker is granted
is recorded, so the outcomes are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Condition
     - Accepted
   * - close
     - latest write edge strictly before the earliest grant edge
     - ``out_marker`` 0, ``MARKER_CLOSE[c]`` set at the write
   * - recorded
     - earliest write edge at or after the latest grant edge, or no marker
       held
     - ``out_marker`` 1, and the instant becomes the held marker
   * - either
     - any other, and every write window that meets a lane or core reset
       or a flush
     - either value; a close seen sets ``MARKER_CLOSE[c]`` from its write
       window

A write window that meets a stop of ``core_clk`` (up to 128 core cycles
after it, while the elastic buffer drains its backlog) or of the lane's
clock has no upper bound, because section 6.5 holds only in steady flow.

A STATUS read returns the bits as they stand after every core edge before
the ctl edge at which ``rvalid`` rises. A W1C write clears at the first core
edge after the ctl edge at which ``bvalid`` rises, and a core reset has
cleared by the 12th core edge after its port falls. A ``MARKER_CLOSE`` bit
is expected at 1 when a certain close was written before the read and no
clear can lie between. It is left unjudged when a judged write, or a marked
instant of a lenient window that has not yet left and that a held marker
could close, may have set it. Otherwise the run's own expectation stands.
The same rule serves the W1C check that reads one ctl edge after the write.

The width of the accepted-either window is the width of the write window,
two core cycles and 1.30 ns, plus that of the grant window. It is listed
below as the runs print it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Core period
     - ``DEROT_LANES``
     - Write window
     - Grant window
     - Either accepted
   * - 0.8889 ns
     - 4
     - 3.46 cycles
     - 2 cycles
     - 5.46 cycles
   * - 0.8889 ns
     - 2
     - 3.46 cycles
     - 1 cycle
     - 4.46 cycles
   * - 0.8138 ns
     - 4
     - 3.60 cycles
     - 2 cycles
     - 5.60 cycles
   * - 0.8138 ns
     - 2
     - 3.60 cycles
     - 1 cycle
     - 4.60 cycles

A marked instant written in the held marker's grant cycle and one written a
cycle earlier both fall in that window, so the runs cannot separate a
design without the same-cycle term from a correct one.

8.2 ctl reset length
--------------------

Wherever the testbench held ``rst_ctl_n`` for its minimum, it now holds it
low for 17.8 ns from an offset after a ctl edge that its seeded generator
draws: in ``resets_min`` alone in traffic, together with every other
reset, and across the FREQ write at eight offsets. The offset is drawn
again while either end would fall within 0.05 ns of a core edge, where the
port would race the clock in simulation. The pulse spans 10 or 11 ctl edges
at both periods (10.94 cycles at 1.6276 ns, 10.01 at 1.7778 ns). At the
start of ``resets_min`` the port is low from time 0 for 17.8 ns, so that
pulse has the phase of the clock start at every seed. The 20-cycle ctl
reset of ``resets_alone`` is not a minimum and stays. The checks that
count ctl edges after the port rises, no AXI ready or valid before the
fifth, pass in every run below. The offsets take values from the generator,
so the later random stimulus of ``resets_min`` differs from that of the
floor-only patch.

8.3 Hunks
---------

The hunks of ``fast/tb.patch`` are listed below in file order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - What it does
   * - ``instant_t``, ``drive_lane``
     - record whether each instant was sent in a lenient window
   * - new section ahead of ``accept``
     - the prediction: edge history, held markers, clock-stop and flush
       spans, the judgment of a marked instant, the STATUS model and the
       FIGURE line
   * - ``accept``
     - judges marked instants by the prediction where asked, otherwise
       checks the expected marker as before; every instant that leaves with
       ``out_marker`` becomes the held marker
   * - ``score_output``, three calls of ``accept``
     - ask for the prediction in the lenient branch, and in the strict
       branch for instants sent in a lenient window
   * - output monitor
     - keeps each core edge's time, the last edge with ``out_ready`` low,
       and the edges of pending STATUS clears
   * - after the ctl monitor
     - take the ctl edges of STATUS reads and W1C writes
   * - ``reg_expect``
     - adjusts expected value and mask of a STATUS read by the prediction
   * - ``w1c_read_next_edge``
     - the same for the read one ctl edge after a W1C write
   * - ``flush_carrier``
     - ends the held marker
   * - ``ctl_reset_for`` (new)
     - ``rst_ctl_n`` low for a time from a seeded phase
   * - ``test_workload``
     - the throughput floor of section 1, unchanged
   * - ``resets_min`` and ``ctl_reset_during_freq_write``, four hunks
     - 17.8 ns in place of 10 ctl cycles
   * - ``finish_bench``
     - prints the FIGURE line and the window width
   * - package, reset lengths
     - ``RESET_MIN_CTL_NS`` = 17.8 in place of ``RESET_MIN_CTL_CYC`` = 10
   * - package, after the latency bounds
     - grant-to-transfer edges and the write latency of section 6.5
   * - package, floor
     - the throughput floor of section 1, unchanged

8.4 Runs
--------

The runs are listed below. Every simulator run used one copy made with
``make fast-src`` from the working tree with this patch, and ran at the
default seed unless stated. The 14 runs of a set are those of section 2.

=====  ===================================  ===========  =========================================
Run    Simulator and runs                   Core period  Result
=====  ===================================  ===========  =========================================
V6     Verilator, 14 runs                   0.8138 ns    all pass
P5     four-state simulator, 14 runs        0.8138 ns    all pass
V7     Verilator, ``DEROT_LANES`` = 2,      0.8138 ns    both pass
       ``workload`` and ``stalls``
P6     four-state simulator, as V7          0.8138 ns    both pass
V8     Verilator, 14 runs                   0.8889 ns    all pass
P7     four-state simulator, 14 runs        0.8889 ns    all pass
V9     Verilator, as V7                     0.8889 ns    both pass
P8     four-state simulator, as V7          0.8889 ns    both pass
V10    Verilator, ``stalls`` at seeds 1     0.8138 ns    all 40 pass, two certain closes each
       to 20, four and two lanes
P9     four-state simulator, as V10         0.8138 ns    all 40 pass, two certain closes each
V11    Verilator, ``resets_min`` and        both         all 20 pass
       ``resets_alone`` at seeds 1 to 5
L2     Verilator with late-take models,     0.8138 ns    all 128 pass, every clear reopens by
       as L1                                             lane edge 10
D4     Verilator, ``stalls`` on a copy      both         both pass (section 8.6)
       with the stall as a setting
B2     sign-off, groups lock, design and    0.8138 ns    every run passes; bench fails on the
       bench                                             pending row of ``stalls`` alone
=====  ===================================  ===========  =========================================

The commands were the following, with COPY the patched copy and DIR a
folder of its own for each set. P6, P8 and the two-lane half of P9 ran
through the four-state two-lane target of ``tools/sim.mk`` (part of
``sim-lanes2``) with the same settings.

.. code-block:: text

   make fast-src FAST_SRC=COPY
   make -f tools/sim.mk sim-bench SIM_SRC=COPY SIM_DIR=DIR CORE_PERIOD=P RUNS="..."        # V6, V8
   make -f tools/sim.mk sim-bench-fourstate SIM_SRC=COPY SIM_DIR=DIR CORE_PERIOD=P RUNS="..."  # P5, P7
   make -f tools/sim.mk sim-lanes2-verilator SIM_SRC=COPY SIM_DIR=DIR CORE_PERIOD=P      # V7, V9
   DIR/verilator/Vleery_cata_tb +test=stalls +seed=N +period_ns=0.8138 [+derot_lanes=2]  # V10
   make -f tools/sim.mk sim-bench-fourstate ... RUNS=stalls SEED=N CORE_PERIOD=0.8138    # P9
   make -f tools/sim.mk sim-eco1-late-sync CORE_PERIOD=0.8138 LATE_JOBS=2 LATE_SRC=COPY LATE_DIR=DIR  # L2
   make fast-bench                                                                        # B2

L2 gave the same reopen bound as L1:

.. code-block:: text

   FIGURE reopen_lane_cycles_max 10 (first: 37.176 ns, resets_min seed 1; 875694 late takes; bound 12)
   FIGURE reopen_lane_cycles_max 10 (wire: 37.123 ns, resets_min seed 1; 151273 late takes; bound 12)

B2 ended with these lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   FAIL  bench        20 of 21 items passed, 86 s
           fail pending/run/test=stalls: nothing fails under the pending row leery_cata-fast:bench:run/test=stalls: remove the row
   figures: bench_instants_per_10k_cycles=4001 bench_marker_closes_seen=2 bench_marker_closes_certain=2 bench_marker_closes_uncertain=0

8.5 Figures and closes
----------------------

Every run that judged a marked instant prints three FIGURE lines and the
width of its window. Sign-off run B2 read them as
``bench_marker_closes_seen=2``, ``bench_marker_closes_certain=2`` and
``bench_marker_closes_uncertain=0``, from ``stalls``, with minimum 0 over
the runs from ``stopped_clock``. A single line with the certain and
uncertain counts in parentheses was first tried and was refused by sign-off
("is not 'FIGURE name number'"), so each value has its own line. The lines
of the default seed are listed below.

=================  ===========  ===============  ======  ======  =======  =========
Run                Core period  ``DEROT_LANES``  Judged  Closes  Certain  Uncertain
=================  ===========  ===============  ======  ======  =======  =========
``stalls``         0.8138 ns    4                10      2       2        0
``stalls``         0.8138 ns    2                15      2       2        0
``stalls``         0.8889 ns    4                8       0       0        0
``stalls``         0.8889 ns    2                16      0       0        0
``stopped_clock``  0.8138 ns    4                8       0       0        0
``stopped_clock``  0.8889 ns    4                7       0       0        0
=================  ===========  ===============  ======  ======  =======  =========

No other run judged a marked instant. The ``axi`` run's lenient window
delivers none. At 0.8138 ns and four lanes the two closes are those of
section 4, each certain by more than 20 ns:

.. code-block:: text

   NOTE  29897.791 ns [stalls] carrier 3 instant 3478 (marked 1, sent 28689.349 ns) closed, predicted: written from 28710.966 to 28713.896 ns, the held marker of instant 2930, granted from 28738.940 to 28740.568 ns
   NOTE  30511.396 ns [stalls] carrier 2 instant 3448 (marked 1, sent 28445.809 ns) closed, predicted: written from 28467.427 to 28470.356 ns, the held marker of instant 2900, granted from 29329.759 to 29331.387 ns
   FIGURE marker_closes_seen 2
   FIGURE marker_closes_certain 2
   FIGURE marker_closes_uncertain 0
   NOTE  44367.205 ns [stalls] 10 marked instants judged by the close prediction, either outcome accepted over 5.60 core cycles (write window 3.60, grant window 2)
   NOTE  44367.205 ns [stalls] MARKER_CLOSE bits read with a judged write before them: 4, of which 4 expected set and 0 not judged

The two STATUS reads after the ``DL_OVERFLOW`` clear expect bits 6 and 7 at
1 (``0x000000c0``), as the design gives. At two lanes the closes are
carrier 3's instant 5670 and carrier 2's 5640. Over seeds 1 to 20 (V10, P9)
every run saw two certain closes and no uncertain one: carriers 2 and 3 at
instants 3448 and 3478 in 18 seeds and 2900 and 2930 in 2 at four lanes,
and at one of five pairs of instants at two lanes.

Against the floor-only patch's logs at the same periods, every SUMMARY line
of V6, V8, P5 and P7 is the same, instant counts included, except two. ``stalls``
at 0.8138 ns has the same counts with no error in place of four, and
``resets_min`` has other counts at both periods, because the ctl reset's
offsets take values from the generator. The workload figures are those of
section 3: 4,001.0 and 4,370.1 at four lanes, 4,000.8 and 4,370.0 at two.

8.6 Probes
----------

Run D4 used a further copy in which the stall past the limit takes its
length from a setting (not kept). Both runs passed.

======================  ===========  ======  =======  ==========================================
Stall                   Core period  Result  Closes   Close
======================  ===========  ======  =======  ==========================================
5,800 cycles            0.8889 ns    pass    1        carrier 3, instant 3478, certain
6,554 cycles            0.8138 ns    pass    0        none, as in the 0.8889 ns run
======================  ===========  ======  =======  ==========================================

The 5,800-cycle stall at 0.8889 ns, which fails the unpatched run (section
4), gives:

.. code-block:: text

   NOTE  30307.490 ns [stalls] carrier 3 instant 3478 (marked 1, sent 28697.485 ns) closed, predicted: written from 28719.628 to 28722.708 ns, the held marker of instant 2930, granted from 29062.141 to 29063.919 ns
   FIGURE marker_closes_seen 1
   FIGURE marker_closes_certain 1
   FIGURE marker_closes_uncertain 0

8.7 Not run and weaknesses
--------------------------

* Gate simulation, and sign-off's coverage and mutant checks, were not run
  in this section. The whole sign-off run S34 ran them with this patch on
  the layout of F4: ``gatesim`` passed 24 of 24 items on the synthesized and
  final netlists, ``coverage`` 3 of 3 and ``mutants`` 2 of 2
  (``runs/fast_03_signoff.rst``). The mutants of the marker rule are run on
  their own (``runs/fast_04_marker_mutants.rst``).
* In B2 every run of the bench group passed. The group still failed on the
  pending row of ``stalls`` in ``signoff/pending``, which sign-off refuses
  once nothing fails under it. The row was then removed, and ``make
  fast-bench`` passed the three groups (bench 20 of 20).
* No run reached the accepted-either case: every judged instant was a
  certain close or certainly recorded, and no STATUS bit was left unjudged.
  The code of that case and of the masked bits is therefore not exercised
  by a run.
* The accepted-either window is 4.46 to 5.60 core cycles wide, so a design
  without the same-cycle term of the marker rule passes every run here.
* Only carriers 2 and 3 of ``stalls`` close, after the stall past the
  limit. A close is certain only where ``out_ready`` was high over the held
  marker's last ten edges before it left.
* The write window holds in steady flow only. Windows that meet a clock
  stop lose their upper bound, and those that meet a reset or a flush are
  uncertain, which ``stopped_clock`` reaches without a close.
* The ctl reset at the start of ``resets_min`` has the phase of the clock
  start at every seed.
* The late-take runs in the four-state simulator, and the runs from random
  register values, were not run on this copy.

9 Write latency probes
======================

Runs W1 to W6 timed the write of every instant on copies of the testbench,
to check the write latency of specification section 6.5 (review row G1)
before the prediction used it. Each copy was made with ``make fast-src``
while the patch held the floor alone. A probe in the copy's testbench (not
kept) stored the send time of word 0 of each instant and, at every write
grant of the scheduler, took the time of the last core edge less that send
time, matching the instant by its data. It also counted cycles in which the
second staging entry of a carrier was full. W6 also compared the STATUS
value of each read with the sticky bits after the core edge before the
``rvalid`` edge, and timed each W1C clear. All ran in Verilator at the
default seed unless stated.

The observed latencies are listed below against section 6.5, in ns from
the send time to the write edge.

=====  =====  ===========  ==========================  ===================  ========================
Run    Lanes  Core period  Runs                        Observed             Section 6.5
=====  =====  ===========  ==========================  ===================  ========================
W1     4      0.8138 ns    workload, stalls            21.9686 to 22.7824   over 21.61, at most 24.55
                           slow_lanes                  21.9719 to 22.7856
W2     4      0.8889 ns    workload, stalls            22.4944 to 23.3832   over 22.14, at most 25.23
                           slow_lanes                  22.4988 to 23.3863
W3     2      0.8138 ns    as W1                       as W1                as W1
W4     2      0.8889 ns    as W2                       as W2                as W2
W5     4      0.8138 ns    late-take models, seed 1    21.9686 to 23.3824   as W1
W5     4      0.8889 ns    late-take models, seed 1    22.4944 to 23.9832   as W2
W6     4      0.8138 ns    stalls, axi,                21.9686 to 22.7824   as W1
                           repeated_stalls
=====  =====  ===========  ==========================  ===================  ========================

The commands were the following, with COPY the copy and DIR a folder of
its own for each run.

.. code-block:: text

   make fast-src FAST_SRC=COPY
   make -f tools/sim.mk sim-bench SIM_SRC=COPY SIM_DIR=DIR RUNS="workload stalls slow_lanes" CORE_PERIOD=P   # W1, W2
   make -f tools/sim.mk sim-lanes2-verilator SIM_SRC=COPY SIM_DIR=DIR LANES2_RUNS="..." CORE_PERIOD=P      # W3, W4
   make -f tools/sim.mk sim-eco1-late-sync LATE_SRC=COPY LATE_DIR=DIR LATE_RUNS="workload stalls" \
     LATE_SEEDS=1 LATE_JOBS=1 CORE_PERIOD=P                                                                # W5
   make -f tools/sim.mk sim-bench SIM_SRC=COPY2 SIM_DIR=DIR RUNS="stalls axi repeated_stalls" CORE_PERIOD=0.8138  # W6

W1 wrote 44,862 instants in ``workload`` and W2 48,590. No written instant
went unmatched, and the second staging entry was never full. Without late
takes each run's range is one core period wide and lies within
:math:`4 T_L + 7 T_C` and :math:`4 T_L + 8 T_C`, as zero-delay simulation
gives. The late-take models move the maximum past that by up to their
0.6 ns window, still inside the table. A comparison script of the probe
(not kept) passed every row, and failed every row with a table of three
lane cycles in place of four or of six core edges in place of seven.

In W6, 14 STATUS reads returned the sticky bits as they stood after the
core edge one cycle before the ``rvalid`` edge, and four W1C writes cleared
12 bits, each at the first core edge after the ``bvalid`` edge. No read met
a bit set at the ``rvalid`` edge itself, so that exclusion was not observed.
Only Verilator was probed. The ends of the bounds set by tree insertion and
the full 0.6 ns path are reached by no simulation and rest on the
derivation. ``stalls`` failed at 0.8138 ns in W1, W3 and W5 as in section
4, since the prediction was not yet in the copy.
