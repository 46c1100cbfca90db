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

The RTL is release 1.1's without change, synthesized afresh against the
grade's constraints (``constraints/leery_cata_fast.sdc``, which reads release
1.1's) into 37,705 cells (``make fast-synth``). The testbench is release 1.1's
with one patch of its own, ``fast/tb.patch``, which derives the workload run's
throughput floor from the core period (4,369 at 0.8889 ns, 4,000 at 0.8138 ns),
predicts the marker-close case after drops wherever the scoreboard allows
losses, and holds ``rst_ctl_n`` low for its minimum of 17.8 ns in time
(specification section 17.9). It changes nothing else. The layout is flow
variant ``fast`` (``flow/fast/``), run F4, from that netlist through
floorplan, placement, scan, clock trees, routing, repair and GDS, on release
1.0's floorplan (flow run B16). Its runs are recorded in
``runs/fast_01_bench.rst``, ``runs/fast_02_layout.rst`` and
``runs/fast_04_marker_mutants.rst``, and the reviews of the plan's grade and
of its testbench fix in the design review table (rows F1 to F6 and G1 to
G5).

2 Layout
========

F4 keeps release 1.0's bands, bank channels, regions, pins and supply grid.
It differs from release 1.1's flow settings in the repair margins only:
setup repair aims 20 ps past the period and hold repair 12 ps past zero,
against 0 and 8 ps, and both repairs keep the reset stages' scan
multiplexers, as release 2.0's tree repair does. The first run, F1, with
release 1.1's settings, signed off at +3.4 ps setup and +2.4 ps hold. Its
one tight path ran from ``out_ready``, whose pin is in the north-east
corner, into the enable of the output head's clock gate in the south-east
corner, across the east bank and with the gate clocked 127 ps before its
registers. With the margins, the repair sized that path and the rest
further and used fewer SLVT cells (10.1% against 18.0%). No RTL change was
needed, and neither the placement nor the tree was changed by hand.

The picture below shows the routed layout of F4.

.. image:: fast_routed.png
   :width: 600
   :alt: Routed layout of leery_cata, release 3.0

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. F4 figures come from the project's
own scripts on the routed layout (``make fast-checks`` and the steps of
``make signoff-fast``), S30 figures from the sign-off command in the
working tree. The clean run S36 at commit ``f5f2334`` gave every one of them
again (section 6).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Outline                            237.6 x 148.5 um    237.6 x 148.5 um,      S30, ``goals``
                                   (35,284 um2)        35,284 um2
Output rate, workload at           >= 4,000 per 10k    4,001 per 10k core     S30, bench run ``test=workload``
0.8138 ns                          core cycles         cycles
Setup, SS, 5% OCV, func            >= 0                +24.5 ps               S30
Hold, FF, func and scan            >= 0                +9.3 ps, +9.3 ps       S30
Setup, SS, scan (100 MHz)          >= 0                +4,379.5 ps            S30
core_clk skew / insertion, SS      80 ps / 350 ps      60.2 ps / 310.2 ps     F4, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 35.9 ps / 144.3 ps  F4, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 130.3 ps / 39.8 ps  F4, ``scripts/bus_report.py``, SS
                                                       (FF: 59.4 / 16.1)
SLVT share                         <= 25% of cells     10.08%                 F4, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.89% (6.2 mV)         S30, fed at the M7 supply pins, 3.3 and
                                                                              1.32 mW per macro
DRC, LVS, router violations        none                none                   S30; F4 detailed route
Global-route overflow              none                none in the whole      F4, whole global route (``make
                                                       route; 2 edges, 1      fast-whole-route``); F4 route stage
                                                       track each, in the     after its repair
                                                       route stage
Scan chains                        16, <= 720, one     16: 195 per lane,      F4 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 694 to 712
                                                       core
Every flip-flop scanned            all                 8,757 of 8,757         F4, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.1% of flip-flops    F4, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,033 (2.4%)           F4, ``scripts/hold_report.py``
Final netlist against the RTL      equal               equal, in one step     F4, equivalence of ``6_final.v`` with
                                                                              the patched RTL
=================================  ==================  =====================  ==========================================

The target of no global-route overflow is held to the whole global route,
which takes every signal wire out of the final layout and routes it again
with the flow's settings. The route stage's figure counts the gcell edges
over capacity in the flow's own global route after its repair, whose routes
guide the detailed router, and the detailed router left no violation.

Power is 86.93 mW at the typical corner (S30), of which 75.6 mW are the
macros' as sign-off counts them. Paths through the SRAM macros, power and
IR drop rest on the macros' typical-only views and the grade's macro
powers.

4 Hand-off views
================

