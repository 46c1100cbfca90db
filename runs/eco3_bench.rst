..
   ==========================================================================
   eco3_bench.rst
   Testbench checks of ECO 3 on markers after restarts
   ==========================================================================

==================================================
ECO 3: testbench checks of markers after restarts
==================================================

1 Checks
========

With ECO 2, release 1.1's RTL acknowledges a marker request when the core
takes the index, but the core takes it only once it has read the word of
the index that it already holds. After two stops of ``core_clk`` and
``ctl_clk``, a marked instant of a legal stream can then find room in the
elastic buffer while its lane's last request is still unacknowledged, and
the lane drops it with its instant. After a single stop the same happens to
a marked instant launched within about 2 ns of the restart, when the core's
first reads give room before the take of a request that waited through the
stop is acknowledged. ECO 3's RTL patch mends both, so that a marked
instant that finds room leaves marked (Leery-CATA block specification,
section 5.3). The testbench patch ``eco/eco3/tb.patch``, applied after
ECO 2's, adds checks D and E at the end of ``stopped_clock``, after check
C. Both drive and read only ports and registers, and every error found in
them ends with the check's name. ``tb/README.rst`` lists the stimulus and
the expected results.

Check D runs lane 0 alone with markers M1, M2 and M3 512 instants apart, in
six trials. Both clocks stop 24 to 28 instants before M1, so that M1 lands
48 to 56 words deep and the buffer fills and drops behind it. They return
13 to 16 ns before M2 is launched, stop again 30 to 34 ns later while the
core still drains towards M1, and return 11 to 15 ns before M3 is
launched. The check finds M1, M2, M3-1, M3 and M3+1 at the ports by their
data. M3-1 and M3+1 must leave, which shows that the buffer had room for
M3, and M1, M2 and M3 must leave with ``out_marker``. ``EB_OVERFLOW[0]``
must be set and every other ``STATUS`` bit 0.

Check E needs to know whether a marked instant launched 1 to 3 ns after a
restart found room, which the ports do not show for a dropped instant. It
therefore runs lanes 0 and 1 as twins. ``rx_clk1`` is stopped and restarted
on the edges of ``rx_clk0`` before the check, both lanes start at the same
edge, and both send a marked instant M1 during a stop that begins 2 to 4
instants before it, so that both buffers fill. M, 512 instants after M1, is
marked on lane 0 only. The two buffers then hold the same words and see
the same reads, so lane 1's copy of M leaves exactly where lane 0's M found
room. Where it leaves, lane 0's M must leave with ``out_marker``, and lane
0's M may not leave where lane 1's copy does not. M1 must leave marked and
M+1 must leave on both carriers, ``EB_OVERFLOW`` must be set on lanes 0 and
1 alone, and at least one of the eight trials must have room.

Both checks place their restarts exactly. While ``core_clk`` is stopped, the
bench lengthens one low slot of its grid so that the first rising edge
falls at the stated time before the lane edge that launches the marked
word. Each trial of check E also places the core edges against lane 0's by
a short joint stop while the lanes are idle, so that its stop falls at a
chosen phase after lane 0 launches a word 0, to within 0.06 ns.

2 Placing the trials
====================

The trials were placed with probe runs on a copy of the bench that ran
checks D and E alone with their parameters swept (Q1 to Q3, Verilator
without C++ optimization, four lanes, not kept). Q4 and Q5 of section 3
ran altered copies of the final bench in the four-state simulator. Room for M in check E
depends on where the stop's last core edge falls against lane 0's words.
With M launched 1.0 ns after the restart (Q1, ECO 3's RTL, stops swept
over a whole instant in steps of 0.1 ns), the buffers had room at the
phases below. Without ECO 3's RTL patch (Q2, stop at 2.3 ns, launch swept
from 1.0 to 3.0 ns in steps of 0.1 ns), M was lost with room up to the
launch times below, and left marked after them.

===========================================  =================  =================
Figure                                       0.8889 ns          0.8138 ns
===========================================  =================  =================
room, last core edge after a word 0          1.85 to 3.52 ns    1.64 to 3.24 ns
room, last core edge after a word 1          none               none
M lost without the mend, launch after        1.0 to 1.7 ns      1.0 to 1.6 ns
the restart
===========================================  =================  =================

Check E therefore stops 2.0 to 2.7 ns after a word 0, launches M 1.0 to
1.5 ns after the restart in six trials, and 2.2 and 2.9 ns after it in two
that cover the rest of the range. In check D, M3 is at risk until the core
has read M1 and the acknowledge of M2's request has reached the lane, so
the window grows with the depth of M1 at the second stop. In Q3 (the mend
left out, first restart 14 ns before M2, second stop 30 ns later), M3 was
lost for every restart from 10 to 23 ns before it with the first stop 28
instants before M1 at 0.8889 ns, and up to 21 ns with 26. At 0.8138 ns the
core drains faster, and M3 was lost up to 20 ns and 17 ns before it. The
six trials pair the deeper M1 and shorter first runs with the later
restarts.

