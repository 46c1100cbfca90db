..
   =============================================================================
   release_1.0.rst
   Leery-CATA release 1.0 contents and figures
   =============================================================================

==========================
Leery-CATA release 1.0
==========================

1 Release
=========

Release 1.0 of Leery-CATA is the frozen RTL (commit ``b55782e``) taken through
synthesis, layout, the hand-off views and sign-off. From a clean checkout
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` at commit
``691dbf7`` built flow run B16 and ended in SIGNOFF PASS (run S06). In the
same build folder, brought to the release commit, ``make handoff`` built
the hand-off views of the same layout again and ``signoff run
signoff/leery_cata.toml --release`` judged the release bars (run
S07). The commits between the two changed no input of the layout, only the
testbench's R16 and W1C runs, the checks, the scripts of the hand-off and
the documents. The records are ``runs/signoff_04_closure.rst``,
``runs/backend_06_closure.rst`` and ``runs/verification_r16_mutants.rst``.

The picture below shows the routed layout of B16: the lane clusters and
output logic in the south band, the eight delay-line banks as four facing
pairs with their channels in the middle band, and the register block and
loops in the north band.

.. image:: routed.png
   :width: 600
   :alt: Routed layout of leery_cata, release 1.0

2 Delivered views
=================

The views are built by ``make handoff`` into ``build/handoff``. The small
text views are committed in ``handoff/``, and the sign-off run compares each
with the one it builds. The large views are not committed;
``handoff/MANIFEST.txt`` gives the size and SHA-256 of each as built for
this release.

=================================  ==========================================
View                               File
=================================  ==========================================
merged GDS                         ``leery_cata.gds`` (manifest)
final netlist, without and with    ``leery_cata.v``, ``leery_cata_physical.v``
physical-only cells                (manifest)
parasitics                         ``leery_cata.spef`` (manifest), one set of
                                   extraction rules for every corner
abstract                           ``handoff/leery_cata.lef``: outline, every
                                   signal pin on M5, obstructions by layer,
                                   VDD and VSS on M7
timing models                      ``handoff/leery_cata_MODE_CORNER.lib``, func
                                   and scan at SS, FF and TT, with the macro
                                   power assumptions and the block's power in
                                   the header
constraints                        ``handoff/leery_cata_MODE_CORNER.sdc``,
                                   self-contained, every delay a number
pointer bus delay and spread       ``handoff/leery_cata_pointer_buses.txt``, SS
                                   and FF
integration notes                  ``doc/integration.rst``
specification and interface        ``doc/specification.rst``,
                                   ``doc/interface.rst``
=================================  ==========================================

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. B16 figures come from the project's
own scripts on the routed layout, S06 figures from the sign-off command.

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S06, bench run ``test=workload``
                                   core cycles         core cycles
Grant to output pins               <= 9 cycles         assertion holds in     RTL assertion ``grant_to_pins`` in
                                                       all bench runs         ``out_stage``, bench in the four-state
                                                                              simulator (``make -f tools/sim.mk
                                                                              sim-bench-fourstate``)
Setup, SS, 5% OCV, func            >= 0                +41.0 ps               S06
Hold, FF, func and scan            >= 0                +4.7 ps, +4.7 ps       S06
Setup, SS, scan (100 MHz)          >= 0                +4,464 ps              S06
core_clk skew / insertion, SS      80 ps / 350 ps      51.8 ps / 308.5 ps     B16, ``scripts/clock_report.py``, every
                                                                              register and macro clock pin
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 49.1 ps / 188.4 ps  B16, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 98.5 ps / 24.5 ps   B16, ``scripts/bus_report.py``, SS
                                                       (FF: 49.2 / 11.6)
SLVT share                         <= 25% of cells     6.01%                  B16, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.83% (5.8 mV)         S06, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S06
Global-route overflow              none                none                   B16
Instances, first synthesis         nearest 50,000      37,719 at four lanes   ``runs/first_synthesis.rst``
                                   (lane choice)       (33,003 at two)
Outline                            1.6:1 from 53%      237.6 x 148.5 um       frozen at RTL freeze (52.8%)
Scan chains                        16, <= 720, one     16: 192 per lane,      B16 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 690 to 702
                                                       core
Every flip-flop scanned            all                 8,702 of 8,702         B16, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.6% of flip-flops    B16, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,422 (3.3%)           B16, ``scripts/hold_report.py``
=================================  ==================  =====================  ==========================================

4 Closed and open
=================

The closure of the frozen design fixed these items at their cause
(``runs/backend_06_closure.rst``, ``runs/clock_gating.rst``):

* hold buffers fell from 21.8% of the instances (S04) to 3.3% (B16);
* the reset synchronizer stages are on the scan chains, so every flip-flop is
  scanned, and the chains meet the 720 flip-flop limit;
* every register group of eight bits or more that holds its value is clock
  gated, or listed with its reason (five groups of the bank scheduler);
* global routing ends with no overflow;
* the stopped-clock case of review row R16 and the three mutant survivors
  have tests or proofs of their own (``runs/verification_r16_mutants.rst``).

Nothing is pending in ``signoff/pending``. These stay open, and are listed in
the integration notes:

* a ``core_clk`` stop within about 25 ns of a core reset is handled by an
  integration rule, not by the RTL (review row R16);
* after a ``core_clk`` stop, an even number of instants dropped at a full
  elastic buffer during the stop leaves ``EB_OVERFLOW`` at 0, and a marker
  written before the acknowledge of the previous one returns leaves
  unmarked (Leery-CATA block specification, section 15). The release 1.0
  RTL is frozen, and release 1.1 mends both;
* paths through the SRAM macros, power and IR drop rest on the macros'
  typical-only views and the specification's macro powers, so they are
  estimates;
* the hand-off models were compared with the flat netlist in the layout
  tool's timer, and read up to 17 ps pessimistic against sign-off's timer on
  a few north-edge core inputs; that comparison was run on the views of flow
  run B15 and not repeated on B16 (``runs/handoff_views.rst``).

5 Release bars
==============

Run S07 (commit ``db34b8f``) ran the whole sign-off command with its release
bars on the build of S06: SIGNOFF PASS, 29 checks passed and none open. The
hand-off views that ``make handoff`` built again were equal to the committed
ones (``rebuilt``, 14 views), and every main figure lay within 2% of the
record of S06 (``record``, 16 figures). The ``lock`` check had no locked
copy beside the build to compare, and ``frozen``, ``antenna``, ``levels``
and ``faults`` had nothing to judge. The report's lines are in
``runs/excerpts/signoff_07_release.txt``.

S06 also had no locked copy to compare. The clean rebuild S08 (``make
signoff-base SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``ea07cb6``) compared the locked limits as well and gave SIGNOFF PASS with
29 checks, ``lock`` 2 of 2 and ``rebuilt`` 14 of 14, with every figure equal
to S06's (``runs/excerpts/signoff_08.txt``).
