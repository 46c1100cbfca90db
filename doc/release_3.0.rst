..
   =============================================================================
   release_3.0.rst
   Leery-CATA release 3.0 contents and figures
   =============================================================================

==========================
Leery-CATA release 3.0
==========================

1 Release
=========

Release 3.0 of Leery-CATA is the function of release 1.1 closed at the
modem's higher clock tier: ``core_clk`` at 1,228.8 MHz (813.8 ps) and
``ctl_clk`` at 614.4 MHz (1,627.6 ps), in release 1.0's outline of 237.6 by
148.5 um (Leery-CATA block specification, section 17). Ports, pin order,
lane clocks, scan shift, port budgets in picoseconds, tree and bus limits,
the SLVT cap, the IR limit and every other target of the specification stay
as they are. The macro powers for IR analysis scale with the clock, to
3.3 mW per bank and 1.32 mW per elastic buffer.

The RTL is release 1.1's without change, with ECO 1, ECO 2 and ECO 3,
synthesized afresh against the grade's constraints
(``constraints/leery_cata_fast.sdc``, which reads release 1.1's) into 37,496
cells (``make fast-synth``). The testbench is release 1.1's with one patch of
its own, ``fast/tb.patch``, which derives the workload run's throughput floor
from the core period (4,369 at 0.8889 ns, 4,000 at 0.8138 ns), predicts the
marker-close case after drops wherever the scoreboard allows losses, and holds
``rst_ctl_n`` low for its minimum of 17.8 ns in time (specification section
17.9). It applies after ECO 3's testbench patch and changes nothing else. The
layout is flow variant ``fast`` (``flow/fast/``), run F14, from that netlist
through floorplan, placement, scan, clock trees, routing, repair and GDS, on
release 1.0's floorplan (flow run B16) with a south band 1 um taller, and
with the settings of the earlier layouts F4 and F7. Its runs are recorded in
``runs/fast_01_bench.rst``, ``runs/fast_02_layout.rst``,
``runs/fast_04_marker_mutants.rst``, ``runs/eco2.rst``, ``runs/eco3.rst`` and
``runs/eco3_route.rst``, and the reviews of the plan's grade and of its
testbench fix in the design review table (rows F1 to F6 and G1 to
G5).

2 Layout
========

F14 keeps release 1.0's outline, bank channels, regions, pins and supply
grid. The south band gets 5 um of room for the buses that cross it, against
release 1.0's 4 um (``SOUTH_BAND_ROOM`` in ``flow/fast/config.mk``), so it
is 44.88 um high and the north band 15.30 um. The read buses of carriers 0
to 2 and lane 2's write bus pass lane 3's buffer, over which only M6 runs
east and west, and the extra micron gives them about twenty more tracks
beside it (``runs/eco3_route.rst``). Otherwise F14 differs from release
1.1's flow settings in the repair margins only:
setup repair aims 20 ps past the period and hold repair 12 ps past zero,
against 0 and 8 ps, and both repairs keep the reset stages' scan
multiplexers, as release 2.0's tree repair does. The first layout, F1, with
release 1.1's settings, signed off at +3.4 ps setup and +2.4 ps hold, on one
tight path from ``out_ready`` in the north-east corner into the enable of the
output head's clock gate in the south-east corner; with the margins the
repair sized that path and the rest further (``runs/fast_02_layout.rst``). No
RTL change was needed, and neither the placement nor the tree was changed by
hand.

The picture below shows the routed layout of F14.

.. image:: fast_routed.png
   :width: 600
   :alt: Routed layout of leery_cata, release 3.0

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. F14 figures come from the project's
own scripts on the routed layout (``make fast-checks`` and the steps of
``make signoff-fast``). S69 ran sign-off's timing, electrical, clock, power,
IR, structure and crossing checks on F14. Its verdict is FAIL only because the
goals check finds no throughput or outline figure, which a partial run does
not measure. S71 is the whole sign-off run (section 6).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Outline                            237.6 x 148.5 um    237.6 x 148.5 um,      S71, ``goals``
                                   (35,284 um2)        35,284 um2
Output rate, workload at           >= 4,000 per 10k    4,001 per 10k core     S71, bench run ``test=workload``
0.8138 ns                          core cycles         cycles
Setup, SS, 5% OCV, func            >= 0                +18.2 ps               S69
Hold, FF, func and scan            >= 0                +9.9 ps, +9.9 ps       S69
Setup, SS, scan (100 MHz)          >= 0                +4,468 ps              S69
core_clk skew / insertion, SS      80 ps / 350 ps      68.1 ps / 307.0 ps     F14, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 41.7 ps / 143.2 ps  F14, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 131.5 ps / 41.1 ps  F14, ``scripts/bus_report.py``, SS
                                                       (FF: 60.0 / 16.7)
SLVT share                         <= 25% of cells     12.35%                 F14, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.91% (6.4 mV)         S69, fed at the M7 supply pins, 3.3 and
                                                                              1.32 mW per macro
DRC, LVS, router violations        none                none                   S71; F14 detailed route
Global-route overflow              none                none in the whole      F14, whole global route (``make
                                                       route                  fast-whole-route``)
Scan chains                        16, <= 720, one     16: 221 per lane,      F14 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 691 to 703
                                                       core
Every flip-flop scanned            all                 8,821 of 8,821         F14, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       71.6% of flip-flops    F14, ``scripts/gating_report.py``
                                                       by 161 gates, 9
                                                       groups listed
Hold buffers                       a few percent       1,010 (2.3%)           F14, ``scripts/hold_report.py``
=================================  ==================  =====================  ==========================================

The target of no global-route overflow is held to the whole global route,
which takes every signal wire out of the final layout and routes it again
with the flow's settings, and F14's has no overflow. As in
release 1.1, the gating report lists the four groups of marker flags
(``eco/eco3/gating_exceptions.txt``), and the worst slew at a clock pin is
33.2 ps at the typical corner, against sign-off's 60 ps (S69).

Power is 86.97 mW at the typical corner (S69), of which 75.6 mW are the
macros' as sign-off counts them. Paths through the SRAM macros, power and
IR drop rest on the macros' typical-only views and the grade's macro
powers.

4 Hand-off views
================

The views of F14 are in ``handoff_fast/``, built by ``make fast-handoff``
and listed under ``[[rebuilt]]`` in ``signoff/leery_cata_fast.toml``: the
LEF, the Liberty models of both modes at SS, FF and TT, the self-contained
constraints, the pointer-bus report and the manifest. Every header names
the grade's clocks, and the Liberty headers give the macro powers of 3.3
and 1.32 mW. The scan-mode models leave ``scan_en`` free, as release 2.0's
do. The abstract check (``make fast-handoff-check``, part of ``make
signoff-fast``) compares them with the flat netlist over both modes and
both corners. The integration notes (``doc/integration.rst``, section 11)
give the clocks, budgets, macro powers and view names.

5 Closed and open
=================

Release 3.0 has no open item in ``signoff/pending``.

Closed in S69 and S71: the period, timing in both modes, the port budgets,
trees, pointer buses, SLVT share, IR drop at the grade's macro powers, DRC,
LVS, scan, gating, hold buffers, the throughput floor at 0.8138 ns, every
testbench run in both simulators and in gate simulation, coverage and the
mutant check. ``stopped_clock``, with ECO 2's checks A, B and C and ECO 3's
checks D and E, passes on this release's copy at both periods and lane
counts in the four-state simulator, and fails without ECO 3's RTL patch with
errors of D and E alone. ``workload``, ``stalls``, ``resets_min``,
``lane_reset_marker``, ``core_stop_held`` and ``core_stop_released`` pass
at 0.8138 ns (``runs/eco3_bench.rst``, runs F2 and F3). The equivalence of
F14's final netlist with the patched RTL, in one step, and the abstract check
of its views are steps of ``make signoff-fast`` (S71).

The locked testbench's ``stalls`` run failed at 0.8138 ns on release 1.1's
unchanged RTL. Its stall of 6,000 core cycles past the backpressure limit
ends 450 ns sooner at the faster clock, so two marked instants of carriers
2 and 3 are written while the markers sent during the stall are still
unread, and the design sets ``MARKER_CLOSE[2]`` and ``MARKER_CLOSE[3]``
without their ``out_marker``, as the rule for a marker closer than 512
instants requires, where the run expected both markers delivered
(``runs/fast_01_bench.rst``, section 4). The grade's patch now predicts
that case from the write latency of specification section 6.5 and the held
marker's grant window, and the run passes at every seed from 1 to 20, at
both lane counts and in both simulators, with two certain closes each
(section 8 of that record). Three mutants of the marker rule fail it, and a
fourth, without the rule's same-cycle term, is killed only by a bound check
in a unit testbench, since no testbench run reaches that case
(``runs/fast_04_marker_mutants.rst``).

The accepted-either window of the prediction is 5.6 core cycles wide at four
lanes, and no run has reached it, so the code of that case is not exercised.
Sign-off's ``rtl`` check is not a full proof: the compare points in the
derotator rest on 20,000 random cycles. The open items of release 1.1 carry
over, since release 3.0 ships the same function (``doc/release_1.1.rst``,
section 5).

6 Sign-off runs
===============

F14 was laid out in the working tree with the settings of
``flow/fast/config.mk``, and its partial sign-off run S69 gave the timing,
power and IR figures and the power of the views' headers. From a clean
checkout of commit ``5786e4e`` with an empty build folder and the locked
files beside it, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt all four
releases and gave SIGNOFF PASS for release 3.0 (run S71), and its
whole-route step passed for F14. On the build of S71, ``signoff run
signoff/leery_cata_fast.toml --release`` gave SIGNOFF PASS (run S74).

The earlier layouts F1 and F4 and their sign-off runs S29 to S37 are
recorded in ``runs/fast_03_signoff.rst``, F7, the layout of ECO 2, with
its runs S44, S45 and S48 in ``runs/eco2.rst``, and F8, the first layout of
ECO 3's netlist, with S51 and S62 to S65 in ``runs/eco3.rst``.

7 Make targets
==============

The targets of release 3.0 are listed below. ``make signoff`` runs
``signoff-fast`` after the other releases.

==========================  ==================================================
Target                      What it does
==========================  ==================================================
``make fast-synth``         synthesis of the patched copy at 813.8 ps
``make fast-layout``        the fast flow from that netlist to GDS on release
                            1.0's floorplan, with the scan check
``make signoff-fast``       the layout, floorplan check, hand-off views and
                            their abstract check, equivalence, own checks,
                            whole global route and sign-off run
``make fast-ci``            the fast placement with its checks and early
                            sign-off
``make fast-path-classes``  worst path, depth and wire of each tight path
                            class at a stage (``PATH_CLASS_STAGE=3_place``
                            by default)
``make fast-sim``           testbench runs at 0.8138 ns in both simulators
                            (``fast-sim-1v1`` at 0.8889 ns,
                            ``fast-sim-late-sync``, ``fast-floor-bad``)
``make fast-bench``         sign-off's lock, design and testbench checks on
                            the patched copy
``make fast-marker-rule``   the unit testbench of the marker rule on the
                            scheduler and on its four mutants
                            (``fast-marker-mutants`` adds the ``stalls``
                            run and the 14 runs, ``fast-marker-mutants-bad``
                            a mutant that must survive)
``make fast-handoff``       the hand-off views into ``build/handoff_fast``
                            (``-update`` copies them into ``handoff_fast/``,
                            ``-check`` times them against the flat netlist)
==========================  ==================================================
