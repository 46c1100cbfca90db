..
   ==========================================================================
   compact_01_floorplan.rst
   Floorplan trials of the compact derivative in 27,891 um2
   ==========================================================================

============================================
Release 2.0: floorplan in 211.25 x 132.03 um
============================================

1 Outline and budgets
=====================

Every trial below but C4 uses the outline of the plan: a die of 489 rows
(211.25 by 132.03 um, 27,891 um2) and a core of 206.93 by 127.71 um. The
netlist is the patched synthesis of release 1.1 (36,950 cells, 5,566 um2 of
cells and 12,172 um2 of macros), so the core starts at 67.1%. The eight
banks take 84 um of the core height and leave 43.71 um for the south and
north bands, and the four channels come out at 18.198 um with 14.2 um of rows
between the 2 um halos.

Before the first trial the rows were counted against the cells that each
region must hold. Release 1.0's channels held about 206 um2 each, hold
buffers included, in 2,080 um2 of rows; release 1.0's north band held
1,874 um2 and its south band outside the clusters 3,229 um2 (flow run B16,
final DEF). Those figures set the three questions of the trials: where the
timing and frequency loops go, how the south band's cells fit beside the
lane clusters, and whether the south band carries its buses past the
elastic buffers.

The channel budget of flow run C1 (the floorplan script's own count at
synthesis, and the final DEF) is given below. Each channel has 1,194 um2 of
rows.

=========  ==========================  ====================  ================
Channel    Contents                    At synthesis (um2)    C1 final (um2)
=========  ==========================  ====================  ================
0, 1, 3    ``dl_channel``, loops       667 to 669 (56%)      656 to 658 (55%)
2          as above, ``delay_calc``    850 (71%)             832 (70%)
=========  ==========================  ====================  ================

The track count at each elastic buffer is made by ``scripts/south_tracks.py``
on the placed DEF. It counts the nets whose box crosses the buffer's middle
and lies wholly in the south band, against the horizontal tracks there: M2
and M4 beside the buffer, M6 over it, after the router's reserve (0.25, and
0.20 on M6) and the M6 supply straps. Lane 3's buffer is the one that the
read buses of carriers 0 and 1 and lane 2's bus to channel 2 must pass.

========================  ===========  =========  ==========  ======
Layout                    Band (um)    Nets       Tracks      Use
========================  ===========  =========  ==========  ======
B16, release 1.0, lane 3  44.02        432        1,061       41%
F1, lane 3                38.30        605        791         76%
C1, lane 3                37.78        372        765         49%
C1, worst (lane 2)        37.78        389        765         51%
========================  ===========  =========  ==========  ======

2 Trials
========

