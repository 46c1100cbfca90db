..
   ==========================================================================
   checks_bus_report.rst
   Gray pointer bus delay and spread, first results
   ==========================================================================

=====================================
Checks: pointer bus delay and spread
=====================================

1 Measurement
=============

``scripts/bus_report.py`` (``make -f tools/checks.mk bus-report``) times
the eight Gray pointer buses in one open timer session for each corner,
with the SS or FF libraries, the functional SDC and either placement
parasitics or the routed SPEF. The first synchronizer stages are found by
query as the ``stage1`` registers of every synchronizer wrapper that holds
more than one bit, and each bit's launch register as the only start point
in the fan-in of its D pin. The report prints what it found:

.. code-block:: text

   u_lane_drain0.u_sync_write_gray.stage1[6:0]  from  u_lane_rx0.write_gray[6:0]
   u_lane_rx0.u_sync_read_gray.stage1[6:0]  from  u_lane_drain0.read_gray[6:0]
   (and the same for lanes 1 to 3)

A bit's delay runs from the launch clock pin to the D pin, with the launch
clock latency taken off. The delay of a bus is its slowest bit under the
late derate, and its spread is the latest late arrival less the earliest
early arrival of its bits at the same corner, so rise against fall and the
5% derates on both sides are counted. The limits are the specification's
600 ps and 150 ps at both corners. A missing bus or bit, a bit with more
than one start point, a launch or capture clock other than the lane's and
core_clk, or a session that stops without its report, ends the check with
exit status 2.

2 Results
=========

The table gives the worst bus of each direction on three layouts. The
placed design is the flow's ``3_place.def`` through detailed placement,
before scan stitching (ideal clocks, placement parasitics, md5 3af7f0ff).
The two routed designs are the flow's ``6_final.def`` with its
``6_final.spef`` (propagated clocks), first of 23:24 (DEF md5 c059bd1f) and
then of 23:43 (DEF md5 f1cd9a3b). Every bus passes with wide margin,
because the lane clusters hold both ends of both buses.

==========================  ========  ==========  ===========  ==========
Design, corner              Write     Write       Read         Read
                            delay     spread      delay        spread
                            (ps)      (ps)        (ps)         (ps)
==========================  ========  ==========  ===========  ==========
Placed, SS                  78.8      19.8        69.1         10.9
Placed, FF                  40.1      10.1        36.0          6.4
Routed c059bd1f, SS         105.4     32.1        91.9         20.4
Routed c059bd1f, FF         51.8      14.6        46.0          9.7
Routed f1cd9a3b, SS         104.8     33.2        93.8         22.9
Routed f1cd9a3b, FF         51.8      15.6        46.7         10.6
==========================  ========  ==========  ===========  ==========

The full tables are in ``runs/excerpts/bus_report_3_place.txt`` and
``runs/excerpts/bus_report_6_final.txt`` (the second routed design). The
worst bus is the lane 3 write pointer in every design.

3 Broken inputs
===============

``tests/bus_report_bad.sh`` runs the report on two copies of the placed
DEF. In the first, ``u_lane_drain2.u_sync_write_gray.stage1[3]`` is moved
to the die's far corner, and the check fails with exit status 1:

.. code-block:: text

   lane 2 write  rx_clk2   core_clk  slow       494.7    58.7   436.0  bit 3       FAIL spread
   lane 2 write  rx_clk2   core_clk  fast       283.7    29.9   253.8  bit 3       FAIL spread
   BUS REPORT FAIL: 2 limit(s) missed over 8 buses at 2 corners

In the second, that bus's first stages are renamed, and the report stops
with exit status 2:

.. code-block:: text

   BUS REPORT ERROR slow: u_lane_drain2.u_sync_write_gray: no first stages found

4 Not covered
=============

The routed figures use the flow's own extraction. A SPEF from the
sign-off parasitics step was not read. Mode scan was not timed, since the
pointer buses only matter in function mode.
