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

The RTL is release 1.1's, the locked release 1.0 RTL with the patches of
ECO 1, ECO 2 and ECO 3. The layout is flow run E33, ECO 3 (``make
eco3_2v0-layout``) on the routed database of flow run E8, which is ECO 2
(``make eco2_2v0-layout``) on flow run C43. C43 is flow variant ``compact``
(``flow/compact/``) from release 1.1's netlist before ECO 2 through
floorplan, placement, scan, clock trees, routing, repair and GDS, and make
rebuilds it unchanged (DEF md5 0af9fcf7). E8 is laid out from release 1.1's
netlist before ECO 3 and rebuilt unchanged (DEF md5 bb95810b). ECO 2 added
210 cells and removed 106 (``runs/eco2.rst``). ECO 3 adds 964 cells, 128 of
them flip-flops and 7 of them tie cells, removes 260, 76 of them
flip-flops, moves no start cell and routes 1,850 nets again (S68,
``runs/eco3.rst`` and ``runs/eco3_route.rst``). As in release 1.1, the new
cells join the placement region of their lane's cluster and a clock leaf
takes at most eight new flip-flops, but with a padding of three sites a
side, because the compact clusters are narrower. A start net that ECO 3
leaves without a driver is tied low, with one tie cell for the nets of each
20 um square, placed after the patch's cells. C43's floorplan trials
and the attempts that went to GDS are recorded in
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
clusters for the buses that cross the south band. The elastic buffers
stand on the core's south edge, which leaves 7.8 um of every layer between
their tops and the banks' halos, and the M6 supply straps are 0.160 um wide
in place of 0.288 um (specification sections 16.2 and 16.4): over the
buffers M6 is the only layer that runs east and west, and these two changes
are what took the whole global route of C43 to no overflow (flow runs C34 to
C43).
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
on the core's south edge. ECO 3's cells lie in the lane clusters beside the
elastic buffers (``doc/eco3_2v0_changed.png``).

.. image:: compact_routed.png
   :width: 540
   :alt: Routed layout of leery_cata, release 2.0

3 Targets
=========

The targets of the block specification are listed below with the figure of
this release and the run that gave it. E33 figures come from the project's
own scripts on the ECO layout, and the pointer bus figures from the report
of its hand-off views. S68 ran sign-off's timing, clock, power, IR, frozen,
goal and structure checks on E33. Its verdict is FAIL only because the goals
check finds no throughput or outline figure, which a partial run does not
measure. S71 is the whole sign-off run. The ECO targets are those of
release 1.1's ECOs, about 2% of the layout each.

=================================  ==================  =====================  ==========================================
Target                             Limit               Measured               Run
=================================  ==================  =====================  ==========================================
Outline                            <= 28,000 um2,      211.25 x 132.03 um,    S71, ``goals``
                                   1.6:1               27,891 um2
Utilization                        62 to 74%           71.3% placed           C43 floorplan check
Output rate, workload              >= 4,369 per 10k    4,370.1 per 10k        S71, bench run ``test=workload``
                                   core cycles         core cycles
Setup, SS, 5% OCV, func            >= 0                +23.6 ps               S68
Hold, FF, func and scan            >= 0                +4.4 ps, +4.4 ps       S68
Setup, SS, scan (100 MHz)          >= 0                +4,367 ps              S68
core_clk skew / insertion, SS      80 ps / 350 ps      66.4 / 291.4 ps        E33, ``scripts/clock_report.py``
Lane clock skew / insertion, SS    80 ps / 350 ps      <= 37.5 / 109.4 ps     E33, ``scripts/clock_report.py``
Pointer bus delay / spread         600 ps / 150 ps     <= 109.2 ps / 36.8 ps  E33, ``scripts/bus_report.py`` in
                                                       (FF: 53.7 / 17.0)      ``handoff_compact/``, SS
SLVT share                         <= 25% of cells     6.80%                  E33, ``scripts/vt_share.py``
Static IR drop                     3% per rail         1.25% (8.75 mV)        S68, fed at the M7 supply pins
DRC, LVS, router violations        none                none                   S71; E33 detailed route
Global-route overflow              none                2 edges, 1 track       E33, whole global route (``make
                                                       over each, in the      eco3_2v0-whole-route``)
                                                       whole route (open)
Scan chains                        16, <= 720, one     16: 221 per lane,      E33 chain list, ``scan_check.tcl``
                                   domain each         291 ctl, 690 to 703
                                                       core
Every flip-flop scanned            all                 8,821 of 8,821         E33, ``scan_check.tcl`` and scan shift
Clock gating, groups of 8 bits     all that hold       71.6% of flip-flops    E33, ``scripts/gating_report.py``
Hold buffers                       a few percent       1,076 (2.4%)           E33, ``scripts/hold_report.py``
Cells added / removed (ECO 3)      <= 1,000 each       964 / 260              S68, ``goals``
Start cells moved (ECO 3)          0                   0                      S68, ``goals`` and ``frozen``
Nets routed again (ECO 3)          <= 2,500            1,850                  S68, ``goals``
=================================  ==================  =====================  ==========================================

