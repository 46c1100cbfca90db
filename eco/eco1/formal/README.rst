Buffer clear proof of one lane
==============================

1 Model
-------

The harness ``clear_proof.sv`` holds one lane: the four reset synchronizers as
built (``cell_model.sv`` gives the DFFASRHQNx1 cell an asynchronous set and
reset, and lets the first edge after a release keep the loaded value),
``lane_rx``, ``lane_drain`` and a record of one buffer entry, chosen freely
and then fixed, which stands for all 64. ``sync_bit`` and ``sync_bus`` are
replaced by name with models whose first stage may take the old or the new
value of each bit in the proof step after it changes. ``one_lane.sv`` joins
release 1.1 as the patched top does, ``one_lane_1v0.sv`` joins release 1.0.

Every register steps on one global clock. ``core_run`` and ``lane_run`` are
free clock enables. One step stands for one core period (0.889 ns), which is
longer than the 600 ps arrival window of a crossing bit. Reset ports are low
at the start until each clock has run 6 edges, and free after that. A pulse
may last a single step whether or not the clocks run, which covers the
specified 70 ns. ``test_mode`` is 0. Lane words are free, in whole instants
with the marker on a first word.

2 Properties
------------

The properties are listed below.

=====================  =========================================================
Group                  Properties
=====================  =========================================================
Clear and handshake    each fall applied by the third edge of each side, no
                       second clear, a side opens only after the other side
                       settled and after four (core) or three (lane) own
                       edges, so never on a pointer from before the jump,
                       an open side stays open
Buffer                 no stale read, no overwrite (at most 64 words), even
                       index holds the first word, read and write pointer
                       views in order
Bounded reopen         both sides open 22 rounds after both ports are high,
                       a round being an edge of each clock
=====================  =========================================================

The bound of 22 rounds is the smallest that abc pdr proves; with 21 the
control task fails ``reopen_core`` at step 36 (8 s). The model gave 21 rounds
until both core-side synchronizers were built with the stretch of seven
edges that the patched top gives them. Before, ``u_rst_core`` had six and
``u_rst_rx0_core`` none, which the review of rows H6 and H7 found (row V1 of
the design review). The data task's invariants now fix the stretch chain of
``u_rst_rx0_core`` as well as that of ``u_rst_core``.

3 Runs
------

``make eco1-proof`` runs task ``control`` (abc pdr, unbounded) and task
``data`` (smtbmc z3, k-induction of depth 1, with the control properties
assumed). Depth 1 is enough because the data task also asserts invariants
that tie the buffer record to the pointer copies, the cleared state of each
side before it opens, and the stage values of the reset synchronizers,
including the stretch chain. ``make eco1-proof-1v0`` runs task ``release10``
(smtbmc z3, bounded to 60 steps, assertions checked from step 40) and passes
only when the bounded reopen fails. That run narrows the harness:
``rst_rx_n`` stays high after power-up, the lane clock never stops, and
``core_clk`` stops once. ``one_lane_1v0.sv`` ties the outputs that only the
release 1.1 invariants read, since that run checks the reopen alone.

The times measured on 2026-12-24 are listed below, with a whole sign-off run
beside the proof.

=============  ===========================  ===============
Task           Result                       Time
=============  ===========================  ===============
control        PASS                         37 s
data           PASS, k-induction depth 1    575 s
release10      FAIL of reopen_core (R16)    28 s
=============  ===========================  ===============

The data task has a time-out of 1,500 s, and a time-out fails the target.
Neither proof runs in CI, since the data task alone takes nearly ten minutes.
``make signoff`` runs both.

4 Open points
-------------

The bound of 22 rounds is what the model proves, and it is larger than the
12 lane cycles that the specification derives. The read pipeline,
``out_stage`` and the register block are outside the model.
