..
   ==========================================================================
   eco2.rst
   ECO 2 on the layouts of releases 1.1, 2.0 and 3.0
   ==========================================================================

=========================================================
ECO 2: elastic-buffer overflow report and marker request
=========================================================

1 Runs
======

ECO 2 mends three faults of release 1.1's elastic buffers after a stop of
``core_clk`` (Leery-CATA block specification, sections 5.1 and 5.3). Its RTL
patch ``eco/eco2/rtl.patch`` applies after ECO 1's, and releases 1.1, 2.0 and
3.0 ship the result. Release 1.1 is ECO 2 on flow run E2, release 2.0 is ECO 2
on flow run C43, both with ECO 1's layout scripts (``eco/eco2/layout.mk``,
variants ``eco2_1v1`` and ``eco2_2v0``), and release 3.0 is a new run of its
own flow. E2 and C43 are laid out from release 1.1's netlist before ECO 2
(``make eco2-pre-synth``), and both came out with their released DEFs
(md5 26b7f32a and 0af9fcf7).

The patch went through three versions, all with the overflow acknowledge
and the marker take of the final one. The first acknowledged a marker
request at the take and left a marker that met an unacknowledged request
unmarked. The review found that a single stop can still give the lane room
before that acknowledge (design review, row J1), so the second queued such
a marker's index in the lane. The third drops such a marked instant and
reports it, as at a full buffer, which costs a few gates where the queue cost
seven flip-flops a lane. The layout runs are listed below. Figures of the
final reports are the worst setup at SS and hold at FF over all clocks.

=====  =======  ============================================  ==================================================
Run    Patch    Layout                                        Result
=====  =======  ============================================  ==================================================
E3     first    ECO 1 and ECO 2 together on B16               719 cells added, 311 removed, 1,331 nets routed
                                                              again, whole route clean
C44    first    compact flow, new run                         whole route 2 edges over (M6, channel 2)
E4     first    ECO 2 on C43                                  137 added, 65 removed, 403 nets, whole route
                                                              clean
F5     first    fast flow, new run                            whole route clean; 18.8% SLVT, 1,586 hold buffers
E5     second   ECO 1 and ECO 2 together on B16               1,015 cells added, over the 1,000 of the ECO
                                                              targets; release 1.1 then took ECO 2 on E2
E6     second   ECO 2 on C43                                  295 added, whole route 3 edges over (M6 over
                                                              lane 2's buffer)
C45    second   compact flow, new run                         whole route 9 edges over
F6     second   fast flow, new run                            whole route clean
E7     third    ECO 2 on E2, release 1.1                      298 added, 164 removed, none moved, 719 nets
                                                              routed again, no router violation, whole route
                                                              clean
E8     third    ECO 2 on C43, release 2.0                     210 added, 106 removed, none moved, 588 nets,
                                                              no router violation, whole route 2 edges over
F7     third    fast flow, new run, release 3.0               no router violation, whole route clean
=====  =======  ============================================  ==================================================

Sign-off runs S38 to S44 ran only the timing, electrical, clock, power and
IR checks (``--only``) on the layouts named below, for their figures and for
the power figure that the hand-off views carry.

=====  ======  ==========================================================
Run    Layout  Result
=====  ======  ==========================================================
S38    E3      setup +40.8 ps, hold +4.7 ps, 80.58 mW, IR pass
S39    E4      setup +23.6 ps, hold +4.4 ps, 80.75 mW, IR pass
S40    F5      setup +32.3 ps, hold +7.0 ps, 87.39 mW, IR pass
S41    F6      setup +23.2 ps, hold +7.7 ps, 87.13 mW, IR pass
S42    E7      setup +38.5 ps, hold +4.7 ps, 80.60 mW, IR pass
S43    E8      setup +23.6 ps, hold +4.4 ps, 80.75 mW, IR pass
S44    F7      setup +31.8 ps, hold +5.9 ps, 87.01 mW, IR pass
=====  ======  ==========================================================

2 Release 1.1: ECO 2 on E2
==========================

E5 put ECO 1 and ECO 2 on B16 in one step, as release 1.1 was first laid
out, and added 1,015 cells against the ECO target of 1,000. Release 1.1's
layout is therefore ECO 2 on its released layout E2, which make rebuilds
first with ECO 1's own stage and frozen table. The edits name their new cells
and nets ``eco2_``, since E2 already holds ECO 1's ``eco1_`` names (the first
try stopped on a name that E2 had). ``eco/eco2/frozen_eco2_1v1.toml`` lists the
164 start cells that the patch removes.

==================================  ==============
Figure                              E7
==================================  ==============
changed registers                   100
cells added                         298 (16 flip-flops)
cells removed                       164 (4 flip-flops)
cells resized, start cells moved    0, 0
nets routed again                   719
router violations at the end        0
new cells placed over 10 um from    177
their mean location
longest scan chain                  702 (limit 720)
setup SS / hold FF, final report    27.3 ps / 5.5 ps (E2: 34.3 / 5.5)
==================================  ==============

