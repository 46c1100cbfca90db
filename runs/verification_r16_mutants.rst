..
   ==========================================================================
   verification_r16_mutants.rst
   Review row R16 in the bench, and the surviving mutants
   ==========================================================================

=============================================
Verification: review row R16 and the mutants
=============================================

1 Runs
======

Review row R16 is the case in which ``core_clk`` stops within about 25 ns
after a reset port falls, after the core side of a buffer has cleared and
before it has seen the lane's ``cleared`` level, and the port rises before
the clock returns. The buffer then stays closed until the next reset. Two
bench runs were added for it. ``core_stop_released`` reproduces the case and
is kept as a known miss, and ``core_stop_held`` applies the integration rule
(the port stays low until the clock has run again for the minimum length).
The sequence of ``core_stop_held`` was also added to ``stopped_clock``, so
that the sign-off bench, which takes twelve runs at most, runs it.

Three surviving mutants were answered: a status clear at the second core
edge of the W1C pulse (``bank_sched`` and ``lane_drain``), ``eb_read_enable``
set to 1 in clear (``lane_drain``), and the other side's Gray pointer at 0
removed from ``armed`` (``lane_rx`` and ``lane_drain``). Each is listed in
``tests/cases/mutants.toml`` and applied by ``scripts/apply_mutant.py`` to a
copy of the RTL outside the repository. The commands are listed below, all
from the project root with 4 threads.

.. code-block:: text

   make -f tools/sim.mk sim-bench sim-bench-fourstate sim-known-miss sim-lanes2
   make -f tools/mutants.mk mutant-kills                      (four-state simulator)
   make -f tools/mutants.mk mutant-kills MUTANT_SIM=verilator
   make -f tools/mutants.mk mutant-proofs
   make -f tools/mutants.mk mutant-equiv NAMES=NAME
   signoff run signoff/leery_cata.toml --only lock,design,bench
   signoff run signoff/leery_cata.toml --only coverage,mutants

2 Review row R16
================

The runs stop ``core_clk`` at the 7th core edge after the port falls, for
170 ns. The core side has cleared by the 5th edge, and the lane's
``cleared`` level cannot reach it before 12 ns. In ``core_stop_released``
the port rises 70 ns into the stop, once for ``rst_core_n`` and once for
``rst_rx2_n``. Every buffer concerned stays closed, and the run reports each
one:

.. code-block:: text

   ERROR 3181.868 ns [core_stop_released] buffer 0 stayed closed after a core reset released while
     core_clk was stopped (known miss R16): BUFFER_OPEN[0] is 0 and carrier 0 sent nothing since
   (the same for buffers 1, 2 and 3)
   ERROR 5424.562 ns [core_stop_released] buffer 2 stayed closed after a lane reset released while
     core_clk was stopped (known miss R16): BUFFER_OPEN[2] is 0 and carrier 2 sent nothing since
   BENCH FAIL

In the same run the next reset with every clock running (70 ns) reopened
every stuck buffer, and the carriers restarted in order. ``core_stop_held``
stops the clock at the 2nd, 4th, 7th, 10th, 14th and 20th core edge after
``rst_core_n`` falls and at the 7th after each lane reset, and holds the
port low for 70 ns after the clock returns. Every buffer reopened and every
carrier restarted at its first marker, scored against the model. The
results are listed below.

======================  ==========  ===============================  ==========
Run                     Simulator   Result                           Target
======================  ==========  ===============================  ==========
``core_stop_released``  Verilator   BENCH FAIL, 5 known-miss lines,  KNOWN MISS
                                    no other error
``core_stop_released``  four-state  the same                         KNOWN MISS
``core_stop_held``      Verilator   BENCH PASS                       PASS
``core_stop_held``      four-state  BENCH PASS, 472, 463, 453 and    PASS
                                    444 instants out
``stopped_clock``       both        BENCH PASS                       PASS
======================  ==========  ===============================  ==========