Each trial was judged at placement (a trial global route with the
platform's reserve of 0.25 on every layer), and the later ones through the
clock trees and the flow's global route with its repair (reserve 0.20 on
M6). Runs C1 to C9 went on to GDS, and each final layout was routed
globally again with every signal wire taken out (``make
compact-whole-route``, the script of the ECO's check).

The settings that only trials used were removed from the flow after
release 2.0, together with the route and model probes and the scripts that
they alone reached (``runs/compact_03_review.rst``): ``COMPACT_TURNED_BUFFERS``,
``COMPACT_MOUTH_CLUSTERS``, ``COMPACT_EAST_CLUSTER``, ``COMPACT_EAST_UNITS``,
``COMPACT_CLUSTER_RESETS``, ``COMPACT_GAP_BLOCKAGES``,
``PORT_BUFFER_REGIONS`` (``flow/port_regions.tcl``) and ``PDN_M6_PITCH``.
They stand in commit 54d7993, the commit of the clean run S26, from which
each trial can be laid out again in a work folder of its own with the
settings that its row names. That commit holds C43's values of
``COMPACT_BUFFER_FLOOR``, ``PDN_M6_WIDTH``, ``ROUTE_REPAIR_SETUP`` and
``PORT_BUFFER_REACH``, so a trial that did not have one of them sets it
empty on the command line. C35, laid out again that way, gave the figures
of its row.

=====  ========================================================  ========  ========  ========  ===========  =======
Run    Change, on top of the run before unless named             Placed    GRT       After     Setup SS at  Whole
                                                                 overflow  overflow  repair    GRT (ps)     route
=====  ========================================================  ========  ========  ========  ===========  =======
F1     north band 5.40 um, clusters 26.41 um, loops' registers   2,465     not run   not run   not run      not run
       in their channels, ``bank_sched`` in channel 1,
       ``delay_calc`` in channel 2
F2     clusters 22 um, loops' gates follow their registers,      182       not run   not run   not run      not run
       ``axil_regs`` in channel 1, ``bank_sched`` north
F3     F2 with a 6.48 um north band, ``axil_regs`` north         57        38        14        -2.5         not run
F5     F3, lane 3's buffer mirrored at its cluster's west end    17        25        4         +6.3         not run
F6     F5, lanes 1 and 2 mirrored too                            52        not run   not run   not run      not run
F7     F5, clusters 24 um                                        29        21        9         +9.6         not run
F8     F5, north band 5.94 um                                    77        30        5         -1.8         not run
F9     F5, corridor blockage over the clusters                   not run   31        5         +6.0         not run
F10    F5 with corridor and 5.94 um north band                   31        16        1         +23.6        not run
F11    F10, ``delay_calc`` left free                             not run   28        4         -1.3         not run
C1     F10, lane 3's buffer on the site of its cluster's edge    not run   38        4         +12.9        4
C2     C1, clusters 24 um, ``delay_calc`` left free              not run   22        7         +7.3         20
C3     C1, clusters 24 um                                        not run   16        3         +3.3         7
C4     C1 in a die of 494 rows (213.41 by 133.38 um, 28,464      not run   25        4         +8.9         3
       um2)
F12    C1, ``derotator``, ``out_stage`` and ``read_select``      not run   268       failed    -9.9 after   not run
       held east of lane 3's cluster                                                           hold repair
F13    C1, ``derotator`` alone held there                        not run   4,329     failed    not run      not run
C5     C1, lane 1's buffer mirrored too (lanes 1 and 3)          not run   0         1         +9.8         4
C6     C1, lanes 0 and 1 mirrored too (lanes 0, 1 and 3)         not run   8         1         +11.6        2
C7     C1, lanes 1 and 2 mirrored too (lanes 1, 2 and 3)         not run   5         1         +21.7        2
C8     C1, every buffer mirrored                                 not run   0         1         -5.0         7
C9     C7, the scan multiplexers kept from the repair after the  not run   15        5         +15.1        2
       clock trees
=====  ========================================================  ========  ========  ========  ===========  =======

In the run table (``runs/runs.csv``) the trials' slack is that of the
placement repair or of the global route stage, their overflow is the
placed trial route's total for placement-only trials and the edges left
after repair otherwise, and the area of C1 to C9 is the flow's design area
less the macros (sign-off counts 6,750.9 um2 for C1 without taps and fill).

C4 is C1's floorplan in a larger outline, made with ``make compact-finish
compact-whole-route FLOW_WORK=FOLDER FROZEN_DIE="213.408 133.380"``; its
final report gives core_clk setup +21.5 ps at SS and hold +5.6 ps at FF, and
the detailed router left no violation.

Placed overflow is the total of the trial global route's congestion report,
GRT overflow that of the flow's first global route after the clock trees,
and "after repair" the count of gcell edges left over capacity after the
route-stage repair and its incremental route. Each such edge was one track
over. Two trials started with ``MIN_ROW_LENGTH`` lowered to narrow the
clusters were stopped at the floorplan, because that setting also narrows
the channels. A north-band region for ``bank_sched`` between channels 1 and
2 stopped global placement (217.8 um2 of cells in 155.9 um2 of rows) and was
not kept.

3 Causes and fixes
==================

**Loops in the channels.** F1 left the loops' synthesized gates free, and
the placer spread them between the channels and the south band: the total
wire length rose to 759 mm at placement against 469 mm for B16, and the
south band outside the clusters was 80 to 90% full east of lane 3. The
floorplan script now adds each gate of a per-carrier loop to the channel of
the cells it drives (F2 onwards), and the wire length fell to 529 mm.

**South band density.** F1's clusters kept release 1.0's width of 26.41 um,
the buffer with its halos and a 14 um row, for about 200 um2 of lane logic
each. At 22 um they keep 9.7 um of rows beside the buffer (62% full) and
give the south units 18 um more of the band.

**Lane 3's buffer.** In F3 the overflow sat over lane 3's buffer, where the
read buses of carriers 0 and 1, lane 2's bus to channel 2 and lane 3's own
bus to channel 3 all crossed it. Mirroring lane 3's buffer to the west end
of its cluster, with its pins facing east, takes lane 3's bus off it (F5).
Mirroring lanes 1 and 2 as well put two buffers' pins against each other
and was worse (F6).

**Corridor.** The strip between the clusters' tops and the banks' halos is
where M2 and M4 run beside M6 over the buffers. A soft blockage keeps it
free of cells (F9, F10).

**Channel 2 and the north band.** The design review of the floorplan (rows
D1 and D3) asked for ``delay_calc`` out of channel 2, where the last edge of
F10 lay, and for a compact place for ``bank_sched``. With ``delay_calc``
free, the core missed setup by 44.8 ps after the clock trees in C2 and by
1.3 ps at global route in F11, because its paths to the channels and the
scheduler grew, and the overflow did not fall. It stays in channel 2.

**Pin edges of the buffers.** Every edge left over capacity beside a
buffer, in C1 to C4, is a horizontal edge of the gcell column that holds
the buffer's pin edge or of the column next to it. The buffer's pins sit on
M4 at 0.096 um, on every second M4 track along that edge, over the buffer
M6 is the only horizontal layer, and the router keeps a quarter of M4 and a
fifth of M6 in reserve. Five probes on C1's final database each made one
change in memory and routed the whole layout again as the check does
(``make compact-route-probe``, ``flow/compact/route_probe.tcl``):

======================================================  =======
Change on C1's final database                           Edges
======================================================  =======
None (``make compact-whole-route``)                     4
M6 supply straps cut where they cross a buffer          8
Buffers moved by whole sites, pin edge 0 of a gcell in  7
The same, 0.25 of a gcell in                            5
The same, 0.5 of a gcell in                             7
The same, 0.75 of a gcell in                            3
======================================================  =======

The moved buffers keep the cells beside them, so these probe the grid and
not a layout. The edges move from buffer to buffer and to channel 2's north
end, and their number stays between 3 and 8: neither the straps nor the
buffers' place on the grid accounts for them. C4, with 573 um2 more of
outline and a south band 1.35 um higher, left 3, at the pin edges of lanes 0
and 1. The overflow follows the buffers' pin edges at this density, and a
larger outline within the 1.6:1 shape does not remove it either.

**South units between the clusters.** The whole route's edges at lane 1's
buffer carry the derotator's and the other south units' wires: cells at 37
to 46 um (between clusters 0 and 1) driven from 69 to 71 um (between
clusters 1 and 2), over the buffer on M6. In C1's final layout about 140 of
the derotator's 990 registers in the south band stand in the two gaps
between clusters 0 to 2, and about 90 west of lane 0's cluster (counted in
6 um columns). F12 and F13
held the south units to the band east of lane 3's cluster, 3,250 um2 of
rows from the core's south edge to the banks (``COMPACT_EAST_UNITS``,
``make compact-finish compact-whole-route FLOW_WORK=FOLDER
COMPACT_EAST_UNITS="derotator out_stage read_select"``, four threads).
Placement's wire length rose from 404 mm (C1) to 457 mm (F12) and 426 mm
(F13). The first global route after the clock trees left 268 and 4,329
edges over capacity, against 38 for C1, and both runs stopped in the route
stage's repair (GRT-0232, 17,140 and 50,140). In F13 the freed gaps filled
with ``out_stage`` and ``read_select`` (about 790 and 140 of their
registers after placement). The units' cells in the gaps serve
the read buses from channels 0 and 1 and the frequency words from every
channel, so holding them east lengthens those wires more than it takes off
the buffers. The setting was left empty for C1, whose DEF it left unchanged
(a rebuild with the script in its new form gave the same DEF,
``443e79c5``).

