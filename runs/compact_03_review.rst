..
   ==========================================================================
   compact_03_review.rst
   Release 2.0 review: trial settings, overflow, chain ends
   ==========================================================================

==================================
Release 2.0: review after release
==================================

1 Trial settings
================

Release 2.0 is flow run C43, laid out with C9's compact settings and the
four that C34 to C43 added (``COMPACT_BUFFER_FLOOR``, ``PDN_M6_WIDTH``,
``ROUTE_REPAIR_SETUP``, ``PORT_BUFFER_REACH``). The flow also carried
settings, scripts and make targets that only trials and probes reached.
They were removed, with the code paths in ``flow/compact/floorplan.tcl``
and ``flow/pdn.tcl`` that only they reached. The table below lists them
with the runs that used them.

==============================  ==========================  =============================================
Removed                         Used by                     Where it was read
==============================  ==========================  =============================================
``COMPACT_TURNED_BUFFERS``      C26 to C29                  ``flow/compact/floorplan.tcl``
``COMPACT_MOUTH_CLUSTERS``      C27 to C33, C35             ``flow/compact/floorplan.tcl``
``COMPACT_EAST_CLUSTER``        C14 to C19, C21             ``flow/compact/floorplan.tcl`` (clusters,
                                                            corridor and south-east region)
``COMPACT_EAST_UNITS``          F12, F13, C18, C19          ``flow/compact/floorplan.tcl``
``COMPACT_CLUSTER_RESETS``      C12, C13, C17               ``flow/compact/floorplan.tcl``
``COMPACT_GAP_BLOCKAGES``       C25                         ``flow/compact/floorplan.tcl``
``PORT_BUFFER_REGIONS``         C10, C11, C13, C22, C23     ``flow/port_regions.tcl`` through
                                                            ``PRE_GLOBAL_PLACE_TCL`` (file deleted)
``PDN_M6_PITCH``                C36, C38, C40               ``flow/pdn.tcl``
``make compact-route-probe``    five probes on C1           ``flow/compact/route_probe.tcl`` (deleted)
``make compact-model-probe``    views of S14 (C1)           ``scripts/model_probe.tcl`` (deleted)
==============================  ==========================  =============================================

No release build reached either probe. The model probe found that the
flow's model writer departs from the flat netlist only while ``scan_en``
is held at 1, which is why release 2.0's scan models leave ``scan_en``
free. That finding and its table stay in ``runs/compact_02_signoff.rst``
(section 3). The headers of the committed scan models in
``handoff_compact/`` still name ``make compact-model-probe``, because they
change only with new views. Everything removed stands in commit 54d7993,
the commit of the clean run S26. Each trial can be laid out again from that
commit with the settings that its row in ``runs/compact_01_floorplan.rst``
names, and with C43's later settings set empty where the trial did not
have them.

C43 was laid out again from the patched netlist after the removal, in a
work folder of its own on five threads::

    make eco1-synth ECO1_BUILD=FOLDER/eco1
    make compact-layout compact-whole-route compact-place-def \
      FLOW_WORK=FOLDER/flow FLOW_CORES=5 ECO1_BUILD=FOLDER/eco1

The floorplan check ran on the placed DEF with release 1.0's settings and
the compact ones appended, as ``make compact-check-floorplan`` does. Every
file that the later steps of ``make signoff-compact`` read came out equal
to the build of the clean run S26 (commit 54d7993), as the table below
shows. The GDS was compared with its date records left out (a scratch
script, not committed), because the stream writer stamps each cell with the
time of writing.

=====================  ====================================  ===================
File                   md5 after the removal                 Against S26's build
=====================  ====================================  ===================
patched netlist        ``c6396d8e...``                       equal
``3_place.def``        ``95f60253...``                       equal
``6_final.def``        ``0af9fcf78527f5759e6ec5b814c09335``  equal, and equal to
                                                             C43's trial
``6_final.v``          ``432c463f...``                       equal
``6_final.spef``       ``48322738...``                       equal
``6_final.odb``        ``a5b5f3d4...``                       equal
``scan_chains.tsv``    ``7eee19cd...``                       equal
``6_final.gds``        differs in its date records only      equal without them
=====================  ====================================  ===================