Seeds 1 to 10 in Verilator gave the same five lines for
``core_stop_released`` and a pass for ``core_stop_held`` at every lane clock
phase. ``sim-known-miss`` passes only while the miss shows in exactly this
way. It was seen to fail when given ``core_stop_held`` as a miss (``last
line 'BENCH PASS'``) and when given a count of 4 lines (``5 of 4 known-miss
lines``).

3 Mutants
=========

3.1 Kills
---------

A STATUS read whose ``rvalid`` rises one ctl edge after the ``bvalid`` of a
W1C write returns the state just after the write's core edge (Leery-CATA
ports and registers, sections 4.1 and 4.2), so the written bits must read 0
there. A clear at the second core edge still shows them at 1. The check
follows the W1C writes of ``stalls`` (``DL_OVERFLOW``), ``stopped_clock``
(``EB_OVERFLOW``) and ``lane_reset_marker``, which now sets ``MARKER_CLOSE``
on every carrier. Each mutant was run with its run, and the same run passed
on the design. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 38 14

   * - Mutant
     - Run
     - Failure on the mutant
     - Design
   * - ``bank_sched``: ``clear_seen[0]`` inverted (``DL_OVERFLOW[0]``)
     - ``stalls``
     - STATUS reads 00000001 one ctl edge after the W1C write of 0000000f
     - BENCH PASS
   * - ``bank_sched``: ``clear_seen[5]`` inverted (``MARKER_CLOSE[1]``)
     - ``lane_reset_marker``
     - STATUS reads 00000020 one ctl edge after the W1C write of 000000f0
     - BENCH PASS
   * - ``lane_drain``, instance 2 only: clear at the second edge
       (``EB_OVERFLOW[2]``)
     - ``stopped_clock``
     - STATUS reads 00000400 one ctl edge after the W1C write of 00000f00
     - BENCH PASS

The same three lines came from the four-state simulator and from Verilator. ``mutant-kills``
was seen to fail when the first mutant was paired with ``axi``, which has no
such read (``design 'BENCH PASS', mutant 'BENCH PASS'``).

3.2 Proofs
----------

``scripts/mutant_proof.py`` proves the other two mutants with SymbiYosys
(``abc pdr``, every interleaving of the clocks), from a start of zeros and
with ``test_mode`` at 0. Data buses carry one free bit, because neither unit
reads a data bit in its control.

* ``eb_read_enable`` in clear: ``tests/drain_side_miter.sv`` compares the
  core side of one buffer (its two reset synchronizers and ``lane_drain``)
  of the design and of the mutant step by step, with the lane signals free
  and the instant data judged only with ``instant_valid``, as the delay-line
  channel takes it. Both copies read one register file. The ports agree.
* The zero-pointer term of ``armed``: ``tests/armed_term_check.sv`` proves
  on the design alone, in one lane's crossing with both clocks free, that
  wherever a side sees the other side's ``cleared`` at 1 outside the first
  cycle of its own clear, it sees the other side's pointer at 0. The term
  therefore never decides ``armed``, and a mutant without it takes the same
  next state in every reached state. The reset ports are held low for at
  least 78 core and 17 lane edges (70 ns at the fast end of both ranges).

The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 16 14

   * - Mutant
     - Conditions
     - Result
     - Time (s)
   * - ``drain_read_enable_clear``
     - resets of any length
     - PROVED
     - 4
   * - ``rx_armed_pointer``
     - resets low for 78 core and 17 lane edges
     - PROVED
     - 5 to 9
   * - ``drain_armed_pointer``
     - the same
     - PROVED
     - 6 to 7
   * - ``rx_armed_pointer``
     - resets low for 4 core and 4 lane edges
     - PROVED
     - 6
   * - ``rx_armed_pointer``
     - resets low for 3 core and 3 lane edges
     - FAILS (trace)
     - 2
   * - ``lane_drain`` second-edge clear, as a check of the miter
     - resets of any length
     - FAILS (trace)
     - 2

