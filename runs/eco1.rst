..
   ==========================================================================
   eco1.rst
   ECO 1 on the routed layout of release 1.0
   ==========================================================================

==========================================
ECO 1: buffer clear with stopped clocks
==========================================

1 Runs
======

ECO 1 puts the release 1.1 RTL patch (Leery-CATA block specification,
section 15) into the routed database of flow run B16 as flow variant
``eco1`` (``make eco1-layout``). Synthesis of the patched RTL gives the
patched netlist. ``eco/eco1/layout/netlist_diff.py`` compares it with the
released netlist endpoint by endpoint and writes the edits, which copy the
fan-in cones of the changed registers and output ports into the database.
The layout stage then removes the dead gates, places the new cells with
every start cell locked, stitches the new flip-flops into their own domain's
chains, joins them to their clock trees, repairs the touched nets, routes
them again and fills.

The runs are listed below. E1 and E2 are layouts, S09 and S10 are sign-off
runs of E2.

=====  ====================  =====================================================
Run    Commit                Result
=====  ====================  =====================================================
E1     before ``71c0c8d``    GDS, 0 router violations; sign-off's ``equiv``,
                             ``rtl`` and ``gatesim`` failed on 3 registers
E2     ``69ce1ed``           GDS, 0 router violations, every endpoint proved
                             against the patched netlist
S09    ``4ee3efc``           every check passed but the rows then still pending
                             (``runs/excerpts/eco1/signoff_09.txt``)
S10    ``7b01d3c``           clean checkout, ``make signoff SIGNOFF_FLAGS=--record``:
                             E2 rebuilt with the same DEF, SIGNOFF PASS for both
                             releases (``runs/excerpts/eco1/signoff_10.txt``,
                             ``runs/excerpts/signoff_10.txt``)
=====  ====================  =====================================================

2 Cause and fix of E1's mismatch
================================

In E1 three registers differed from the RTL (``u_axil_regs.read_response``,
``u_axil_regs.write_response`` and ``u_lane_rx3.write_binary[6]``). The patch
had reused a net of the layout wherever random patterns gave it the same
values as a gate of the patched netlist, and three such nets differed on
patterns that the simulation never drew. Sign-off's ``equiv``, ``rtl`` and
``gatesim`` checks caught it, and the bench runs ``stalls``, ``delays``,
``resets_min`` and ``stopped_clock`` hung on the ECO netlist.

From E2 on, ``netlist_diff.py`` proves each reused net by SAT before it is
used, and copies a differing endpoint's cone exactly. After the layout stage
it proves every endpoint of the final netlist against the patched netlist
(``make eco1-netlist-check``). In E2 the 10,658 endpoints were all proved,
with none added, removed, differing or undecided.

3 Figures
=========

The cell counts below come from ``eco_summary.py``, which compares the
final netlist with the start netlist and leaves fill and tap cells out.

==================================  ==============
Figure                              E2
==================================  ==============
changed registers and output ports  191 and 6
cells added                         663 (93 flip-flops)
cells removed                       256 (38 flip-flops)
cells resized                       0
start cells moved                   0
nets routed again                   1,183
router violations at the end        0
new cells placed over 10 um from    245
their mean location
longest scan chain                  702 (limit 720)
==================================  ==============

The most common added cells are 200 inverters, 93 scan flip-flops, 36 OR2,
35 AND3, 32 OA21, 32 AND2, 27 buffers and 26 hold buffers. The added cells
are placed where the rows have room, which is mostly along the edges of the
bank channels, while the removed ones lay in the lane clusters.

.. image:: ../doc/eco1_changed.png
   :width: 600
   :alt: Cells added (red) and removed (blue) by ECO 1

The picture is drawn by ``eco/eco1/layout/eco_picture.py`` (``make
eco1-picture``): kept cells grey, added cells red, removed cells blue, macros
green.

The worst slacks before (B16) and after (E2) are listed below, from the
flow's final report of each layout, over every clock.

===========  ======  ========  ========
Check        Corner  B16 (ps)  E2 (ps)
===========  ======  ========  ========
setup        SS      32.7      34.3
setup        FF      185.0     185.4
hold         SS      11.6      17.8
hold         FF      4.3       5.5
===========  ======  ========  ========