**Lanes' buses over their own buffers.** A lane's bus to its channel
leaves the lane logic, which stands on the buffer's pin side. With the pins
of lanes 1 and 2 facing west, their buses to channels 1 and 2, both east of
the clusters, cross their own buffers on M6, and lane 2's crosses lane 3's
as well. C5 to C8 mirror more buffers, each with the rest of C1 unchanged
(``make compact-finish compact-whole-route FLOW_WORK=FOLDER
MIRRORED_BUFFERS="1 2 3"``; C5 and C7 on eight threads as C1, C6 and C8 on
seven). Each went to GDS with no violation in the detailed router:

=====  =================  ==============  ==============  =================================
Run    Buffers mirrored   Final setup SS  Final hold FF   Whole route's edges
=====  =================  ==============  ==============  =================================
C1     3                  +16.6 ps        +4.6 ps         4: lanes 1 and 3, channel 2 north
C5     1, 3               +21.0 ps        +1.2 ps         4: lane 2's pin edge, three at
                                                          channel 2's south end
C6     0, 1, 3            +18.8 ps        +5.0 ps         2: pin edges of lanes 1 and 3
C7     1, 2, 3            +39.0 ps        +4.5 ps         2: west edge of lane 3's buffer,
                                                          pin edge of lane 0
C8     0, 1, 2, 3         +7.0 ps         -0.2 ps         7
C9     1, 2, 3            +22.8 ps        +5.9 ps         2: west edge of lane 3's buffer
=====  =================  ==============  ==============  =================================

