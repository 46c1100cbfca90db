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
Bounded reopen         both sides open 21 rounds after both ports are high,
                       a round being an edge of each clock
=====================  =========================================================

The bound of 21 rounds is the smallest that abc pdr proves; 20 fails.

3 Runs
------

``make eco1-proof`` runs task ``control`` (abc pdr, unbounded) and task
``data`` (smtbmc z3, k-induction of depth 8, with the control properties
assumed). ``make eco1-proof-1v0`` runs task ``release10`` (smtbmc z3, bounded
to 60 steps, assertions checked from step 40) and passes only when the
bounded reopen fails. That run narrows the harness: ``rst_rx_n`` stays high
after power-up, the lane clock never stops, and ``core_clk`` stops once.

The measured times are listed below.

=============  ===========================  ===============
Task           Result                       Time
=============  ===========================  ===============
control        PASS                         19 s
data           no answer, see section 4     over 540 s
release10      FAIL of reopen_core (R16)    32 s
=============  ===========================  ===============

4 Open points
-------------

The buffer properties are not yet proved. k-induction of depth 8 did not end
within 15 minutes on the earlier patch, and abc pdr leaves the pointer and
record properties open, so ``eco1-proof`` fails. The control properties are
proved with the buffer properties left out, and the data task assumes them.
The read pipeline, ``out_stage`` and the register block are outside the
model.
