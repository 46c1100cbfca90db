..
   ==========================================================================
   backend_03_scan_pairs.rst
   Synchronizer first stages in the scan chains
   ==========================================================================

======================================
Back end: synchronizer pairs in chains
======================================

1 Failing case
==============

A chain must not end on a synchronizer's first stage, and a first stage
should feed nothing but its own second stage. The stitching script places
each first stage of a ``sync_bit`` or ``sync_bus`` just ahead of its second
stage, and reported all 76 pairs found. The chain list of the first full
runs showed otherwise:

.. code-block:: text

   0  rx_clk0  ...  1  u_lane_rx0.u_sync_read_gray.stage1[5]$_DFF_P_
   0  rx_clk0  ...  2  u_lane_rx0.u_sync_read_gray.stage1[6]$_DFF_P_
   0  rx_clk0  ...  3  u_lane_rx0.u_sync_core_cleared.stage1$_DFF_P_
   0  rx_clk0  ...  4  u_lane_rx0.u_sync_read_gray.q[6]$_DFF_P_

The chain check of that time passed this layout, because it held the
layout to the chain list only.

2 Diagnosis
===========

The script finds a stage's partner by its RTL name, with the suffix that
synthesis adds (``$_DFF_P_``) taken off. The tie cells that held each SI
pin low are named after the pin that they drive, with a number appended
(``u_lane_drain0.u_sync_eb_overflow.stage1$_DFF_P__4699``), so after the
suffix was cut they carried the same key as their flip-flop and replaced
it in the table. Every pair then named a tie cell, and the stages were
ordered like any other flip-flop.

3 Fix
=====

Only scan flip-flops enter the name table now. ``flow/scan_check.tcl``
also holds every traced chain to the rule itself: the flip-flop after a
first stage must be that stage's own second stage, and no chain may end
on a first stage. On the faulty layout (B05, the first run in
``build/flow``) the check failed, and on the next run it passed:

.. code-block:: text

   B05  SCAN CHECK FAIL: chain 0 position 2: u_lane_rx0.u_sync_read_gray.stage1[6]$_DFF_P_
        follows the first stage of u_lane_rx0.u_sync_read_gray.q[5]
        SCAN CHECK FAIL: 73 faults in .../6_final.odb
   B06  SCAN CHECK PASS: 16 chains, 8674 flip-flops traced in .../6_final.odb

The check was also seen to fail on two altered chain lists of a good
layout, one with two flip-flops of chain 7 swapped and one with the
parity of chain 2 flipped.

4 Chains
========

The table gives the chains as stitched in B13, the delivered run. Parity
is the number of inversions from ``scan_in`` to ``scan_out``, modulo 2,
since every SDFH cell shifts SI to QN inverted.

=======  ===================  ==========  =================
Chains   Clock                Length      Parity
=======  ===================  ==========  =================
0 to 3   rx_clk0 to rx_clk3   188 each    0
4        ctl_clk              289         1
5 to 15  core_clk             690 to 700  1 on 9, 12 and 15
=======  ===================  ==========  =================

The core_clk chains are longer than about 600 flip-flops. With 16 chains
and six clock domains, core_clk gets at most 11 chains for its 7,645 scan
flip-flops, so 600 per chain needs 13 chains on core_clk, that is 18
chains and 18 pairs of scan ports. Nothing in the layout can change that.
