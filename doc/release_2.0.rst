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
layout is flow variant ``compact`` (``flow/compact/``), run C9, from that
netlist through floorplan, placement, scan, clock trees, routing, repair and
GDS. The first landings of release 2.0 shipped run C1, which differs from C9
in the orientation of two elastic buffers and in the repair's treatment of
the reset stages' scan multiplexers (section 2). Its floorplan trials and the attempts that went to GDS are recorded in
``runs/compact_01_floorplan.rst``, and its reviews in the design review
table (rows C1 to C6 and D1 to D11).

2 Floorplan
===========

The banks stand in one band as in release 1.0, with 18.2 um channels. Each
carrier's timing and frequency loops moved from the north band into that
carrier's channel, ``delay_calc`` into channel 2, and the north band is
5.93 um high, for ``axil_regs``, ``bank_sched``, the north port buffers and
the clock entry. The south band is 37.78 um high. The lane clusters are
22 um wide, the elastic buffers of lanes 1 to 3 are mirrored to the west
end of their clusters, so that none of these lanes' buses to its channel
crosses its own buffer, and a soft blockage keeps the strip over the
clusters for the buses that cross the south band. The timing repair after
the clock trees keeps the reset stages' scan multiplexers
(``KEEP_SCAN_MUXES = cts``), which it rebuilt in C7, the same floorplan
without the setting, so that the chains could no longer be traced. The
picture ``doc/compact_routed.png`` shows the routed layout of C9.

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. C9 figures come from the project's
own scripts on the routed layout, S19 figures from the sign-off command
(``make signoff-compact`` in the working tree; section 6 gives the clean
runs).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Outline                            <= 28,000 um2,      211.25 x 132.03 um,    S19, ``goals``
                                   1.6:1               27,891 um2
Utilization                        62 to 74%           71.3% placed, 72.1%    C9 floorplan check; flow's final
                                                       final                  report
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S19, bench run ``test=workload``
                                   core cycles         core cycles
Setup, SS, 5% OCV, func            >= 0                +30.1 ps               S19
Hold, FF, func and scan            >= 0                +5.5 ps, +5.5 ps       S19
Setup, SS, scan (100 MHz)          >= 0                +4,402 ps              S19
core_clk skew / insertion, SS      80 ps / 350 ps      44.8 ps / 296.6 ps     C9, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 32.0 ps / 102.9 ps  C9, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 99.8 ps / 28.1 ps   C9, ``scripts/bus_report.py``, SS
                                                       (FF: 49.2 / 12.8)
SLVT share                         <= 25% of cells     10.17%                 C9, ``scripts/vt_share.py``
Static IR drop                     3% per rail         0.93% (6.5 mV)         S19, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S19; C9 detailed route
Global-route overflow              none                2 edges, one track     C9, whole global route (``make
                                                       each (open)            compact-whole-route``)
Scan chains                        16, <= 720, one     16: 195 per lane,      C9 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 694 to 714
                                                       core
Every flip-flop scanned            all                 8,757 of 8,757         C9, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.1% of flip-flops    C9, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,138 (2.6%)           C9, ``scripts/hold_report.py``
Final netlist against the RTL      equal               equal, in one step     C9, equivalence of ``6_final.v`` with
                                                                              the patched RTL
=================================  ==================  =====================  ==========================================

Power is 80.96 mW at the typical corner (S19), of which 69.4 mW are the
macros' assumed power. Paths through the SRAM macros, power and IR drop rest
on the macros' typical-only views and the specification's macro powers.

4 Hand-off views
================

