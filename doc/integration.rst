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

Leery-CATA is the four-carrier receive timing aligner of the modem. It takes
four lanes of 64-bit words from the link PHY, each on its own recovered lane
clock, delays each carrier by a whole number of sample instants so that all
four leave aligned to the latest-arriving one, and delivers derotated 128-bit
instants to the FFT on the 1,125 MHz core clock. The modem carries two copies,
one for each intra-band carrier group, each with a PHY and an FFT as
neighbours.

The block is one flat level, ``leery_cata``, in ASAP7. Its outline was fixed at
RTL freeze at 237.6 by 148.5 um, and it contains 12 SRAM macros (eight 256x128
delay-line banks and four 64x64 elastic buffers). Ports and registers are
specified in Leery-CATA ports and registers, and clocking, reset behaviour and
arithmetic in the Leery-CATA block specification. Figures measured on the
layout are collected in section 7 with the run that made each of them.


2 Clocks and resets
===================

2.1 Clocks
----------

The clocks are listed below with the periods and uncertainties of the
functional constraints. Clock names in the constraints equal the port names.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 18 30

   * - Clock
     - Frequency
     - Period (ns)
     - Setup / hold uncertainty (ps)
     - Source
   * - ``core_clk``
     - 1,125 MHz
     - 0.8889
     - 25 / 8
     - modem PLL
   * - ``ctl_clk``
     - 562.5 MHz
     - 1.7778
     - 50 / 8
     - ``core_clk`` divided by two outside the block, edge-aligned
   * - ``rx_clk0`` to ``rx_clk3``
     - 245.76 MHz, +-200 ppm
     - 4.068
     - 100 / 8
     - recovered by the PHY, one for each lane

``ctl_clk`` must be made outside the block by dividing ``core_clk`` by two, with
each of its rising edges at the block's pin aligned to a rising edge of
``core_clk``. The constraints declare it with that waveform, and paths between
the two clocks are timed both ways as synchronous, without exception. Inside
the block the ``ctl_clk`` tree is delayed at its root to the insertion of the
``core_clk`` tree, so that both reach their registers together. Any skew that
the top leaves between the two pins therefore adds to the paths between the
two domains, whose slack is given in section 7. The AXI4-Lite ports are timed
on ``ctl_clk`` at the boundary.

The lane clocks are asynchronous to each other and to the core. The PHY
forwards each one beside its lane's data, and it enters on the south edge next
to that lane. The constraints use 4.068 ns for all four, which is at the fast
end of the +-200 ppm range. Each path between a lane clock and ``core_clk`` ends
in a two-stage synchronizer or reads a value held behind one, and the block
bounds these paths itself with a 600 ps maximum delay without clock latency
and no hold check. The top needs no timing relation between the lane clocks
and the core.

The setup uncertainties are the only allowance for clock jitter in the block's
timing, so the jitter of each clock at the block's pins must stay within them.

2.2 Resets
----------

Each clock domain has its own active-low reset port. A port may fall at any
time, asynchronously to all clocks, and is released inside the block through
a reset synchronizer in each domain that it clears (Leery-CATA block
specification, section 2.2). The top needs no timing relation between a reset
port and a clock. Inside the block the path from each port to its first
synchronizer stages is held to 600 ps.

The reset ports, what each clears, and their minimum low times are listed
below (Leery-CATA block specification, sections 2.3 and 2.4). A minimum holds
with the clocks of the cleared domains running.

.. list-table::
   :header-rows: 1
   :widths: 16 44 18 22

   * - Reset
     - Clears
     - Clocks running
     - Minimum low time
   * - ``rst_core_n``
     - all core logic, including the delay lines, loops, NCO phases, output
       FIFO and ``STATUS`` bits, and the lane side of each elastic buffer
     - ``core_clk`` and the lane clocks
     - 70 ns (78.7 core cycles)
   * - ``rst_rxN_n``
     - lane receiver N, and carrier N in the core (its side of the elastic
       buffer, delay line, loops, NCO phase and ``EB_OVERFLOW[N]``)
     - ``rx_clkN`` and ``core_clk``
     - 70 ns (17.2 lane cycles)
   * - ``rst_ctl_n``
     - the register block, whose registers return to their reset values
     - ``ctl_clk``
     - 17.8 ns (10 ctl cycles)

