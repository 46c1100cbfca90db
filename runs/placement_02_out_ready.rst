..
   ==========================================================================
   placement_02_out_ready.rst
   Output stage restructured around out_ready
   ==========================================================================

====================================
Placement: out_ready at the last mux
====================================

1 Failing path
==============

out_ready arrives 490 ps into the 888.9 ps cycle, at the north edge, while
the output stage sits in the south band above the output pins. Before the
change it entered the FIFO's control as the first term of the head-free
condition, and every register that it steers was computed behind it. The
first placed run (P00, no setup repair) missed by 200 ps on it:

.. code-block:: text

   490.0  490.0 ^ input external delay
     6.1  496.1 ^ out_ready (in)
    18.8  514.8 ^ input9292/Y (BUFx6f_ASAP7_75t_SL)
    24.8  539.7 ^ _41875_/Y (OR2x6_ASAP7_75t_SL)
    96.6  650.7 ^ _68081_/Y (AO32x1_ASAP7_75t_SL)     19.1 fF  216.6 slew
   122.4  773.1 ^ _68082_/Y (AND3x1_ASAP7_75t_SL)     18.4 fF
   106.2  879.3 ^ _68107_/Y (AO331x1_ASAP7_75t_L)
   110.5  989.8 ^ _68108_/Y (AO32x1_ASAP7_75t_L)
          1014.0   u_out_stage.stored[3] D        slack -200.2

With setup repair at placement (P02, "Placement: setup repair and order")
the same path was still the worst before repair, at -210.5 ps, and was
closed only by sizing and threshold swaps. The logic behind out_ready is
at fault, not the wires, so it was changed in the RTL.

2 Change
========

In ``rtl/out_stage.sv`` every register that out_ready steers now has its
next value computed twice, once for each value of out_ready, from
registers and the derotator's output alone. out_ready then selects between
the two at the last mux. That covers the FIFO's write and read indices, the
stored count and its nonzero flag, out_valid, the outstanding count and
both credit flags, and the enable of the head register's clock gate (the
pop of the head). The entry clock gates already did not depend on
out_ready. The behaviour is the same in every cycle.

The change was checked as follows:

* Lint at ``DEROT_LANES`` = 4 and 2 (``verilator --lint-only -Wall
  -Wno-DECLFILENAME``): clean.
* The read path's unit test (a working copy, not in the repository), with
  the committed output stage, derotator and NCO running beside the new
  ones on the same inputs and every output compared in every cycle: no
  mismatch in 21,141 cycles at four lanes and 21,147 at two. The
  comparison was seen to fail on a copy whose second credit flag was
  one count stricter (20 mismatches).
* That test's own verdict is BENCH FAIL on one check, with the committed
  and the new output stage alike: it expects carrier 3's overflow and
  marker-close bits while the carrier is disabled, which the block no
  longer sets (a disabled carrier's delay line is held empty).

3 Result
========

The netlist was synthesized again by ``make synth`` with the change. It
also contains the scheduler change of the same day (a re-enabled carrier
restarts at its next marked instant), so the two runs differ in that too.
The table gives the placed timing at the slow corner in the function mode,
with ideal clocks and the setup repair of P02.

=================================  ================  ================
Figure                             P02 (before)      P03 (after)
=================================  ================  ================
Cells, registers (synthesis)       36,841 / 8,682    36,819 / 8,702
out_ready paths before repair      -210.5 ps         +48.7 ps
Output stage before repair         -210.5 ps         +32.3 ps
core_clk WNS / TNS                 +21.5 / 0 ps      +52.4 / 0 ps
ctl_clk WNS                        +192.0 ps         +173.6 ps
rx_clk0 to 3 WNS                   +2,265.4 ps       +2,268.0 ps
Failing endpoints, all clocks      0                 0
SLVT share (placed)                5.98%             9.17%
Design area, utilization           19,216 um2, 57%   19,250 um2, 57.4%
Trial global route overflow        not measured      4 (M6)
=================================  ================  ================

The before-repair figures of P02 come from the repair's first row (flow
constraints, scan_en free). Those of P03 come from a session that ran the
stage's repair_design and a legalization on the global placement and timed
it in the function mode. The worst out_ready path of P03 before repair
runs through a buffer and three gates into ``u_out_stage.out_valid``:

.. code-block:: text

   490.0  490.0 v input external delay
    22.0  515.7 v input9312/Y (BUFx3_ASAP7_75t_SL)
    21.2  536.9 v rebuffer12410/Y (BUFx6f_ASAP7_75t_SL)
    48.4  585.2 v _41637_/Y (OR2x2_ASAP7_75t_SL)
    61.1  646.3 ^ _42308_/Y (INVx1_ASAP7_75t_SL)
    95.0  741.3 ^ _68144_/Y (OA21x2_ASAP7_75t_R)      17.6 fF
           769.9   u_out_stage.out_valid D        slack +48.7

4 Other units
=============

After repair the derotator's stages are even: the products end between
+52.4 and +72.8 ps and the sums between +60.9 and +76.2 ps. The NCO's
phase accumulators end at +90.5 ps, and its table and fold stages have
more. Neither unit was changed. The worst remaining path runs from
``u_nco_sincos.cosine[1]`` through 165 ps of fan-out to the product
selects of four lanes and then along a ripple carry of about sixteen
majority cells into ``u_derotator.i_cos_low[2][21]``. The frequency
loops' partial products (+53.9 ps) and the read pointers of bank_sched
(+58.1 ps) come next.

Before repair the worst endpoint of P03 is ``u_derotator.sum_i[2][28]``
(-220.6 ps), against -132.7 ps for the next sum of another lane. Its path
crosses a 15 fF net behind an OA332x1, which is placement and wire, and
the repair closes it. ``u_timing_loop3.offset[0]`` (-130.7 ps) is of the
same kind, a NAND2x1 and an AO331x1 driving 20 and 18 fF.

5 Not checked
=============

The top-level testbench and equivalence were not run on the new RTL or its
netlist. The congestion and the SLVT share of P02 were not measured, nor
were hold, the scan mode or the fast corner.
