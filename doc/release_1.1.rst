..
   =============================================================================
   release_1.1.rst
   Leery-CATA release 1.1 contents and figures
   =============================================================================

==========================
Leery-CATA release 1.1
==========================

1 Release
=========

Release 1.1 of Leery-CATA is release 1.0 with three ECOs. ECO 1 lets any
clock stop at any moment during a reset (Leery-CATA block specification,
section 15) and removes the integration rule of review row R16:
``rst_core_n`` no longer has to be held low until a stopped ``core_clk`` has
run again. With ECO 2, every instant dropped at a full elastic buffer sets
``EB_OVERFLOW``, also after a stop of ``core_clk`` (section 5.1). ECO 3 carries
the marker across the elastic buffer as one flag for each even buffer index
in place of a request and its acknowledge, so a marked instant that finds
room in the buffer leaves it marked after any sequence of clean stops
(section 5.3). The ports, registers, data path, outline, pins and placement
of release 1.0 stay as they are.

The release 1.0 RTL is locked, and release 1.1 is the patches
``eco/eco1/rtl.patch``, ``eco/eco2/rtl.patch`` and ``eco/eco3/rtl.patch``
applied in turn to a copy of it. The layout is flow run E30, a scripted ECO
stage (``make eco3_1v1-layout``) on the routed database of flow run E7. E7 is
ECO 2 on E2 (``make eco2_1v1-layout``), and E2 is ECO 1 on release 1.0's
layout B16 (``make eco1-layout``). E7 is laid out from release 1.1's netlist
before ECO 3 (``make eco3-pre-synth``), and make rebuilds it unchanged (DEF
md5 a13a721d). ECO 3's new cells join the placement region of the lane
cluster that holds their mean location, with a padding of two sites a side,
and a clock leaf takes at most eight of its new flip-flops
(``ECO_JOIN_REGIONS``, ``ECO_NEW_CELL_PADDING`` and ``ECO_LEAF_NEW_SINKS``
in ``eco/eco3/layout.mk``). A start net that ECO 3 leaves without a driver,
because it still reads the output of a removed register, is tied low, with
one tie cell for the nets of each 20 um square, placed after the patch's
cells (``eco/eco1/layout/eco_edit.tcl``). The ECO's netlist comparison takes such
a net at 0, so the ties give the layout the function that it proves. The
runs are recorded in ``runs/eco1.rst``, ``runs/eco2.rst``,
``runs/eco3.rst`` and ``runs/eco3_route.rst``. Each ECO folder (``eco/eco1/`` to ``eco/eco3/``) holds its
RTL and testbench patches and its frozen table, with ECO 1's layout scripts
and clear handshake proof in ``eco/eco1/``. The sign-off configuration is ``signoff/leery_cata_eco1.toml``. From a clean
checkout of commit ``5786e4e`` with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt B16, E2, E7 and E30 and gave SIGNOFF PASS
for release 1.1 (run S71). In the same build folder, ``signoff run
signoff/leery_cata_eco1.toml --release`` judged the release bars (run S72).

2 Changes
=========

The changes of the three RTL patches are listed below.

=====================================  ==========================================
Change                                 Units
=====================================  ==========================================
ECO 1: ``hold`` output of every reset  ``reset_sync``
synchronizer, from the second
asynchronous stage, the first plain
stage and the reset output
ECO 1: seven-edge stretch into the     ``reset_sync`` of ``u_rst_core`` and
core domain (nine cleared core edges)  ``u_rst_rxN_core``
ECO 1: level request and answer        ``lane_rx``, ``lane_drain``
clear handshake, cleared while held
ECO 1: lane word acceptance and core   ``lane_rx``, ``lane_drain``
read held idle
ECO 1: AXI ready and valid and         ``axil_regs``, ``out_stage``
``out_valid`` held idle
ECO 2: overflow toggle acknowledged    ``lane_rx``, ``lane_drain``, the top's
by the core, a drop that meets an      wiring
unacknowledged change held for the
next one
ECO 3: marker request, acknowledge,    ``lane_rx``, ``lane_drain``, the top's
their synchronizers and the core's     wiring
held index removed
ECO 3: 32 marker flags a lane          ``lane_rx``
(``word_marked``), one loaded with
each first word at its even index
ECO 3: flag of an even index read in   ``lane_drain``
the cycle that reads the word
=====================================  ==========================================