The checks on the new layout gave:

.. code-block:: text

   SCAN CHECK PASS: 16 chains, 8757 flip-flops traced in .../compact/6_final.odb
   WHOLE ROUTE PASS compact: no overflow
   Die 211.250 x 132.030 um, core 206.928 x 127.440 um, utilization 71.3 %
   FLOORPLAN CHECK PASS

Two steps of ``make signoff-compact`` also ran, because a dry run of it
(``make -n``) runs its recipe, a single shell line that calls make, in
full, and only the inner make calls stay dry. The equivalence run proved
the rebuilt ``6_final.v`` equal to the patched RTL (EQUIVALENT, exit 0).
The sign-off run, S28 (``signoff run signoff/leery_cata_compact.toml --out
build/signoff_compact``, without ``--record``), read the working tree's
compact build, made before the removal with the same ``6_final.def``, and
gave SIGNOFF PASS with 30 checks (``record`` and ``rebuilt`` among them),
with S24's figures: setup +23.6 ps at SS, hold +4.4 ps at FF, scan setup
+4,368 ps, 453.4 mm of wire, 80.73 mW and 1.25% IR drop. The same dry run
wrote the floorplan excerpt (``runs/excerpts/compact/floorplan_check.txt``)
from a log of printed commands, and the committed excerpt was put back.

Releases 1.0 and 1.1 read ``flow/pdn.tcl``, whose M6 pitch is now written
as a number, and ``flow/flow.mk``, which gained a test target. Both were
made again in another work folder (``make synth``, ``make finish`` and
``make eco1-layout`` with ``FLOW_WORK`` and ``SYNTH_DIR`` there, five
threads). The synthesized netlist, and the final DEF, netlist, SPEF,
database and chain list of B16 and E2 equalled S26's (``6_final.def``
``5c95ee6d...`` and ``26b7f32a...``), their GDS did too without the date
records, and ``make eco1-whole-route`` passed for both.

2 Global-route overflow of C43
==============================

The run table gave C43 one gcell edge over capacity, where the README and
the release document said "none". Both figures are right, and they measure
different routes:

=====================================  =======  =====================================================
Route                                  C43      What it measures
=====================================  =======  =====================================================
route stage, after its repair          1 edge   the flow's own global route, whose routes guide the
                                                detailed router
whole global route                     none     the final layout routed again with every signal wire
                                                taken out (``make compact-whole-route``)
=====================================  =======  =====================================================

The edge of the route stage lies in the north band, 11 routes on 10 tracks
(congestion report after the repair, at 152.76 to 153.33 um east and 126.54
to 127.11 um up), and the detailed router left no violation there. The
target of no overflow is held to the whole route, which ``make signoff``
runs for every release. The run table, the README and the release document
now give both figures.

3 Scan check at a chain's end
=============================

**Cause.** ``flow/scan_check.tcl`` follows each chain from ``scan_in``
through buffers and inverters, flip-flop by flip-flop. From the last
flip-flop's QN it collected every output port that the same trace reached,
and failed the chain unless there was exactly one, named ``scan_out[N]``.
The last flip-flop of a chain is a functional register. Where its
functional output shares the buffers and inverters of the path to
``scan_out``, the trace reaches two ports and the chain failed, although it
reaches its own port. This is what failed C10, C20 and C21 (chain 4, at
``s_axi_rdata[22]``, or chain 15) and C35 (chain 4).

**Fix.** The chain now passes when ``scan_out[N]`` is among the ports
reached, with the parity of the path to it. A functional port beside it is
printed and accepted. A chain whose end reaches no ``scan_out[N]``, or
reaches another chain's ``scan_out``, fails. The check also takes a
database from ``SCAN_CHECK_DB``, so that it can be run on a copy.

