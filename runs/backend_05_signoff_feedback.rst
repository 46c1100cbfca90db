..
   ==========================================================================
   backend_05_signoff_feedback.rst
   Sign-off timing, electrical and clock checks on the routed layouts
   ==========================================================================

=======================================
Back end: sign-off timing feedback
=======================================

1 Runs
======

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were run on the
routed layouts that the flow wrote to ``build/flow`` (``signoff run
signoff/leery_cata.toml --only slack,electrical,clocks``), four times: on
B05, B08, B13 and B14. Each took 15 to 20 minutes, most of it in the
clock check. Every change below was made in the flow and judged on the
next run. B14 is B13 built again after the scan constraints came to hold
the reset ports inactive in the scan mode.

2 Findings and fixes
====================

B05 failed on four kinds of item:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11]
   fail hold/func/SS: -0.011203 ns, scan_in[11] to u_freq_loop2.accumulator[5]$_DFFE_PP_/SI; 2 of 18737 endpoints miss
   fail hold/func/FF: -0.005888 ns, err_freq[10] to u_freq_loop2.report_freq[10]$_DFF_P_/D; 20 of 18737 endpoints miss
   fail removal/scan/SS: -0.044727 ns, rst_rx2_n to u_rst_rx2.u_stage1/SETN; 10 of 12 endpoints miss
   fail hold/scan/FF: -0.011243 ns, lane3_data[54] to u_lane_rx3.capture_data[54]$_DFF_P_/D; 144 of 18737 endpoints miss
   fail slew/func/TT: 77.002 ps (at most 60), u_lane_drain3.instant_data[50]$_DFFE_PP_/CLK; 184 of 8702 pins over

* Port buffers. The scan ports had no loads when the flow buffered the
  ports, before stitching. ``flow/scan_stitch.tcl`` now gives every
  scan input, and every scan output that was tied without a buffer, a
  ``SCAN_PORT_BUFFER`` of its own (B07 for inputs, B10 for outputs).
* Function-mode hold at the fast corner. The misses are input ports, whose
  budget counts from the mean clock arrival. Sign-off takes that mean
  afresh on the routed layout, so the flow's hold on port paths shifts by
  some picoseconds after routing. ``HOLD_SLACK_MARGIN`` went from 10 to
  20 ps (B07).
* Scan-mode hold and removal. The flow's constraints are the function
  mode's, where crossings and reset ports carry their own exceptions and
  lane inputs their own window, so the scan mode was never repaired. The
  repair after the trees now also loads ``constraints/scan.sdc`` as a mode
  with its own slow and fast scenes (B09). Only the function mode's
  constraints go on to the later stages.
* Clock slew at the typical corner: see "Back end: core_clk skew and clock
  slew" (B11, B12).

3 Result
========

The table gives sign-off's figures on the four layouts. Each slack is the
worst of its mode over the SS, TT and FF corners, unless a corner is
named.

==========================  ==============  ==============  ==============  ==============
Item                        B05             B08             B13             B14
==========================  ==============  ==============  ==============  ==============
setup, function mode (SS)   +44.5 ps        +25.4 ps        +30.8 ps        +28.4 ps
hold, function mode         -11.2 ps (SS)   +9.1 ps (FF)    +10.3 ps (FF)   +13.0 ps (FF)
electrical                  fail (2 ports)  fail (3 ports)  pass            pass
hold, scan mode             -11.2 ps        -12.8 ps        pass            +13.0 ps (FF)
removal, scan mode          -44.7 ps        -51.0 ps        pass            not timed
output setup, scan mode     -545 ps         -548 ps         -256 ps         pass
clock slew (TT)             77.0 ps         81.7 ps         25.0 ps         27.3 ps
clock skew figure           76.5 ps         80.8 ps         22.7 ps         20.2 ps
port skew figure            43.3 ps         52.0 ps         12.6 ps         7.9 ps
clocks check                fail (slew)     fail (slew)     pass            pass
==========================  ==============  ==============  ==============  ==============

The flow's own final report on B14 (extracted parasitics read once for
both corners, function mode) gives the figures below. Latency is the
range of arrivals at register and macro clock pins with 5% early and late
derates and no reconvergence credit, so its spread is wider than the
tree's own.

==========  ==========  ==========  ===============  ===============
Clock       Setup WNS   Hold WNS    Latency, slow    Latency, fast
            (slow)      (fast)      (ps)             (ps)
==========  ==========  ==========  ===============  ===============
core_clk    +20.7 ps    +12.5 ps    226.2 to 282.4   129.2 to 166.9
ctl_clk     +128.8 ps   +16.1 ps    241.0 to 279.4   139.3 to 162.1
rx_clk0     +2,363.6    +19.9 ps    183.0 to 213.8   111.3 to 128.6
rx_clk1     +2,372.7    +18.7 ps    143.3 to 170.9   83.2 to 98.5
rx_clk2     +2,357.8    +19.1 ps    130.0 to 153.4   73.3 to 87.1
rx_clk3     +2,353.0    +19.7 ps    128.8 to 155.0   74.0 to 89.6
==========  ==========  ==========  ===============  ===============

4 Open items
============

The scan-mode output setup miss of B13 was a budget, not a layout, fault:
in scan mode ``test_mode`` took ``rst_ctl_n`` straight to the register
block's reset and through gates alone to ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready``, with 5 ns of the 10 ns shift period
on each side. The scan constraints now hold the reset ports inactive in
that mode, and B14 passes; with them, removal at the reset synchronizers
is no longer timed in the scan mode.

Global routing still ends with gcell edges one M6 track over the adjusted
capacity, all over lane 3's elastic buffer (7 in B13 and B14),
while every edge keeps free tracks and detailed routing ends with no
violation. M6 is the only horizontal layer over the elastic buffers,
which block M1 to M4. Its reserve was cut from 25% to 20% in B07, which
took the count from 14 (B06) to 4, and placement noise moved it between
3 and 7 since.

The fast corner's final figures in the flow come from the slow corner's
parasitics, since the final report reads one SPEF for both corners.