ECO 1 on B16 (flow run E2) added 663 cells and removed 256, and routed 1,183
nets again. ECO 2 on E2 (flow run E7) added 298 cells and removed 164, and
routed 719 nets again. ECO 3 on E7 (flow run E30) added 979 cells, 128 of
them flip-flops and 8 of them tie cells, removed 258, 76 of them
flip-flops, and routed 1,718 nets again (S67). No ECO resized a cell or
moved a cell of its start. The hand-off views of release 1.1 are in
``handoff_eco1/``, and those of release 1.0 stay in ``handoff/``. The
integration notes (``doc/integration.rst``) give the four rules that release
1.1 asks in place of the R16 rule.

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. E30 figures come from the project's
own scripts on the ECO layout in S71, and the pointer bus figures from the
report of its hand-off views. S67 ran sign-off's timing, clock, power, IR,
frozen, goal and structure checks on E30. Its verdict is FAIL only because
the goals check finds no throughput or outline figure, which a partial run
does not measure. S71 is the whole sign-off run. ECO 1 met the same ECO targets
against B16 in run S10 (663 and 256 cells, 1,572 nets), and ECO 2 against E2
in S45 (298 and 164 cells, 960 nets).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S71, bench run ``test=workload``
                                   core cycles         core cycles
Grant to output pins               <= 9 cycles         assertion holds in     RTL assertion ``grant_to_pins``, release
                                                       all bench runs         1.1 bench in the four-state simulator
Setup, SS, 5% OCV, func            >= 0                +40.1 ps               S67
Hold, FF, func and scan            >= 0                +4.7 ps, +4.7 ps       S67
Setup, SS, scan (100 MHz)          >= 0                +4,366 ps              S67
core_clk skew / insertion, SS      80 ps / 350 ps      60.8 / 318.4 ps        E30, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 56.6 / 200.5 ps     E30, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 126.0 ps / 46.0 ps  E30, ``scripts/bus_report.py`` in
                                                       (FF: 61.4 / 20.8)      ``handoff_eco1/``, SS
SLVT share                         <= 25% of cells     6.16%                  E30, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.83% (5.8 mV)         S67, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S71; E30 detailed route
Global-route overflow              none                none in the whole      E30, whole global route (``make
                                                       route                  eco3_1v1-whole-route``)
Outline                            1.6:1 from 53%      237.6 x 148.5 um       unchanged from release 1.0
Scan chains                        16, <= 720, one     16: 221 per lane,      E30 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 686 to 702
                                                       core
Every flip-flop scanned            all                 8,821 of 8,821         E30, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       71.6% of flip-flops    E30, ``scripts/gating_report.py``
Hold buffers                       a few percent       1,428 (3.2%)           E30, ``scripts/hold_report.py``
Cells added / removed (ECO 3)      <= 1,000 each       979 / 258              S67, ``goals``
Start cells moved (ECO 3)          0                   0                      S67, ``goals`` and ``frozen``
Nets routed again (ECO 3)          <= 2,500            1,718                  S67, ``goals``
=================================  ==================  =====================  ==========================================

The target of no global-route overflow is held to the whole global route,
which takes every signal wire out of the final layout and routes it again
with the flow's settings. E30's has no overflow, and neither has its start
E7. The ECO's incremental routes and the detailed router left no
violation.

The gating report lists the four groups of marker flags beside the five
groups of release 1.0 (``eco/eco3/gating_exceptions.txt``). A first word
loads only the flag of its own index, so no eight flags share an enable, and
the ECO stage cannot add a clock gate to a routed lane tree. The worst slew
at a clock pin is 38.0 ps at the typical corner, against sign-off's 60 ps
(S67). Power is 80.60 mW at the typical corner (S67).