3 Release 2.0: ECO 2 on C43
===========================

A new run of the compact flow on the mended netlist left 2 gcell edges over
in the whole global route with the first patch (C44) and 9 with the second
(C45), so release 2.0 is ECO 2 on its released layout C43. E4 (first patch)
left no overflow. E6 (second patch) placed lane 2's queue west of its buffer,
for want of free sites in the cluster, and its wires crossed the buffer on
M6, which has 6 tracks there; the whole route left 3 edges one track over.
E8 (third patch) adds 210 cells and leaves 2 edges one track over, both on M6
over the buffers of lanes 1 and 3. Of the 14 nets through those edges, 13
were in C43 unchanged (NCO, derotator, ``lane_drain`` data and scheduler
nets), so the edges come from the global router's new order of the whole
layout, not from the ECO's own wires. C43 itself routes with no overflow in
the same check, and section 3 of ``runs/compact_01_floorplan.rst`` records
that one changed cell moves this layout's whole route between no edge and
one or two. The ECO's incremental routes and the detailed router left no
violation, and sign-off's routing checks pass.

==================================  ==============
Figure                              E8
==================================  ==============
changed registers                   100
cells added                         210 (16 flip-flops)
cells removed                       106 (4 flip-flops)
cells resized, start cells moved    0, 0
nets routed again                   588
router violations at the end        0
new cells placed over 10 um from    46
their mean location
longest scan chain                  713 (limit 720)
setup SS / hold FF, final report    14.8 ps / 4.3 ps (C43: 14.8 / 3.1)
whole global route                  2 edges, 1 track over each
==================================  ==============

The target of no global-route overflow stands open for release 2.0 with
that figure (``signoff/pending``). More room over the buffers needs a new
floorplan of the compact outline, which ECO 2 does not change.

4 Release 3.0: new run F7
=========================

The fast flow lays out release 1.1's netlist afresh at 813.8 ps, so F7 is a
new run on the mended netlist with F4's settings. Its route ends with no
violation and its whole global route with no overflow. F7 has 9.76% SLVT
cells (F4: 10.08%); F5 had 18.8% and 1,586 hold buffers with the first
patch.

5 Whole sign-off runs
=====================

The whole sign-off runs of the final layouts are listed below.

=====  ===========  ===========================================================
Run    Commit       Result
=====  ===========  ===========================================================
S45    ``0da9afe``  clean checkout, empty build folder, ``make signoff
                    SIGNOFF_FLAGS=--record``: B16, E2 and C43 rebuilt with
                    their released DEFs, E7, E8 and F7 with those of the
                    working tree (md5 a13a721d, bb95810b, be957c7e); SIGNOFF
                    PASS for 1.0 (29 checks), 1.1 (30), 2.0 (30) and 3.0 (29),
                    ``rebuilt`` 14 of 14 for each; ``record`` wrote the new
                    rows of 1.1, 2.0 and 3.0; every own step passed but E8's
                    whole global route (2 edges), so ``make signoff`` exited
                    2; the committed excerpts came out unchanged but the floor
                    plan check and SLVT share of F7, which the working tree had
                    not renewed after F5 (``runs/excerpts/*/signoff_45.txt``)
S46    ``0da9afe``  ``--release`` of 1.1 on the build of S45: SIGNOFF PASS,
                    31 checks, ``record`` 16 of 16
                    (``runs/excerpts/eco1/signoff_46_release.txt``)
S47    ``0da9afe``  ``--release`` of 2.0 on the build of S45: SIGNOFF PASS,
                    31 checks, ``record`` 16 of 16; the whole-route row of
                    ``signoff/pending`` is the project's own and not one of
                    sign-off's bars
                    (``runs/excerpts/compact/signoff_47_release.txt``)
S48    ``0da9afe``  ``--release`` of 3.0 on the build of S45: SIGNOFF PASS,
                    30 checks, ``record`` 19 of 19
                    (``runs/excerpts/fast/signoff_48_release.txt``)
=====  ===========  ===========================================================

Before S45 the whole sign-off of E8, E7 and F7 ran once each in the working
tree with the testbench patch of that time, and every check passed but
``record``, on the new figures (``excepted_endpoints`` 416 against 380,
from the four new synchronizers of the overflow acknowledge). S45 took 114
minutes, with CI and the other runs beside it. The mutant check keeps one
survivor in each release 1.1 configuration, the reset value of
``eb_read_enable`` in ``lane_drain``, the same as release 1.0's survivor of
that line, which the bench notes list.

6 Not run
=========

The four-state late-take runs and the random-start runs were not repeated
with ECO 2. The design review's harness ran in Verilator only, and the
testbench checks ran at the phases that section 2 of
``runs/eco2_bench.rst`` gives. No floorplan change of the compact outline was
tried for E8's two edges.