A domain's logic is cleared from the 3rd or 4th edge of its clock after the
port falls, and runs again from the 5th or 6th edge after the port rises. No
transfer takes effect from the fall of the port until the logic runs again.
The AXI ready and valid outputs and ``out_valid`` are 0, error reports and
``ref_sym`` are ignored, and lane words are discarded.

The top must keep to the following rules.

* At power-up each reset port is held low for its minimum length after all
  clocks run. The order of release is free.
* Any reset may be asserted alone at any time. A lane reset stops only its
  carrier. If that carrier was the reference, the other carriers take new
  delays at their next symbol start.
* In function mode ``test_mode`` and ``scan_en`` are held at 0. In test mode
  each reset port drives its domains directly, and the reset ports are held
  high while the chains shift.

2.3 Stopped clocks
------------------

A reset applied while a lane clock is stopped is carried out when the clock
returns, and the elastic buffer of that lane stays closed until then. Both
orders of clock return and reset release are handled, so a stopped lane clock
needs no rule.

A stopped ``core_clk`` needs one rule, from review row R16. If ``core_clk``
stops while ``rst_core_n`` or a lane reset port is low, that port must be held
low until ``core_clk`` has run again for at least the minimum length of 70 ns.
The failing case is a ``core_clk`` that stops within about 25 ns after a reset
port falls, with the port rising before the clock returns. A lane can then
reopen its buffer against the frozen core side, and when ``core_clk`` returns
the buffer stays closed. ``BUFFER_OPEN[N]`` in ``STATE`` reads 0 and no
instant of carrier N arrives until the next ``rst_core_n`` or ``rst_rxN_n``
applied with both clocks running for the minimum length. The block has no fix
for this case, because a hold on the lane side as well would make each side
wait for the other. No testbench run covers it.


3 Port timing
=============

3.1 Budgets
-----------

The port budgets of the functional constraints are listed below by
interface. They are the specification's, and the sign-off limits hold the
constraints to them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 16 16 8

   * - Interface
     - Ports
     - Clock
     - Reference
     - Max / min delay (ps)
     - Edge
   * - Lane N
     - ``laneN_data``, ``laneN_valid``, ``laneN_marker``
     - ``rx_clkN``
     - lane clock at the pin
     - input 1,600 / 200
     - south
   * - Output
     - ``out_data``, ``out_valid``, ``out_carrier``, ``out_marker``
     - ``core_clk``
     - mean arrival
     - output 400 / 0
     - south
   * - FFT ready
     - ``out_ready``
     - ``core_clk``
     - mean arrival
     - input 490 / 0
     - north
   * - Reference timer, error reports
     - ``ref_time``, ``ref_sym``, ``err_valid``, ``err_carrier``, ``err_freq``
     - ``core_clk``
     - mean arrival
     - input 445 / 0
     - north
   * - AXI4-Lite
     - ``s_axi_*``
     - ``ctl_clk``
     - mean arrival
     - input and output 980 / 0
     - north
   * - Scan, in function mode
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - chain clock, ``core_clk`` for ``scan_en`` and ``test_mode``
     - mean arrival
     - input and output 200 / 0
     - north
   * - Resets
     - ``rst_core_n``, ``rst_ctl_n``, ``rst_rx0_n`` to ``rst_rx3_n``
     - none
     - none
     - asynchronous
     - north

3.2 Reference points
--------------------

Lane data are budgeted against the lane clock at the block's pins, because the
PHY forwards that clock with the data. A lane word must change no earlier than
200 ps and be stable no later than 1,600 ps after the rising edge of its lane
clock at the pins. The lane clock tree inside the block is part of the block's
share.

Every other budget counts from the mean arrival of its clock at the block's
registers, each taken midway between its early and late arrival. Once the
clock trees are built, the constraints take as reference the register whose
clock arrival stays nearest that mean at all corners. A budget is therefore
the time that the neighbour may use, counted from the edge as the block's
registers see it. Section 7 gives the mean arrival of each clock and the
spread of the port registers around it.

