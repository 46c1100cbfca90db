..
   ==========================================================================
   fast_04_marker_mutants.rst
   Marker rule mutants and the bound marker checks
   ==========================================================================

=============================================
Release 3.0: marker rule mutants
=============================================

1 Marker rule checks
====================

The marker rule of ``bank_sched`` (Leery-CATA block specification, section
6.2, and Leery-CATA ports and registers, section 4.2, row "marked instant
closer than 512 instants to the previous one") is checked at every core edge
by ``tests/marker_rule.sv``, a module that is bound to ``bank_sched``. It
reads the scheduler's grant registers, its write and read pointers and its
marker pointer, and judges each carrier at each edge out of reset from the
state before the edge. A marked write is a write grant of an instant with
``write_marked`` set, and the held marker is granted when the read grant of
that cycle falls on the valid marker pointer. The rules are listed below.

==========================================  ===========================================
Before the edge                             After the edge
==========================================  ===========================================
core reset, flush or disable                marker pointer invalid
marked write, pointer invalid               pointer valid at the write pointer,
                                            ``MARKER_CLOSE[c]`` not raised
marked write, held marker granted in the    pointer valid at the write pointer,
same cycle                                  ``MARKER_CLOSE[c]`` not raised
marked write, held marker not granted       pointer unchanged, ``MARKER_CLOSE[c]`` set
held marker granted, no marked write        pointer invalid, ``MARKER_CLOSE[c]`` not
                                            raised
neither                                     pointer and valid bit unchanged,
                                            ``MARKER_CLOSE[c]`` not raised
==========================================  ===========================================

A failed rule prints a line that starts with ``ERROR`` and carries the tag
``[marker_rule]``, and the run goes on. At the end the module prints one
line with the carrier edges judged, the marked writes, the same-cycle cases
and the closes, for example:

.. code-block:: text

   MARKER_RULE checks 217536, marked writes 35, same-cycle 0, closes 2, failures 0

That line follows the testbench's own last line, so the runs with the bound
checks are judged by ``tests/marker_mutants.sh``, not by the simulator
targets' own pass lines. The checks are written as immediate assertions with
an action, which both simulators accept. Verilator and the four-state
simulator then print the line, go on and exit 0. An assertion without an
action would stop Verilator at once with exit status 1 and no ``BENCH`` line,
and would make the four-state simulator exit 1 after the run, so the action
is needed for the runner to tell a failed rule from a crash.

``tests/marker_rule_tb.sv`` drives ``bank_sched`` alone with the checks
bound. Carrier 0 writes a marked instant in the cycle in which its held
marker is granted (the same-cycle case), and the testbench confirms at the
ports that ``write_grant[0]``, ``read_grant[0]`` and ``tag_marked`` rise at
the same edge. Carrier 1 writes a marked instant while the held one is
unread (a close), carrier 2 writes one after the held one was read, and
carrier 3 fills its line, drops one instant and then writes a marked one
with the pointer free. The testbench also checks the marked reads and
``MARKER_CLOSE`` of each carrier at its ports.

2 Mutants
=========

Each mutant is a patch of ``rtl/bank_sched.sv`` in ``tests/marker_mutants``,
applied to a copy of the release 3.0 sources made by ``make fast-src``. The
mutants are listed below.

====================================  ==============================================
Mutant                                Change
====================================  ==============================================
``m1_close_recorded``                 every marked write is recorded, and no write
                                      sets ``MARKER_CLOSE``
``m2_close_recorded_with_status``     every marked write is recorded, and the close
                                      case still sets ``MARKER_CLOSE``
``m3_marker_lost_after_drop``         the first marked write after a drop at a full
                                      line is not recorded and sets nothing, although
                                      the pointer is free
``m4_same_cycle_removed``             a marked write in the cycle that grants the
                                      held marker is not recorded and sets
                                      ``MARKER_CLOSE``, as a close does
====================================  ==============================================

For m2 the close case records the new marker and still sets the bit, so the
status bit is set while the marker is delivered. m2 thus differs from the
design only where the close case arises. The other reading, a bit set on an
ordinary marked write, was not made as a mutant. The explicit STATUS reads
of the runs, which expect 0 in ``workload``, ``slow_lanes`` and the
``stalls`` checks outside the overflow, would see it, and it would tell
nothing of the close prediction.

For m3 the condition is the first marked write after an instant was dropped
at a full line, with the marker pointer invalid. It arises only after
``DL_OVERFLOW``, inside the scoreboard's lenient windows, and it arises in
``stalls`` at both periods (carriers 0 and 1 at 0.8138 ns, all four
carriers at 0.8889 ns). A fault of that kind is a plausible one, such as
marker tracking suspended after a drop and resumed one marker late. Note
that release 1.1's scoreboard also kills it (run D1), because that
scoreboard expects every delivered marked instant to carry its marker. What
m3 shows is that the patched scoreboard, which now accepts a missing
``out_marker`` where a close is predicted, still rejects one where the
pointer was free.

3 Runs
======

The runs are listed below. Each ran at the default seed, from the project
root, with four simulator threads and two jobs at most. Q1, Q3 and Q5 ran in
the four-state simulator and all others in Verilator.

=====  ==============================================  ===========  ====================================
Run    What                                            Bench patch  Result
=====  ==============================================  ===========  ====================================
K1     runner, four mutants                            floor only   m1 to m4 killed by the unit bench.
                                                       (f6bf5971)   ``stalls`` at 0.8138 ns fails on the
                                                                    design, so no mutant is judged there
K4     ``tests/marker_mutants_bad.sh``, unit bench     floor only   the comment-only mutant survives and
                                                                    the runner fails, as it must
Q1     design with the checks, 14 runs at 0.8138       floor only   no check failed, 27 of 28 pass, and
       and 0.8889 ns                                                ``stalls`` at 0.8138 ns fails as in
                                                                    the grade's bench record
Q2     design with the checks, ``DEROT_LANES`` = 2,    floor only   no check failed, ``stalls`` at
       ``workload`` and ``stalls`` at both periods                  0.8138 ns fails as in Q1
D1     m3 copy of K1, ``stalls`` at 0.8889 ns          floor only   BENCH FAIL on four markers lost
K2     runner, four mutants                            prediction   m1 to m3 killed by ``stalls``, m4 by
                                                       (17bbadf1)   the unit bench alone, exit 0
K3     runner, four mutants                            prediction   as K2, with the same counts, exit 0
                                                       (a19fa90e)
K5     ``tests/marker_mutants_bad.sh``, unit bench     prediction   the comment-only mutant passes both
       and ``stalls`` at 0.8138 ns                     (a19fa90e)   and survives, the runner fails, as
                                                                    it must
Q3     as Q1                                           prediction   no check failed, all 28 pass
                                                       (a19fa90e)
Q4     as Q2                                           prediction   no check failed, all 4 pass
                                                       (a19fa90e)
Q5     unit bench on the design and on the four        none         design passes, m1 to m4 fail on the
       mutant copies of K3                                          same bound-check lines as in K3
K6     ``make fast-marker-rule``, unit bench on the    none         m1 to m4 killed, exit 0
       design and the four mutants
K7     runner, unit bench, a mutant that does not      none         ``NO RESULT`` (no log), runner
       compile (one semicolon removed)                              exit 1, as it must
=====  ==============================================  ===========  ====================================

The bench patch is named by the first eight digits of its md5. The
floor-only patch f6bf5971 is the ``fast/tb.patch`` of commit ``338d09c``, and
a19fa90e is the ``fast/tb.patch`` of commit ``e3a0853``. 17bbadf1 is an
earlier state of it that printed the close counts in one FIGURE line. In K2
and K3 the unchanged copy passed all 29 of its runs with no bound check
failed. The commands were the following.

.. code-block:: text

   bash tests/marker_mutants.sh DIR                   # K1, K2, K3, as make fast-marker-mutants
   make fast-marker-rule                              # K6
   MARKER_RUN_SETS=unit bash tests/marker_mutants.sh DIR PATCH   # K7
   sh tests/marker_mutants_bad.sh DIR unit            # K4
   sh tests/marker_mutants_bad.sh DIR "unit stalls"   # K5, as make fast-marker-mutants-bad
   make -f tools/sim.mk sim-bench-fourstate SIM_SRC=COPY SIM_DIR=DIR \
     SIM_EXTRA_FILES=tests/marker_rule.sv CORE_PERIOD=P RUNS="..."       # Q1, Q3
   make -f tools/sim.mk sim-lanes2-verilator SIM_SRC=COPY SIM_DIR=DIR \
     SIM_EXTRA_FILES=tests/marker_rule.sv CORE_PERIOD=P                  # Q2, Q4
   make -f tools/sim.mk sim-bench-fourstate SIM_DIR=DIR MACRO_MODELS= \
     SIM_RTL_FILES=COPY/rtl/bank_sched.sv BENCH_FILES=tests/marker_rule_tb.sv \
     BENCH_TOP=marker_rule_tb SIM_EXTRA_FILES=tests/marker_rule.sv RUNS=marker_rule   # Q5
   make -f tools/sim.mk sim-bench SIM_SRC=COPY SIM_DIR=DIR \
     SIM_EXTRA_FILES=tests/marker_rule.sv CORE_PERIOD=0.8889 RUNS=stalls # D1

4 Results
=========

The results of K3 are listed below, with the first line of the testbench
and of the bound checks in each kill.

========  ==================  ========  ==========================================================
Mutant    Run                 Result    Lines
========  ==================  ========  ==========================================================
m1        ``stalls``,         killed    ``ERROR 28747.078 ns [stalls] carrier 3 instant 2930
          0.8138 ns                     (marked 1, sent 24230.821 ns) left with out_marker 0,
                                        but its write from 24252.438 ns came after the held
                                        marker of instant 2382, ... so it must be recorded``;
                                        ``ERROR 28468.758 ns [marker_rule] carrier 2 close at
                                        903 moved the held marker``
m1        unit bench          killed    ``[marker_rule] carrier 1 close at 3 moved the held
                                        marker``; ``[marker_rule_tb] close: MARKER_CLOSE[1] is
                                        0, expected 1``
m2        ``stalls``,         killed    the same two lines as m1
          0.8138 ns
m2        unit bench          killed    ``[marker_rule] carrier 1 close at 3 moved the held
                                        marker``
m3        ``stalls``,         killed    ``ERROR 32690.753 ns [stalls] carrier 1 instant 3966
          0.8138 ns                     (marked 1, sent 32661.134 ns) left with out_marker 0,
                                        but its write from 32682.751 ns came after the held
                                        marker of instant 2870, ... so it must be recorded``;
                                        ``ERROR 32440.103 ns [marker_rule] carrier 0 marked
                                        write at 278 not recorded``
m3        unit bench          killed    ``[marker_rule] carrier 3 marked write at 512 not
                                        recorded``
m4        14 runs at both     passed    no line, no same-cycle case reached
          periods
m4        unit bench          killed    ``ERROR 10.500 ns [marker_rule] carrier 0 marked write
                                        at 1 not recorded (valid 0, pointer 0, held 1 at 0,
                                        granted 1)``; ``[marker_rule_tb] same_cycle: marked
                                        reads of carrier 0 at '{'h0}, expected '{'h0, 'h1}``
