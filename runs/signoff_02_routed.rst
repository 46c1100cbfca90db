..
   =============================================================================
   signoff_02_routed.rst
   Whole sign-off run on the rebuilt routed layout
   =============================================================================

========================================
Sign-off S02: rebuilt layout, recorded
========================================

1 Run
=====

The RTL was synthesized again with the reset bypass kept as its own gate
(37,458 cells), and the layout flow took it to a merged GDS in flow run B15
with the settings of the back-end series (eight threads, about four
minutes). The whole sign-off command then ran on it with ``--record``,
which wrote ``runs/signoff.csv``. It took 23 minutes and ended with 27
checks passed and one failed. The report's lines are kept in
``runs/excerpts/signoff_02.txt``.

The main figures are listed below.

================================  =====================  ================
Figure                            Value                  Limit
================================  =====================  ================
Setup slack, func, SS             +36.4 ps               at least 0
Hold slack, func, FF              +15.2 ps               at least 0
Setup slack, scan, SS             +4,522 ps              at least 0
Hold slack, scan, FF              +13.1 ps               at least 0
Clock skew, latency (registers    22.9 ps, 265 ps        see below
on port paths, sign-off figure)
Clock slew at TT                  24.1 ps                60 ps
Router violations, DRC            0, 0                   0
Static IR drop                    0.93% (6.5 mV)         3%
Power, workload                   82.7 mW (macros 69.4)  none
Coverage, lines / branches        99.8% / 99.8%          90% / 90%
Mutants, all / control            100% / 95%             85% / 70%
Gate simulation                   24 of 24 runs          all
Die                               237.6 x 148.5 um       1.6:1 from 53%
Utilization, placed               59.5%                  none
================================  =====================  ================

The project's own checks ran on the same layout (``make checks``):

* clock report: core_clk skew 32.4 ps and insertion 294.7 ps at SS over
  7,643 register and 12 macro clock pins; every lane clock within 42 ps and
  197 ps (``runs/excerpts/clock_report_6_final.txt``);
* bus report: all eight pointer buses within 102 ps of launch to the first
  stage and 31 ps of spread at SS (``runs/excerpts/bus_report_6_final.txt``);
* scan shift: 16 chains returned 1,024 bits each;
* unknown values after reset: none, on the RTL and the synthesized netlist;
* buffer crossing test with random wire delays: four seeds pass;
* SLVT share 4.77% of cells; the final netlist is proved equal to the RTL
  with ``scan_en`` at 0.

2 Failure and fix
=================

``crossings`` failed on one item::

   fail other/rst_core_n: rst_core_n, rst_ctl_n, rst_rx*_n: matches no crossing
   that an earlier entry has not taken

The reset ports now reach only reset synchronizers in functional mode, so
the reset entry takes every crossing from them, and the entry kept for the
test-mode bypass matched nothing. The scan mode only shifts, with the reset
ports held inactive, and is not searched for crossings, so that entry was
removed. ``--only crossings`` then passed 8 of 8.

3 Open
======

The pending list keeps three items that the sign-off command does not judge:
the core_clk scan chains of 690 to 700 flip-flops, the unscanned reset
synchronizer stages and 22 global-route edges over the adjusted capacity
(detailed routing clean).
