..
   ==========================================================================
   eco2_bench.rst
   Testbench checks of ECO 2 on the elastic buffers
   ==========================================================================

==================================================
ECO 2: testbench checks of the elastic buffers
==================================================

1 Checks
========

Release 1.1's RTL has three faults of the elastic buffers that show after a
clean joint stop of ``core_clk`` and ``ctl_clk``. ECO 2's RTL patch
(``eco/eco2/rtl.patch``) mends them, and the testbench patch
``eco/eco2/tb.patch``, applied after the ECO 1 patches, adds one check for
each at the end of ``stopped_clock``. The checks drive and read only ports
and registers, so they run unchanged on netlists. Every error found in a
check ends with the check's name, and ``tb/README.rst`` lists the stimulus
and the expected results.

Check A empties every buffer and clears ``STATUS``, stops both clocks, lets
each lane send the 32 instants that fill its buffer and then 1 to 6 more,
and reads ``STATUS`` 30 and 300 core cycles after the restart. Each
``EB_OVERFLOW[c]`` bit must be 1 for any number of dropped instants, and
exactly the extra instants must be lost. On the unmended RTL the bit stays
0 after 2, 4 and 6 drops and is set after 1, 3 and 5.

Check B runs lane 0 alone with a manual delay of 0. The stop comes 20 or 28
instants before a marked instant M1, the buffer fills and drops, and the
clocks return 1 or 4 instants before a second marked instant M2, 512
instants after M1. Carrier 0 must leave exactly two instants with
``out_marker``, counted at the ports, with ``EB_OVERFLOW[0]`` set and
``MARKER_CLOSE[0]`` at 0. On the unmended RTL M2 leaves without its marker.
The count at the ports is needed in release 3.0's bench, whose scoreboard
accepts either marker value for M2 in its lenient window.

Check C pulses ``rst_rx1_n`` (eight trials) or ``rst_core_n`` (eight) for
70 ns and stops both clocks 19 to 22.5 ns after the rise. Each flushed lane
sends a marked instant M 60 ns into the stop, and the clocks return 5 to 54
instants after M. Where the lane side opened during the stop, the carrier
must restart with M. A lane that was still closed drops M, and its carrier
then restarts with a marked instant that the bench sends after 40 silent
instants. ``EB_OVERFLOW`` must then be set where M was written and the
clocks returned 40 or more instants after it, because the full buffer
dropped instants while the core side was closed, and must be 0 where they
returned within 26 instants or M was dropped (Leery-CATA block
specification, section 5.1). On the unmended RTL the carrier restarts with
an unmarked instant, M+32 where the buffer did not fill, and M to M+31 are
lost.

2 Placing check C
=================

The fault of check C needs the lane side to open during the stop while the
core side is still closed, and the ports show only the carrier's first
instant. Probe runs on a copy of the bench (D1 to D4, four-state simulator,
unmended RTL, not kept) swept the stop from 14 to 30 ns after the rise in
steps of 0.5 ns, with the port's fall placed at 16 phases of a lane clock.
The failing stops are listed below by the port's fall after an edge of the
reset lane. The port rises 70 ns later, 0.84 ns later in the lane's phase.

============================  ==================  ==================
Fall after a lane edge (ns)   0.8889 ns           0.8138 ns
============================  ==================  ==================
0.05 to 0.55                  none                none
0.80 to 1.55                  20.5 to 23.0 ns,    none
                              with gaps
1.80 to 3.05                  19.0 to 23.0 ns     18.5 to 22.5 ns,
                                                  with gaps
3.30 to 3.80                  none                none
============================  ==================  ==================

A stop earlier than the window leaves the lane side closed when M arrives,
so M is dropped and the second marked instant restarts the carrier. After
the window the carrier restarts with M on the unmended RTL as well. The
gaps follow the core clock's phase, which differs from trial to trial. The
lane reset (D1, D2) and the core reset aligned to each of lanes 0 and 2
(D3, D4) gave the same windows.
The check therefore lowers the port 2.3 or 2.8 ns after a lane edge, so
that it rises 0.4 to 0.9 ns ahead of the next one, and sweeps the stop over
19 to 22.5 ns in steps of 0.5 ns. It fails if no trial restarts a carrier
with M.