The first-synthesis instance count of release 1.0 (37,719 at four lanes)
chose the lane count and is not repeated.

4 Verification
==============

The verification of release 1.1 is listed below.

=====================================  ==========================================
Item                                   Result and run
=====================================  ==========================================
clear handshake, buffer safety and     proved (``make eco1-proof``: abc pdr 25 s,
marker flags                           z3 k-induction of depth 1, 473 s); every
                                       word is read with the marker that the
                                       lane wrote with it, for any run or stop
                                       of either clock
flags that are never cleared           fail ``marker_kept`` in the same proof,
                                       as they must (``make
                                       eco1-proof-marker-bad``, in CI)
bounded reopen                         proved at 22 rounds of both clocks, with
                                       the model's reset synchronizers as built
                                       (review row V1); the specification's 12
                                       lane cycles checked by simulation: every
                                       clear reopens by lane edge 10 (37.3 ns)
                                       with first stages that take a change one
                                       edge late at random (``make -f
                                       tools/sim.mk sim-eco1-late-sync``, 128
                                       runs in S71, and 448 more at seeds 9 to
                                       40 on the RTL before ECO 3)
release 1.0 against the same proof     fails with the R16 case, as it must
                                       (``make eco1-proof-1v0``, in CI)
bench, the fourteen runs of release    pass in both simulators at four lanes and
1.1                                    0.8889 ns, and ``workload`` and
                                       ``stalls`` at two lanes in the
                                       four-state simulator
                                       (``runs/eco3_bench.rst``, V2 and P2)
``stopped_clock`` with checks D and E  passes in both simulators at both lane
of ECO 3 (marker after two stops,      counts and periods, in the four-state
marker 1 to 3 ns after a restart)      simulator at seeds 1 to 40 as well
                                       (V1, P1), and in the 16 late-take runs,
                                       where lanes 0 and 1 draw alike while
                                       check E runs (``runs/eco3_bench.rst``,
                                       section 6); fails without ECO 3's RTL
                                       patch with errors of D and E alone
                                       (``make eco3-miss``, in CI)
checks A, B and C of                   fail without the RTL patches of ECO 2
``stopped_clock`` (overflow after a    and ECO 3 and pass with them
stop, marker after a restart, marker   (``runs/eco2_bench.rst``,
after a lane-first reopen)             ``make eco2-miss``, in CI)
``core_stop_released``                 passes on release 1.1, stays the known
                                       miss of release 1.0
ECO 3 against the review harness       no marker lost and none marked wrongly in
                                       60,237 runs, and no marked instant
                                       dropped while its buffer had room
                                       (design review, rows K1 to K10)
ECO netlist against the patched        every endpoint of E30 proved equal
synthesis netlist                      with the tie cells in place
                                       (``make eco3_1v1-netlist-check``,
                                       part of ``eco3_1v1-layout``)
final netlist of E30 against the       equivalence step of
patched synthesis netlist              ``make signoff-eco1`` (S71);
                                       sign-off's ``structure`` check finds
                                       no undriven net (S67)
own checks on E30                      the bus report of the hand-off views
                                       passes; the clock, scan shift,
                                       four-state, gating and hold reports run
                                       in ``make signoff-eco1`` (S71)
=====================================  ==========================================

5 Closed and open
=================

Review row R16 is closed by ECO 1: a ``core_clk`` stop during a core reset
no longer leaves a buffer closed, and the bench run ``core_stop_released``
passes. ECO 2 and ECO 3 close the faults of the elastic buffers after a stop
of ``core_clk`` (design review, rows J1 to J8 and K1 to K10).

Release 1.1 has no open item in ``signoff/pending``. These stay open:

* check E judges room in lane 0's buffer through lane 1's copy of the
  marked instant, so in the late-take runs lanes 0 and 1 draw the same late
  takes while it runs, and late takes that differ between the two lanes, as
  a layout could give them, are not exercised in that check
  (``runs/eco3_bench.rst``, section 6);
