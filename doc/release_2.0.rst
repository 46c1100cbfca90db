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
layout is flow variant ``compact`` (``flow/compact/``), run C43, from that
netlist through floorplan, placement, scan, clock trees, routing, repair and
GDS. The first landings of release 2.0 shipped run C1, and later ones run C9;
C43 differs from C9 in the height of the elastic buffers, the width of the M6
supply straps and two steps of the route stage's repair (section 2), and C9
from C1 in the orientation of two elastic buffers and in the repair's
treatment of the reset stages' scan multiplexers. Its floorplan trials and the
attempts that went to GDS are recorded in ``runs/compact_01_floorplan.rst``,
and its reviews in the design review table (rows C1 to C6 and D1 to D11).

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
clusters for the buses that cross the south band. The elastic buffers
stand on the core's south edge, which leaves 7.8 um of every layer between
their tops and the banks' halos, and the M6 supply straps are 0.160 um wide
in place of 0.288 um (specification sections 16.2 and 16.4): over the
buffers M6 is the only layer that runs east and west, and these two changes
are what took the whole global route to no overflow (flow runs C34 to C43).
The timing repair after the clock trees keeps the reset stages' scan
multiplexers (``KEEP_SCAN_MUXES = cts``), which it rebuilt in C7, the same
floorplan without the setting, so that the chains could no longer be
traced. The route stage repairs setup again after its slew repair
(``ROUTE_REPAIR_SETUP``), whose buffers on the reset ports' nets had broken
their 600 ps limit in C36 and C37, and moves an input's lone buffer to the
pin where setup repair had left it more than 60 um away
(``PORT_BUFFER_REACH``), which had put one port's view 5.7 ps off the flat
netlist in C39.

The picture below shows the routed layout of C43 in its smaller outline,
with the loops in the channels, a thin north band and the elastic buffers
on the core's south edge.

.. image:: compact_routed.png
   :width: 540
   :alt: Routed layout of leery_cata, release 2.0

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. C43 figures come from the project's
own scripts on the routed layout, S24 figures from the sign-off command
(``make signoff-compact`` in the working tree; section 6 gives the clean
runs).

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Outline                            <= 28,000 um2,      211.25 x 132.03 um,    S24, ``goals``
                                   1.6:1               27,891 um2
Utilization                        62 to 74%           71.3% placed, 72.0%    C43 floorplan check; S24
                                                       final
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S24, bench run ``test=workload``
                                   core cycles         core cycles
Setup, SS, 5% OCV, func            >= 0                +23.6 ps               S24
Hold, FF, func and scan            >= 0                +4.4 ps, +4.4 ps       S24
Setup, SS, scan (100 MHz)          >= 0                +4,368 ps              S24
core_clk skew / insertion, SS      80 ps / 350 ps      66.3 ps / 291.2 ps     C43, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 32.3 ps / 103.2 ps  C43, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 98.2 ps / 25.6 ps   C43, ``scripts/bus_report.py``, SS
                                                       (FF: 48.9 / 11.9)
SLVT share                         <= 25% of cells     6.93%                  C43, ``scripts/vt_share.py``
Static IR drop                     3% per rail         1.25% (8.75 mV)        S24, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S24; C43 detailed route
Global-route overflow              none                none in the whole      C43, whole global route (``make
                                                       route; 1 edge, 1       compact-whole-route``); C43 route
                                                       track over, in the     stage after its repair
                                                       route stage
Scan chains                        16, <= 720, one     16: 195 per lane,      C43 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 694 to 713
                                                       core
Every flip-flop scanned            all                 8,757 of 8,757         C43, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       72.1% of flip-flops    C43, ``scripts/gating_report.py``
                                                       by 161 gates, 5
                                                       groups listed
Hold buffers                       a few percent       1,076 (2.5%)           C43, ``scripts/hold_report.py``
Final netlist against the RTL      equal               equal, in one step     C43, equivalence of ``6_final.v`` with
                                                                              the patched RTL
=================================  ==================  =====================  ==========================================

The target of no global-route overflow is held to the whole global route,
which takes every signal wire out of the final layout and routes it again
with the flow's settings. The route stage's figure counts the gcell edges
over capacity in the flow's own global route after its repair, whose routes
guide the detailed router. C43's one edge there lies in the north band
(11 routes on 10 tracks), and the detailed router left no violation.

Power is 80.73 mW at the typical corner (S24), of which 69.4 mW are the
macros' assumed power. Paths through the SRAM macros, power and IR drop rest
on the macros' typical-only views and the specification's macro powers.

4 Hand-off views
================

The views of C43 are in ``handoff_compact/``, built by ``make
compact-handoff`` and listed under ``[[rebuilt]]`` in
``signoff/leery_cata_compact.toml``: the LEF, the Liberty models of both modes
at SS, FF and TT, the self-contained constraints, the pointer-bus report and
the manifest. The scan-mode models leave ``scan_en`` free and carry its checks
(section 5); the scan constraints hold it at 1. The views of releases 1.0 and
1.1 stay in ``handoff/`` and ``handoff_eco1/``. The integration notes
(``doc/integration.rst``, section 10) give the new outline and pin positions.

5 Closed and open
=================

