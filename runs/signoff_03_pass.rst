..
   =============================================================================
   signoff_03_pass.rst
   Whole sign-off run after the crossing entry fix
   =============================================================================

==============================
Sign-off S03: SIGNOFF PASS
==============================

The whole sign-off command ran again on the layout of S02 (flow run B15,
the frozen RTL), with the test-mode reset crossing entry removed from the
configuration and the pending list holding only the project's own items. It
took 25 minutes on eight cores and ended in SIGNOFF PASS: 29 checks passed,
none failed, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. The figure record of S02 was met within 2% on every figure. The
report's lines are kept in ``runs/excerpts/signoff_03.txt``.

============================  =================
Check                         S03
============================  =================
slack (both modes, SS TT FF)  39 of 39
crossings                     8 of 8
gatesim                       24 of 24
drc, lvs, routing             3, 7 and 6 items
ir, power                     2 and 8 items
mutants, coverage             2 and 3 items
record                        16 of 16
============================  =================

The floorplan script was changed after B15 to hold the frozen outline. A
floorplan run with it gave the same die (237.6 by 148.5 um) and core
utilization (52.8%) as B15; the flow was not run to GDS again with that
change.

The project's own checks and the open plan items are those of S02
(``runs/signoff_02_routed.rst``).