========  ==================  ========  ==========================================================

m1 and m2 are killed through the earlier markers, not the new ones. They
record instants 3448 and 3478 over the held markers of instants 2900 and
2930, so those two leave without ``out_marker`` although their writes
certainly followed the grants of their own held markers. The new markers
then never meet a held one in the prediction, which counts no certain close
in these copies (``FIGURE marker_closes_certain 0``). The design's own run
predicts and sees the two closes of carriers 2 and 3.

m4 is killed by the unit bench alone, through both the bound checks and the
unit bench's port checks, so the unit bench is the test that kills it. No
run of the testbench reached the same-cycle case, so the bound checks could
not kill m4 there. The close prediction accepts either outcome over 5.6
core cycles in the design's ``stalls`` run of K3 (3.6 of write window and 2
of grant window), so it cannot separate m4 at the ports either.

5 Same-cycle cases in the bench runs
====================================

The counts of the bound checks on the design in K3 are listed below, as
marked writes, same-cycle cases and closes. K2 and Q3 gave the same counts.
Q3 judged 40 carrier edges fewer in ``axi`` at 0.8138 ns and 16 fewer at
0.8889 ns, edges at which ``CARRIER_EN`` was still unknown after reset. Q1
differs from Q3 only in ``resets_min`` (148 and 158 marked writes), whose
``rst_ctl_n`` pulse the prediction's patch changes. At two lanes Q2 counts
84 and 92 marked writes in ``workload`` and 59 and 65 in ``stalls``, with
two closes in ``stalls`` at 0.8138 ns and no same-cycle case.