The figures are the flow's final report, the worst over the clocks. F6,
which mirrored lanes 1 and 2 on F5's floorplan, was judged at placement
only. C7 halves C1's edges and gains 22 ps of setup. Its two edges carry
lane 2's bus to channel 2, which now crosses only lane 3's buffer, on M6
beside the buffer's west edge, and at lane 0's pin edge the buffer's own
pins with wires of south-unit cells in the gaps west and east of lane 0's
cluster. None of the four reached no overflow, and C1 stays the released
layout. C7 was laid out again in the working tree with ``MIRRORED_BUFFERS
?= 1 2 3`` (``make compact-layout``, the same DEF as the trial), and the
project's scan check of its final database failed with 10 faults: the
timing repair after the clock trees had rebuilt two of the multiplexers on
which ``scan_en`` selects (cells ``remap17589`` and ``remap17590``; the
trial's databases hold 28 scan multiplexers after placement and 26 after
the clock trees, and 52 of the 56 selects were left), and
chains 6 and 7 could no longer be traced past the first stages of the
reset synchronizers ``u_rst_rx0_core`` and ``u_rst_core`` (8,132 of 8,757
flip-flops traced). C9 is C7 with the reset stages' 28 scan multiplexers
kept from the repair after the clock trees (``make -k compact-layout
compact-whole-route FLOW_WORK=FOLDER MIRRORED_BUFFERS="1 2 3"
KEEP_SCAN_MUXES=1``; the setting is read by ``flow/cts_repair.tcl`` and
empty for every released layout; eight threads). Its scan check passed (16 chains, 8,757 flip-flops traced), the
detailed router left no violation, and the flow's final report gives
+22.8 ps of setup at SS and +5.9 ps of hold at FF. Its global route left 15
edges over capacity before the repair and 5 after, and the whole route 2,
both at the west edge of lane 3's buffer, where lane 2's bus to channel 2
crosses it. Sign-off run S18 on C9, in the working tree, passed with
+30.1 ps of setup at SS and +5.5 ps of hold at FF (C1: +21.8 and +2.3 ps in
S16), 468.5 mm of wire and 80.96 mW (``runs/compact_02_signoff.rst``). The
hand-off views, their abstract check, the project's own checks other than
the scan check, and a clean run were not made for C9, and C1 stays the
released layout.

**Traffic over lane 3's buffer in C9.** The two edges of C9 carry, at
rows 10.8 and 25.7 um, wires of lane 2's reset synchronizers (placed at 123
to 137 um and driving lane 2's logic at 100 um), repair buffers of the south
units in the gaps between the clusters (69 to 78 um) with loads at 123 to
184 um, a gated clock tree's root and scan links. A count of the nets whose
pins lie on both sides of a buffer, below its top, gave 533 for lane 3's
buffer in C9 against 470 in C1 (``/var/cache`` probe scripts, not
committed). 81 of C9's 533 were nets of lane 2's data inputs (7 of C1's
470): the flow buffers
the ports just before global placement, the new buffers belong to no
region, and with lane 2's elastic buffer at the west end of its cluster the
placer put lane 2's 64 input buffers at 123 to 127 um, east of lane 3's
cluster, so that each data bit crossed lane 3's buffer twice. Runs C10 to
C25 answered these causes, each with C9's settings unless named (``make -k
compact-layout compact-whole-route FLOW_WORK=FOLDER`` with the settings
below on the command line, and ``KEEP_SCAN_MUXES="place cts"`` from C10 on;
eight threads, or seven where marked):

