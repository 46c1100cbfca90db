..
   ==========================================================================
   first_synthesis.rst
   First synthesis at both derotator lane counts
   ==========================================================================

================================
First synthesis and lane count
================================

1 Runs
======

The complete RTL was synthesized at ``DEROT_LANES`` = 4 and 2 by
``make lanes``, at the slow corner (SS) with the functional constraints, to
choose the lane count nearest 50,000 instances (design review, finding R10).
Both runs used the script and settings of ``make synth``. The synthesis log
lines behind the figures are kept with the tools
(``tools/first_synthesis_excerpt.txt``).

The counts below are those of the synthesized netlists. Instances include
the 12 macros. The estimated slack counts the layout estimate of wires and
the buffering of wide nets; the ideal slack is the report's timing with ideal
clocks, wires by fan-out alone and no buffering.

============  ==========  =========  ==========  ===========  =====  ==========  ============
DEROT_LANES   Instances   Registers  Area (um2)  Std. cells   SLVT   Estimated   Ideal WNS /
                                                 area (um2)          slack (ps)  TNS (ps)
============  ==========  =========  ==========  ===========  =====  ==========  ============
4             37,719      8,702      17,543      5,619        0%     +8          -68.7 /
                                                                                 -15,211
2             33,003      8,278      16,903      4,978        0%     +1          -93.7 /
                                                                                 -8,992
============  ==========  =========  ==========  ===========  =====  ==========  ============

The report lines of the two runs were these:

.. code-block:: text

   build/synth/lanes4/results.txt       build/synth/lanes2/results.txt
   cells 37719                          cells 33003
   registers 8702                       registers 8278
   area 17543.388                       area 16902.582
   worst slack -68.7012                 worst slack -93.7014
   total negative slack -15210.6512     total negative slack -8991.6764

   scripts/vt_share.py build/synth/lanes4/leery_cata.v
   VT SHARE PASS SLVT 0.00% of 37707 cells, limit 25%
   scripts/vt_share.py build/synth/lanes2/leery_cata.v
   VT SHARE PASS SLVT 0.00% of 32991 cells, limit 25%

2 Recommendation
================

``DEROT_LANES`` = 4 is recommended. It is 12,281 instances short of 50,000,
against 16,997 at two lanes, and it keeps one instant per cycle (44% load
rather than 87%). Both counts lie below the plan's estimates (50,600 and
about 43,000). Layout adds tap cells, port and repair buffers, the clock
trees and hold buffers; the scan swap replaces flip-flops one for one. No
logic is added to reach a size.

3 Worst paths
=============

At four lanes the worst paths of the ideal report are the timing loops'
offset (``u_timing_loop2.ref_sym_time[0]`` to ``u_timing_loop2.offset[2]``,
a 24-bit subtraction and saturation in one cycle, -60.6 ps, 16 of the 20
worst endpoints) and a frequency-loop product stage
(``u_freq_loop3.report_freq[2]`` to ``u_freq_loop3.product_part[15]``,
-68.7 ps). The estimate, which buffers wide nets, meets the 888.9 ps clock
with 8 ps to spare, and its latest path is a derotator multiply stage
(``u_nco_sincos.sine[2]`` to ``u_derotator.q_sin_low[2][21]``).

At two lanes the worst ideal paths are the derotator's products, from the
NCO sine register through a select that drives 32 and 36 loads
(``u_nco_sincos.sine[7]`` to ``u_derotator.i_sin_high[1][20]``, -93.7 ps),
then the frequency-loop products and the delay calculation.

.. code-block:: text

   Endpoint u_timing_loop2.offset[2]$_DFFE_PP_/D, slack -60.6497
   Startpoint u_timing_loop2.ref_sym_time[0]$_DFFE_PP_/CLK, rising edge of core_clk
      90.1906   673.6537 v      2     2.1377    72.6466  _64115_/CI -> SN (FAx1_ASAP7_75t_L) _34683_
      86.9317   819.8834 ^     32    25.5514   151.8519  _64122_/A -> Y (INVx2_ASAP7_75t_L) _34690_
      81.8206   901.7040 ^      1     0.8930    40.7107  _64131_/A2 -> Y (AO332x1_ASAP7_75t_R) _34700_
                901.7040   arrival at u_timing_loop2.offset[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)
                841.0543   required