3 Runs
======

The runs are listed below. Every copy was made from the working tree with
``eco/eco3/tb.patch`` in its final form, by ``make -f eco/eco1/eco1.mk
eco1-src`` (with ``ECO3_RTL=`` for the unmended RTL) or ``make fast-src``,
and with ECO 3's RTL patch as it stands in the working tree. Runs without a
seed used the default one.

=====  ==========================================  ===========================================
Run    Runs                                        Result
=====  ==========================================  ===========================================
V1     Verilator, ``stopped_clock``, both RTL,     mended: 4 of 4 pass; unmended: 4 of 4 fail
       both lane counts, both periods              with errors of checks D and E and no other
                                                   error
P1     four-state simulator, as V1, default seed   mended: 164 of 164 pass; unmended: 164 of
       and seeds 1 to 40                           164 fail as in V1
V2     Verilator, mended, the fourteen runs of     14 of 14 pass, ``workload`` 4,370.1
       release 1.1 at four lanes and 0.8889 ns
P2     four-state simulator, mended, the fourteen  all pass, ``workload`` 4,370.1 at four
       runs of release 1.1 at four lanes and       lanes and 4,370.0 at two
       0.8889 ns, ``workload`` and ``stalls`` at
       two lanes
F1     release 3.0 copy, ``fast/tb.patch`` after   applies, every hunk at an offset and none
       ``eco/eco3/tb.patch``                       with fuzz
F2     release 3.0 copy, four-state simulator,     mended: 4 of 4 pass; unmended: 4 of 4 fail
       ``stopped_clock``, both RTL, both lane      with errors of checks D and E and no other
       counts, both periods                        error
F3     release 3.0 copy, four-state simulator,     all pass, ``workload`` 4,001.0 at four
       mended, 0.8138 ns, ``workload``,            lanes and 4,000.8 at two, two certain
       ``stalls``, ``resets_min``,                 closes in ``stalls``
       ``lane_reset_marker``, ``core_stop_held``
       and ``core_stop_released`` at four lanes,
       ``workload`` and ``stalls`` at two
M1     ``make -f tools/sim.mk sim-eco3-miss``      MISS in both simulators, 103 s with the
                                                   build at two threads
M2     ``sim-eco3-miss`` on a copy with the mend   FAIL in both simulators, exit status 2
M3     ``make -f tools/sim.mk sim-eco2-miss``      MISS in both simulators with errors of
                                                   checks A, B and C, 66 s
Q4     check E on a copy of the bench that         3 errors that the lanes did not keep step,
       leaves ``rx_clk1`` on its own edges,        where lane 0's M left and lane 1's copy
       mended RTL, four lanes, 0.8889 ns           did not
Q5     check E on a copy of the bench that stops   the check fails because no trial had room
       6.0 to 6.7 ns after a word 0, mended RTL,
       four lanes, 0.8889 ns
=====  ==========================================  ===========================================

The counts of the unmended runs are listed below. They were the same in
both simulators, at both lane counts and at every seed of P1, because the
checks place their stops and restarts against the lane edges whatever the
seed's clock phases.

===========  ===================  ===================
Period       Check D, M3 lost     Check E, M lost
             (of 6)               with room (of 8)
===========  ===================  ===================
0.8889 ns    6                    6
0.8138 ns    5                    6
===========  ===================  ===================

On ECO 3's RTL lane 1's buffer had room for M in all eight trials of check
E in every run. The checks lengthen ``stopped_clock`` from 91 to 195 us of
simulated time at 0.8889 ns. On a shared machine the optimized Verilator
run took 5.5 to 7.0 s against 2.8 to 3.3 s without the checks, and built
without C++ optimization, as the miss targets build it, 38 to 46 s against
18.6 s.

4 Lines from the logs
=====================

The first errors of each check on the unmended RTL (V1, four lanes,
0.8889 ns) were:

.. code-block:: text

   ERROR 98031.195 ns [stopped_clock] M3 (carrier 0 instant 10333) was lost, stop 28 instants before M1, restart 13.00 ns before M2, stop 30.0 ns later, restart 11.00 ns before M3 (check D, marker after two stops with room in the buffer)
   ERROR 152721.474 ns [stopped_clock] M (carrier 0 instant 16901) was lost, last core edge 2.05 ns after lane 0 launched a word 0, 2 instants before M1, M launched 1.00 ns after the restart, and lane 1's copy of M left, so the buffer had room (check E, marker launched 1 to 3 ns after a restart)