=====  ==========================================================  =======  ======  ======  ========
Run    Change                                                      GRT      Setup   Hold    Whole
                                                                   first    SS      FF      route
=====  ==========================================================  =======  ======  ======  ========
C10    port buffers join the region of their loads                 38       -10.5   +4.4    15, scan
       (``PORT_BUFFER_REGIONS=1``)                                                          check fails
C11    C1 with ``PORT_BUFFER_REGIONS=1`` (seven threads)           34       +19.0   +5.8    27
C12    each lane's reset synchronizers in its cluster              12       +9.9    +3.1    6
       (``COMPACT_CLUSTER_RESETS=1``)
C13    C12 and C10 together (seven threads)                        44       -2.3    +5.5    26
C14    lane 3's cluster at the core's east edge, its buffer not    14       +28.7   +5.1    9
       mirrored (``COMPACT_EAST_CLUSTER=3``,
       ``MIRRORED_BUFFERS="1 2"``)
C15    C14 with lane 3's buffer mirrored (seven threads)           5        +15.6   +6.8    3
C16    C14 with lane 2's cluster abutting lane 1's                 8        +22.9   +7.0    2
       (``CLUSTERS_ABUTTING=2``)
C17    C16 and C12 together (seven threads)                        30       +16.5   +0.9    4
C18    C16 with the derotator held between clusters 2 and 3        stopped  -       -       -
       (``COMPACT_EAST_UNITS=derotator``)
C19    C16 with the derotator, ``out_stage``, ``read_select`` and  173      -0.9    +5.5    171
       ``nco_sincos`` held there (seven threads)
C20    C9 with the inputs not buffered (``BUFFER_PORTS_ARGS``      14       +21.4   +3.7    5, scan
       with ``-outputs``)                                                                   check fails
C21    C16 with the inputs not buffered                            16       +15.6   +2.7    1, scan
                                                                                            check fails
C22    C9 with lanes 1 and 2's port buffers in their clusters      14       +21.8   +4.4    5, scan
       (``PORT_BUFFER_REGIONS="lane_cluster1 lane_cluster2"``)                              check fails
C23    C16 with lane 1's port buffers in its cluster (seven        31       +13.3   +4.7    2
       threads)
C24    C9 with lane 3's cluster over its pins, not abutting lane   16       +27.6   +3.2    19
       2's (``CLUSTERS_ABUTTING=``, seven threads)
C25    C9 with soft blockages over the south band's gaps west of   49       +10.0   +0.3    53
       the clusters (``COMPACT_GAP_BLOCKAGES=1``, seven threads)
=====  ==========================================================  =======  ======  ======  ========

Setup and hold are the worst over the clocks in the flow's final report
(ps); the flow's worst slack over every path group was -75.7 ps in C15 (a
recovery path from ``rst_rx3_n`` to lane 3's reset synchronizer in the core
clock, 80 um away) and -190.9 ps in C20. C21 ran on seven and on eight
threads with the same figures. C18 stopped in global placement (GPL-0301):
with the derotator's region over every row between the clusters, the
other free cells had 114% of the rows left to them.

What was found:

- C10, C11, C13: the joined port buffers crowd each cluster at its pin
  edge and beside lane 3's buffer (C10: eight edges at lane 3's west edge
  and six at its east edge). The placement repair also removed one of the
  reset stages' scan multiplexers in C10's first try, which stopped the
  clock-tree stage (FLW-0971), so the setting ``KEEP_SCAN_MUXES`` now names
  the stages whose repair keeps them: ``cts`` for C9 (as before), ``place
  cts`` from C10 on. C10's scan check then failed on chain 4, like C20's
  and C21's (below).
- C12: the reset synchronizers in the clusters did not lower the traffic;
  the edges stayed at lane 3's west edge (6).
