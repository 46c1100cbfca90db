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

Release 1.1 of Leery-CATA is release 1.0 with two ECOs. ECO 1 lets any clock
stop at any moment during a reset (Leery-CATA block specification, section
15) and removes the integration rule of review row R16: ``rst_core_n`` no
longer has to be held low until a stopped ``core_clk`` has run again. ECO 2
mends the elastic buffers after any stop of ``core_clk``: every dropped
instant reaches ``EB_OVERFLOW``, a marker written soon after a restart keeps
its request or is dropped and reported, and the first marker after a
lane-first reopen is marked (specification sections 5.1 and 5.3). The ports,
registers, data path, outline, pins and placement of release 1.0 stay as
they are.

The release 1.0 RTL is locked, and release 1.1 is the patches
``eco/eco1/rtl.patch`` and ``eco/eco2/rtl.patch`` applied in turn to a copy
of it. The layout is flow run E7, a scripted ECO stage (``make
eco2_1v1-layout``) on the routed database of flow run E2, which is ECO 1 on
release 1.0's layout B16 (``make eco1-layout``) and is rebuilt unchanged
(DEF md5 26b7f32a). The runs are recorded in ``runs/eco1.rst`` and
``runs/eco2.rst``. The RTL and testbench patches are in ``eco/eco1/`` and
``eco/eco2/``, with ECO 1's layout scripts, clear handshake proof and
frozen table in ``eco/eco1/`` and ECO 2's layout make file and frozen table
in ``eco/eco2/``. The sign-off configuration is
``signoff/leery_cata_eco1.toml``. From a clean checkout of commit
``0da9afe`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
rebuilt B16, E2 and E7 (DEF md5 a13a721d) and signed off release 1.1 with
release 1.0's figures unchanged (run S45). In the same build folder,
``signoff run signoff/leery_cata_eco1.toml --release`` judged the release
bars (run S46).

2 Changes
=========

The changes of the two RTL patches are listed below.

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
ECO 2: marker request acknowledged at  ``lane_drain``
the take; a word read in the take's
cycle compared with the request's
index
ECO 2: a marked instant that meets an  ``lane_rx``
unacknowledged request dropped and
reported
=====================================  ==========================================

ECO 1 on B16 (flow run E2) added 663 cells and removed 256, none resized and
no start cell moved, and routed 1,183 nets again. ECO 2 on E2 (flow run E7)
added 298 cells and removed 164, none resized and no start cell moved, and
routed 719 nets again (the ECO's own counts; sign-off's ``nets_rerouted``
figure of E7 is in section 3). The hand-off views of release 1.1 are in
``handoff_eco1/``, and those of release 1.0 stay in ``handoff/``. The
integration notes (``doc/integration.rst``) give the four rules that
release 1.1 asks in place of the R16 rule.

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. E7 figures come from the project's
own scripts on the ECO layout, S45 figures from the sign-off command. ECO 1
met the same ECO targets against B16 in run S10 (663 and 256 cells, 1,572
nets).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S45, bench run ``test=workload``
                                   core cycles         core cycles
Grant to output pins               <= 9 cycles         assertion holds in     RTL assertion ``grant_to_pins``, release
                                                       all bench runs         1.1 bench in the four-state simulator
Setup, SS, 5% OCV, func            >= 0                +38.5 ps               S45
Hold, FF, func and scan            >= 0                +4.7 ps, +4.7 ps       S45
Setup, SS, scan (100 MHz)          >= 0                +4,389 ps              S45
core_clk skew / insertion, SS      80 ps / 350 ps      61.4 ps / 319.0 ps     E7, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 52.6 ps / 197.0 ps  E7, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 124.8 ps / 49.6 ps  E7, ``scripts/bus_report.py``, SS
                                                       (FF: 60.9 / 22.7)
SLVT share                         <= 25% of cells     6.29%                  E7, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.83% (5.8 mV)         S45, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S45
Global-route overflow              none                none                   E7 and E2, whole global route (``make
                                                                              eco2_1v1-whole-route``)
Outline                            1.6:1 from 53%      237.6 x 148.5 um       unchanged from release 1.0
Scan chains                        16, <= 720, one     16: 198 per lane,      E7 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 691 to 702
                                                       core
Every flip-flop scanned            all                 8,769 of 8,769         E7, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.0% of flip-flops    E7, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,428 (3.3%)           E7, ``scripts/hold_report.py``
Cells added / removed (ECO 2)      <= 1,000 each       298 / 164              S45, ``goals``
Start cells moved (ECO 2)          0                   0                      S45, ``goals`` and ``frozen``
Nets routed again (ECO 2)          <= 2,500            960                    S45, ``goals``
=================================  ==================  =====================  ==========================================

The first-synthesis instance count of release 1.0 (37,719 at four lanes)
chose the lane count and is not repeated.

4 Verification
==============

The verification of release 1.1 is listed below.

=====================================  ==========================================
Item                                   Result and run
=====================================  ==========================================
clear handshake and buffer safety      proved (``make eco1-proof``: abc pdr 37 s,
                                       z3 k-induction of depth 1, 575 s)
bounded reopen                         proved at 22 rounds of both clocks, with
                                       the model's reset synchronizers as built
                                       (review row V1); the specification's 12
                                       lane cycles checked by simulation: every
                                       clear reopens by lane edge 10 (37.3 ns)
                                       with first stages that take a change one
                                       edge late at random (``make -f
                                       tools/sim.mk sim-eco1-late-sync``, 128
                                       runs, and 448 more at seeds 9 to 40)
release 1.0 against the same proof     fails with the R16 case, as it must
                                       (``make eco1-proof-1v0``, in CI)
bench, every release 1.0 run and the   pass in both simulators; seeds 1 to 80 of
new stop and reset cases               ``resets_min``, ``stopped_clock`` and
                                       ``resets_alone``
``core_stop_released``                 passes on release 1.1, stays the known
                                       miss of release 1.0
mutants of the patched units           30 of 30 and 19 of 20 killed; the
                                       survivor is listed in the bench notes
ECO 2's checks A, B and C of           fail on release 1.1 without ECO 2's RTL
``stopped_clock`` (overflow after a    patch and pass with it, in both
stop, marker after a restart, marker   simulators at both lane counts and
after a lane-first reopen)             periods (``runs/eco2_bench.rst``);
                                       ``make eco2-miss``, in CI, shows the
                                       failure
ECO 2 against the review harness       no marked word written without its
                                       request and no wrong word marked in
                                       52,665 runs; every marker dropped for a
                                       pending request reported (design
                                       review, rows J1 to J8)
ECO netlists against the RTL           equal, in two steps through the patched
                                       synthesis netlist, for E2 and E7
                                       (``runs/eco1.rst``, ``make
                                       signoff-eco1``)
own checks on E7                       bus, clock, scan shift, four-state,
                                       gating and hold reports pass
hand-off views                         the abstract check passes on E7's views
                                       with no difference over both modes and
                                       corners (``make eco1-handoff-check``,
                                       ``runs/excerpts/eco1/handoff_check.txt``)
=====================================  ==========================================

5 Closed and open
=================

Review row R16 is closed by ECO 1: a ``core_clk`` stop during a core reset
no longer leaves a buffer closed, and the bench run ``core_stop_released``
passes. ECO 2 closes the three faults of the elastic buffers after a stop
of ``core_clk`` (design review, rows J1 to J8). Nothing of release 1.1 is
pending in ``signoff/pending``. These stay open:

* a marker launched within a few nanoseconds after a ``core_clk`` restart
  can be dropped and reported, and after two stops within about 66 core
  cycles (specification section 5.3). A W1C clear of ``EB_OVERFLOW`` soon
  after a restart can be followed by a set from a drop made before it
  (section 5.1);
* check C of ``stopped_clock`` places its stops at the reset phases where
  the lane side opens first; a design that differs at other phases could
  pass it (``runs/eco2_bench.rst``);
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

Run S46 (commit ``0da9afe``) ran the whole sign-off command with its release
bars on the build of the clean run S45: SIGNOFF PASS, 31 checks passed and
none open. The hand-off views that S45 built were equal to the committed ones
in ``handoff_eco1/`` (``rebuilt``, 14 views), and every recorded figure
equalled the record that S45 wrote (``record``, 16 figures). ``antenna``,
``levels`` and ``faults`` had nothing to judge. The report's lines are in
``runs/excerpts/eco1/signoff_46_release.txt``. The earlier layout E2 of
ECO 1 alone was signed off in runs S09 to S11 (``runs/eco1.rst``).

7 Make targets
==============

The targets of release 1.1 are listed below. ``make signoff`` runs
``signoff-eco1`` after release 1.0.

==============================  ==============================================
Target                          What it does
==============================  ==============================================
``make eco1-layout``            ECO 1 on release 1.0's routed database (E2)
``make eco2_1v1-layout``        ECO 2 on E2 (E7), the layout of release 1.1
``make signoff-eco1``           both ECO layouts, their frozen tables,
                                hand-off views, equivalence, own checks,
                                whole global routes, proof, late-take runs
                                and sign-off run
``make eco1-bench``             the sign-off command's lock, design and bench
                                checks on the patched copy
``make eco2-miss``              ``stopped_clock`` without ECO 2's RTL patch,
                                which must fail with checks A, B and C
``make eco1-proof``             the clear handshake proof (about 12 minutes);
                                ``eco1-proof-1v0`` shows release 1.0 failing
                                it
``make eco1-checks``            the own checks on E7; ``eco1-whole-route``
                                and ``eco2_1v1-whole-route`` route B16, E2
                                and E7 globally in whole, which must end with
                                no overflow
``make eco1-handoff``           the hand-off views into ``build/handoff_eco1``
                                (``-update`` copies them into
                                ``handoff_eco1/``, ``-check`` times them
                                against the flat netlist)
==============================  ==============================================
