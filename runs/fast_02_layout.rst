..
   ==========================================================================
   fast_02_layout.rst
   Release 3.0 layout runs at 813.8 ps
   ==========================================================================

==================================
Release 3.0: layout at 1,228.8 MHz
==================================

1 Netlist
=========

Release 1.1's patched RTL was synthesized afresh against the grade's
constraints (``constraints/leery_cata_fast.sdc``, 813.8 and 1,627.6 ps) with
release 1.1's script and settings (``make fast-synth``). The netlist has
37,705 cells and 8,757 registers against release 1.1's 36,950 and 8,757,
with an area of 17,584 um2 (1.1: 17,491 um2). Synthesis estimated the clock
missed by 83 ps on the reset synchronizer's path to ``out_valid``, which the
functional mode never times from a register, as in release 1.1 (38 ps).
The higher synthesis effort gave the same netlist. Sign-off counts 37,468
cells without buffers and ties, against 76,000 planned.

2 First run, F1
===============

Flow run F1 laid the netlist out on release 1.0's floorplan (flow run B16)
with release 1.1's flow settings and nothing else changed, on eight
threads. Its path classes at the slow corner are listed below, each with
its worst path's slack, logic depth and the summed half-perimeter of its
nets, from ``make fast-path-classes`` (function mode, scan_en held at 0,
OCV derates and uncertainty in). Placement is timed with ideal clocks, the
later stages with the built trees, and 6_final with the extracted
parasitics.

=======================  ============  ======  ========  ===========  ============
Class                    3_place (ps)  depth   wire um   4_cts (ps)   6_final (ps)
=======================  ============  ======  ========  ===========  ============
core_clk, worst          +17.0         16      74.2      -27.2        +7.3
bank data to register    +427.0        2       42.9      +424.7       +434.0
``out_ready``            +30.0         10      77.4      -27.2        +7.3
derotator multiply       +17.0         16      74.2      +27.3        +25.6
loop multiply            +28.9         16      50.4      +34.1        +19.6
``ref_*``, ``err_*``     +49.7         7       248.1     +33.2        +41.9
outputs ``out_*``        +55.5         6       308.7     +35.3        +73.4
core_clk to ctl_clk      +133.2        12      259.6     +88.9        +147.5
ctl_clk to core_clk      +155.3        18      219.3     +146.7       +133.0
AXI inputs               +384.9        2       29.2      +280.1       +282.7
AXI outputs              +181.0        6       87.7      +201.7       +200.7
=======================  ============  ======  ========  ===========  ============

Depth and wire are those of the placed path. The AXI outputs keep +181 ps at
placement, on ``s_axi_awready`` from the ctl reset synchronizer, against the
+129 ps that the plan review expected from release 1.1's model. The bank
data class has over 400 ps, so the 218 ps macro access with its 10% derate
does not bind at this period.

Once the trees stood, one path failed, ``out_ready`` into the enable of the
output head's clock gate (``u_out_stage.u_head_gate``):

.. code-block:: text

     298.3   mean core_clk arrival (reference register)
     490.0  788.3 v input external delay
      12.6  800.9 v out_ready (in)
      25.3  826.3 v remap17045/Y (AO21x1_ASAP7_75t_SL)     at (233.1, 132.8)
      21.1  847.4 v remap16722/Y (OR2x2_ASAP7_75t_SL)
      33.8  881.1 v _42433_/Y (AO21x2_ASAP7_75t_SL)
      20.4  901.5 ^ rebuffer16507/Y (INVx6_ASAP7_75t_SL)   at (221.7, 132.3)
      40.6  942.1 v rebuffer16508/Y (INVx5_ASAP7_75t_SL)   at (216.1, 45.6)
       3.4  945.5 v u_out_stage.u_head_gate.u_icg/ENA     at (215.6, 14.8)
     171.1   clock at the gate, 127 ps before the registers' mean
     918.3   required                                    slack -27.2

The pin is in the north-east corner (234.0, 148.4), and the gate with its
131 registers in the south-east corner, so the enable crosses the whole
east bank, 87 um over the macro without a buffer site. The gate, clocked
127 ps ahead of the registers behind it, takes that much from the budget.
The route stage's repair left this one endpoint at -18.3 ps, and the
final layout met it at +6.3 ps in the flow's report. Sign-off (a partial
run, slack and electrical only) gave +3.4 ps setup and +2.4 ps hold, and
the whole sign-off run S29 passed every layout and timing check, with the
testbench failures of ``runs/fast_01_bench.rst``.

3 Trials
========

