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
release 1.1 as the patched top does, with the marker flags of the lane
(``word_marked``), ``one_lane_1v0.sv`` joins release 1.0. The release 1.0
task defines ``RELEASE10``, which leaves the flag ports out of the harness.

Every register steps on one global clock. ``core_run`` and ``lane_run`` are
free clock enables. One step stands for one core period (0.889 ns), which is
longer than the 600 ps arrival window of a crossing bit. Reset ports are low
at the start until each clock has run 6 edges, and free after that. A pulse
may last a single step whether or not the clocks run, which covers the
specified 70 ns. ``test_mode`` is 0. Lane words are free, in whole instants
with the marker on a first word. Bit 0 of each word tells whether it is a
first word, and bit 1 carries its marker, so the buffer record holds the
marker that the lane captured with the word. The flags have no reset and
start at any value.

The core reads the flag of an even index in the step of its read decision,
straight from the lane register. The constraints bound every path from a
lane clock to ``core_clk`` to 600 ps, so a flag that has not changed in that
step or the step before is settled at the core.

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
Marker                 a read of the entry takes the marker recorded with its
                       word (``marker_kept``), an odd entry is never read
                       marked (``odd_entry_unmarked``), the flag of the entry
                       does not change in the step of a read decision or the
                       step before (``flag_settled``)
Bounded reopen         both sides open 22 rounds after both ports are high,
                       a round being an edge of each clock
=====================  =========================================================

The mark is checked where the core takes it, in ``read_marked`` one edge
after the read decision. Because the clock enables are free, the marker
properties state that every word that a live lane writes is read with its
own marker, for any sequence of clock stops and reset pulses.

The bound of 22 rounds is the smallest that abc pdr proves; with 21 the
control task fails ``reopen_core`` at step 31 (5 s). Both core-side
synchronizers are built with the stretch of seven edges that the patched top
gives them, and the data task's invariants fix the stretch chains of
``u_rst_core`` and ``u_rst_rx0_core``.

3 Runs
------

``make eco1-proof`` runs task ``control`` (abc pdr, unbounded) and task
``data`` (smtbmc z3, k-induction of depth 1, with the control properties
assumed). Depth 1 is enough because the data task also asserts invariants
that tie the buffer record to the pointer copies, the cleared state of each
side before it opens, and the stage values of the reset synchronizers,
including the stretch chain. Further invariants tie the flag of the watched
entry to the recorded marker while the entry is full, and a flag that has
just changed to the word waiting at the write port.

``make eco1-proof-1v0`` runs task ``release10`` (smtbmc z3, bounded to 60
steps, assertions checked from step 40) and passes only when the bounded
reopen fails. That run narrows the harness: ``rst_rx_n`` stays high after
power-up, the lane clock never stops, and ``core_clk`` stops once.
``one_lane_1v0.sv`` ties the outputs that only the release 1.1 invariants
read, since that run checks the reopen alone.

``make eco1-proof-marker-bad`` applies ``marker_bad.patch`` to a release 1.1
copy, so that the lane sets the flag of a marked first word and never clears
it, and runs task ``marker_bad`` (abc bmc3, 40 steps) with ``marker_kept`` as
its only assertion. It passes only when that assertion fails. The
counterexample reaches step 31: a flag that came up set at power-up marks the
unmarked first word written at index 2. The same task on the unchanged copy
passes all 40 steps (118 s).

The times measured on 2026-12-26 are listed below, with other jobs loading
the machine (load average about 12 on 15 cores).

=============  ===========================  ===============
Task           Result                       Time
=============  ===========================  ===============
control        PASS                         25 s
data           PASS, k-induction depth 1    473 s
release10      FAIL of reopen_core (R16)    19 s
marker_bad     FAIL of marker_kept          2 s
=============  ===========================  ===============

The data task has a time-out of 1,500 s, and a time-out fails the target.
Neither proof runs in CI, since the data task alone takes about seven
minutes. ``make signoff`` runs both.

4 Open points
-------------

The bound of 22 rounds is what the model proves, and it is larger than the
12 lane cycles that the specification derives. The read pipeline,
``out_stage`` and the register block are outside the model, so the mark is
followed only to ``read_marked``, not through the instant assembly and the
delay line to ``out_marker``. A fall empties the record, so the marks of
words that the core reads after a fall and before its own clear are not
checked. ``flag_settled`` relies on the 600 ps bound of the constraints for
the flag paths, as the synchronizer models rely on it for the crossing bits.
