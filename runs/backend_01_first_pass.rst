..
   ==========================================================================
   backend_01_first_pass.rst
   First pass from placement to GDS, and the bank gap
   ==========================================================================

=========================================
Back end: first pass and back-to-back banks
=========================================

1 Run
=====

Run B01 took the placed design through every stage to a merged GDS for the
first time: scan chains stitched on the first global placement
(``flow/scan_stitch.tcl``), the clock trees with the macro clock pins off
the clock nets (``flow/cts_prepare.tcl``) and hung on register leaves
after the trees (``flow/cts_repair.tcl``), the constraints read again with
the trees built, setup and hold repair at both corners, global and
detailed routing on M2 to M7, filler cells, the final report and the GDS
merge with the macros as black boxes. It used the synthesis netlist of
22:45 (36,819 cells) and eight threads. The whole flow took 150 s.

The router left three violations, all of the same kind:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_dl_channel0.u_bank1.u_ram inst:u_dl_channel1.u_bank0.u_ram
     bbox = (60.3520, 42.1440) - (60.3720, 126.1440) on Layer M4
   [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.

2 Diagnosis
===========

Neighbouring bank pairs stand back to back, and each bank blocks M4 over
its whole outline. The floorplan placed the next pair at the first site
after the east bank, which left 0.020 um between the two obstructions.
The technology's M4 spacing table asks 0.072 um next to wide metal, and a
whole-macro obstruction counts as wide.

3 Fix
=====

``flow/floorplan.tcl`` now keeps ``BANK_BACK_GAP`` (0.072 um, rounded up
to the site grid) between pairs that stand back to back, and takes the
three gaps from the channel width. The channels narrowed by one site
(24.732 to 24.678 um) and the banks did not move otherwise.

The table compares the final layouts at the slow and fast corners with the
function-mode constraints, scan_en left free, as the flow's final report
(``6_final_clocks.rpt``) gives them. B02 is the same flow with the gap.

======================  ===============  ===============
Figure                  B01              B02
======================  ===============  ===============
Router violations       3 (M4 spacing)   0
check_drc, final        not run          0
core_clk setup (slow)   +13.5 ps         +27.9 ps
core_clk hold (slow)    +6.1 ps          +18.1 ps
core_clk hold (fast)    +6.4 ps          +8.0 ps
Hold buffers, CTS/GRT   6,869 / 1,573    7,126 / 1,577
Design area             19,710 um2, 59%  19,719 um2, 59%
======================  ===============  ===============

4 Notes
=======

Placement noise moves the core_clk tree between runs of the same netlist:
its latency at the tree builder's estimate was 233 to 296 ps in B01 and
260 to 344 ps in B02. The chains of B01 and B02 had a fault that the check
of that time did not see ("Back end: synchronizer pairs in the chains").
Global routing ended with 8 (B01) and 4 (B02) gcell edges one track over
the adjusted capacity, all with free tracks; the overflow is treated in
"Back end: sign-off timing feedback".
