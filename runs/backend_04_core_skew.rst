..
   ==========================================================================
   backend_04_core_skew.rst
   core_clk skew and clock slew against their limits
   ==========================================================================

=====================================
Back end: core_clk skew and clock slew
=====================================

1 Failing case
==============

The specification holds core_clk to 80 ps of skew and 350 ps of insertion
at the slow corner, and sign-off holds every clock pin to 60 ps of slew at
the typical corner. On the netlist of 23:15 the tree builder (LVT BUFx4,
BUFx8 and BUFx12, clock wires estimated as M5, a slew aim of 60 ps and a
skew bound of 50 ps) gave:

.. code-block:: text

   [INFO CTS-0901]  Latency 235.0 - 346.7 ps, skew 111.7 ps, largest slew at a register 79.9 ps
   [WARNING CTS-0912] The tree of core_clk has a skew of 111.7 ps, and routing may add 24.3 ps.
                      That passes -max_skew.

and sign-off's clock check on the routed layouts of B05 and B08 failed:

.. code-block:: text

   B05  fail slew/func/TT: 77.002 ps (at most 60), u_lane_drain3.instant_data[50]$_DFFE_PP_/CLK; 184 of 8702 pins over
   B08  fail slew/func/TT: 81.665 ps (at most 60), u_nco_sincos.mirrored[10]$_DFFE_PP_/CLK; 117 of 8702 pins over

2 Diagnosis
===========

A lower skew bound (30 ps) and no useful skew left the tree exactly as it
was, and an evening-out pass on skew alone only moved the tool's own
estimate from 122.5 to 98.4 ps. Three causes were found in the tree itself.

* The tree builder places its cells clear of regions that they do not
  belong to. The registers of the four bank channels and the lane clusters
  therefore got leaves from beyond the region edges: a leaf of
  ``u_dl_channel2.next_data`` had 113 ps of slew at its registers.
* The clock gate wrapper's ICGx1 (RVT) drove the first buffers of its
  branch with up to 136 ps of slew, and the sizer may not pick clock gate
  cells.
* Each macro clock pin hung on a register leaf loaded it with the pin and
  up to 21 um of wire. The leaf of ``u_eb_ram2`` write clock drove lane 2's
  registers with 114 ps.

3 Fix
=====

``flow/cts_prepare.tcl`` sets every clock gate to ``CTS_GATE_CELL``
(ICGx4, LVT) and lifts the regions for the tree; ``flow/cts_repair.tcl``
sets them again, with the tree's cells that stand inside them as members
(332 cells in B13), and gives each macro clock pin a buffer of its own, driven
from the input of the nearest register leaf. The slew aim went from 60 to
35 ps at the slow corner, since typical slews came out at two thirds of
slow ones. The evening-out pass was taken out.

Each row below rebuilt the tree step alone on the same placement; the
last column counts register clock pins over 85 ps at the slow corner on
placement parasitics, about 60 ps at the typical corner.

=====================================  ===============  ======  =========
Tree step                              core_clk latency  skew   pins over
                                       (ps)             (ps)    85 ps
=====================================  ===============  ======  =========
Bound 50 ps, aim 60 ps                 235.0 to 346.7   111.7   not run
ICGx4 gates, aim 45 ps                 257.1 to 315.6   58.5    310
Regions lifted                         270.2 to 291.6   21.4    28
Aim 35 ps                              271.8 to 291.7   19.9    12
Macro pins on buffers of their own     271.8 to 291.7   19.9    0
=====================================  ===============  ======  =========

The latency and skew are the tree builder's own estimates at the slow
corner. The routed figures and sign-off's are in "Back end: sign-off
timing feedback".
