..
   =============================================================================
   release_2.0.rst
   Leery-CATA release 2.0 contents and figures
   =============================================================================

==========================
Leery-CATA release 2.0
==========================

1 Release
=========

Release 2.0 of Leery-CATA is the function of release 1.1 laid out afresh in
the outline that the modem's next floorplan leaves each aligner: 211.25 by
132.03 um (27,891 um2, 1.6:1), against 35,284 um2 for releases 1.0 and 1.1
(Leery-CATA block specification, section 16). Ports, pin order, clocks,
modes, constraints and every other target of the specification are those of
release 1.1.

The RTL is release 1.1's, the locked release 1.0 RTL with the ECO 1 patch,
synthesized afresh from the patched copy. No restructuring was needed. The
layout is flow variant ``compact`` (``flow/compact/``), run C1, from that
netlist through floorplan, placement, scan, clock trees, routing, repair and
GDS. Its floorplan trials and the attempts that went to GDS are recorded in
``runs/compact_01_floorplan.rst``, and its reviews in the design review
table (rows C1 to C6 and D1 to D11).

2 Floorplan
===========

The banks stand in one band as in release 1.0, with 18.2 um channels. Each
carrier's timing and frequency loops moved from the north band into that
carrier's channel, ``delay_calc`` into channel 2, and the north band is
5.93 um high, for ``axil_regs``, ``bank_sched``, the north port buffers and
the clock entry. The south band is 37.78 um high. The lane clusters are
22 um wide, lane 3's elastic buffer is mirrored to the west end of its
cluster, and a soft blockage keeps the strip over the clusters for the buses
that cross the south band. The picture ``doc/compact_routed.png`` shows the
routed layout of C1.

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. C1 figures come from the project's
own scripts on the routed layout, S14 figures from the sign-off command
(a recorded clean run; the first whole run S12 and the later recorded clean
run S16 gave the same figures).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Outline                            <= 28,000 um2,      211.25 x 132.03 um,    S14, ``goals``
                                   1.6:1               27,891 um2
Utilization                        62 to 74%           71.2% placed, 72.0%    C1 floorplan check; S14
                                                       final
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S14, bench run ``test=workload``
                                   core cycles         core cycles
Setup, SS, 5% OCV, func            >= 0                +21.8 ps               S14
Hold, FF, func and scan            >= 0                +2.3 ps, +2.3 ps       S14
Setup, SS, scan (100 MHz)          >= 0                +4,424 ps              S14
core_clk skew / insertion, SS      80 ps / 350 ps      50.7 ps / 290.1 ps     C1, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 35.0 ps / 104.4 ps  C1, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 123.6 ps / 52.8 ps  C1, ``scripts/bus_report.py``, SS
                                                       (FF: 60.0 / 24.2)
SLVT share                         <= 25% of cells     8.32%                  C1, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.94% (6.6 mV)         S14, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S14; C1 detailed route
Global-route overflow              none                4 edges, one track     C1, whole global route (``make
                                                       each (open)            compact-whole-route``)
Scan chains                        16, <= 720, one     16: 195 per lane,      C1 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 694 to 707
                                                       core
Every flip-flop scanned            all                 8,757 of 8,757         C1, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.1% of flip-flops    C1, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,322 (3.0%)           C1, ``scripts/hold_report.py``
Final netlist against the RTL      equal               equal, in one step     C1, equivalence of ``6_final.v`` with
                                                                              the patched RTL (37 s)
=================================  ==================  =====================  ==========================================

Power is 80.9 mW at the typical corner (S12 and S14), of which 69.4 mW are the
macros' assumed power. Paths through the SRAM macros, power and IR drop rest
on the macros' typical-only views and the specification's macro powers.

4 Hand-off views
================

The views of C1 are in ``handoff_compact/``, built by ``make
compact-handoff`` and listed under ``[[rebuilt]]`` in
``signoff/leery_cata_compact.toml``: the LEF, the Liberty models of both
modes at SS, FF and TT, the self-contained constraints, the pointer-bus
report and the manifest. The scan-mode models leave ``scan_en`` free and
carry its checks (section 5); the scan constraints hold it at 1. The views of releases 1.0 and 1.1 stay in
``handoff/`` and ``handoff_eco1/``. The integration notes
(``doc/integration.rst``, section 10) give the new outline and pin
positions.

5 Closed and open
=================

