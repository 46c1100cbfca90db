..
   ==========================================================================
   checks_scan_shift.rst
   Scan shift through every chain, first results
   ==========================================================================

===========================
Checks: scan shift
===========================

1 Test
======

``make -f tools/checks.mk scan-shift`` runs the flow's final netlist in
the simulator at gate level, four-state, with the kit's cell models (a
run-time copy for each threshold) and timing checks off. The chain list
that the layout flow writes (``scan_chains.tsv``) is first read by
``scripts/scan_shift_gen.py``, which checks it against the netlist (16
chains, positions in order, every listed cell a scan flip-flop of the
netlist and every scan flip-flop on a chain) and writes the lengths,
parities and clocks that ``tests/scan_shift_tb.sv`` includes. A missing
chain list stops the test with "no chain list".

The testbench holds ``test_mode`` and ``scan_en`` at 1 and every reset port
high, and drives all six clock pins at 100 MHz from one edge. Each chain
gets 1,024 bits (16 zeros, 16 ones, then random bits), and every bit must
leave ``scan_out`` after exactly the chain's length in shifts, inverted
where the chain's parity is 1. An unknown bit counts as a mismatch.

2 Results
=========

Two routed designs were run, each the flow's ``6_final.v`` with the chain
list of its own run: the netlist of 23:24 (md5 f0e044f2) and that of 23:43
(md5 694cf440). Every chain returned its pattern in both. The table gives
the chains of the second, whose lengths moved with the new stitching:

==========  ========  =============  ==========  ==========
Chains      Clock     Length         Parity      Mismatches
==========  ========  =============  ==========  ==========
0 to 3      rx_clkN   188            0           0
4           ctl_clk   289            1           0
5 to 15     core_clk  690 to 700     0 or 1      0
==========  ========  =============  ==========  ==========

.. code-block:: text

   SCAN SHIFT PASS: 16 chains returned 1024 bits each

The full table is in ``runs/excerpts/scan_shift.txt``. The placed design
has no chains (its scan inputs are tied low), so the test was not run on
it.

3 Broken inputs
===============

``tests/scan_shift_bad.sh`` runs three cases, and each fails. With no chain
list the generator stops. With chain 3's parity flipped in a copy of the
list, chain 3 fails on all 1,024 bits. With the scan input of chain 9's
flip-flop at position 300 tied low in a copy of the netlist, chain 9 fails
on 499 bits, and the other chains pass. These cases were run on the first
routed design:

.. code-block:: text

   SCAN CHAIN ERROR no chain list at build/checks/scan_bad/none.tsv: the layout has no stitched chains yet
       3  rx_clk3      188       1      1024        1024      0
       9  core_clk     694       0      1024         499     16

4 Not covered
=============

Capture is not simulated, and the cell models run without delays, so
shift hold across the tree is left to the timer's scan mode.