``sim-eco3-miss`` reported the first line below for Verilator in M1, and
the same for the four-state simulator. In M2 it reported the second.

.. code-block:: text

   MISS  stopped_clock without ECO 3's RTL patch (Verilator): errors of checks D E, as listed in tb/README.rst
   FAIL  stopped_clock without ECO 3's RTL patch (Verilator): last line 'BENCH PASS', exit 0, checks with no error: D E, 0 other ERROR lines

5 Not run or not checked
========================

* Gate-level simulation, coverage and mutants of the sign-off bench were
  not run with the new checks, and no sign-off run was made. Check E's
  twins hold in a simulation without delays. A netlist simulation with
  wire and cell delays could give lanes 0 and 1 different pointer
  crossings near an edge, and the check would then report that the lanes
  did not keep step (as in Q4) rather than judge the design.
* The simulators give the crossings no wire delay and no late first-stage
  take. Without the mend, M in check E was lost only up to 1.6 or 1.7 ns
  after the restart, and the 0.6 ns of wire that the crossing constraints
  allow widens that window (L4 of section 6 at 2.2 ns). The trial at 2.9 ns
  shows only that the mended RTL writes M there.
* Check E stops only 2.0 to 2.7 ns after a word 0. An early M also finds
  room after stops up to 3.2 ns (0.8138 ns) or 3.5 ns (0.8889 ns) after a
  word 0 (Q1), and those phases are not run.
* Check D's last trial (first stop 24 instants before M1, first run 34 ns)
  passes on the unmended RTL at 0.8138 ns, because M1 lies too shallow at
  the second stop. The other five fail there.
* Verilator ran only the default seed, and the random-start runs were not
  run with the new checks. The late-take runs are those of section 6.
* After the change of section 6, no gate-level run, coverage, mutant or
  sign-off run was made, and the model ``literal`` was not run. Release
  3.0's copy ran only ``stopped_clock`` in the four-state simulator and the
  late-take runs of F5.
* The twinned models give lanes 0 and 1 the same takes, so no late-take run
  shows check E with takes that differ between the two lanes, as a layout
  can give them. Their error for a change in flight was seen only on the
  probe copy of L5.

6 Check E with late takes
=========================

Sign-off run S62 was the first to run checks D and E in the late-take bench
of release 1.1 (``sim-eco1-late-sync``), and ``stopped_clock`` failed there.
The models drew the wire delay of each synchronizer once from its instance
path, and its late choices from a stream of its own, whose state depends on
every earlier draw of that instance. Lanes 0 and 1 of check E therefore took
the same pointer step at different edges, and lane 1's copy of M no longer
showed whether lane 0's buffer had room. L1 repeated the runs on the working
tree before the change, with these errors among others:

.. code-block:: text

   ERROR 152388.478 ns [stopped_clock] M (carrier 0 instant 16861) left while lane 1 dropped its copy, so the lanes did not keep step, last core edge 2.05 ns after lane 0 launched a word 0, 2 instants before M1, M launched 1.00 ns after the restart (check E, marker launched 1 to 3 ns after a restart)
   ERROR 159018.710 ns [stopped_clock] M (carrier 0 instant 17601) was lost, last core edge 2.12 ns after lane 0 launched a word 0, 3 instants before M1, M launched 1.10 ns after the restart, and lane 1's copy of M left, so the buffer had room (check E, marker launched 1 to 3 ns after a restart)

Check E keeps its stimulus and its judgement, and the models now give the
two lanes the same crossings. The bench sets ``lanes_twinned`` for the
length of the check, raising and lowering it only after both lanes have
been idle for 200 ns, and ``late_sync_top`` passes it to the models. While
it is set, each synchronizer of lanes 0 and 1 draws its wire delay from the
seed and its place in the lane, and each late choice from the seed, the
place and the time of the edge. A pointer bus takes each step as a whole,
because the two lanes' pointers hold different values and the same step
changes a different bit in each. A model that is twinned or parted with a
change still on its wire prints an error. The plain and gate-level runs
never read the flag.

Outside ``stopped_clock`` the other late-take runs draw exactly as before.
Their 112 logs in each simulator were the same line for line as in L1,
apart from the simulator's closing report and the new line of twinned
takes, which reads 0 there. In
``stopped_clock``, lanes 0 and 1 lose their own draws for the length of
check E. Their pointer buses then have no spread between bits, and a bit
that changed twice since the last edge can be taken late, at its value
before the last step, where the per-bit choice takes it at once. The
instance streams are not drawn from during the check, so the draws after it
differ from those of L1.

