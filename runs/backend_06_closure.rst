..
   ==========================================================================
   backend_06_closure.rst
   Hold repair, full scan, clock gating and global routing at their causes
   ==========================================================================

==========================================
Back end: closure under the frozen outline
==========================================

1 Runs
======

Sign-off run S04 rebuilt the frozen design from a clean checkout with an
empty build folder, by one ``make signoff SIGNOFF_FLAGS=--record``, under the
new locked limits. It passed, with the same figures as S03. It is the
"before" of every table below.

Ten trial layouts (T1 to T10) were then run through the whole flow to GDS,
each from the floorplan, with eight or fewer threads. Each was judged on its
global routes and on the flow's final report, and T6 and T10 also by
sign-off's ``slack``, ``electrical``, ``clocks``, ``crossings`` and
``structure`` checks. The changes that stood were committed, and flow run B16
is the clean rebuild of the final commit that sign-off run S05 judged.

====  ==============================================================  ==========  ========  ============
Run   Change, on top of the run before unless named                   Hold        GRT       Setup SS,
                                                                      buffers     overflow  flow (ps)
====  ==============================================================  ==========  ========  ============
S04   frozen design as landed (flow run of S04)                       11,892      4 edges   +36.4 (S04)
T1    hold margin 8 ps, ports 12 ps more, delay cells free,           4,603       11        +26.8
      macro clocks one level above their leaf
T2    repair of missed ends only, BUFx3 port buffers, reset           2,957       9         not run
      stages scanned                                                  inserted
T3    chains reordered by clock leaf, lane 3's cluster abuts lane 2   866         2         +10.5
T4    T3 with the gated netlist, drivers pulled to buffer pins        1,413       5         +31.1
T5    T4, elastic buffers at the foot of the band                     1,431       18        +15.0
T6    T4, south band 4 um taller                                      1,420       0         +32.8
T7    T6 without lane 3 abutting                                      1,494       19        +32.8
T8    T6, reset-stage inverters renamed                               1,420       0         +32.8
T9    slew and port buffer step, first version (stopped)              not run     not run   not run
T10   T8, slew and port buffer step                                   1,422       0         +32.7
====  ==============================================================  ==========  ========  ============

Hold buffers are counted by ``scripts/hold_report.py`` in the final netlist
(cells named ``hold`` by the repair), except for T2, whose count is the sum
that the repair steps reported. Overflow is the count of global-route edges
over the adjusted capacity at the end of the global route stage. Setup is
the flow's final report for core_clk at the slow corner, with the flow's
extracted parasitics.

2 Hold repair
=============

S04 held 11,892 hold buffers among 54,612 instances (21.8%). The hold report
put them at the following ends.

=====================================  ========  ========
End                                    S04       B16
=====================================  ========  ========
flip-flop scan input (shift paths)     8,280     141
delay-line bank data                   1,856     716
delay-line bank address and enables    205       22
lane receiver data                     594       258
elastic buffer write and read ports    261       69
other flip-flop data                   414       194
other cells                            282       22
total                                  11,892    1,422
share of instances                     21.8%     3.3%
=====================================  ========  ========

A chain of hold buffers is counted at the first end that it reaches through
buffers and inverters, so ends that share a net can swap groups. The causes
and fixes were these.

**Scan shift paths.** The chains were stitched by location after global
placement, before the clock trees stood, so about 4,000 steps along the
chains went from one clock leaf to another. Each such step is a hold path
with the skew of two leaves against it, and the repair gave each several
buffers. ``flow/scan_reorder.tcl`` now reorders every chain after the trees:
each chain keeps its flip-flops and its ends, the flip-flops of one leaf
follow each other in their stitched order, and a synchronizer's first stage
stays just ahead of its second. Leaf changes along the chains fell from
3,995 to 795 in T10, and the shift paths now take 141 buffers.

**One margin for every end.** ``HOLD_SLACK_MARGIN`` was 20 ps, set for about
20 input ports whose budget follows the mean clock arrival, which sign-off
takes afresh on the routed layout. The general margin is now 8 ps, for the
change from global routes to extracted parasitics. On T10 the flow's worst
core_clk hold at FF was +8.0 ps on the global routes and +4.3 ps on its own
final extraction, and sign-off (S05) found +4.7 ps on the same layout. Port
paths get 12 ps more through the flow's minimum port delays alone
(``PORT_HOLD_MARGIN``, read by both SDC files outside sign-off), so they
keep the 20 ps that they needed.

**Padding of ends that met the margin.** The repair on the global routes
added about 1,800 buffers to ends with 9 ps or more in hand (T1). The tool
hook ``tools/hooks/repair_options.tcl`` keeps every repair to the ends that
miss the margin.