3 Runs
======

The runs are listed below. Every copy was made from the working tree with
the testbench of ``eco/eco2/tb.patch`` in its final form, by ``make -f eco/eco1/eco1.mk
eco1-src`` (with ``ECO2_RTL=`` for the unmended RTL) or ``make fast-src``.
The mended runs used ECO 2's RTL patch of commit ``1fd7f17``. Earlier runs
of the checks on the RTL patch of commit ``947b977`` gave the same results
and counts. Runs without a seed used the default one.

=====  ==========================================  ===========================================
Run    Runs                                        Result
=====  ==========================================  ===========================================
V1     Verilator, mended, 14 runs, four lanes,     14 of 14 pass, workload 4,370.1
       0.8889 ns
P1     four-state simulator, as V1                 14 of 14 pass
V2     Verilator and four-state simulator,         all pass, workload 4,370.0
       mended, two lanes, ``workload``,
       ``stalls`` and ``stopped_clock`` at
       0.8889 ns, ``stopped_clock`` at 0.8138 ns
V3     Verilator, ``stopped_clock``, both RTL,     mended: 4 of 4 pass; unmended: 4 of 4 fail
       both lane counts, both periods              with errors of checks A, B and C and no
                                                   other error
P2     four-state simulator, ``stopped_clock``,    mended: 84 of 84 pass; unmended: 84 of 84
       both RTL, both lane counts, both            fail as in V3
       periods, default seed and seeds 1 to 20
V4     Verilator, mended, ``stopped_clock``,       80 of 80 pass
       four lanes, 0.8889 ns, seeds 1 to 80
P3     four-state simulator, as V4                 80 of 80 pass
F1     release 3.0 copy, ``fast/tb.patch`` after   applies, every hunk at an offset and none
       ``eco/eco2/tb.patch``                       with fuzz
F2     release 3.0 copy, four-state simulator,     mended: 4 of 4 pass; unmended: 4 of 4
       ``stopped_clock``, both RTL, both lane      fail with errors of checks A, B and C
       counts, both periods                        and no other error
F3     release 3.0 copy, Verilator, mended,        all pass, workload 4,001.0 at four lanes
       0.8138 ns, ``workload``, ``stalls``,        and 4,000.8 at two, two certain closes
       ``stopped_clock``, ``resets_min`` and       in ``stalls``
       ``lane_reset_marker`` at four lanes,
       the first three at two lanes
M1     ``make -f tools/sim.mk sim-eco2-miss``      MISS in both simulators, 67 s with the
                                                   build at two threads
M2     ``sim-eco2-miss`` on a copy with the mend   FAIL in both simulators, exit status 2
M3     ``sim-eco2-miss`` on an unmended copy       FAIL in both simulators, no error of
       whose bench skips check C                   check C
L1     late-take bench (``sim-eco1-late-sync``),   16 of 16 pass, every clear reopened by
       mended, ``stopped_clock``, crossing         lane edge 10; 16 to 23 of the 40
       models ``first`` and ``wire``, seeds 1      carriers of check C restarted with M
       to 8
D5     check B on a copy of the bench with every   M2 leaves without ``out_marker`` and
       lane running, mended RTL, both lane         ``MARKER_CLOSE[0]`` is set, in all four
       counts and periods                          runs
D6     check C on a copy of the bench that         22 errors on ``EB_OVERFLOW``, so the
       expects ``EB_OVERFLOW`` inverted, mended    judgment of the bit can fail
       RTL
=====  ==========================================  ===========================================

The unmended runs of V3 used Verilator builds without C++ optimization,
the one of M1 at four lanes and one made the same way at two lanes. The
counts of check C at the default seed are listed below, as failing trials
of 16 on the unmended RTL and, on the mended RTL, flushed carriers that
restarted with M or with the second marked instant (40 in all). Verilator
and the four-state simulator gave the same counts.

