..
   =============================================================================
   integration.rst
   Leery-CATA notes for chip integration
   =============================================================================

=============================
Leery-CATA integration notes
=============================

1 Block
=======

Leery-CATA is the modem's four-carrier receive timing aligner. It takes four
lanes from the link PHY, each on its own recovered clock, and delivers aligned,
derotated 128-bit instants to the FFT on the 1,125 MHz core clock. The modem
carries two instances, one per intra-band carrier group. The block is flat
(``leery_cata``), about 250 by 156 um in ASAP7 (an estimate until the outline
is fixed at RTL freeze), with 12 SRAM macros. Ports and registers are specified
in Leery-CATA ports and registers, and clocking, reset lengths and limits in
the Leery-CATA block specification.


2 Clocks and resets
===================

``core_clk`` comes from the modem PLL. ``ctl_clk`` must be that clock divided
by two outside the block, edge-aligned with it, because paths between the two
are timed both ways as synchronous. The AXI4-Lite ports are timed on
``ctl_clk`` at the boundary. ``rx_clk0`` to ``rx_clk3`` are the PHY's
recovered lane clocks, within 200 ppm of 245.76 MHz and asynchronous to each
other and to the core. Each lane clock is forwarded with its lane's data, and
the lane budgets count from that clock at the pins.

Each domain has its own active-low reset port (``rst_core_n``, ``rst_ctl_n``,
``rst_rx0_n`` to ``rst_rx3_n``), synchronized inside the block. The ports may
be asserted asynchronously and in any order, and each must stay low for at
least its minimum length with the clocks of the domains it clears running
(Leery-CATA block specification, section 2.4). The integrator should follow
these rules.

* At power-up, assert every reset and hold it for its minimum length after all
  clocks run. The order of release is free.
* If ``core_clk`` stops while ``rst_core_n`` or a lane reset is low, hold that
  port low until ``core_clk`` has run again for at least the minimum length.
  Otherwise a lane's elastic buffer can stay closed until the next reset of
  the core or of that lane. A stopped lane clock needs no such rule.
* A reset of one domain alone is allowed at any time. A lane reset stops only
  that carrier; the core reset clears all carriers and the loops; the ctl
  reset returns the registers to their reset values.

Each domain runs again from the 5th or 6th edge of its own clock after its
reset port rises, and its ports accept nothing before then.


3 Port budgets
==============

The port budgets are grouped by interface below. They are the specification's
and stand in the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 12

   * - Interface
     - Clock
     - Budget
     - Edge
   * - lane N data, valid, marker
     - ``rx_clkN``
     - valid 0.2 to 1.6 ns after the lane clock edge at the pins
     - south
   * - output data, valid, carrier, marker
     - ``core_clk``
     - 400 ps output delay
     - south
   * - ``out_ready``
     - ``core_clk``
     - 490 ps input delay
     - north
   * - reference timer, error reports
     - ``core_clk``
     - 445 ps input delay
     - north
   * - AXI4-Lite
     - ``ctl_clk``
     - 980 ps input and output delay
     - north
   * - resets
     - asynchronous
     - 0.6 ns from the pin to the first synchronizer stage
     - north
   * - scan
     - shift clocks
     - 5 ns in scan mode
     - north

Inputs are assumed to be driven by BUFx2_ASAP7_75t_R (clocks by
BUFx4_ASAP7_75t_R), and outputs to carry 4 fF.


4 Edges and pin order
=====================

The PHY and the FFT abut on the south edge. From west to east the south edge
holds:

1. lanes 0 to 3, each as ``rx_clkN``, ``laneN_valid``, ``laneN_marker``, then
   ``laneN_data`` bit 0 to bit 63;
2. the output, as ``out_valid``, ``out_carrier``, ``out_marker``, then
   ``out_data`` bit 127 to bit 0.

These are 400 pins. ``core_clk``, ``ctl_clk``, ``out_ready``, the reference
timer, the error reports, AXI, resets and scan sit on the north edge. The
outline's south edge is 1.6 times its height.


5 Power
=======

The block's supply pins (VDD and VSS) are M7 straps over the whole core. The
top joins them with its M8 straps, and M8 and M9 carry the top's power. The
block routes signals on M1 to M7 only. The static IR-drop limit of 3% per rail
is the block's share, measured from its M7 pins, and the drop of the top grid
adds to it. For IR analysis each 256x128 macro is taken at 3.0 mW and each
elastic-buffer macro at 1.2 mW.


6 Hand-off
==========

The hand-off contains the views listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - merged layout of the block with its macros
   * - netlist
     - routed Verilog netlist
   * - constraints
     - SDC for the functional and the scan modes
   * - LEF
     - abstract with pins, blockages and the M7 supply straps
   * - Liberty
     - timing model of the block at the sign-off corners
   * - SPEF
     - extracted parasitics at both corners
   * - bus report
     - launch-to-first-stage delay and bit-to-bit spread of each of the eight
       pointer buses, at both corners

Every figure in the hand-off names the run that made it. The SRAM macros have
typical-only timing models, so timing figures on macro paths and the macro
power used for IR analysis are estimates.