Sign-off's figures of the two layouts are listed below. S08 judged B16 and
S09 judged E2.

=============================  ===========  ===========
Figure                         S08 (B16)    S09 (E2)
=============================  ===========  ===========
setup, func, SS                +41.0 ps     +40.9 ps
hold, func and scan, FF        +4.7 ps      +4.7 ps
output setup, func, SS         +214.5 ps    +103.4 ps
cell area                      6,715.0 um2  6,762.7 um2
power, TT, workload            80.45 mW     80.58 mW
=============================  ===========  ===========

The output setup slack fell because ``out_valid`` is now held by the core's
reset synchronizer (``u_rst_core.pipe2``), whose path to the port is longer
than the flip-flop's own. The first incremental global route, of the 1,092
touched nets, left one edge one track over its capacity, in the south band,
with three new nets among its five (``eco1_congestion.rpt``). The later
incremental routes, after each repair, stored no congestion marker of their
own, and the detailed router routed the area with no violation. A global
route of the whole layout with every signal wire taken out and the flow's
settings (``make eco1-whole-route``) ended with no overflow on E2, as on B16.
With a reserve of 97% on every layer the same check failed on both, as it
must.

4 Equivalence
=============

The final netlist of E2 was proved equal to the patched RTL in two steps,
both with the scan enable held at 0 and ``scan_out`` taken off.

=======================================  =============  ========================
Comparison                               Result         Run
=======================================  =============  ========================
patched synthesis netlist against the    equal          ``make signoff-eco1``
patched RTL (registers free)                            (``build/eco1/eq/synth``)
E2 against the patched synthesis         equal          ``make signoff-eco1``
netlist, register by register                           (``build/eco1/eq/final``)
E2 against the patched RTL in one step   no answer      the equivalence script of
                                                        ``tools/`` with the patched
                                                        file list, 17 min
=======================================  =============  ========================

The one-step comparison ended with no answer (exit 2): it found no relation
between the registers and asked for the reset to be named. Its cause was not
traced. The synthesis stages that guide the comparison describe the patched
synthesis netlist, and the two-step proof goes through that netlist. ``tests/equiv_netlist_bad.sh`` (``make eco1-equiv-bad``) runs the
register-by-register comparison on E2 (equal), on a copy with one AND2 made an
OR2 (a difference, exit 1) and on a missing golden netlist (stopped, exit 5).
It was run once after E2 and gave those three results.

5 Own checks
============

``make eco1-checks`` ran on E2. Its excerpts are in ``runs/excerpts/eco1/``.

=====================================  ==========================================
Check                                  Result on E2
=====================================  ==========================================
bus report, SS and FF                  pass, 0 limits missed over 8 buses
clock report, SS and FF                pass; core_clk skew 59.3 ps, insertion
                                       316.8 ps at SS
scan shift                             pass, 16 chains returned 1,024 bits each
four-state check after reset           pass on the RTL and on the netlist
clock gating report                    6,315 of 8,757 flip-flops gated (72.1%)
hold report                            1,428 hold buffers (3.3%)
frozen table                           256 removed start cells, equal to the
                                       committed ``eco/eco1/frozen.toml``
=====================================  ==========================================

6 Hand-off views
================

The release 1.1 views were built from E2 by ``make eco1-handoff-update`` into
``handoff_eco1/``. A first build read release 1.0's database, because the
flow's own sessions take their results folder from the flow variant and
only the headers followed the ECO layout. Its timing models differed from
release 1.0's in their headers alone, which showed the fault. The variant is
now passed to those sessions, and the views were built again. ``make
eco1-handoff-check`` then passed on them: the models placed in a test top
agree with the flat netlist within 2.2 ps, and the hand-off constraints with
the project's within 3.5 ps, against a bound of 5 ps
(``runs/excerpts/eco1/handoff_check.txt``).

7 Not checked
=============

The buffer crossing test (``tests/eb_crossing_tb.sv``) drives release 1.0's
lane ports and was not run on release 1.1. The changed crossings are in the
proof of ``eco/eco1/formal`` instead. Sign-off's ``rtl`` check is not a full
proof on either release: 1,042 of 28,132 compare points rest on 20,000
random cycles, all in the derotator.
