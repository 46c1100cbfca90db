..
   ==========================================================================
   placement_01_repair.rst
   Setup repair at placement and where it is timed
   ==========================================================================

==================================
Placement: setup repair and order
==================================

1 Runs
======

The placement stage ended with repair_design and detailed placement only,
so the first placed run (P00) showed the netlist as synthesized. The stage
now also repairs setup against the project's constraints
(``flow/place_repair.tcl``, run after repair_design and ahead of the
detailed placement step). Two orders of the repair were run on the same
netlist, the synthesis of ``make synth`` from before the RTL change of
"Placement: out_ready at the last mux". Every figure below is placed timing at
the slow corner in the function mode, with ideal clocks, placement
parasitics, 5% derates and the locked uncertainties (``make -f flow/flow.mk
place-timing``).

============  ==============================================================
Run           Placement stage
============  ==============================================================
P00           repair_design, detailed placement
P01           repair_design, repair_timing -setup on the global placement,
              detailed placement
P02           repair_design, detailed placement, repair_timing -setup,
              detailed placement
============  ==============================================================

2 Repair on the global placement (P01)
======================================

The repair closed every endpoint on the positions that global placement
had left (+38.5 ps in the repair's own report), and detailed placement then
lost it all again:

.. code-block:: text

   3_4 repair_timing    final | ... |  38.528 |  0.0 |  0 | ...
   3_5 detailed place   max displacement 48.8 u
   placed timing        core_clk  -143.3 ps  TNS -323.6 ps  3 failing

The worst path after legalization starts at the core reset pipeline
(``u_rst_core.pipe2``) and ends at ``u_out_stage.stored[2]``. Cells that
the repair had sized and rebuilt on that path stood over the east bank of
carrier 3, and legalization moved them 30 to 48 um north and south out of
the middle band:

.. code-block:: text

   cell          3_4 (x, y um)      3_5 (x, y um)
   remap14426    228.31   82.80     225.99   39.69
   remap14453    229.94   81.75     231.23   39.69
   _68102_       229.85   90.95     230.53  128.25
   remap14425    223.14   97.47     215.95  126.36

   216.1   -     17.2 fF  remap14425/Y (INVx1_ASAP7_75t_R)   162.1 ps
   140.0   -     16.9 fF  remap14426/Y (OR2x2_ASAP7_75t_R)   163.6 ps

Global placement spreads cells over the banks, because the middle band is
almost all macro. A repair timed there is timed on wires that do not exist.

3 Legalize, then repair (P02)
=============================

The hook now legalizes first, times the legal placement and then repairs.
The repair's own cells came out legal (the following detailed placement
moved nothing, 0.0 um of displacement), and placed timing met on every
clock:

================  ================  ================  ================
Clock             P00 WNS / TNS     P01 WNS / TNS     P02 WNS / TNS
                  (ps)              (ps)              (ps)
================  ================  ================  ================
core_clk          -200.2 / -2,951   -143.3 / -324     +21.5 / 0
ctl_clk           +174.6 / 0        +183.3 / 0        +192.0 / 0
rx_clk0 to 3      +2,265.6 / 0      +2,266.2 / 0      +2,265.4 / 0
SLVT share        6.97%             not measured      5.98%
Design area       19,171 um2, 57%   19,201 um2, 57%   19,216 um2, 57%
================  ================  ================  ================

The repair started P02 from -210.5 ps (``u_out_stage.stored[3]``, the
path from out_ready) on 152 failing endpoints. It sized 14,108 cells
(10,231 of them to another threshold), rebuilt 155 cones of logic and
added 819 buffers while removing 823. The worst P02 endpoints are the
derotator's products (``u_derotator.i_cos_high[2][20]``, +21.5 ps), the
frequency loops' partial products and the read pointers in bank_sched.

4 Notes
=======

The repair also reported 70 hold misses at the elastic buffers' write data
(``u_eb_ram2.u_ram/wdata_in``, -15 ps with ideal clocks) and added 107 hold
buffers there, though it was asked for setup only. Hold was not judged
here; it is repaired after the clock trees. The flow reads the
constraints without the function mode's case analysis, so the repair also
worked on paths from scan_en to clock-gate test enables, which the
function mode does not time. Congestion was not measured on P01 or P02.