The minimum delays are zero on the interfaces timed from the mean arrival. An
input must not change before the reference edge, and the block's outputs do
not change before it. The hold slack left on each interface is given in
section 7.

3.3 Drivers and loads
---------------------

Both modes assume the drivers and loads below. The top must time the block
with its real drivers and wires, using the Liberty models of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Assumption
   * - ``core_clk``, ``ctl_clk``, ``rx_clk0`` to ``rx_clk3``
     - driven by BUFx4_ASAP7_75t_R
   * - other inputs
     - driven by BUFx2_ASAP7_75t_R
   * - outputs
     - 4 fF load

3.4 Scan mode
-------------

In scan mode ``test_mode`` and ``scan_en`` are 1, and all six clock pins are
driven at 100 MHz from one tester edge. Every port then carries 5 ns of input
or output delay, with a minimum of zero, against the mean arrival of its
clock. The 16 chains each stay within one clock domain. Chains 0 to 3 shift on
``rx_clk0`` to ``rx_clk3``, chain 4 on ``ctl_clk`` and chains 5 to 15 on
``core_clk``, and each chain's ports are timed on its clock. A chain may
invert its data between ``scan_in`` and ``scan_out``, and the chain list that
the layout flow writes gives the order and parity of each chain. Chain
lengths are given in section 7.

In capture, as in function mode, paths between a lane clock and ``core_clk``
are not checked for hold, because they end in synchronizers. With the lane
trees much shorter than the core tree, a core register can capture the new
value from a lane register in a capture cycle that pulses both clocks.
Patterns must mask those captures, or pulse the lane and core clocks in
separate capture cycles.


4 Output backpressure
=====================

The output follows the rules of a valid/ready stream. The FFT takes an instant
in each cycle in which ``out_valid`` and ``out_ready`` are both 1, and
``out_data``, ``out_carrier`` and ``out_marker`` hold while ``out_valid`` is 1
and ``out_ready`` is 0. At nominal lane rates the block delivers 491.52 M
instants/s, about 4,369 instants in 10,000 core cycles. The block is built
with four derotator lanes (``DEROT_LANES`` = 4), and the rules below are those
of that build (Leery-CATA block specification, sections 7.2 and 7.3).

An instant reaches the pins at most 9 core cycles after its read grant while
``out_ready`` stays high from the grant on, and 7 cycles after it when the
output FIFO is empty. The modem's timing unit can place FFT windows on that
bound.

Backpressure is absorbed in the delay lines, which hold 512 instants for each
carrier. At the delay cap of 400 instants, 110 instants of headroom remain,
which fill in about 1,007 core cycles at the fastest lane rate. The FFT must
keep ``out_ready`` within the limits below (rule (d) of the specification).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Limit
   * - longest time ``out_ready`` stays low
     - 1,000 core cycles (889 ns)
   * - high time after a low time of L cycles
     - at least L cycles (the backlog drains in 0.78 L)
   * - long-run share of cycles with ``out_ready`` low
     - at most 50%

Within these limits no instant is lost. If ``out_ready`` stays low longer, an
instant that reaches a full delay line is dropped, the instants already held
are kept, and ``DL_OVERFLOW[c]`` in ``STATUS`` is set for each carrier that
dropped one. A marker on a dropped instant is lost, so that symbol leaves
without ``out_marker`` and without a delay change. Reads resume when
``out_ready`` rises, and the bit stays set until software writes 1 to it. The
testbench's ``stalls`` run holds ``out_ready`` low past the limit and checks
the bit and the recovery after the clear.


5 Placement and pins
====================

5.1 Orientation
---------------

Both copies are placed unmirrored (R0). The PHY and the FFT abut the south
edge and meet its pins in their own order, lanes 0 to 3 from west to east and
then the output bus. A copy mirrored about its vertical axis (MY) would reverse
that order, and any other orientation would take the buses off the edge that
faces the neighbours. Neither copy can be flipped to suit the top's
floorplan, so each has its PHY and FFT to its south. The pins lie on the
block's M5 tracks, so each copy must be placed on the top's M5 track grid.

5.2 South edge
--------------

