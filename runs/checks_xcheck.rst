..
   ==========================================================================
   checks_xcheck.rst
   Control outputs known after reset, first results
   ==========================================================================

===============================
Checks: unknown values at reset
===============================

1 Test
======

``make -f tools/checks.mk xcheck`` runs ``tests/xcheck_tb.sv`` in the
simulator in four states, first on the RTL and then on the synthesized
netlist with the kit's cell models. Every clock runs at its own period
(core_clk 0.8889 ns, ctl_clk at half its rate and edge-aligned, the lane
clocks at 4.068 ns with different phases). All six resets are held low for
100 ns, above the specified 70 ns, and released together. From the release
on, the control outputs (``out_valid``, ``out_marker``, ``out_carrier``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid`` and ``scan_out``) are sampled at both edges of core_clk,
which include every ctl_clk edge, and at every change, and none may be X
or Z. After 2 us of idle inputs the test writes CTRL, reads ID and STATE,
and runs 6 us of full-rate lane traffic with markers and a random
``out_ready``. Data inputs are known, and memory contents start unknown.

2 Results
=========

Both runs pass on the RTL of the working tree and on the synthesized
netlist (md5 13e649b1):

.. code-block:: text

   rtl: XCHECK PASS: 21997 samples of the control outputs, none unknown, 2943 output instants
   netlist: XCHECK PASS: 21997 samples of the control outputs, none unknown, 2943 output instants

3 Broken input
==============

``tests/xcheck_bad.sh`` copies the RTL, takes the reset of ``out_valid``
out of the output stage and runs the RTL check on the copy, which fails:

.. code-block:: text

   XCHECK unknown control output at 100.000 ns (release): out_valid
   XCHECK unknown control output at 100.001 ns (core_clk rise): out_valid

4 Not covered
=============

The resets are released together only, at one length and from the
simulator's unknown start state. The routed netlist was not run.