The views of F4 are in ``handoff_fast/``, built by ``make fast-handoff``
and listed under ``[[rebuilt]]`` in ``signoff/leery_cata_fast.toml``: the
LEF, the Liberty models of both modes at SS, FF and TT, the self-contained
constraints, the pointer-bus report and the manifest. Every header names
the grade's clocks, and the Liberty headers give the macro powers of 3.3
and 1.32 mW. The scan-mode models leave ``scan_en`` free, as release 2.0's
do. The abstract check (``make fast-handoff-check``,
``runs/excerpts/fast/handoff_check.txt``) passes: every port of both modes
at SS and FF is within 4.89 ps in setup (``s_axi_bready``, scan mode at SS)
and 2.94 ps in hold of the flat netlist, against the bound of 5 ps. The
integration notes (``doc/integration.rst``, section 11) give the clocks,
budgets, macro powers and view names.

5 Closed and open
=================

Closed: the period, timing in both modes, the port budgets, trees, pointer
buses, SLVT share, IR drop at the grade's macro powers, DRC, LVS, no
global-route overflow, scan, gating, hold buffers, the equivalence of the
final netlist with the RTL, the throughput floor at 0.8138 ns, every
testbench run in both simulators and in gate simulation, coverage, the
mutant check, and the hand-off views with their abstract check. Nothing of
release 3.0 is open in ``signoff/pending``.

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

The accepted-either window of the prediction is 5.6 core cycles wide at
four lanes, and no run has reached it, so the code of that case is not
exercised. Sign-off's ``rtl`` check passes but is not a full proof: on F4,
1,042 of 28,132 compare points, all in the derotator, rest on 20,000 random
cycles. The final netlist was proved equal to the patched RTL in one step by
the project's equivalence run. The open items of release 1.1 carry over,
since release 3.0 ships the same function (``doc/release_1.1.rst``,
section 5).

6 Sign-off runs
===============

F4 was laid out in the working tree with the settings of
``flow/fast/config.mk``, and its DEF equalled the trial's (md5 1c202724).
The whole sign-off run S30, made after commit ``23831a5`` with the layout
settings that commit ``afc62ac`` holds, passed 24 checks and failed
``bench``, ``gatesim``, ``coverage`` and ``mutants`` on the ``stalls`` run,
and ``rebuilt`` and ``record``, since the views and the record row did not
exist yet. The views were then built from S30 and their abstract check
passed. The sign-off run with ``--record`` at commit ``afc62ac`` gave
SIGNOFF OPEN with 25 checks passed, ``rebuilt`` 14 of 14 on F4's views and
the testbench groups open as ``signoff/pending`` lists them, and wrote
3.0's rows to ``runs/signoff.csv`` (run S31). The earlier layout F1 was
signed off the same way (run S29), with the same results at +3.4 ps setup
and +2.4 ps hold.

From a clean checkout of commit ``b27a5f5`` with an empty build folder and the
locked files beside it, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt all
four releases in 84 minutes with every final DEF unchanged (B16, E2, C43 and
F4) and ended with no failure, its whole-route steps passing for all four
layouts. It gave SIGNOFF OPEN for 3.0 with 25 checks passed and the four
testbench groups open, and SIGNOFF PASS for release 1.0 (29 checks), 1.1 (30)
and 2.0 (29). Every figure, record row and committed excerpt came out
unchanged, those of 3.0 equal to S31's (run S32). On the build of S32,
``signoff run signoff/leery_cata_fast.toml --release`` failed on ``bench``,
``gatesim``, ``coverage`` and ``mutants`` alone, which the release bars do not
let stay open, with 26 checks passed and ``record`` 16 of 16 (run S33).

With the testbench patch that predicts the marker-close case (commit
``e3a0853``), the whole sign-off run on F4 in the working tree passed
``bench``, ``gatesim``, ``coverage`` and ``mutants`` and failed ``record``
alone, on the three new figures of closes (run S34). The same run with
``--record`` gave SIGNOFF PASS with 29 checks and wrote their rows (S35).
From a clean checkout of commit ``f5f2334`` with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt all four releases in 78
minutes with every final DEF unchanged (F4 md5 1c202724) and gave SIGNOFF
PASS for 1.0 (29 checks), 1.1 (30), 2.0 (29) and 3.0 (29), with every
figure, record row and committed excerpt unchanged (run S36). On that
build, ``signoff run signoff/leery_cata_fast.toml --release`` gave SIGNOFF
PASS with 30 checks and ``record`` 19 of 19 (run S37). CI (``.ci/run``,
empty home folder) passed in 909 s on a clean clone of ``f5f2334``. The
commits after ``f5f2334`` change only documents and run records. The runs
and their excerpts are listed in ``runs/fast_03_signoff.rst``.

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
