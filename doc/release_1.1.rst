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

Release 1.1 of Leery-CATA is release 1.0 with ECO 1, which lets any clock
stop at any moment during a reset (Leery-CATA block specification, section
15). It removes the integration rule of review row R16: ``rst_core_n`` no
longer has to be held low until a stopped ``core_clk`` has run again. The
ports, registers, data path, outline, pins and placement of release 1.0 stay
as they are.

The release 1.0 RTL is locked, and release 1.1 is the patch
``eco/eco1/rtl.patch`` applied to a copy of it. The layout is flow run E2, a
scripted ECO stage (``make eco1-layout``) on the routed database of release
1.0 (flow run B16), recorded in ``runs/eco1.rst``. The RTL and testbench
patches, the ECO layout stage, the proof of the clear handshake and the
frozen table are in ``eco/eco1/``, and the sign-off configuration is
``signoff/leery_cata_eco1.toml``. From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` at commit ``7b01d3c``
rebuilt B16 and E2 and signed off both configurations, with release 1.0's
figures unchanged (run S10). In the same build folder, ``signoff run
signoff/leery_cata_eco1.toml --release`` judged the release bars (run
S11).

2 Changes
=========

The changes of the RTL patch are listed below.

=====================================  ==========================================
Change                                 Units
=====================================  ==========================================
``hold`` output of every reset         ``reset_sync``
synchronizer, from the second
asynchronous stage, the first plain
stage and the reset output
seven-edge stretch into the core       ``reset_sync`` of ``u_rst_core`` and
domain (nine cleared core edges)       ``u_rst_rxN_core``
level request and answer clear         ``lane_rx``, ``lane_drain``
handshake, cleared while held
lane word acceptance and core read     ``lane_rx``, ``lane_drain``
held idle
AXI ready and valid and ``out_valid``  ``axil_regs``, ``out_stage``
held idle
=====================================  ==========================================

In the layout, 663 cells were added and 256 removed, none resized and no
start cell moved, and 1,183 nets were routed again (the ECO's own count;
sign-off's ``nets_rerouted`` figure is 1,572). The hand-off views of release
1.1 are in ``handoff_eco1/``, and those of release 1.0 stay in ``handoff/``.
The integration notes (``doc/integration.rst``) give the four rules that
release 1.1 asks in place of the R16 rule.

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. E2 figures come from the project's
own scripts on the ECO layout, S10 figures from the sign-off command.

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S10, bench run ``test=workload``
                                   core cycles         core cycles
Grant to output pins               <= 9 cycles         assertion holds in     RTL assertion ``grant_to_pins``, release
                                                       all bench runs         1.1 bench in the four-state simulator
Setup, SS, 5% OCV, func            >= 0                +40.9 ps               S10
Hold, FF, func and scan            >= 0                +4.7 ps, +4.7 ps       S10
Setup, SS, scan (100 MHz)          >= 0                +4,387 ps              S10
core_clk skew / insertion, SS      80 ps / 350 ps      59.3 ps / 316.8 ps     E2, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 51.5 ps / 194.4 ps  E2, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 124.3 ps / 49.4 ps  E2, ``scripts/bus_report.py``, SS
                                                       (FF: 60.7 / 22.6)
SLVT share                         <= 25% of cells     6.24%                  E2, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.83% (5.8 mV)         S10, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S10
Global-route overflow              none                none                   E2, whole global route of the ECO
                                                                              layout (``make eco1-whole-route``)
Outline                            1.6:1 from 53%      237.6 x 148.5 um       unchanged from release 1.0
Scan chains                        16, <= 720, one     16: 195 per lane,      E2 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 691 to 702
                                                       core
Every flip-flop scanned            all                 8,757 of 8,757         E2, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.1% of flip-flops    E2, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,428 (3.3%)           E2, ``scripts/hold_report.py``
Cells added / removed (ECO)        <= 1,000 each       663 / 256              S10, ``goals``
Start cells moved (ECO)            0                   0                      S10, ``goals`` and ``frozen``
Nets routed again (ECO)            <= 2,500            1,572                  S10, ``goals``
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
ECO netlist against the RTL            equal, in two steps through the patched
                                       synthesis netlist (``runs/eco1.rst``)
own checks on E2                       bus, clock, scan shift, four-state,
                                       gating and hold reports pass
hand-off views                         abstract and timing models within 2.2 ps
                                       of the flat netlist, constraints within
                                       3.5 ps, bound 5 ps (``make
                                       eco1-handoff-check``,
                                       ``runs/excerpts/eco1/handoff_check.txt``)
=====================================  ==========================================

5 Closed and open
=================

Review row R16 is closed by the RTL: a ``core_clk`` stop during a core reset
no longer leaves a buffer closed, and the bench run ``core_stop_released``
passes. Nothing is pending in ``signoff/pending``. These stay open:

* the reopen bound of 12 lane cycles is checked by simulation, with first
  stages that take a change one edge late at random, not by proof; the proof
  holds a bound of 22 rounds of both clocks. Earlier versions of this
  document gave 21 rounds, from a model whose core-side reset synchronizers
  had a shorter stretch than the RTL (review row V1);
* with a crossing model in which a level may be taken one edge late even
  when it arrives up to 0.6 ns before the edge, 18 of 280 bench runs left a
  buffer closed: a request launched with its answer reached the core two
  core edges after the answer. A flip-flop takes a change late only inside
  its setup window, and the 0.6 ns bound with the 80 ps skew limit keep the
  two within one core edge (review row V6), so section 15.5 now states the
  late take that way. The case rests on that reasoning and on the
  constraints, not on a proof;
* a reset released before its clocks have ever run is not covered (review
  row E2), and ``ctl_clk`` must stop with ``core_clk`` (review row E3);
* the fixes of review rows H6 and H7 were reviewed once (rows V1 to V9);
  both were found sound, and the review did not run the bench;
* the proof of the ECO netlist against the RTL in one step gave no answer,
  so it is made in two steps;
* paths through the SRAM macros, power and IR drop rest on the macros'
  typical-only views and the specification's macro powers, as in release
  1.0.

The review items of release 1.0 were done in the documents: the delay-line
headroom is stated once (section 4.5 of the specification), and the 17 ps
comparison of the hand-off models is marked in ``doc/release_1.0.rst`` as
measured on flow run B15.

6 Release bars
==============

Run S11 (commit ``76071f9``) ran the whole sign-off command with its release
bars on the build of S10: SIGNOFF PASS, 31 checks passed and none open. The
hand-off views that S10 built were equal to the committed ones in
``handoff_eco1/`` (``rebuilt``, 14 views), and every recorded figure equalled
the record of S10 (``record``, 16 figures). ``antenna``, ``levels`` and
``faults`` had nothing to judge. The commits between S10 and S11 changed
only records, documents and a test script, no input of the layout or the
views. The report's lines are in
``runs/excerpts/eco1/signoff_11_release.txt``.

After S11 the proof model was corrected to the RTL, which raised the proved
reopen bound to 22 rounds (review row V1), and bench runs with late
synchronizer takes were added to check the bound of 12 lane cycles
(section 4). Neither changes the layout or the views of release 1.1.

7 Make targets
==============

The targets of release 1.1 are listed below. ``make signoff`` runs
``signoff-eco1`` after release 1.0.

==========================  ==================================================
Target                      What it does
==========================  ==================================================
``make eco1-layout``        the ECO layout on release 1.0's routed database
``make signoff-eco1``       the ECO layout, its frozen table, hand-off views,
                            equivalence, own checks, whole global route,
                            proof and sign-off run
``make eco1-bench``         the sign-off command's lock, design and bench
                            checks on the patched copy
``make eco1-proof``         the clear handshake proof (about 12 minutes);
                            ``eco1-proof-1v0`` shows release 1.0 failing it
``make eco1-checks``        the own checks on the ECO layout;
                            ``eco1-whole-route`` routes B16 and E2 globally
                            in whole, which must end with no overflow
``make eco1-handoff``       the hand-off views into ``build/handoff_eco1``
                            (``-update`` copies them into ``handoff_eco1/``,
                            ``-check`` times them against the flat netlist)
==========================  ==================================================
