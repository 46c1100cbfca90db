..
   ==========================================================================
   backend_02_ctl_tree.rst
   ctl_clk tree brought to the core_clk insertion
   ==========================================================================

=================================
Back end: ctl_clk tree insertion
=================================

1 Failing case
==============

ctl_clk is core_clk divided by two outside the block, edge-aligned, and
the two are timed against each other both ways. The tree builder built
each tree on its own, and the short ctl_clk tree (291 registers, all in
the north band) ended about 100 ps before the core_clk tree:

.. code-block:: text

   [INFO CTS-0901]  Latency 259.8 - 344.1 ps, skew 84.4 ps   (core_clk)
   [INFO CTS-0901]  Latency 185.0 - 187.2 ps, skew 2.3 ps    (ctl_clk)
   [INFO CTS-0930] The tree does not wait for a later tree: hold is not
                   checked on a way from outside it to u_axil_regs.u_settings_gate.u_icg.

Core registers then launch into ctl registers about 100 ps late, which
costs setup on core to ctl paths, and ctl registers launch into core
registers early, which costs hold buffers on ctl to core paths.

2 Attempts
==========

B03 asked the tree builder to end a tree later where registers of another
tree launch into it (an option of the tool flow's tree builder, in
``tools/hooks/cts_options.tcl`` for that run). The trees came out exactly
as in B02, and the option was taken out again.

B04 delays ctl_clk at its root instead. After the trees are built,
``flow/cts_repair.tcl`` compares the mean clock arrival at the ctl_clk
registers with that at the core_clk registers (slow corner, the sign-off
helper's ``mean_clock_arrival``) and adds ``CTS_BALANCE_BUFFER`` cells
between the ctl_clk port and the tree's root, one at a time, while the
next one would close more than half of what is left.

.. code-block:: text

   ctl_clk mean arrival 182.0 ps, core_clk 282.5 ps
   ctl_clk: 4 buffers at the root, mean arrival 275.3 ps against 282.5 ps

3 Result
========

The table compares B02 and B04 on the same netlist and placement. Figures
are from the final report (slow and fast corners, function mode) and the
tree step's hold repair.

=======================================  ===============  ===============
Figure                                   B02              B04
=======================================  ===============  ===============
ctl_clk mean arrival at the tree (slow)  182 ps           275 ps
core_clk mean arrival (slow)             282 ps           282 ps
ctl_clk setup, final (slow)              +73.4 ps         +142.4 ps
ctl_clk hold, final (fast)               +5.9 ps          +6.8 ps
core_clk setup, final (slow)             +27.9 ps         +26.1 ps
Hold buffers at the tree step            7,126            6,406
=======================================  ===============  ===============

4 Notes
=======

On the later netlist of 23:15 the same step added four to six buffers. In
the delivered run (B13) it added four, from 173 to 266 ps against 274 ps.
The step balances means only; the skew inside each tree is left to the
tree builder. The ctl_clk to core_clk skew at the registers that exchange
data was not measured on its own.