The views of C9 are in ``handoff_compact/``, built by ``make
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
C9, made again in whole on the final layout, leaves two gcell edges one
track over capacity, on M6 at the west edge of lane 3's elastic buffer,
where lane 2's bus to channel 2 and the read buses of carriers 0 and 1 pass
over the buffer on the only horizontal layer there. The detailed router
finished with no violation, and sign-off's routing, DRC and LVS checks
pass. Every layout tried in the outline missed the target
(``runs/compact_01_floorplan.rst``): C1, released in the first 2.0
landings, left four edges, C2 and C3 left 20 and 7, C1's floorplan in an
outline of 28,464 um2 (C4) three, and probes on C1 with the M6 straps cut
over the buffers, or with the buffers moved on the gcell grid, 3 to 8. The
edges follow the buffers, where M6 is the only horizontal layer. C5 to C8
mirrored more buffers, so that the lanes' buses to their channels no longer
cross their own buffers, and left 2 to 7; C9 is C7 (lanes 1 to 3 mirrored)
with the reset stages' scan multiplexers kept from the repair after the
clock trees, and leaves two. Runs C10 to C25 answered the causes found at
C9's edges: lane 2's input buffers, which the placer put east of lane 3's
cluster, held in the clusters or not made at all; the reset synchronizers
held in their lanes' clusters; lane 3's cluster moved to the core's east
edge, so that lane 2's bus crosses no buffer; and the south units held
between the clusters or kept out of the gaps west of them. The edges moved from buffer to buffer, and the best
left one (C21, with inputs unbuffered, lane 3's cluster 50 to 80 um from
its pins, and a failed scan check) or two (C16). C9, whose figures are the
best of those that pass every other check, is released in the 28,000 um2
outline with the item open; a larger outline missed the target as well
(C4).

The abstract check of the views (``make compact-handoff-check``, part of
``make signoff-compact``, ``runs/excerpts/compact/handoff_check.txt``)
passes on the views of C9: every port of both modes at SS and FF is within
2.89 ps in setup and 2.69 ps in hold of the flat netlist, both at
``scan_in[5]`` (C1's views: 1.55 and 1.29 ps). On C1's views of S14 it failed at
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
1.0 and 1.1: on C9, 1,043 of 28,132 compare points, all in the derotator,
rest on random cycles (S19; 1,042 on C1 in S12). The final netlist of C9 was
proved equal to the patched RTL in one step by the project's equivalence
run (S19's ``make signoff-compact``).

The open items of release 1.1 carry over, since release 2.0 ships the same
function (``doc/release_1.1.rst``, section 5).

6 Sign-off runs
===============

C9 was laid out in the working tree with the settings of
``flow/compact/config.mk``, and its DEF equalled the trial's (md5
e7669f2f). ``make signoff-compact`` gave SIGNOFF PASS with 30 checks (run
S19), and after the views were renewed from it, the sign-off run gave
SIGNOFF PASS with 30 checks, ``rebuilt`` comparing C9's views (run S20). From a clean checkout of commit 3c4db65 with an empty build
folder and the locked files beside it, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt releases 1.0, 1.1 and 2.0 with C9's DEF
unchanged and gave SIGNOFF PASS for all three (29, 30 and 29 checks), with
1.0's and 1.1's figures unchanged and 2.0's equal to S19's; ``record``
wrote 2.0's new rows to ``runs/signoff.csv`` (run S21). On the build of S21,
``signoff run signoff/leery_cata_compact.toml --release`` gave SIGNOFF
PASS with 30 checks, ``record`` comparing with the rows of S21 (run S22). Sign-off's bars leave the open item
of section 5 out, since it is the project's own check, and ``make signoff``
ends with a failure from its whole-route step. The runs and their excerpts
are listed in ``runs/compact_02_signoff.rst``.

Before C9, from a clean checkout of commit 72061a5 with an empty build
folder and the locked files beside it, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt releases 1.0, 1.1 and 2.0 with C1's final
DEF unchanged and gave SIGNOFF PASS for all three (29, 30 and 29 checks;
run S16), and ``--release`` on that build passed with 30 checks (run S17).
The earlier clean run S14 and its release run S15, at commit 74425a7, gave
the same results with the earlier scan models. The clean run S13, at commit
2976ac5, failed sign-off's ``rebuilt`` check on the hand-off constraints,
which sign-off's timer had stamped with the date, and its floorplan check
found no build folder; both were mended before S14.