- C14 to C16: with lane 3's cluster at the east edge, lane 2's bus to
  channel 2 crosses no buffer, and the edges moved to lane 2's buffer (C14:
  the read buses of carriers 0 and 1 on their way to ``read_select``) and,
  with lane 2's cluster beside lane 1's (C16), to the west edge of lane 1's
  buffer, where the derotator's cells in the gap between clusters 0 and 1
  (36.7 to 46.9 um) reach the rest of the derotator at 91 to 100 um. C16
  used 26.50% of the global route's resources against 27.96% for C9.
- C18, C19: holding the south units between the clusters, as F12 and F13
  did, overfills that area.
- C22, C23: a mirrored lane's input buffers stand on the buffer's side of
  the cluster (lane 1's at 46 um, west of its buffer at 48.9 um, in C9 and
  C16), so their wires cross the lane's own buffer. Held in the clusters of
  the mirrored lanes alone, they still left 5 and 2 edges at lane 3's and
  lane 1's buffers.
- C24: with a gap between clusters 2 and 3, south-unit cells stand in it
  and the edges rose to 19, at lane 2's cluster edge and lane 3's buffer.
- C25: with the gaps west of the clusters blocked for the placer, the
  south units crowd east of lane 3's cluster, and the edges rose to 53 at
  the east edge of lane 3's cluster and beyond it.
- C20, C21: without input buffers the data pins drive the capture
  registers directly. C21 left one edge, at the pin edge of channel 2's
  west bank, 4.5 um above the banks' south edge. In C20 and C21 (and C10)
  chain 4 or 15 ends on a register whose QN also reaches a functional
  output through inverters and buffers (chain 4: ``u_axil_regs``'s
  ``s_axi_rdata[22]`` register), and the project's scan check, which wants
  exactly one port at a chain's end, fails there. A trace through
  inverters and buffers on C21's database reached both ``scan_out[4]`` and
  ``s_axi_rdata[22]`` from that register, so the chain's connection to its
  port stands and the check's one-port rule is stricter than the scan
  target. The rule was left as it was then, since every released layout
  passed it, and was mended after release 2.0 (``runs/compact_03_review.rst``);
  the scan shift bench was not run on these trials.

None of C10 to C25 reached no overflow. C16 equals C9's two edges with
shorter wires, and C21's one edge comes with a failed scan check, unbuffered
inputs and lane 3's cluster 50 to 80 um east of its pins. C9, whose sign-off
run S18 passed, was taken as the layout of release 2.0 until C39 (below).

**Room over the buffers (C26 to C43).** C10 to C25 moved the traffic from
buffer to buffer. A count of the nets that cross each buffer (pins on both
sides, one below its top) gave about 500 for whichever buffer stands in the
middle of the south band (533 for lane 3's in C9, 517 for lane 2's in C30),
and 180 to 380 near the ends. So most of C26 to C43 added room for that
traffic rather than moving it: the buffers turned a quarter (C26 to C29),
the buffers on the core's south edge (C34 onward) and narrower M6 straps
(C36 onward). C30 to C33 put clusters under the channels' mouths, and C39
to C43 mended what the added room left: the reset ports' delay limit and
the ports' buffers. C36 to C43 built on C34. Each ran with C9's settings unless named (``make -k
compact-layout compact-whole-route FLOW_WORK=FOLDER`` with the settings on
the command line, five threads). C36 and C37 were also run at seven and
eight threads, with the same figures.

=====  ==========================================================  =====  ======  ======  ======  ========
Run    Change                                                      GRT    After   Setup   Hold    Whole
                                                                   first  repair  SS      FF      route
=====  ==========================================================  =====  ======  ======  ======  ========
C26    buffers turned a quarter (R270, pins north) on the core's   34     8       +9.9    +4.4    25
       south edge, each cluster above its buffer over its pins
       (``COMPACT_TURNED_BUFFERS=1``)
C27    C26, lane 3's cluster under channel 3's mouth               8      1       +24.8   +5.4    2
       (``COMPACT_MOUTH_CLUSTERS=3``)
C28    C26, lanes 2 and 3 under their mouths                       1      1       +11.1   +4.5    0
C29    C26, lanes 1 to 3 under their mouths                        1      2       +21.9   +4.5    2
C30    C9 with lanes 2 and 3 under their mouths, lane 1's buffer   13     2       +54.5   +1.0    4
       alone mirrored (``MIRRORED_BUFFERS=1``)
C31    C30 with lanes 1 to 3 mirrored, stopped in macro placement  -      -       -       -       -
C32    C9 with lanes 1 to 3 under their mouths, no buffer          20     1       +32.0   +6.0    13
       mirrored
