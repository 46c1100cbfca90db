..
   ==========================================================================
   eco3_route.rst
   Whole global routes of the ECO 3 layouts
   ==========================================================================

====================================
Whole global routes after ECO 3
====================================

1 Cause
=======

After ECO 3 the whole global routes of all three releases that ship it had
edges over capacity: 1 in E21 (release 1.1, M2 in channel 1's south mouth),
13 in E22 (release 2.0, M6 at the edges of the buffers of lanes 1 and 2) and
2 in F8 (release 3.0, M6 at both edges of lane 3's buffer). Before ECO 3, E7
and F7 had none and E8 had 2 (``runs/eco3.rst``).

The ECO placed each new cell at the mean location of the cells that it
connects to and let the legalizer find it a free site. The legalizer keeps a
cell that is not a member out of a placement region, and every lane cluster
is one. So no new cell of ECO 3 ended inside a lane cluster in E21 or E22,
although cells fill only about 20 to 45% of the rows beside lane 2's buffer
in E7. The new cells went to the nearest sites outside, and the edit
logs show how far that was.

=================================================  ============  ============
Figure                                             E21 (1.1)     E22 (2.0)
=================================================  ============  ============
new cells placed over 10 um from their mean        831 of 952    693 of 951
ECO 3 cells inside the lane clusters               0             0
ECO cells in channel 1's south mouth (start: 113)  316           --
new-cell nets spanning the buffer of lane 1        --            113 (E8: 0)
new-cell nets spanning the buffer of lane 2        --            88 (E8: 19)
=================================================  ============  ============

In release 1.1 most of lane 2's new cells filled channel 1's south mouth,
which the floorplan keeps thin for the channel's wires, and in release 2.0
the new cells of lanes 1 and 2 went to the far sides of their buffers, over
which M6 is the only horizontal layer. Counts come from the DEFs and the ECO
edit logs.

Release 3.0 is a new run of its flow, whose placer keeps each lane's cells
in its cluster. There the buses that pass lane 3's buffer are the limit: the
read buses of carriers 0 to 2 and lane 2's write bus, as the plan foresaw.
F8's south band was 43.87 um high against 44.02 um in B16, because the
flags give the lane clusters a larger share of the south band's cells, and
382 nets spanned lane 3's buffer.

2 Fix
=====

ECO 3's placement step now adds each new cell to the group of the placement
region that holds its mean location (``ECO_JOIN_REGIONS``), so that the
legalizer places it in its lane's cluster. The tie cells of the nets that the
patch leaves undriven are now created and placed after the patch's cells, at
the mean of their loads, so that they take no site that a patch cell would
have had. ECO 1 and ECO 2 leave the setting off and have no undriven nets,
and make rebuilds E2, E7 and E8 unchanged (DEF md5 26b7f32a, a13a721d,
bb95810b).

Release 3.0's flow sets ``SOUTH_BAND_ROOM`` to 5 um in place of release
1.0's 4 um. The south band is then 44.88 um high and the north band
15.30 um (16.31 um in F8). The outline, pins, regions, grid and
repair settings are unchanged.

3 Runs
======

The runs are listed below. E25 to E27 ran with placement rules that were not
kept.

=====  ===========================================  ===========================================
Run    Layout                                       Result
=====  ===========================================  ===========================================
E25    ECO 3 on E8; new cells placed across a       234 cells still across a macro after four
       macro placed again with its far side         rounds; stopped before the whole route
       blocked, channel mouths hard
E26    E21 with the rules of E25                    whole route 13 edges over (lane 2's cells
                                                    pushed 30 to 60 um east)
E27    E25 run to the end                           whole route 39 edges over (M6 and M4 at
                                                    lane 3's buffer)
E28    E21 with the ties placed last                whole route 1 edge over, the same gcell on M4
E29    E22 with the ties placed last                whole route 7 edges over
E30    E28 with the new cells in their regions,     27 cells over 10 um from their mean; whole
       release 1.1                                  route clean
E31    E29 with the new cells in their regions      15 cells over 10 um; whole route 5 edges
                                                    over (M2 and M4 among the new cells of
                                                    lanes 0 and 3)
E32    E31 with a padding of two sites and at       whole route 3 edges over
       most eight new flip-flops a clock leaf
E33    E32 with a padding of three sites,           whole route 2 edges over (one among lane
       release 2.0                                  0's new cells, one at lane 2's buffer
                                                    among start nets alone)
F14    fast flow with a south band room of 5 um,    whole route clean; DEF md5 b203f338 in a
       release 3.0                                  copy of the tree and in the tree
=====  ===========================================  ===========================================

E30 keeps release 1.1's padding of two sites and its leaf limit of eight
new flip-flops. In the compact clusters, which are 22 um wide against
26.4 um, a padding of two left M2 and M4 over capacity at the flags of lanes
0 and 3 (E32), and three sites spread them enough (E33). E33's remaining
edges equal E8's count. E8's own two edges lie on M6 at the buffers of
lanes 1 and 3, among start nets, and an ECO that moves no start cell cannot
clear them.

4 Figures
=========

The figures of the new layouts are listed below, against the layouts that
they replace. Setup, hold, clock slew and power come from the sign-off runs
S67, S68 and S69 (``--only`` timing, clocks, power, IR, structure, with
frozen and goals on E30 and E33 and crossings on F14), and those of E21, E22
and F8 from S60, S61 and S51.

===================================  =============  =============  =============
Figure                               1.1: E21, E30  2.0: E22, E33  3.0: F8, F14
===================================  =============  =============  =============
whole global route, edges over       1, 0           13, 2          2, 0
cells added (flip-flops), ECO 3      992, 979       977, 964       --
cells removed, start cells moved     258, 0         260, 0         --
nets routed again (sign-off)         1,977, 1,718   2,004, 1,850   --
setup at SS (ps)                     +40.7, +40.1   +23.6, +23.6   +26.0, +18.2
hold at FF (ps)                      +4.7, +4.7     +4.1, +4.4     +6.3, +9.9
worst clock slew, TT (ps)            39.4, 38.0     43.9, 28.0     31.5, 33.2
power, TT workload (mW)              80.63, 80.60   80.78, 80.77   87.18, 86.97
===================================  =============  =============  =============

The ECO targets hold for E30 and E33: at most 1,000 cells added and removed,
2,500 nets routed again, no start cell moved, and the frozen tables of
``eco/eco3`` are unchanged (``make eco3_1v1-frozen-check`` and
``eco3_2v0-frozen-check``). The flow's own final report gave F14 a worst
setup slack of +5.9 ps at the slow corner against +33.8 ps for F8, and
sign-off read +18.2 ps (S66, timing and clocks of F14 in a copy of the tree,
and S69).

5 Whole sign-off runs
=====================

The whole sign-off runs are listed below.

=====  ===========  ===========================================================
Run    Commit       Result
=====  ===========  ===========================================================
S70    ``8698738``  clean checkout, empty build folder, ``make signoff
                    SIGNOFF_FLAGS=--record``: B16, E2, E7 and E30 rebuilt with
                    their DEFs (E30 md5 a22de86e), SIGNOFF PASS for 1.0,
                    E30's whole route passed and all 128 late-take runs
                    passed; release 1.1 failed only ``rebuilt``, because the
                    committed hand-off views were still E21's (their renewal
                    had stopped on a full disk); stopped after release 1.1
S71    ``5786e4e``  the same with the renewed views: every layout rebuilt
                    with its DEF (E33 5503dadd, F14 b203f338), SIGNOFF PASS
                    for 1.0 (29 checks), 1.1 (30), 2.0 (30) and 3.0 (29);
                    whole routes of E30 and F14 passed, E33's ended with 2
                    edges, and the 128 late-take runs passed; ``make
                    signoff`` exited 2 on E33's whole route alone
S72    ``5786e4e``  ``--release`` of 1.1 on the build of S71: SIGNOFF PASS, 31
                    checks (``runs/excerpts/eco1/signoff_72_release.txt``)
S73    ``5786e4e``  ``--release`` of 2.0 on the build of S71: SIGNOFF PASS, 31
                    checks (``runs/excerpts/compact/signoff_73_release.txt``)
S74    ``5786e4e``  ``--release`` of 3.0 on the build of S71: SIGNOFF PASS, 30
                    checks (``runs/excerpts/fast/signoff_74_release.txt``)
=====  ===========  ===========================================================

6 Not run
=========

No other placement of the flags was tried for release 2.0's last two edges.
The compact floorplan was not changed, and no ECO was tried that moves start
cells.