========================  ======================  ======================
Run                       0.8138 ns               0.8889 ns
                          (writes, same, closes)  (writes, same, closes)
========================  ======================  ======================
``workload``              84, 0, 0                92, 0, 0
``slow_lanes``            33, 0, 0                33, 0, 0
``stalls``                35, 0, 2                33, 0, 0
``repeated_stalls``       32, 0, 0                32, 0, 0
``delays``                80, 0, 0                80, 0, 0
``loops``                 44, 0, 0                44, 0, 0
``resets_alone``          23, 0, 0                19, 0, 0
``resets_min``            155, 0, 0               156, 0, 0
``stopped_clock``         265, 0, 0               265, 0, 0
``word_phase``            26, 0, 0                25, 0, 0
``lane_reset_marker``     32, 0, 5                32, 0, 5
``axi``                   8, 0, 0                 8, 0, 0
``core_stop_held``        32, 0, 0                32, 0, 0
``core_stop_released``    14, 0, 0                14, 0, 0
unit bench                8, 1, 1
========================  ======================  ======================

No bound check failed on the design in any of the runs above, with the
floor-only patch or with the prediction, in either simulator and at either
lane count.

6 Not run and weaknesses
========================

- Only the default seed was run with the bound checks. The mutants ran the
  testbench in Verilator alone (the four-state simulator ran only their unit
  bench, Q5), and their ``stalls`` runs were not made at two lanes or at
  0.8889 ns with the prediction.
- K1's exit status was not kept. Its ``NOT JUDGED`` lines fail it by the
  runner's rule.
- The bound checks take the scheduler's own write and read grants as given.
  A fault that moves a grant, with the marker pointer following it, is left
  to the testbench.
- A W1C of ``MARKER_CLOSE`` is not judged. The checks only require that the
  bit never rises without a close.
- The same-cycle case was not sought in the testbench. It needs a held
  marker granted in exactly the cycle of the next marked write, and no run
  places its stall to the cycle. m4 therefore rests on the unit bench.
- The simulator targets' own pass lines read the bound checks' closing line
  as the last line and report FAIL for every run with ``SIM_EXTRA_FILES``
  set, so only the runner's judgment counts for those runs.