The south edge holds 400 pins on M5, spread evenly over the core's width. They
are listed below from west to east, numbered from 1. Their pitch and the
position of each group are given in section 7.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Pins
   * - 1 to 67
     - lane 0: ``rx_clk0``, ``lane0_valid``, ``lane0_marker``, then
       ``lane0_data`` bit 0 to bit 63
   * - 68 to 134
     - lane 1, in the same order
   * - 135 to 201
     - lane 2, in the same order
   * - 202 to 268
     - lane 3, in the same order
   * - 269 to 272
     - ``out_valid``, ``out_carrier[1]``, ``out_carrier[0]``, ``out_marker``
   * - 273 to 400
     - ``out_data`` bit 127 to bit 0

5.3 North edge
--------------

The north edge holds the other 193 pins on M5, grouped by interface. They are
listed below from west to east, numbered from 1. Buses run from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Pins
   * - 1 to 106
     - AXI4-Lite, in channel order (AW, W, B, AR, R)
   * - 107 to 114
     - ``ctl_clk``, ``rst_ctl_n``, ``rst_rx0_n`` to ``rst_rx3_n``,
       ``rst_core_n``, ``core_clk``
   * - 115 to 139
     - ``ref_time`` bit 0 to bit 23, ``ref_sym``
   * - 140 to 158
     - ``err_valid``, ``err_carrier``, ``err_freq``
   * - 159 to 192
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - 193
     - ``out_ready``

``out_ready`` comes from the FFT to the south but enters at the east end of
the north edge, because the specification places narrow inputs on the north
edge. The top's wire from the FFT around the block's east side counts within
the FFT's 490 ps, and the block has little setup slack left on this input
(section 7).


6 Power
=======

6.1 Supply pins
---------------

The block has one supply (VDD and VSS). Its supply pins are M7 straps that run
north to south over the full height of the core, in pairs of VSS and VDD
spread evenly over its width. The top's M8 straps cross them and join them
with V7 vias, and M8 and M9 carry the top's power. The block routes signals on
M2 to M7 and has nothing above M7, so M8 and M9 are free over the whole
outline. Inside the block, M1 and M2 rails and M5 and M6 straps reach the
cells, and M5 straps over each macro reach its M4 supply pins. The number,
width and positions of the M7 straps are given in section 7.

6.2 Macro views and power
-------------------------

The SRAM macros are ASAP7 fakeram views with timing at the typical corner
only. The analyses at SS and FF read that view for the macros, with a derate
of 10% early and late in place of the 5% on cells and wires. Figures on paths
into or out of a macro are therefore estimates.

The power of the macros is not known either. For power and IR analysis each
256x128 bank is taken at 3.0 mW and each 64x64 elastic buffer at 1.2 mW,
28.8 mW for the twelve. The sign-off run adds these figures to the power that
the macros' typical views already give, so the macro power in section 7 holds
both parts. Power and IR drop are estimates for this reason.

The static IR drop is held to 3% per rail within the block, measured with
ideal supplies at its M7 pins. The drop of the top's grid down to those pins
adds to it, so the modem's budget for each rail must cover the sum. Section 7
gives the block's part.


7 Layout and sign-off figures
=============================

The figures below come from flow run B15, the routed layout of the frozen
RTL, and from sign-off run S03 on that layout, which gave SIGNOFF PASS
(``runs/signoff_03_pass.rst``). Clock and bus figures from B15 are those of
the project's clock tree and pointer bus reports, which read the flow's
extraction. Timing from S03 is on extracted parasitics with 5% OCV. Power is
at the typical corner (0.7 V, 25 C) over the testbench's workload run, with
all lanes at full rate and ``out_ready`` held high. Figures marked as
estimates rest on the macros' typical views or assumed power.

