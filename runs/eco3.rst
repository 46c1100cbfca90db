..
   ==========================================================================
   eco3.rst
   ECO 3 on the layouts of releases 1.1 and 2.0, new run of release 3.0
   ==========================================================================

===================================
ECO 3: marker flags of the buffers
===================================

1 Cause and mend
================

After ECO 2 a marker still crossed each elastic buffer as a request with the
index of the marked word, and the core took a new request only after it had
read the word of the index that it held. After two stops of ``core_clk`` the
core still held the first marker's index when the lane wrote the next marked
instant, so the lane saw its request unacknowledged and dropped that instant
although the buffer had room. The same rule dropped a marked instant launched
within about 3 ns of a single restart.

ECO 3 (``eco/eco3/rtl.patch``, applied after ECO 2's) removes the request,
its acknowledge, their synchronizers and the core's held index. ``lane_rx``
keeps one flag per even buffer index, loaded with each first word, and
``lane_drain`` reads the flag of the index that it reads, behind the same
synchronized write pointer as the word (Leery-CATA block specification,
section 5.3). The configurations list the flags as a qualified crossing, and
sign-off's ``crossings`` check traced all 128 flag bits to ``read_marked``
(S49 to S54). Checks D and E of ``runs/eco3_bench.rst``, the proof of
``eco/eco1/formal`` and rows K1 to K10 of the design review cover the
function.

Synthesis of release 1.1 at four lanes gives the figures below
(``make eco3-pre-synth`` and ``make eco1-synth``).

=====================  ==============  ==============
Figure                 Before ECO 3    ECO 3
=====================  ==============  ==============
cells                  37,677          37,502
registers              8,769           8,821
netlist md5            8f40da77        d6de9366
=====================  ==============  ==============

The netlist before ECO 3 is the one that E7 and E8 were laid out from, and
make rebuilds both unchanged (DEF md5 a13a721d and bb95810b) as the starts of
the ECO. Release 3.0's netlist synthesized at 813.8 ps has 37,496 cells.

2 Layout runs
=============

ECO 3 runs ECO 1's layout scripts through the rules of
``eco/eco2/layout.mk`` with the start's own settings. The whole global route
takes every signal wire out of the final layout and routes it again with the
flow's settings. The runs are listed below.

=====  ===============================  ============================================
Run    Layout                           Result
=====  ===============================  ============================================
E9     ECO 3 on E7                      971 cells added; whole route 1 edge over
                                        (M4, lane 2's new cells)
E10    ECO 3 on E8, release 2.0         971 added; whole route 1 edge over (M6 at
                                        lane 1's buffer; E8 has 2)
F8     fast flow, new run, release 3.0  whole route 2 edges over (M6 at both edges
                                        of lane 3's buffer)
F9     F8 with placement density 0.60   whole route 10 edges over, same place
F10    F8 with a padding of one site    whole route 1 edge over, same place
       in global placement
E11    E9, new cells padded by two      whole route clean; clock slew 60.4 ps
       sites                            against 60 ps (S52)
E12    E10, the same padding            whole route 8 edges over
E13    ECO 3 on F7, the same padding    whole route clean, 1,059 added; clock
                                        slew 76.0 ps (S53)
E14    E11, at most eight new           968 added; whole route clean; every
       flip-flops a clock leaf,         sign-off check run passes (S54)
       release 1.1
E15    E10, the same leaf limit         whole route 11 edges over
E16    E13, the same leaf limit         setup -125.4 ps at SS, final report
E17    ECO 3 on F7, leaf limit alone    setup -52.3 ps, whole route 1 edge over
E18    ECO 3 on F7, neither             whole route clean; clock slew 73.8 ps
E19    E14, a tie cell on each net      1,025 added; whole route clean
       left undriven
E20    E10, the same ties               1,003 added; whole route 12 edges over
E21    E14, one tie cell for each       992 added; whole route 1 edge over (M2,
       20 um square, release 1.1        lane 2's new cells)
E22    E10, the same ties, release 2.0  977 added; whole route 13 edges over (M6
                                        at the buffers of lanes 1 and 2)
E23    E21 with removed registers'      1,041 added; whole route 3 edges over
       cones kept out of the patch's
       match
E24    E22, the same                    1,005 added; whole route 2 edges over
=====  ===============================  ============================================

F9, F10 and E18 ran in copies of the working tree, E13, E16 and E17 with
make rules for an ECO of release 3.0 that were not kept, and E23 and E24
with a change of the netlist comparison that was not kept. E21, E22 and F8
are the released layouts.

E9's edge lies at (93.5, 43.3) um, where 186 of lane 2's new cells filled the
free rows under the delay-line macros, the nearest free sites to their mean
location. ECO 1's placement step now takes a padding for the new cells alone
(``ECO_NEW_CELL_PADDING``), which spread them and cleared the edge (E11). The
spread put the 30 flags of lane 3 on one clock leaf further from its buffer,
and their clock pins slewed 60.4 ps at TT. The ECO's clock step therefore
takes a limit of new flip-flops per leaf (``ECO_LEAF_NEW_SINKS``), and with
eight E14 has 40.5 ps at worst. Both settings apply to release 1.1 alone.
On the compact layout they spread the new cells over the buffers' channels
(E12, E15).

The equivalence check of E14's and E10's final netlists refused both for
undriven nets: 38 in E14 and 33 in E10. Each was the output of a register
that ECO 3 removes (``marker_req``, ``marker_index``, ``held_index``,
``index_loaded``, the acknowledge's synchronizer), and still loaded by cells
of the start. The netlist comparison takes an undriven net at 0 when it
matches the patched cones against the layout's nets and when it proves the
result, so it reused nets whose cones read those outputs, and its own check
passed. ECO 1's placement step now ties each such net low, which is the
function that the comparison proved, and the final check proves it again
with the ties in place. A tie cell for each net (E19, E20) took E19 over the
ECO target of 1,000 added cells, so the nets of each 20 um square share one
tie cell (E21, E22: eight and seven ties). Keeping such cones out of the
match (E23, E24) copied larger cones and went over the target in both.
E21's whole route has 1 edge over among lane 2's new cells, and E22's has 13
at the buffers of lanes 1 and 2, against 2 in its start E8. Both stay open
in ``signoff/pending``.

Release 3.0 is laid out afresh from its own netlist, and F8 and both probes
overflowed M6 at the west and east edges of lane 3's buffer, where only M6
runs east and west over the macro and a gcell holds 5 to 7 tracks. F7 met the
target on the same floor plan, so ECO 3 was tried on F7 (E13, E16 to E18, from
F7 rebuilt from release 3.0's netlist before ECO 3, DEF md5 be957c7e). Its
patch maps into 1,027 new cells of the grade's netlist, over the ECO target
of 1,000. Without a leaf limit the flags broke the clock slew limit, and with
it the setup repair of the flag multiplexers was taken back for hold, which
left ``read_binary`` to ``read_marked`` 125 ps short at 813.8 ps. Release 3.0
therefore ships F8, which meets every sign-off check run (S51), and its
whole-route miss stays open in ``signoff/pending``.

3 Figures
=========

The figures of the released layouts are listed below. Setup and hold are
those of the sign-off runs S60, S61 and S51, which ran only some checks
(``--only``: timing, clocks, power, IR, frozen start and goals, with
structure on E21 and E22 and crossings on F8), at SS and FF over both modes.

==================================  ============  ============  ============
Figure                              E21 (1.1)     E22 (2.0)     F8 (3.0)
==================================  ============  ============  ============
start                               E7            E8            new run
cells added (flip-flops, ties)      992 (128, 8)  977 (128, 7)  --
cells removed (flip-flops)          258 (76)      260 (76)      --
start cells moved                   0             0             --
nets routed again (sign-off)        1,977         2,004         --
router violations at the end        0             0             0
longest scan chain (limit 720)      702           703           704
setup / hold (ps)                   +40.7 / +4.7  +23.6 / +4.1  +26.0 / +6.3
worst clock slew, TT (limit 60 ps)  39.4 ps       43.9 ps       31.5 ps
power, TT workload                  80.63 mW      80.78 mW      87.18 mW
whole global route                  1 edge        13 edges      2 edges
==================================  ============  ============  ============

The own checks (bus and clock reports, scan shift, four-state checks, gating
and hold reports) passed on E14, E10 and F8 in the working tree, and the
clean sign-off run repeats them on the released layouts. The gating
report lists the four flag groups as exceptions
(``eco/eco3/gating_exceptions.txt``): each flag is loaded by its own index,
and a gate per byte of flags would be the first clock gate on a lane clock,
which the ECO stage cannot add to a routed tree.

4 Whole sign-off runs
=====================

The whole sign-off runs are listed below.

=====  ===========  ===========================================================
Run    Commit       Result
=====  ===========  ===========================================================
S56    ``9b86f28``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``;
                    stopped after release 1.0's SIGNOFF PASS, once the
                    undriven nets of E14 and E10 were found
S62    ``a4cf37a``  clean checkout, empty build folder, ``make signoff
                    SIGNOFF_FLAGS=--record``: B16, E2, E7, C43, E8 and F8
                    rebuilt with their DEFs (F8 md5 ebb27b65), E21 and E22
                    with those of the working tree (md5 fc771491, 72f1969c);
                    SIGNOFF PASS for 1.0 (29 checks), 1.1 (30), 2.0 (30) and
                    3.0 (29); every equivalence run proved its netlist;
                    ``make signoff`` exited 2 on the whole global routes of
                    E21, E22 and F8 and on the late-take runs of release 1.1,
                    where check E failed in 13 of 16 ``stopped_clock`` runs
                    (``signoff/pending``)
S63    ``a4cf37a``  ``--release`` of 1.1 on the build of S62: SIGNOFF PASS, 31
                    checks (``runs/excerpts/eco1/signoff_63_release.txt``)
S64    ``a4cf37a``  ``--release`` of 2.0 on the build of S62: SIGNOFF PASS, 31
                    checks (``runs/excerpts/compact/signoff_64_release.txt``)
S65    ``a4cf37a``  ``--release`` of 3.0 on the build of S62: SIGNOFF PASS, 30
                    checks (``runs/excerpts/fast/signoff_65_release.txt``)
=====  ===========  ===========================================================

Check E runs lanes 0 and 1 as twins and takes lane 1's copy of a marked
instant as proof that lane 0's buffer had room. The late-take models draw a
late take for each synchronizer of each lane, so the twins part by an edge,
and all 22 errors of those runs are check E's. ECO 3 drops a marked instant
only at a full buffer, which the proof of ``eco/eco1/formal`` and rows K1 to
K10 of the design review support.

5 Not run
=========

No new compact floor plan was tried for release 2.0's edge, and no new floor
plan or placement blockage over lane 3's buffer for release 3.0's. The ECO on
F7 was not pursued past E18.

The whole-route misses of E21, E22 and F8 are taken up in
``runs/eco3_route.rst``, where the layouts E30, E33 and F14 replace them.