Release 2.0 has no open item in ``signoff/pending``. The target of no
global-route overflow, which every layout up to C33 missed by one to 171
gcell edges (C1, released in the first 2.0 landings, four; C9, released
after it, two), is met by C43: its global route, made again in whole on the
final layout, ends with no overflow (``runs/compact_01_floorplan.rst``). The
edges of the earlier layouts all stood beside the elastic buffers, over
which M6 is the only layer that runs east and west, and they moved from
buffer to buffer as the buffers, clusters and units were moved (C5 to C25,
C30 to C33). Turning the buffers a quarter cleared the route (C28) but left
their pins unreachable by the router without breaking the M4 spacing rules
(C26 to C29). The buffers on the core's south edge took the edges to two
(C34), and with M6 straps of 0.160 um the whole route ended with none (C37,
C39, C43). The margin is thin: one cell more or less moved it between none
and one or two edges (C42 against C43).

The abstract check of the views (``make compact-handoff-check``, part of
``make signoff-compact``, ``runs/excerpts/compact/handoff_check.txt``) passes
on the views of C43: every port of both modes at SS and FF is within 2.99 ps
in setup (``scan_in[0]``) and 1.52 ps in hold (``ref_time[17]``) of the flat
netlist (C9's views: 2.89 and 2.69 ps; C1's: 1.55 and 1.29 ps). On C39's views
it failed at ``ref_time[13]`` (5.69 ps in setup at FF, 5.02 ps in hold at SS),
where setup repair had left the port driving a 100 um wire to one buffer; C43
moves such a buffer to its pin (section 2). On C1's views of S14 it failed at
one port, where the scan model at SS gave ``s_axi_bready`` 5.90 ps less hold
slack than the flat netlist. A model probe (removed after this release) showed
that the flow's model writer departs from the flat figure only while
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
1.0 and 1.1: on C43, 1,041 of 28,132 compare points, all in the
derotator, rest on random cycles (S24; 1,043 on C9 in S19, 1,042 on C1 in
S12). The final netlist of C43 was proved equal to the patched RTL in one
step by the project's equivalence run (S24's ``make signoff-compact``).

The open items of release 1.1 carry over, since release 2.0 ships the same
function (``doc/release_1.1.rst``, section 5).

6 Sign-off runs
===============

C43 was laid out in the working tree with the settings of
``flow/compact/config.mk``, and its DEF equalled the trial's (md5
0af9fcf7). ``make signoff-compact`` passed its own steps, the whole route
among them, and its sign-off run passed 29 checks and failed ``record``
only, on the wire length of the new layout, 453.4 mm against C9's recorded
468.5 mm (run S24). After the views were renewed from S24 and their
abstract check passed, the sign-off run with ``--record`` gave SIGNOFF PASS
with 29 checks, ``rebuilt`` 14 of 14 on C43's views, and wrote 2.0's new
rows to ``runs/signoff.csv`` (run S25). The earlier layout C39 was signed
off in the same way (run S23) before its views failed the abstract check.

From a clean checkout of commit ``54d7993`` with an empty build folder and the
locked files beside it, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
releases 1.0, 1.1 and 2.0 in 67 minutes with C43's DEF unchanged and gave
SIGNOFF PASS for all three (29, 30 and 29 checks), and every figure, record
row and committed excerpt came out unchanged. Its whole-route steps passed for
all three layouts, and ``make signoff`` ended with no failure (run S26). On
the build of S26, ``signoff run signoff/leery_cata_compact.toml --release``
gave SIGNOFF PASS with 30 checks, ``record`` comparing with the rows of S25
(run S27). CI (``.ci/run`` with an empty home folder) passed in 793 s on a
clean clone of ``54d7993``, and the release 2.0 commits after it add only run
records and documents.

Before C43, C9 was laid out in the working tree with the settings of
``flow/compact/config.mk``, and its DEF equalled the trial's (md5 e7669f2f).
``make signoff-compact`` gave SIGNOFF PASS with 30 checks (run S19), and after
the views were renewed from it, the sign-off run gave SIGNOFF PASS with 30
checks, ``rebuilt`` comparing C9's views (run S20). From a clean checkout of
commit 3c4db65 with an empty build folder and the locked files beside it,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt releases 1.0, 1.1 and 2.0 with
C9's DEF unchanged and gave SIGNOFF PASS for all three (29, 30 and 29 checks),
with 1.0's and 1.1's figures unchanged and 2.0's equal to S19's; ``record``
wrote 2.0's new rows to ``runs/signoff.csv`` (run S21). On the build of S21,
``signoff run signoff/leery_cata_compact.toml --release`` gave SIGNOFF PASS
with 30 checks, ``record`` comparing with the rows of S21 (run S22).
Sign-off's bars left C9's open overflow item out, since it is the project's
own check, and ``make signoff`` then ended with a failure from its whole-route
step. The runs and their excerpts are listed in
``runs/compact_02_signoff.rst``.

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

7 Make targets
==============

The targets of release 2.0 are listed below. ``make signoff`` runs
``signoff-compact`` after releases 1.0 and 1.1.

==========================  ==================================================
Target                      What it does
==========================  ==================================================
``make compact-layout``     the compact flow from the patched netlist to GDS;
                            ``compact-whole-route`` routes C43 globally in
                            whole
``make signoff-compact``    the layout, floorplan check, hand-off views and
                            their abstract check, equivalence, own checks,
                            whole global route and sign-off run
``make compact-ci``         the compact placement with its checks and early
                            sign-off
``make compact-handoff``    the hand-off views into ``build/handoff_compact``
                            (``-update`` copies them into
                            ``handoff_compact/``, ``-check`` times them
                            against the flat netlist)
==========================  ==================================================
