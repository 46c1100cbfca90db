..
   ==========================================================================
   placement_03_slvt.rst
   SLVT left to placement repair alone
   ==========================================================================

===============================
Placement: SLVT after synthesis
===============================

1 Question
==========

The plan gives SLVT last, and only where slow-corner repair needs it. The
synthesis of ``make synth`` maps from all three thresholds at once, and
its netlist of the out_ready change (P03) is 12.12% SLVT before layout.
After the setup repair at placement the share is 9.17%, within the
specification's 25% of cells. Run P04 asked what the share and the slack
are when synthesis may not use SLVT at all and the repair still may.

2 Run
=====

P04 used a working copy of the synthesis script whose list of barred
cells also holds ``*_ASAP7_75t_SL``, on the same RTL as P03. The layout
flow ran unchanged in its own work folder, with the setup repair of
"Placement: setup repair and order". The flow's own list of barred cells
does not name SLVT, so the repair was free to use it.

.. code-block:: text

   synthesis  [FLOW-040] 37704 cells, 8702 of them registers, area 17562.4;
              the clock of 889 ps is met with 16 ps to spare, by an estimate
   netlist    VT SHARE PASS SLVT 0.00% of 37692 cells, limit 25%
   repair     0 | ... | -202.190 | -14131.3 | 238 | u_derotator.i_sin_low[0][5]
          final | ... |   31.715 |      0.0 |   0 | u_derotator.i_sin_high[2][18]
              Resized 23646 instances: 3710 up, 0 up match, 2027 down, 17909 VT
   placed     VT SHARE PASS SLVT 4.69% of 50736 cells, limit 25%

3 Result
========

The table compares the two placed designs at the slow corner in the
function mode, with ideal clocks.

=================================  ================  ================
Figure                             P03 (SLVT in      P04 (SLVT barred
                                   synthesis)        in synthesis)
=================================  ================  ================
Synthesis cells                    36,819            37,704
SLVT share, synthesis              12.12%            0.00%
SLVT share, placed                 9.17%             4.69%
Placed cells (vt_share.py)         49,758            50,736
Design area, utilization           19,250 um2, 57%   19,306 um2, 57%
core_clk WNS / TNS                 +52.4 / 0 ps      +39.7 / 0 ps
ctl_clk WNS                        +173.6 ps         +202.3 ps
rx_clk0 to 3 WNS                   +2,268.0 ps       +2,265.8 ps
Trial global route overflow        4 (M6)            5
=================================  ================  ================

Barring SLVT in synthesis halves the placed SLVT share for about 1,000
more cells and 0.3% more area, and leaves 13 ps less slack at placement,
which is within the spread seen between repair runs (30 ps between P02
and P03 on nearly the same netlist). The worst endpoints of P04 are the
derotator's products again (``u_derotator.i_sin_high[2][20]``, +39.7 ps).

4 Decision
==========

Both settings hold SLVT far below 25% at placement. The one that follows
the plan is SLVT barred in synthesis, ``*_ASAP7_75t_SL`` added to the
synthesis script's list of barred cells, with the repair allowed to use
it. The synthesis script was not changed, and the flow runs from the
netlist of ``make synth``. The share after the clock trees, hold repair
and routing is not known yet, and those steps add most of the cells that
could be SLVT. Scan mode, hold and the fast corner were not timed.