**Macro clocks at the register leaves.** The macros' library hold is 50 ps
at every corner, and their clock pins sat on a buffer at the level of the
register leaves, behind which they were clocked up to 37 ps after the gated
registers that write them. Each macro clock buffer now hangs one tree level
higher (``MACRO_CLOCK_LEAD`` = 1). In B16 the core macro clock pins arrive at
256.7 to 271.3 ps at the slow corner against 277.9 to 308.5 ps for the
registers, and each elastic buffer's write clock 23 to 43 ps ahead of the
earliest register of its lane, within the 80 ps skew limit (core_clk skew
51.8 ps over every register and macro clock pin). A second level was not taken: it
would put the core skew near the limit. The bank data ends still take 716
buffers, most of them one delay cell each.

**Delay cells.** The platform bars every cell with ``xp`` in its name, the
HB delay cells among them. The flow now bars the weak fractional cells by
name and frees HB1 to HB4, which give one to four buffers' delay in one
cell. Port buffers stay ``BUFx3_ASAP7_75t_SL``, since the smallest buffer
would now be HB1xp67.

**Slew and port buffers.** In T6 sign-off found 17 pins over the slew limit
at the slow corner, on HB1 cells that the last hold repair had put on
write-data nets to both banks of a pair, and the input ``ref_sym`` without
a port buffer, which setup repair had folded into the logic behind it.
``flow/route_repair.tcl`` now runs after the stage's repair: it repairs slew,
then hold, and puts back any input port buffer that is gone, in one
incremental global route (T10: 17 slew repairs, 2 hold buffers, 2 port
buffers put back).

The figures of the whole block are compared below.

=================================  ==============  ==============
Figure                             S04             S05
=================================  ==============  ==============
placed cells                       54,600          43,109
standard-cell area (um2)           7,684.5         6,715.0
hold buffers                       11,892          1,422
power, typical corner (mW)         82.74           80.45
clock tree power (mW)              2.90            2.79
leakage (mW)                       1.61            1.61
worst hold, FF, func / scan (ps)   +15.2 / +13.1   +4.7 / +4.7
worst setup, SS, func (ps)         +36.4           +41.0
=================================  ==============  ==============

3 Full scan and chain balance
=============================

The 28 DFFASRHQNx1 stages of the reset synchronizers were on no chain (review
row R21). Scan insertion (``flow/scan_swap.tcl``) now puts an
``AO22x1_ASAP7_75t_R`` in front of D of each stage, selecting the scan input
on ``scan_en``, with an inverter of ``scan_en`` of its own, and the stitcher
puts each stage on its domain's chain, the first stage just ahead of the
second. The reset ports are held inactive while the chains shift, as
before. ``flow/scan_check.tcl`` traces 8,702 flip-flops on 16 chains in B16
and finds every ``SE`` pin and every multiplexer select on ``scan_en``, and
the scan shift simulation returns 1,024 bits through every chain.

The plan now asks for chains of at most 720 flip-flops (review row R20). The
chains hold 192 flip-flops in each lane domain, 291 in ctl_clk and 690 to 702
in core_clk.

4 Clock gating
==============

Synthesis now infers a clock gate for every enabled group of eight bits or
more (``runs/clock_gating.rst``), and scan insertion joins each inferred
gate's ``SE`` to ``scan_en``. The gating report on the final netlist of B16
gives 6,315 of 8,702 flip-flops gated (72.6%) by 161 gates, against 61.2% by
36 gates before, with five groups of the bank scheduler listed with their
reasons. The final netlist was proved equal to the RTL. Clock tree power at
the typical corner went from 2.90 mW in S04 to 2.79 mW in S05.

5 Global-route overflow
=======================

S03's flow run ended global routing with 22 edges one M6 track over the
adjusted capacity above lane 3's elastic buffer, and S04's with 4. Over a
buffer, M6 is the only horizontal layer. The congestion reports and the
placement showed three causes.

* South-unit cells of the derotator and the read select stood in the gap
  between the clusters of lanes 2 and 3, and their nets crossed lane 3's
  buffer to the rest of their units. Lane 3's cluster now abuts lane 2's
  (``CLUSTERS_ABUTTING``), so the south units have one area east of it.
* Repair put most cells that drive an elastic buffer's pins on the far side
  of the buffer from its pins, so each of their nets crossed the buffer
  twice. Each legalization now first moves such cells back beside the pins
  that they serve (``flow/regions.tcl``), 94 to 222 cells a run.
* The south band carries the read buses of four carriers to the select
  register and each lane's bus to its channel, past the buffers. With the
  two fixes above, T4 still ended with 5 edges over at the top of lane 3's
  buffer. The band is now 4 um taller (``SOUTH_BAND_ROOM``), taken from the
  north band, whose units the placer had partly put in the south band.

T6, T8, T10 and B16 end global routing with no edge over the adjusted
capacity. Setting the buffers at the foot of the band (T5) and keeping lane
3's cluster above its pins (T7) each gave 18 or more edges, and were not
kept.

6 Not done
==========

* The lane receivers' capture registers take one delay cell each (258) in
  the scan mode, where the lane inputs are budgeted from the mean clock
  arrival with no minimum delay. An earlier leaf for them was not tried.
* The bank write-data ends take 716 delay cells. A second level of macro
  clock lead was not tried, because of the skew it would add.
* The hold report counts a chain of buffers at the first end it reaches, and
  does not split chains that serve several groups.