.. list-table::
   :header-rows: 1
   :widths: 36 24 30 10

   * - Figure
     - Condition
     - Value
     - Run
   * - worst setup slack, func
     - SS
     - +36.4 ps
     - S03
   * - worst hold slack, func
     - FF
     - +15.2 ps
     - S03
   * - worst setup slack, scan
     - SS
     - +4,522 ps
     - S03
   * - worst hold slack, scan (``lane2_data[47]``)
     - FF
     - +13.1 ps
     - S03
   * - lane inputs, setup / hold slack
     - SS / SS
     - +2,328.5 ps / +102.0 ps
     - S03
   * - ``out_ready``, setup / hold slack
     - SS / FF
     - +49.2 ps / +34.8 ps
     - S03
   * - ``ref_time``, ``ref_sym``, setup / hold slack
     - SS / FF
     - +66.3 ps / +28.4 ps
     - S03
   * - ``err_*``, setup / hold slack
     - SS / FF
     - +153.4 ps / +26.6 ps
     - S03
   * - AXI inputs, setup / hold slack
     - SS / FF
     - +380.7 ps / +16.7 ps
     - S03
   * - ``out_*`` outputs, setup / hold slack
     - SS / FF
     - +155.4 ps / +44.4 ps
     - S03
   * - AXI outputs, setup / hold slack
     - SS / FF
     - +297.5 ps / +43.7 ps
     - S03
   * - paths between ``ctl_clk`` and ``core_clk``, setup / hold slack
     - SS / FF
     - +172.9 ps / +20.7 ps
     - S03
   * - mean clock arrival at the registers, ``core_clk``
     - SS / FF
     - 258.8 ps / 151.1 ps
     - S03
   * - mean clock arrival at the registers, ``ctl_clk``
     - SS / FF
     - 264.7 ps / 154.0 ps
     - S03
   * - mean clock arrival at the registers, ``rx_clk0`` to ``rx_clk3``
     - SS
     - 169.8, 166.7, 139.5, 106.8 ps
     - S03
   * - mean clock arrival at the registers, ``rx_clk0`` to ``rx_clk3``
     - FF
     - 96.6, 97.1, 80.7, 61.5 ps
     - S03
   * - largest distance of a port register from the mean
     - SS, ``core_clk``
     - 12.1 ps
     - S03
   * - ``core_clk`` insertion / skew, registers and macros
     - SS / FF
     - 294.7 / 32.4 ps, 171.7 / 23.0 ps
     - B15
   * - ``core_clk`` spread with clock-gate pins counted
     - SS
     - 182.6 ps
     - B15
   * - ``ctl_clk`` insertion / skew
     - SS / FF
     - 280.0 / 3.6 ps, 163.8 / 3.9 ps
     - B15
   * - lane clock insertion / skew, ``rx_clk0`` to ``rx_clk3``
     - SS
     - 189.4 / 25.7, 196.3 / 22.9, 183.4 / 41.9, 141.4 / 30.1 ps
     - B15
   * - lane clock insertion / skew, ``rx_clk0`` to ``rx_clk3``
     - FF
     - 107.4 / 13.9, 112.7 / 12.4, 102.1 / 20.0, 74.3 / 12.1 ps
     - B15
   * - worst clock pin slew
     - TT
     - 24.1 ps
     - S03
   * - write pointer buses, worst delay / spread
     - SS / FF
     - 101.9 / 30.1 ps, 50.7 / 14.3 ps
     - B15
   * - read pointer buses, worst delay / spread
     - SS / FF
     - 90.0 / 21.0 ps, 45.2 / 10.1 ps
     - B15
   * - bank read data to carrier read register, setup slack
     - SS
     - +486.5 ps (estimate)
     - S03
   * - paths into the macros, setup / hold slack
     - SS / FF
     - +260.0 ps / +17.1 ps (estimate)
     - S03
   * - total power
     - TT, workload
     - 82.7 mW (estimate)
     - S03
   * - macro power (typical views 40.6 mW, assumed 28.8 mW)
     - TT, workload
     - 69.4 mW (estimate)
     - S03
   * - standard-cell power (clock tree 2.9, registers 6.0, logic 4.4 mW)
     - TT, workload
     - 13.3 mW
     - S03
   * - leakage (macro views 1.55 mW)
     - TT
     - 1.61 mW (estimate)
     - S03
   * - static IR drop, VDD / VSS (worst at ``u_eb_ram2``)
     - TT, workload
     - 0.90% (6.3 mV) / 0.93% (6.5 mV) (estimate)
     - S03
   * - synthesized cells
     -
     - 37,458
     - S03
   * - scan chain lengths, chains 0 to 3 / 4 / 5 to 15
     -
     - 188 / 289 / 690 to 700 flip-flops
     - B15
   * - south pins, pitch and centres
     -
     - 0.576 um, x = 3.900 to 233.724 um
     - B15
   * - south pin groups, lanes 0 to 3 and output (x, um)
     -
     - 3.900 to 41.916, 42.492 to 80.508, 81.084 to 119.100, 119.676 to
       157.692, 158.268 to 233.724
     - B15
   * - north pins, pitch and centres
     -
     - 1.200 um, x = 3.612 to 234.012 um
     - B15
   * - north pins ``ctl_clk``, ``core_clk``, ``out_ready`` (x, um)
     -
     - 130.812, 139.212, 234.012
     - B15
   * - M7 supply straps
     -
     - 22 for each net, 0.544 um wide, y = 2.151 to 146.349 um
     - B15
   * - M7 strap centres, VSS / VDD (x, um, k = 0 to 21)
     -
     - 4.16 + 10.8 k / 5.12 + 10.8 k
     - B15