One open item of release 2.0 is in ``signoff/pending``: the global route of
C1, made again in whole on the final layout, leaves four gcell edges one
track over capacity, at the pin edges of the buffers of lanes 1 and 3 and at
channel 2's north end. The detailed router finished with no violation, and
sign-off's routing, DRC and LVS checks pass. Three layouts in the outline
that went to GDS missed the target (C1 with 4 edges, C2 with 20, C3 with 7),
and so did C1's floorplan in an outline of 28,464 um2 (C4, 3 edges, at the
pin edges of lanes 0 and 1). Probes on C1's database with the M6 straps cut
over the buffers, or with the buffers moved on the gcell grid, left 3 to 8.
The edges follow the buffers' pin edges, where the pins take every second
M4 track (``runs/compact_01_floorplan.rst``, section 3). At lane 1's
buffer they also carry wires of the derotator's cells in the gaps between
the lane clusters; two trials that held the south units east of the
clusters (F12, F13) lengthened the wires and overflowed the first global
route with 268 and 4,329 edges. Four layouts with more buffers mirrored,
so that the lanes' buses to their channels no longer cross their own
buffers (C5 to C8), left 2 to 7 edges; the best, C7 with the buffers of
lanes 1 to 3 mirrored, left two and gave +39.0 ps of setup in the flow's
final report, but its final database fails the project's scan check,
where the repair rebuilt two of the multiplexers that ``scan_en`` selects.
C9, C7 with those multiplexers kept from the repair, passes the scan check
and leaves two edges, at the west edge of lane 3's buffer. Sign-off run
S18 on C9 in the working tree passed with +30.1 ps of setup and +5.5 ps of
hold, but C9 has no hand-off views, abstract check or clean run of its own,
and is not released. Since a larger outline
missed the target as well, C1 is released in the 28,000 um2 outline as the
best signed-off layout, with the item open, rather than a larger outline
that would also miss it.

The abstract check of the views (``make compact-handoff-check``, now part
of ``make signoff-compact``, ``runs/excerpts/compact/handoff_check.txt``)
passes: every port of both modes at SS and FF is within 1.55 ps in setup
and 1.29 ps in hold of the flat netlist. On the views of S14 it failed at
one port, where the scan model at SS gave ``s_axi_bready`` 5.90 ps less
hold slack than the flat netlist. ``make compact-model-probe`` showed that
the flow's model writer departs from the flat figure only while
``scan_en`` is held at 1 (``runs/compact_02_signoff.rst``, section 3), so
release 2.0's scan models are written with ``scan_en`` left free; their
headers say so, and the top holds the port as the hand-off constraints do.

The hand-off constraints of C1 were first made in the flow's timer, as for
releases 1.0 and 1.1, and differed from the project's by up to 8.0 ps in
scan mode: the port-budget helper that the constraints source takes the
mean arrival over the rising-edge registers alone in that timer, and over
every register with its active edge under the mode's case values in
sign-off's timer, so the two picked other reference registers. Release
2.0's constraints are now made in sign-off's timer on the hand-off netlist
(``scripts/handoff_constraints_netlist.tcl``, set in
``flow/compact/compact.mk``), and are within 0.01 ps of the project's in
both modes. The timing models are still written by the flow's timer. The
views of releases 1.0 and 1.1 are unchanged: the new settings of the
hand-off scripts are empty for them.

Sign-off's ``rtl`` check passes but is not a full proof, as in releases
1.0 and 1.1: 1,042 of 28,132 compare points, all in the derotator, rest on
random cycles (S12). The final netlist was proved equal to the patched RTL
in one step by the project's equivalence run.

The open items of release 1.1 carry over, since release 2.0 ships the same
function (``doc/release_1.1.rst``, section 5).

6 Sign-off runs
===============

From a clean checkout of commit 72061a5 with an empty build folder and the
locked files beside it, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
releases 1.0, 1.1 and 2.0, and C1's final DEF came out unchanged (run S16).
It gave SIGNOFF PASS for all three releases (29, 30 and 29 checks), with
``rebuilt`` passing on the renewed scan models, the abstract check passing
in ``make signoff-compact``, and every figure and record row equal to those
of S14. On the build of S16, ``signoff run signoff/leery_cata_compact.toml
--release`` gave SIGNOFF PASS with 30 checks (run S17). Sign-off's bars
leave the open item of section 5 out, since it is the project's own check,
and ``make signoff`` ends with a failure from its whole-route step. The
runs and their excerpts are listed in ``runs/compact_02_signoff.rst``.

The earlier clean run S14 and its release run S15, at commit 74425a7, gave
the same results with the earlier scan models. The clean run S13, at commit
2976ac5, failed sign-off's ``rebuilt`` check on the hand-off constraints,
which sign-off's timer had stamped with the date, and its floorplan check
found no build folder; both were mended before S14.