The runs are listed below. Their copies were made by ``make -f
eco/eco1/eco1.mk eco1-src`` from the working tree (with ``ECO3_RTL=`` for
the unmended RTL) and hold the testbench of ``eco/eco3/tb.patch`` in its
final form.

=====  ==========================================  ===========================================
Run    Runs                                        Result
=====  ==========================================  ===========================================
L1     both late-take targets, all eight runs,     Verilator: 115 of 128 pass, and 13 of 16
       seeds 1 to 8, models ``first`` and          ``stopped_clock`` runs fail with 22 errors,
       ``wire``, before the change                 all of check E; four-state: 115 of 128,
                                                   30 errors, all of check E, 11 of them that
                                                   the lanes did not keep step
L2     ``sim-eco1-late-sync``, as L1               128 of 128 pass, about 2 min 30 s of runs
                                                   at four jobs
L3     ``sim-eco1-late-sync-fourstate``, as L1     128 of 128 pass, 47 s at three jobs
L4     four-state late-take ``stopped_clock`` on   16 of 16 fail, each with 6 errors of check
       the unmended RTL, seeds 1 to 8, both        D and 2 to 6 of check E (57), none that
       models                                      the lanes did not keep step and no other
L5     as L4 on the mended RTL, on a probe copy    4 of 4 fail on the models' error that a
       that sets the flag while the lanes still    pointer change was in flight
       send (seeds 1 and 2, not kept)
V3     Verilator, the fourteen runs of release     14 of 14 pass, ``workload`` 4,370.1;
       1.1 at four lanes and 0.8889 ns;            ``stopped_clock`` passes in the other
       ``stopped_clock`` at four lanes and         three, room in 8 of 8 trials
       0.8138 ns, and at two lanes and both
       periods
P3     four-state simulator, the fourteen runs     14 of 14 pass; 164 of 164 pass, room in 8
       as V3; ``stopped_clock`` at the default     of 8 trials in every run
       seed and seeds 1 to 40, both lane counts
       and both periods
M4     ``make -f tools/sim.mk sim-eco3-miss`` at   MISS in both simulators at both periods,
       0.8889 ns and with ``CORE_PERIOD=0.8138``   6 and 5 errors of check D and 6 of check
                                                   E (111 s with the build, and 52 s)
M5     four-state simulator, unmended RTL,         164 of 164 fail with errors of checks D and
       ``stopped_clock`` as in P3                  E alone
F4     release 3.0 copy by ``make fast-src``,      applies (18 of 21 hunks of
       four-state ``stopped_clock``, both RTL,     ``fast/tb.patch`` at an offset, none with
       both lane counts, both periods              fuzz); mended 4 of 4 pass, unmended 4 of 4
                                                   fail with errors of checks D and E alone
F5     release 3.0 copy, the late-take runs of     Verilator and four-state: 128 of 128 pass
       L2 and L3 at 0.8138 ns, with ``LATE_SRC``   in each, reopen within 10 lane cycles
       set to the copy as ``fast-sim-late-sync``   (37.176 ns ``first``, 37.123 ns ``wire``);
       sets it                                     room for M in 3 to 7 of 8 trials in each
                                                   run
R1     ``tests/reopen_bound_bad.sh`` with the      passes: every run fails the bound of 9
       binary of L2                                lane cycles while the bench passes; in L1
                                                   the bench failed two of its runs
                                                   (``stopped_clock``, ``first``, seeds 1
                                                   and 2)
=====  ==========================================  ===========================================

The figures of the late-take runs are listed below. The reopen figures are
those of L1, and the worst clear is in ``resets_min`` at seed 1 in each
model.

===============================================  ===================  ===================
Figure                                           ``first``            ``wire``
===============================================  ===================  ===================
``FIGURE reopen_lane_cycles_max``, L2 and L3     10 (37.201 ns)       10 (37.264 ns)
late takes of all 64 runs, L2                    724,935              105,638
late takes of all 64 runs, L3                    725,492              108,409
late bus bit takes of the twinned lanes, L2      17,010 of 72,973     2,537 of 74,426
late bit takes of the twinned lanes, L2          44 of 512            6 of 512
trials with room for M, L2 (of 8, by seed)       3 to 6               3 to 6
trials with room for M, L3 (of 8, by seed)       3 to 6               4 to 7
===============================================  ===================  ===================

On the unmended RTL the plain runs lose M only where it is launched up to
1.7 ns after the restart at 0.8889 ns. In L4, M was also lost at 2.2 ns in
10 of the 16 runs, never at 2.9 ns.