8 Hand-off views
================

The block is delivered as the views below. ``make handoff`` builds them into
``handoff/``, and they must come from the layout that section 7 describes.
The file names are provisional until the first hand-off build.

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - View
     - Content
     - File (provisional)
   * - LEF
     - abstract with the outline, signal pins on M5 at the south and north
       edges, the M7 supply straps as VDD and VSS pins, and obstructions over
       the whole outline on the layers that the block uses (M1 to M7)
     - ``leery_cata.lef``
   * - Liberty
     - timing model of the block for each mode (``func``, ``scan``) at SS and
       at FF, one corner in each file
     - ``leery_cata_<mode>_<corner>.lib``
   * - SDC
     - self-contained constraints for each mode and corner, in which the
       mean-arrival reference of each port delay is written into the delay
       as a number
     - ``leery_cata_<mode>_<corner>.sdc``
   * - GDS
     - merged layout of the block. The twelve macros are empty cells, because
       the kit has no layout for them.
     - ``leery_cata.gds``
   * - netlists
     - Verilog of the final layout with the scan chains stitched, without and
       with the physical cells (fill, tap and decap)
     - ``leery_cata.v``, ``leery_cata_physical.v``
   * - SPEF
     - extracted parasitics of the final layout at SS and at FF. ASAP7 has one
       set of extraction rules, so both carry the same values.
     - ``leery_cata_<corner>.spef``
   * - bus report
     - launch-to-first-stage delay and bit-to-bit spread of each of the eight
       pointer buses, at SS and FF
     - ``bus_report.txt``

The macro power assumptions of section 6.2 and the figures of section 7 go
with these views.


9 Open items
============

The following items are open.

* The sign-off pending list holds three items of the plan that the sign-off
  command does not judge. The ``core_clk`` chains hold 690 to 700 flip-flops
  against about 600 (review row R20). The 28 asynchronous stages of the reset
  synchronizers are on no chain. Test mode bypasses them, and their stuck-at
  faults cannot be observed through the chains (R21). At the last global
  route 22 edges
  on M6 over lane 3's elastic buffer end one track over the adjusted
  capacity, while detailed routing left no violation.
* No testbench run covers the failing case behind the stopped ``core_clk``
  rule of section 2.3 (R16).
* The macros have typical-only timing views and assumed power, so the SRAM
  path figures, power and IR drop are estimates. Power and leakage are known
  at the typical corner only.
* The GDS holds no layout for the macros, and the sign-off DRC and LVS took
  them as their LEF pins. The modem's merge must supply their layout.
* The specification holds the block to 3% static drop from its M7 pins and
  does not share the modem's budget between the block and the top grid.
* The core clock report judges skew over register and macro clock pins. With
  the clock-gate pins counted the spread is far over the 80 ps limit, and the
  specification does not say whether they count.
* The clock tree and pointer bus reports read the flow's extraction, not the
  sign-off parasitics.
* Scan capture between the lane clocks and ``core_clk`` is not checked for
  hold (section 3.4), and capture is not simulated.
* The hand-off views have not yet been read by a top-level flow, and the
  Liberty models have not been compared with flat timing.