4 Decisions
===========

Four settings were decided on synthesis runs of the four-lane design. Each
is given with its figures before and after; the RTL moved between them, so
the cell counts differ from those above.

**test_mode in the flow's timing.** The flow reads the functional
constraints with ``scan_en`` and ``test_mode`` free. The first run timed
``test_mode`` on core_clk, and its path through the ctl reset bypass mux to
``s_axi_awready`` then missed ctl_clk by 474 ps by the estimate, which would
have slowed that whole clock. Because ``test_mode`` is static in use and the
scan mode times its paths, the flow now has a false path from it, and
sign-off holds it at 0 by case analysis instead.

==========================  ==========================  ===============
Run                         ctl_clk by the estimate     core_clk
==========================  ==========================  ===============
test_mode timed             missed by 474 ps            missed by 12 ps
test_mode false (flow)      met                         met with 4 ps
==========================  ==========================  ===============

**Flip-flop threshold.** Synthesis mixes the thresholds by cost. The first
run mapped 7,940 of the 8,490 plain flip-flops to RVT and 113 to SLVT. The
plan names LVT for flip-flops, to keep the clock trees within their
insertion limit, so RVT and SLVT flip-flops are barred, and all are now LVT.

**SLVT in synthesis.** With all three thresholds free, synthesis gave 12.12%
SLVT (36,819 cells). The plan keeps SLVT for the slow-corner repair of the
layout, and a placement trial of the layout flow (runs/placement_03_slvt.rst)
met the clock at placement with SLVT barred in synthesis. SLVT is now barred
in synthesis and left free in the flow's repair.

==========================  ==========  ======  ==========  ===========
Synthesis                   Cells       SLVT    Estimated   Ideal WNS
                                                slack (ps)  (ps)
==========================  ==========  ======  ==========  ===========
LVT, RVT and SLVT           36,819      12.12%  +7          not kept
LVT and RVT                 37,704      0%      +16         -50.1
==========================  ==========  ======  ==========  ===========

**Clock-gate inference.** A trial with inference on (``ICGx1_ASAP7_75t_R``)
added 217 gates over 1,241 register bits and saved 785 cells and 0.5% of
area. Each inferred gate had its test enable on a constant net, where the
36 gates of the ``clk_gate`` wrapper have it on ``scan_en``, so registers
behind the inferred gates would not shift. Inference stays off, since the
saving does not pay for 217 more gated branches of the tree and a change to
scan insertion.

5 Checks on the netlist
=======================

The checks below were run on four-lane netlists of ``make synth`` with the
script as it was at the time; the share check is that of the run above.

=================================  ==============================================
Check                              Result
=================================  ==============================================
Equivalence with the RTL           equivalent, 37 s (``make eq-synth``); six
                                   clocks, so glitches and crossings are not
                                   judged by it (runs/equivalence.rst)
Early sign-off on the netlist      partial, as expected (``--early``): sdc 27 of
                                   27, constrained 19 of 19, exceptions 3 of 3,
                                   both modes
SLVT share                         0%, pass (``scripts/vt_share.py``)
=================================  ==============================================

The share script was also run on bad inputs, where it must fail:

.. code-block:: text

   $ scripts/vt_share.py build/synth/l4/leery_cata.v --limit 0
   VT SHARE FAIL SLVT 9.62% of 35774 cells, limit 0%            (exit 1)
   $ scripts/vt_share.py /tmp/cut.v          # first 100 kB of a netlist
   VT SHARE ERROR /tmp/cut.v: 1 modules and 0 ends, a flat netlist has one of each   (exit 2)
   $ scripts/vt_share.py /nonexistent.def
   VT SHARE ERROR [Errno 2] No such file or directory: '/nonexistent.def'   (exit 2)

6 Not checked
=============

Synthesis times setup at one corner only and no hold; hold, the scan mode
and the fast corner were not timed here. The two-lane netlist was not checked
for equivalence, and no layout was run at two lanes, so the lane-count
decision rests on cell counts. The RTL was still being edited during these
runs, so later netlists differ by some tens of cells.
