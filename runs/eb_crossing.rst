..
   ==========================================================================
   eb_crossing.rst
   Elastic buffer crossing test with random wire delays
   ==========================================================================

=====================================
Elastic buffer crossing with delays
=====================================

1 Test
======

The testbench ``tests/eb_crossing_tb.sv`` joins one lane's ``lane_rx``,
``eb_ram`` and ``lane_drain`` with the four reset synchronizers of that lane,
on asynchronous clocks: ``core_clk`` at 0.8889 ns and ``rx_clk`` at 4.068 ns
with a random offset within +-200 ppm, both at random phases. Every wire that
crosses between the two domains carries a random transport delay from 0 to
600 ps, drawn again for every change of every bit, and a change never
overtakes an earlier change of the same bit. The bits of one change of a Gray
pointer stay within 150 ps of each other, which is the layout limit of
Leery-CATA block specification, section 11.2. The other crossing wires
(``lane_cleared``, ``core_cleared``, ``marker_req``, ``marker_ack``,
``marker_index`` and ``eb_overflow``) draw each bit freely.

The lane driver sends numbered instants with gaps in valid, and a marker on
word 0 every 512 to 912 instants (1,024 to 1,824 words). The check takes
every instant from ``lane_drain`` and requires that it is one that was sent,
that the instants leave in order without loss or repetition, and that
``instant_marked`` is 1 exactly on the instants sent with a marker. A gap in
the order is accepted only across a clear, and must end on a marked instant.
Each marked instant must be paired with a ``marker_arrival`` pulse within 8
core cycles, and its ``arrival_time`` must name a core edge between one lane
period and 40 ns after the instant's second word left the pins.

Twelve resets are applied in mid-traffic (lane, core and both, in turn), the
first three of each seed at the 70 ns minimum of section 2.4 and the rest
between 70 and 220 ns. Half of them fall within 80 ns after a marked word, so
that they meet a marker request in flight. Around each reset the instants
sent more than 40 ns before the ports fall must have left before the flush,
``buffer_open`` must be 1 at 300 ns after release, and the first marker sent
after that must arrive, with every instant after it.

For every marker the testbench also times, at the core side, the arrival of
the request and of the write pointer that covers the marked word. A core edge
between the two, with the pointer first, is the case that loses a marker.

2 Command
=========

The test runs with ``make -f tools/eb_crossing.mk eb-crossing``, which runs
seeds 1 to 4 with 800 markers each and passes only if every seed exits with
status 0 and ends with ``TEST PASS``. The four seeds take about 22 s on 4
threads. Plusargs select the marker count (``+markers=N``), the reset count
(``+resets=N``) and the delays (``+delays=0`` turns them off).

3 Results on the design
=======================

The design was run from the unit RTL of commit 4851ef3, with the rule (a)
assertion in ``lane_rx`` active. The results per seed are
listed below. The request lead is the time from the request's arrival to the
arrival of the covering pointer.

====  ========  =======  ======  ============  ==============  ======
Seed  Lane ppm  Markers  Marked  Request lead  Pointer first,  Result
                sent     out     (ns)          edge between
====  ========  =======  ======  ============  ==============  ======
1     +89.65    800      798     3.507..4.596  0, 0            pass
2     +76.25    800      799     3.523..4.591  0, 0            pass
3     +45.51    800      795     3.523..4.610  0, 0            pass
4     +132.64   800      799     3.511..4.650  0, 0            pass
====  ========  =======  ======  ============  ==============  ======

The markers not counted out were sent inside reset windows, where the lane
waits for the next marker. Every seed applied 12 resets, and all 13 markers
required after power-up and after each reset arrived. Seed 1 sent 576,293
instants and delivered 567,481, and its arrival stamps fell 15.2 to 17.6 ns
after the second word. The smallest request lead, 3.51 ns, stays above one
lane period less the 600 ps wire bound (3.47 ns).

4 Results on the unsafe ordering
================================

To show that the test finds the race, a copy of ``lane_rx`` was made outside
the repository in which the marker request and index leave one lane cycle
later, on the same edge as the Gray pointer that covers the marked word. The
buffer write is unchanged. The rule (a) assertion was removed from that copy,
because it fails on the first marker whether or not the wires have delays.
The same seeds were run on it with the delays on and off.

======  ============  =============  ==============  ===========  ======
Seed    Delays        Pointer first  Edge between    Errors       Result
======  ============  =============  ==============  ===========  ======
1       on            407            81              162          fail
2       on            404            87              174          fail
3       on            404            84              166          fail
4       on            387            89              178          fail
1 to 4  off           0              0               0            pass
======  ============  =============  ==============  ===========  ======

Each marker whose pointer arrived first with a core edge between the two
gave two errors: the marked instant left unmarked, and the instant 32 later
(64 words, one turn of the buffer) left marked. The first lines of seed 1
were the following.

.. code-block:: text

   26128.721 ns  instant 2312 marked 0, sent with marker 1
   26494.947 ns  instant 2344 marked 1, sent with marker 0

A second copy of ``lane_rx``, which does not wait for a marker after a clear,
failed on seed 1 with ``first instant 18 after a clear is not a marked one``.

5 Not checked
=============

The checks below were not seen to fail on a bad design, because no copy of
``lane_drain`` was altered: the pre-reset drain check, ``buffer_open`` after
recovery, the pairing and window of ``arrival_time``, the spacing of
``instant_valid`` and the check that ``eb_overflow_sticky`` stays 0. The
buffer never fills in this test, so the overflow path and ``eb_overflow`` are
carried but not exercised. Reset ports reach their synchronizers without
delay, clocks never stop, and the lane clock was drawn above nominal in all
four seeds (other seeds draw it below). Setup and hold windows of the first
synchronizer stages are not modelled, so a bit that arrives at a core edge is
taken at that edge rather than at random. The testbench was run on this
simulator only.