F2 and F3 asked the tree builder to copy clock gates lower in the tree,
which would have clocked the head gate later, and F3 also allowed 30 ps of
skew spent on data paths. The builder made no copy, and the trees of F2
and F3 equal F1's. Both ran on four threads. F2's route stage ended as
F1's did, at -18.3 ps on one endpoint, and F3's at -4.3 ps, where the
skew allowance changed the repair but not the tree. Neither setting was
kept, since neither moved the head gate, and every later run used eight
threads, as the committed settings do.

F4 gave the repairs the margins that the thin sign-off figures of F1 asked
for: 20 ps in setup and 12 ps in hold, against release 1.1's 0 and 8 ps.
Its first try stopped before the trees (FLW-0971), because the harder
placement repair rebuilt a reset stage's scan multiplexer and the scan
reorder could not find it. With the multiplexers kept from both repairs,
as release 2.0 keeps them from one, F4 ran through. The head gate's
enable was still the worst path after the trees, at -1.9 ps with three
cells in place of five, and after the route stage the worst core_clk
endpoint had +15.1 ps. The worst final path became ``out_ready`` into
``u_out_stage.credit_one``.

==========================  ============  ============
Figure                      F1            F4
==========================  ============  ============
setup, route stage (flow)   -18.3 ps      +15.1 ps
setup, final (flow)         +6.3 ps       +21.2 ps
hold at FF, final (flow)    +4.7 ps       +9.1 ps
setup, sign-off SS          +3.4 ps       +24.5 ps
hold, sign-off FF           +2.4 ps       +9.3 ps
SLVT share                  17.99%        10.08%
hold buffers                1,007 (2.3%)  1,033 (2.4%)
placed cells                43,879        43,722
wire (sign-off)             436.3 mm      421.7 mm
power (sign-off, TT)        87.55 mW      86.93 mW
==========================  ============  ============

F4's settings are in ``flow/fast/config.mk``, and the working tree rebuilt
F4's DEF exactly (md5 1c202724). No RTL change was needed, since every
path class closed with sizing, threshold swaps and buffering; the levers
of placement and of the tree were not used.

4 F4, the layout of release 3.0
===============================

The whole sign-off run S30 (``signoff run signoff/leery_cata_fast.toml``
on the working tree) passed every layout, timing, logic and power check.
It failed the testbench groups on the ``stalls`` run, which is open in
``signoff/pending``, and ``rebuilt`` and ``record``, which had no views and
no row yet. The figures are listed below.

=====================================  =================================
Target                                 F4
=====================================  =================================
setup, function mode, SS with OCV      +24.5 ps (``out_ready`` to
                                       ``u_out_stage.credit_one``)
hold, FF, function and scan mode       +9.3 ps
scan shift setup, SS                   +4,379.5 ps
core tree skew and insertion, SS       60.2 ps, 310.2 ps (limits 80, 350)
lane trees, SS                         at most 35.9 ps, 144.3 ps
pointer buses, SS (FF)                 at most 130.3 ps (59.4), spread
                                       39.8 ps (16.1)
SLVT share                             10.08% (limit 25%)
hold buffers                           1,033 (2.4%)
IR drop                                0.89% (6.2 mV), limit 3%
power, workload at TT                  86.93 mW
utilization                            56.8%, 421.7 mm of wire
global route overflow                  none in the whole route; 2
                                       tracks on 2 gcell edges after
                                       the route stage's repair
DRC, LVS, routing                      clean
scan chains                            16, 8,757 flip-flops traced
gating                                 6,315 of 8,757 flip-flops (72.1%)
throughput (workload at 0.8138 ns)     4,001 per 10,000 core cycles
=====================================  =================================

The whole-route figure comes from ``make fast-whole-route``, the final
layout routed globally again with every signal wire taken out, which is
what the target is held to. The other comes from the flow's own global
route after its repair, which only guides the detailed router, and that
router left no violation. The tree, bus, scan, gating and hold figures come
from the project's checks (``make fast-checks``), whose excerpts are in
``runs/excerpts/fast``. The core tree's skew is 60.2 ps against release
1.1's 59 ps, so the tree lever of the plan was not needed and not spent.

5 Not run
=========

No RTL change was tried. The read path and the port logic were not placed
by hand. The routed layout was not changed by an ECO. F2 and F3 were not
taken to detailed routing. F1 and F4 went on to detailed routing from a
route-stage global route with one and two gcell edges one track over, and
F1 with -18.3 ps left at that stage, since each stage runs in seconds here
and the whole route and the detailed router were the judges; the whole
route on F4's final layout has no overflow, and the router left no
violation in either.