C33    C9 with lane 3 under its mouth, lanes 1 and 2 mirrored      19     1       -16.4   +7.4    5
C34    C9 with the buffers on the core's south edge                37     5       +24.5   +4.8    2
       (``COMPACT_BUFFER_FLOOR=1``)
C35    C33 with the buffers on the core's south edge               7      3       +42.5   +3.6    6, scan
                                                                                                  check fails
C36    C34 with M6 straps every 10.8 um (``PDN_M6_PITCH=10.80``)   17     4       +3.9    +4.2    0
C37    C34 with M6 straps 0.160 um wide (``PDN_M6_WIDTH=0.160``)   7      4       +3.6    +1.2    0
C38    C34 with both                                               15     2       +15.8   +2.8    4
C39    C37 with setup repair after the route stage's slew repair   7      1       +14.8   +2.6    0
       (``ROUTE_REPAIR_SETUP=1``)
C40    C36 with ``ROUTE_REPAIR_SETUP=1``                           17     2       +26.6   +3.5    1
C41    C9 with 0.160 um M6 straps and ``ROUTE_REPAIR_SETUP=1``     60     13      +9.8    +4.8    17
C42    C39 with a port buffer put at the pin of each input whose   7      1       +14.2   +2.8    1
       lone buffer stood over 60 um away (eight threads)
C43    C39 with each such lone buffer moved to its pin             7      1       +14.8   +3.1    0
       (``PORT_BUFFER_REACH=60``, eight threads)
=====  ==========================================================  =====  ======  ======  ======  ========

Setup and hold are the worst over the clocks in the flow's final report
(ps); "GRT first" and "after repair" count the gcell edges over capacity in
the flow's first global route and after its repair, and the whole route
gives its total overflow. What was found:

- C26 to C29: turned, a buffer is 28 um wide and 8.36 um high, and M2, M4
  and M6 cross the band everywhere above it. With the clusters over their
  pins (C26), lane 2's bus to channel 2 ran through lane 3's cluster and
  the south units spread into the long strip above the clusters, and the
  whole route left 25 edges on M2 and M4. With lanes 2 and 3 under their
  channels' mouths (C28) the whole route left none. But in every turned run
  the detailed router left 3,968 to 3,975 violations (end-of-line keep-out,
  end-of-line spacing, metal spacing and wrong-way M4) at the buffers' pins:
  turned, the 0.024 um M4 pins stand side by side on one M4 track, 0.096 um
  apart, and the M4 that a via onto each pin needs reaches within 0.023 um of
  the next pin. The turned buffers cannot be wired, as section 16.2 of the
  specification said, and the setting was left empty.