The last two rows show the checks failing. With a reset port low for three
edges of each clock, the core side can open against a lane pointer sampled
before the lane cleared, read a stale word, and hold its ``cleared`` level
at 1 beside a nonzero read pointer, where the term then matters. Such
resets are outside the specification. The second-edge clear, which the
bench kills, is found by the drain-side miter at once.

3.3 Equivalence checker attempts
--------------------------------

The proofs were first tried with the equivalence checker, in mode ``reset`` after a reset of
both ports, comparing a word-level reference of the design with a netlist of
the mutant. No attempt gave a proof, so SymbiYosys stands in for this step.
The attempts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 22 12

   * - No.
     - Mutant
     - Scope and settings
     - Verdict
     - Time
   * - 1
     - ``drain_read_enable_clear``
     - lane path, unset registers fixed, budget 900 s
     - no answer, no relation found
     - 708 s
   * - 2
     - ``drain_read_enable_clear``
     - lane path, unset registers chosen after reset, budget 600 s
     - no answer
     - 532 s
   * - 3
     - ``rx_armed_pointer``
     - lane path, as run 2, budget 900 s
     - no answer
     - 670 s
   * - 4
     - ``rx_armed_pointer``
     - lane crossing with the register file outside, ``test_mode`` free
     - not equivalent at ``eb_write_enable``
     - 45 s
   * - 5
     - ``drain_read_enable_clear``
     - ``make -f tools/mutants.mk mutant-equiv``, lane path as run 2,
       budget 600 s
     - no answer, exit 2
     - 494 s

The lane path (``tests/lane_path.sv``) holds one lane from its pins to its
delay-line channel with the register file as logic. Run 4 found a real
difference: its reset inputs may rise after a few edges, which is the
failing case of section 3.2. A two-copy miter of the whole lane crossing in
SymbiYosys also gave no answer within 15 to 25 minutes, with and without the
reset rule, which is why the proofs use the smaller scopes above.

4 Sign-off bench
================

The sign-off bench ran on the changed bench (``--only lock,design,bench``):

.. code-block:: text

   PASS  bench        20 of 20 items passed, 81 s
   figures: bench_instants_per_10k_cycles=4370.1

The full bench took 20 s in Verilator and 8 s in the four-state simulator
over its thirteen
runs, and ``workload`` and ``stalls`` passed at ``DEROT_LANES`` = 2 in both
simulators. Coverage and mutants (``--only coverage,mutants``) passed on the
changed bench, with the same draw as before:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 205 s
         note: survivor 101 (control): rtl/lane_drain.sv:193: bit 0 of a constant inverted
         in 'if (clear) begin', in the logic of u_lane_drain1.eb_read_enable

The runs caught 30 of 30 mutants over all modules and 19 of 20 in control
logic, after the command had replaced the seven that it proved equal and
the one that it set aside. Mutant 101 is the
``eb_read_enable`` change that section 3.2 proves equal in functional mode;
the sign-off command reached no verdict on it within its own limit, so it
still counts there as a survivor.

5 Open
======

* ``core_stop_released`` fails by design and stays a known miss until the
  integration rule is met at the block's boundary.
* ``eb_read_enable`` in clear is proved in functional mode only. In test
  mode a reset port can clear the core for one edge, and the extra read can
  then form one unmarked instant, which the scheduler drops while the
  carrier waits for its marked instant; that case is argued, not proved.
* The ``armed`` proofs start from zeros and hold every reset port low for
  the minimum length. Random start states and test mode are not covered.
* A hardware set at exactly the write's core edge still cannot be placed
  from the ports, so a clear acting at both edges of the W1C pulse is not
  killed by any run.
* The proofs cover the lane crossing of one lane. The four lanes are built
  from the same modules and connect alike.