The target of no global-route overflow is held to the whole global route,
which takes every signal wire out of the final layout and routes it again
with the flow's settings. One of E33's two edges lies on M6 at the west edge
of lane 2's elastic buffer, among start nets alone, where a gcell holds 7
tracks, and the other on M4 among lane 0's new cells
(``runs/eco3_route.rst``). The ECO's incremental routes and the detailed router left no
violation. As in release 1.1, the gating report
lists the four groups of marker flags (``eco/eco3/gating_exceptions.txt``),
and the worst slew at a clock pin is 28.0 ps at the typical corner, against
sign-off's 60 ps (S68).

Power is 80.77 mW at the typical corner (S68), of which 69.4 mW are the
macros' assumed power. Paths through the SRAM macros, power and IR drop rest
on the macros' typical-only views and the specification's macro powers.

4 Hand-off views
================

The views of E33 are in ``handoff_compact/``, built by ``make
compact-handoff`` and listed under ``[[rebuilt]]`` in
``signoff/leery_cata_compact.toml``: the LEF, the Liberty models of both modes
at SS, FF and TT, the self-contained constraints, the pointer-bus report and
the manifest. The scan-mode models leave ``scan_en`` free and carry its checks
(section 5); the scan constraints hold it at 1. The views of releases 1.0 and
1.1 stay in ``handoff/`` and ``handoff_eco1/``. The integration notes
(``doc/integration.rst``, section 10) give the new outline and pin positions.

5 Closed and open
=================

Release 2.0 has one open item in ``signoff/pending``: the target of no
global-route overflow, which E33 misses by 2 gcell edges, one track over
each, in its whole global route, as many as its start E8. C43 meets it.
The edges of the earlier compact layouts all stood beside the elastic
buffers, over which M6 is the only layer that runs east and west, and the
buffers on the core's south edge with M6 straps of 0.160 um took the whole
route to none (C37, C39, C43). The margin is thin: one cell more or less
moved it between none and one or two edges (C42 against C43), and the cells
of ECO 2 take it to 2 edges in E8, on M6 at the buffers of lanes 1 and 3,
among start nets that an ECO moving no start cell cannot reroute
(``runs/compact_01_floorplan.rst``, ``runs/eco2.rst``,
``runs/eco3_route.rst``). More room over the buffers needs a new floorplan
of the outline, which an ECO does not change, and none was tried.

The ECO stage's check of every endpoint of E33 against the patched
synthesis netlist passes with the tie cells in place (``make
eco3_2v0-netlist-check``), and sign-off's ``structure`` check finds no
undriven net in E33 (S68). The equivalence of E33's final netlist with
that netlist is a step of ``make signoff-compact`` (S71).

The abstract check of the views (``make compact-handoff-check``, part of
``make signoff-compact``) was last run on the views of E10, with no
difference over both modes and both corners
(``runs/excerpts/compact/handoff_check.txt``), and runs on the views of E33
in S71.
Release 2.0's scan models are written with ``scan_en`` left free, because
the flow's model writer departs from the flat figure only while
``scan_en`` is held at 1 (``runs/compact_02_signoff.rst``, section 3);
their headers say so, and the top holds the port as the hand-off
constraints do. Release 2.0's constraints are made in sign-off's timer on
the hand-off netlist (``scripts/handoff_constraints_netlist.tcl``, set in
``flow/compact/compact.mk``), and the timing models by the flow's timer.

Sign-off's ``rtl`` check is not a full proof, as in releases 1.0 and 1.1:
the compare points in the derotator rest on 20,000 random cycles.

The open items of release 1.1 carry over, since release 2.0 ships the same
function (``doc/release_1.1.rst``, section 5).

6 Sign-off runs
===============

From a clean checkout of commit ``5786e4e`` with an empty build folder and
the locked files beside it, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
C43, E8 and E33 and gave SIGNOFF PASS for release 2.0 (run S71). Its
whole-route step fails for E33 with the edges of section 5, so ``make
signoff`` ends with that failure, which sign-off's bars leave out as the
project's own check. On the build of S71, ``signoff run
signoff/leery_cata_compact.toml --release`` gave SIGNOFF PASS (run S73).

The earlier layouts of release 2.0 (C1, C9 and C43 before ECO 2) and their
sign-off runs S12 to S27 are recorded in ``runs/compact_02_signoff.rst``,
and E8, the layout of ECO 2, with its runs S43, S45 and S47 in
``runs/eco2.rst``.

7 Make targets
==============

The targets of release 2.0 are listed below. ``make signoff`` runs
``signoff-compact`` after releases 1.0 and 1.1.

==============================  ==============================================
Target                          What it does
==============================  ==============================================
``make compact-layout``         the compact flow from release 1.1's netlist
                                before ECO 2 to GDS (C43);
                                ``compact-whole-route`` routes it globally in
                                whole
``make eco2_2v0-layout``        ECO 2 on C43 (E8)
``make eco3_2v0-layout``        ECO 3 on E8 (E33), the layout of release 2.0;
                                ``eco3_2v0-whole-route`` routes E8 and E33
                                globally in whole
``make signoff-compact``        the layouts, floorplan check, frozen tables,
                                hand-off views and their abstract check,
                                equivalence, own checks, whole global route
                                and sign-off run
``make compact-ci``             the compact placement with its checks and
                                early sign-off
``make compact-handoff``        the hand-off views into
                                ``build/handoff_compact`` (``-update`` copies
                                them into ``handoff_compact/``, ``-check``
                                times them against the flat netlist)
==============================  ==============================================