- C30 to C33: upright buffers under the channels' mouths took lane 2's bus
  off lane 3's buffer, and the traffic from the west half to the south units
  in the east then crossed whichever buffer stood in the middle (C30: two
  edges over lane 2's buffer at 132 to 140 um, whose crossing count was 517).
  C31 stopped in macro placement (MPL-0041), because a buffer's new place
  met another buffer's old one; the floorplan script now unplaces the four
  buffers before it places them, and C31 was not run again. C33 missed the
  reset ports' 600 ps limit by 78.5 ps, and C35's scan check failed on chain
  4 (the one-port rule above).
- C34: on the core's south edge, the buffers leave 7.8 um of every layer
  between their tops and the banks' halos, against 5.4 um midway up the
  band, and their pins' wires that run south jog in the die's margin. The
  crossing count of lane 3's buffer fell from 533 to 410, and the whole
  route left 2 edges: one over lane 3's buffer, one at channel 2's north
  end.
- C36, C37: M6, the only horizontal layer over a buffer, lost a gcell row of
  its tracks to each strap pair every 5.4 um. With half the straps, or
  straps of 0.160 um in place of 0.288 um (the next width that the rules
  allow), the whole route left none. Both missed the reset ports' 600 ps
  limit (C36 by 49.4 ps from ``rst_rx3_n``, C37 by 83.8 ps from
  ``rst_rx0_n``). The path in C37 runs west along the north band and down
  channel 0's mouth, through about 20 buffers that the route stage's slew
  repair had added (``load_slew*``, many of them delay cells), and that
  repair came after the stage's setup repair, with only hold repair after
  it.
- C38: the two strap changes together left 4 edges.
- C39: with a setup repair after the route stage's slew repair
  (``flow/route_repair.tcl``, ``ROUTE_REPAIR_SETUP=1``), C37 kept no
  overflow in the whole route, every path under a delay limit (the reset
  ports' among them) had 199.0 ps in hand, the detailed router left no
  violation and the scan check passed. The flow's
  final report gives +14.8 ps of setup at SS (core_clk) and +2.6 ps of hold
  at FF (ctl_clk, from ``s_axi_awvalid``), 452.8 mm of wire. C39 was laid
  out in the working tree (the same DEF, md5 cc143203) and signed off (run
  S23, ``runs/compact_02_signoff.rst``), but the abstract check of its views
  failed at ``ref_time[13]``: the model's setup slack at FF was 5.69 ps
  under the flat netlist's and its hold slack at SS 5.02 ps over it,
  against the bound of 5 ps. Setup repair had taken the port buffers of
  ``ref_time[13]``, ``ref_time[17]`` and ``ref_time[21]`` and left each
  port driving a wire of 100 to 111 um to one repair buffer at the south
  end of channel 2 or 3; C9's farthest such buffer, at 68 um
  (``scan_in[5]``), was within 2.89 ps.
- C40: the same repair on C36 left one edge; C41: the narrower straps and
  the repair with the buffers midway up the band left 17. The buffers on the
  core's south edge and the narrower straps are both needed.
- C42, C43: the route stage's repair (``flow/route_repair.tcl``) already
  puts back a port buffer where setup repair folded one into the logic. With
  ``PORT_BUFFER_REACH`` set, an input whose lone buffer stands farther than
  that from its pin is handled too. C42 put a new buffer at each of the
  three pins, and the whole route left one edge on M4 under channel 2's
  mouth; C43 moves the lone buffer itself to its pin, one cell fewer for
  each port, and left none. C43's detailed route has no violation, its scan
  check passed, and the flow's final report gives +14.8 ps of setup at SS
  and +3.1 ps of hold at FF, 453.4 mm of wire.

C43 is the layout of release 2.0: ``COMPACT_BUFFER_FLOOR ?= 1``,
``PDN_M6_WIDTH ?= 0.160``, ``ROUTE_REPAIR_SETUP ?= 1`` and
``PORT_BUFFER_REACH ?= 60`` in ``flow/compact/config.mk``, with C9's other
settings. The turned buffers and the clusters under the mouths were left
as empty settings. C43's global route in the route stage, which guides the
detailed router, ends its repair with one gcell edge one track over
capacity (11 routes on 10 tracks, in the north band at 152.8 um east and
126.5 um up), and the detailed router then left no violation. The whole
global route routes the final layout again with every signal wire taken
out and is the figure that the target of no overflow is held to, and it
ends with none. As C34 to C43 show, a single changed cell can move the whole
route between no edge and one or two, so the route's margin is thin; each
of C37, C39 and C43 ended with no edge.

4 Result of C1
==============

C1 routed with no violation in the detailed router, and the flow's final
report gives core_clk setup +16.6 ps at SS and hold +4.6 ps at FF. Its
global route left four single-track edges after the repair, and the whole
route of the final layout four: at the west pin edge of lane 1's buffer, at
the east pin edge of lane 3's buffer and at channel 2's north end. C1 was
started as a full run although F10, its start, had left one such edge. C3,
with wider clusters to ease the pin edges, left three edges after the repair
but seven in the whole route, all at buffer pin edges, and ended 1.4 ps short
of setup in the flow's final report. C1 is kept, and its four edges stand
against the target of no global-route overflow as an open item.

5 Not done
==========

A placement of the north units by region other than the one above was not
tried. A region for only part of the south units, or one that leaves the
read buses' first registers near the channel mouths, was not tried. C7 was
not taken on to sign-off. The M6 supply straps were cut over the elastic
buffers only in the probe above; C36 to C39 thinned or halved them over the
whole core instead. The buffer's pins are the platform's and were not
moved. Outlines larger than C4's were not tried. The trials C26 to C43 were
judged by the flow's own reports, the whole route and the scan check; only
C39 and C43 went on to sign-off. C43's placed and final region areas were
not counted.