**Test.** ``tests/scan_check_bad.sh`` (``make scan-check-bad``) edits a
final layout in one flow session and writes three copies, which the check
then reads with the layout's own chain list. ``cut`` takes ``scan_out[4]``
off the net of chain 4's last flip-flop, ``cut_fanout`` also adds a new
output port that the same net drives through an inverter and a buffer, and
``fanout`` keeps ``scan_out[4]`` with the new port beside it. The two cut
cases must fail on chain 4 and ``fanout`` must pass. On release 1.0's
layout of S26's build (``bash tests/scan_check_bad.sh RESULTS FOLDER 4
FLOW_WORK=FOLDER FLOW_CORES=1``):

.. code-block:: text

   Chain 4 ends on u_axil_regs.ar_full$_SDFF_PP0_, net _07469_, port net scan_out[4]
   cut: SCAN CHECK FAIL: chain 4 does not end on scan_out[4]
   cut_fanout: Chain 4 ends on a flip-flop that also drives scan_check_bad_out
   cut_fanout: SCAN CHECK FAIL: chain 4 does not end on scan_out[4]
   fanout: Chain 4 ends on a flip-flop that also drives scan_check_bad_out
   fanout: SCAN CHECK PASS: 16 chains, 8702 flip-flops traced in .../fanout.odb
   BAD INPUT CAUGHT

The rule before the fix, run on the same copies, failed both ``cut`` and
``fanout`` with "chain 4 does not end on scan_out[4]". The test gave the
same three results on the rebuilt C43, whose chain 4 ends on
``u_axil_regs.status_clear[6]``.

**Released layouts.** The table below gives the check before and after the
fix on every released layout, and on C35, which was laid out again from
commit 54d7993 with its own settings (``make -k compact-layout
compact-whole-route FLOW_WORK=FOLDER COMPACT_MOUTH_CLUSTERS=3
MIRRORED_BUFFERS="1 2" COMPACT_BUFFER_FLOOR=1 PDN_M6_WIDTH=
ROUTE_REPAIR_SETUP= PORT_BUFFER_REACH=``, five threads).

===========================  ====================  ======================  =========================
Layout                       Database              Rule before the fix     Rule after the fix
===========================  ====================  ======================  =========================
B16, release 1.0             S26's build           pass, 8,702 traced      pass, 8,702 traced
E2, release 1.1              S26's build           pass, 8,757 traced      pass, 8,757 traced
E2, release 1.1              rebuilt (section 1)   not run                 pass, 8,757 traced
C43, release 2.0             S26's build           pass, 8,757 traced      pass, 8,757 traced
C43, release 2.0             rebuilt (section 1)   not run                 pass, 8,757 traced
C35                          rebuilt from 54d7993  fail, chain 4           pass, 8,757 traced
===========================  ====================  ======================  =========================

The rebuilt C35 gave the figures of its trial: +42.5 ps of setup at SS and
+3.6 ps of hold at FF in the flow's final report, 3 edges after the route
stage's repair and 6 in the whole route. Its chain 4 ends on the register
of ``s_axi_rdata[30]``, which also drives that port:

.. code-block:: text

   Chain 4 ends on a flip-flop that also drives s_axi_rdata[30]
   SCAN CHECK PASS: 16 chains, 8757 flip-flops traced in .../compact/6_final.odb

The scan shift bench on C35's final netlist (``make -f tools/checks.mk
scan-shift`` with ``FLOW_RESULTS`` and ``CHECKS_DIR`` in that folder)
returned all 1,024 bits of every chain, chain 4 included, so the fixed
rule agrees with the shift:

.. code-block:: text

   4  ctl_clk      291       1      1024           0     -1
   SCAN SHIFT PASS: 16 chains returned 1024 bits each

4 Not run
=========

``make signoff-compact`` was not run as a whole. Of its steps, the layout,
the scan check, the whole route, the floorplan check and the equivalence
run ran on the new layout, and the sign-off run on the working tree's build
(section 1). The hand-off views, their abstract check and the project's
other checks were not run, since every file that they read came out equal
to S26's. CI was not run. C10, C20 and C21 were not laid out again, so the
fixed rule was run on C35 alone of the trials that the old rule failed. The
test cuts chain 4 alone, and was run on B16 and C43 but not on E2. The
check still follows buffers and inverters only, so a chain whose path to
its port passes any other cell fails, as before.