* a W1C clear of ``EB_OVERFLOW`` soon after a restart can be followed by a
  set from a drop made before it (specification section 5.1);
* the abstract check of the hand-off views (``make eco1-handoff-check``) was
  last run on E2's views and is not part of ``make signoff-eco1``;
* check C of ``stopped_clock`` places its stops at the reset phases where
  the lane side opens first; a design that differs at other phases could
  pass it (``runs/eco2_bench.rst``);
* gate-level simulation, coverage and mutants with checks D and E, and the
  random-start and late-take runs with them, rest on the sign-off run S71.
  The simulators give the crossings no wire delay and no late first-stage
  take, and check E runs only stops 2.0 to 2.7 ns after a word 0
  (``runs/eco3_bench.rst``, section 5);
* the proof follows the marker to ``read_marked`` only, not through the
  delay line to ``out_marker``, and ``flag_settled`` rests on the 600 ps
  bound of the constraints for the flag paths (``eco/eco1/formal``);
* the reopen bound of 12 lane cycles is checked by simulation, with first
  stages that take a change one edge late at random, not by proof; the proof
  holds a bound of 22 rounds of both clocks (review row V1);
* with a crossing model in which a level may be taken one edge late even
  when it arrives up to 0.6 ns before the edge, 18 of 280 bench runs left a
  buffer closed; the 0.6 ns bound with the 80 ps skew limit keep the two
  within one core edge (review row V6). The case rests on that reasoning and
  on the constraints, not on a proof;
* a reset released before its clocks have ever run is not covered (review
  row E2), and ``ctl_clk`` must stop with ``core_clk`` (review row E3);
* the proof of an ECO netlist against the RTL in one step gave no answer, so
  it is made in two steps;
* paths through the SRAM macros, power and IR drop rest on the macros'
  typical-only views and the specification's macro powers, as in release
  1.0.

6 Release bars
==============

Run S72 (commit ``5786e4e``) ran the whole sign-off command with its release
bars on the build of the clean run S71: SIGNOFF PASS. It compares the
hand-off views that S71 built with the committed ones in ``handoff_eco1/``
(``rebuilt``) and every recorded figure with the record that S71 wrote
(``record``). The earlier layout E2 of ECO 1 alone was signed off in runs
S09 to S11 (``runs/eco1.rst``), and E7 of ECO 2 in S45 and S46
(``runs/eco2.rst``).

7 Make targets
==============

The targets of release 1.1 are listed below. ``make signoff`` runs
``signoff-eco1`` after release 1.0.

==============================  ==============================================
Target                          What it does
==============================  ==============================================
``make eco1-layout``            ECO 1 on release 1.0's routed database (E2)
``make eco2_1v1-layout``        ECO 2 on E2 (E7)
``make eco3_1v1-layout``        ECO 3 on E7 (E30), the layout of release 1.1
``make signoff-eco1``           the three ECO layouts, their frozen tables,
                                hand-off views, equivalence, own checks,
                                whole global route, proof, late-take runs
                                and sign-off run
``make eco1-bench``             the sign-off command's lock, design and bench
                                checks on the patched copy
``make eco2-miss``,             ``stopped_clock`` without the RTL patches of
``make eco3-miss``              ECO 2 and ECO 3, which must fail with checks
                                A, B and C, or without ECO 3's, which must
                                fail with checks D and E
``make eco1-proof``             the clear handshake proof (about 8 minutes);
                                ``eco1-proof-1v0`` shows release 1.0 failing
                                it and ``eco1-proof-marker-bad`` a copy whose
                                flags are never cleared
``make eco1-checks``            the own checks on E30;
                                ``eco3_1v1-whole-route`` routes E7 and E30
                                globally in whole, and E30 must end with no
                                overflow
``make eco1-handoff``           the hand-off views into ``build/handoff_eco1``
                                (``-update`` copies them into
                                ``handoff_eco1/``, ``-check`` times them
                                against the flat netlist)
==============================  ==============================================