=============  =========  ==================  ================
Lanes, period  Unmended   Mended, with M      Mended, second
=============  =========  ==================  ================
4, 0.8889 ns   14         26                  14
2, 0.8889 ns   14         24                  16
4, 0.8138 ns   12         29                  11
2, 0.8138 ns   11         27                  13
=============  =========  ==================  ================

Over the 21 seeds of P2 the unmended RTL failed 9 to 15 of the 16 trials
in each configuration, and the mended RTL restarted 24 to 35 carriers with
M. In V4 and P3 it restarted at least 23. Check A gave 8 error lines in
every unmended run, on the lanes that dropped 2, 4 or 6 instants, and none
on those that dropped 1, 3 or 5. Check B gave 4 in the release 1.1 bench and 2
or 3 in release 3.0's, whose scoreboard accepts either marker value for M2
and leaves the port count to fail. The additions lengthen
``stopped_clock`` from 64 to 91 us of simulated time, and its optimized
Verilator run from 1.9 s to 2.8 to 3.9 s on the shared machine.

4 Lines from the logs
=====================

The first errors of each check on the unmended RTL (V3, four lanes,
0.8889 ns) were:

.. code-block:: text

   ERROR 61182.593 ns [stopped_clock] EB_OVERFLOW[1] reads 0 30 core cycles after the restart, after lane 1 dropped 2 instants at its full buffer during a joint stop (check A, EB_OVERFLOW after drops in a stop)
   ERROR 67571.956 ns [stopped_clock] carrier 0 instant 7538 (marked 1, sent 67511.162 ns) left with out_marker 0, expected 1 (check B, marker written while the buffer drains after a stop)
   ERROR 68387.127 ns [stopped_clock] carrier 0 left 1 instants with out_marker, expected 2 from marked instants 7026 and 7538, the stop 20 instants before the first, the restart 1 before the second (check B, marker written while the buffer drains after a stop)
   ERROR 75617.390 ns [stopped_clock] carrier 1 restarted with instant 7247 (marked 0) at the running phase, not with a marked instant sent after its flush (check C, first marker after a lane-first reopen)
   ERROR 75619.214 ns [stopped_clock] carriers did not restart with their first marked instant: 1 (instant 7215), lane 1 reset low from 2.80 ns after an rx_clk1 edge, joint stop 19.5 ns after the rise, restart 12 instants after the marker (check C, first marker after a lane-first reopen)

``sim-eco2-miss`` (M1) reported the line below for Verilator, and the same
for the four-state simulator:

.. code-block:: text

   MISS  stopped_clock without ECO 2's RTL patch (Verilator): errors of checks A B C, as listed in tb/README.rst

5 Not run or not checked
========================

* Gate-level simulation, coverage and mutants of the sign-off bench were
  not run with the new checks, and no sign-off run was made. A netlist
  synthesized without ECO 2's RTL patch is expected to fail
  ``stopped_clock`` as the unmended RTL does.
* Check C depends on the phases of D1 to D4. A design whose lane side opens
  first at other phases would pass it, and only the count of restarts with
  M shows that the case was reached.
* Check C takes either value of ``EB_OVERFLOW`` where the clocks return 33
  instants after M, when the buffer is just full. Its judgment of the bit
  rests on the sentence of the Leery-CATA block specification, section 5.1,
  that drops made while the core side is still closed after a lane-first
  reopen set the bit once the core side opens.
* Check B with every lane running (D5) is a correct close of M2, not a
  fault, and the check keeps lanes 1 to 3 idle for that reason.
* Check B's M2 leaves the driver at least 11 ns after the restart, about
  4 ns past the window of the Leery-CATA block specification, section 5.3,
  in which a marked word that meets an unacknowledged request may be
  dropped (about 7 ns with a late first stage). Restarts closer to M2 are
  not run.
