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
the block the ``ctl_clk`` tree is delayed at its root towards the insertion of
the ``core_clk`` tree. In S05 the mean arrival at the ``ctl_clk`` registers is
298.7 ps at SS against 276.5 ps for ``core_clk`` (173.6 against 167.7 ps at
FF), and the paths between the domains keep the slack given in section 7.
Any skew that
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
wait for the other. The bench run ``core_stop_released`` reproduces the
case and is kept as a known miss, and ``core_stop_held`` shows that every
buffer reopens when the rule is kept (``runs/verification_r16_mutants.rst``).

Release 1.1 no longer asks this rule. Its reset synchronizers hold every port
handshake idle from the fall of a reset port, every reset into the core lasts
nine core edges however few edges ran while the port was low, and its
buffers clear with a request and an answer that each side sends only after
its own clear (Leery-CATA block specification, section 15). Any clock may then stop at any
moment of a reset or of the clear, and each buffer reopens within 12 lane
cycles once both of its clocks run and both of its ports are high. Release
1.1 asks four things instead, stated in the same section.

* At power-up every reset is held low for its minimum length while its clocks
  run, as in release 1.0.
* ``ctl_clk`` and ``core_clk`` stop and restart together, gated ahead of the
  divider that makes ``ctl_clk``.
* Each reset pulse lasts at least its minimum low time (70 ns, and 17.8 ns for
  ``rst_ctl_n``) counted in time, whether or not the clocks run.
* The held outputs (``out_valid`` and the AXI ready and valid outputs) fall
  soon after their reset port falls, at any time relative to the clock. That
  path is not timed after the synchronizer's asynchronous stage.
  The FFT interface and the AXI master are reset by the same port as the
  domain they face, or tolerate a valid or ready that falls inside their
  setup window.

The core takes its first transfer at the 12th or 13th core edge after
``rst_core_n`` rises, seven edges later than in release 1.0.

After any stop of ``core_clk``, releases 1.1, 2.0 and 3.0 report every
instant dropped at a full elastic buffer in ``EB_OVERFLOW``. A marked instant
that finds room in the buffer keeps its marker, whatever clock stops came
before it, so the buffer loses a marker only with its instant, at a full
buffer, and ``EB_OVERFLOW`` then reports the drop (Leery-CATA block
specification, section 5.3). Release 1.0 can lose the report of an even
number of drops inside a stop, and leave a marker written soon after a
restart unmarked without a status bit.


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

Drops at a full line can also bring two marked instants that arrived 512 or
more instants apart fewer than 512 apart in the line. The later one then
meets the earlier marker unread, gets no ``out_marker`` and sets
``MARKER_CLOSE[c]`` (Leery-CATA block specification, section 6.2). After an
overflow, software should therefore expect ``MARKER_CLOSE`` beside
``DL_OVERFLOW`` and clear both. Release 3.0's ``stalls`` run meets this case
on carriers 2 and 3.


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

The figures below come from flow run B16, the routed layout of the closure
changes (``runs/backend_06_closure.rst``), and from sign-off run S05, which
rebuilt that layout from a clean checkout and judged it. S05 failed only its
``record`` check, because the standard-cell area, the power and the wire
length each moved by more than 2% from the figures that S04 recorded on the
previous layout. The clean rebuild S06 built the same layout again (the
same DEF and netlist), recorded the same figures and ended in SIGNOFF PASS,
and the release run S07 passed on it too (``runs/signoff_04_closure.rst``).
The ``lock`` check compared nothing in these runs, because no locked copy of
the limits stood beside the clean checkout.

Clock and bus figures from B16 are those of the project's clock tree and
pointer bus reports, which read the flow's extraction. Timing from S05 is on
extracted parasitics with 5% OCV. The slack of an interface is the worst
endpoint slack among its ports in the per-endpoint timing tables of S05.
Power is at the typical corner (0.7 V, 25 C) over the testbench's workload
run, with all lanes at full rate and ``out_ready`` held high. Figures marked
as estimates rest on the macros' typical views or assumed power.

.. list-table::
   :header-rows: 1
   :widths: 36 24 30 10

   * - Figure
     - Condition
     - Value
     - Run
   * - worst setup slack, func
     - SS
     - +41.0 ps
     - S05
   * - worst hold slack, func
     - FF
     - +4.7 ps
     - S05
   * - worst setup slack, scan
     - SS
     - +4,464 ps
     - S05
   * - worst hold slack, scan
     - FF
     - +4.7 ps
     - S05
   * - lane inputs, setup / hold slack
     - SS / SS
     - +2,293.3 ps / +92.2 ps
     - S05
   * - lane inputs in scan mode, hold slack (``lane2_data[60]``)
     - FF
     - +8.9 ps
     - S05
   * - ``out_ready``, setup / hold slack
     - SS / FF
     - +41.0 ps / +36.4 ps
     - S05
   * - ``ref_time``, ``ref_sym``, setup / hold slack
     - SS / FF
     - +124.3 ps / +41.7 ps
     - S05
   * - ``err_*``, setup / hold slack
     - SS / FF
     - +130.3 ps / +28.2 ps
     - S05
   * - AXI inputs, setup / hold slack
     - SS / FF
     - +353.5 ps / +19.9 ps
     - S05
   * - ``out_*`` outputs, setup / hold slack
     - SS / FF
     - +214.5 ps / +54.8 ps
     - S05
   * - AXI outputs, setup / hold slack
     - SS / FF
     - +279.6 ps / +50.8 ps
     - S05
   * - paths between ``ctl_clk`` and ``core_clk``, setup / hold slack
     - SS / FF
     - +166.4 ps / +20.7 ps
     - S05
   * - mean clock arrival at the registers, ``core_clk``
     - SS / FF
     - 276.5 ps / 167.7 ps
     - S05
   * - mean clock arrival at the registers, ``ctl_clk``
     - SS / FF
     - 298.7 ps / 173.6 ps
     - S05
   * - mean clock arrival at the registers, ``rx_clk0`` to ``rx_clk3``
     - SS
     - 178.2, 143.9, 145.3, 107.8 ps
     - S05
   * - mean clock arrival at the registers, ``rx_clk0`` to ``rx_clk3``
     - FF
     - 109.1, 81.5, 82.4, 61.9 ps
     - S05
   * - largest distance of a port register from the mean, ``core_clk``
     - SS / TT / FF
     - 10.7 / 11.0 / 10.9 ps
     - S05
   * - ``core_clk`` insertion / skew, registers and macros
     - SS / FF
     - 308.5 / 51.8 ps, 187.3 / 36.0 ps
     - B16
   * - ``core_clk`` spread with clock-gate pins counted
     - SS
     - 165.0 ps
     - B16
   * - ``ctl_clk`` insertion / skew
     - SS / FF
     - 318.6 / 7.1 ps, 184.7 / 4.0 ps
     - B16
   * - lane clock insertion / skew, ``rx_clk0`` to ``rx_clk3``
     - SS
     - 188.4 / 35.0, 152.1 / 38.5, 151.9 / 36.3, 117.9 / 49.1 ps
     - B16
   * - lane clock insertion / skew, ``rx_clk0`` to ``rx_clk3``
     - FF
     - 115.6 / 21.8, 87.7 / 24.7, 86.4 / 21.8, 68.3 / 30.7 ps
     - B16
   * - worst clock pin slew
     - TT
     - 30.9 ps
     - S05
   * - write pointer buses, worst delay / spread
     - SS / FF
     - 98.5 / 23.9 ps, 49.2 / 11.3 ps
     - B16
   * - read pointer buses, worst delay / spread
     - SS / FF
     - 94.4 / 24.5 ps, 47.1 / 11.6 ps
     - B16
   * - carrier read register after the banks, setup slack
     - SS
     - +286.6 ps, from the bank select register
     - S05
   * - paths into the macros, setup / hold slack
     - SS / FF
     - +281.9 ps / +4.9 ps (estimate)
     - S05
   * - total power
     - TT, workload
     - 80.5 mW (estimate)
     - S05
   * - macro power (typical views 40.6 mW, assumed 28.8 mW)
     - TT, workload
     - 69.4 mW (estimate)
     - S05
   * - standard-cell power (clock tree 2.79, registers 4.87, logic 3.38 mW)
     - TT, workload
     - 11.05 mW
     - S05
   * - leakage (macro views 1.55 mW)
     - TT
     - 1.61 mW (estimate)
     - S05
   * - static IR drop, VDD / VSS (worst at a ``core_clk`` leaf buffer /
       at ``u_eb_ram2``)
     - TT, workload
     - 0.83% (5.8 mV) / 0.82% (5.7 mV) (estimate)
     - S05
   * - synthesized cells
     -
     - 36,995
     - S05
   * - clock-gated flip-flops
     -
     - 6,315 of 8,702 (72.6%), by 161 gates
     - B16
   * - scan chain lengths, chains 0 to 3 / 4 / 5 to 15
     -
     - 192 / 291 / 690 to 702 flip-flops
     - B16
   * - south pins, pitch and centres
     -
     - 0.576 um, x = 3.900 to 233.724 um
     - B16
   * - south pin groups, lanes 0 to 3 and output (x, um)
     -
     - 3.900 to 41.916, 42.492 to 80.508, 81.084 to 119.100, 119.676 to
       157.692, 158.268 to 233.724
     - B16
   * - north pins, pitch and centres
     -
     - 1.200 um, x = 3.612 to 234.012 um
     - B16
   * - north pins ``ctl_clk``, ``core_clk``, ``out_ready`` (x, um)
     -
     - 130.812, 139.212, 234.012
     - B16
   * - M7 supply straps
     -
     - 22 for each net, 0.544 um wide, y = 2.151 to 146.349 um
     - B16
   * - M7 strap centres, VSS / VDD (x, um, k = 0 to 21)
     -
     - 4.16 + 10.8 k / 5.12 + 10.8 k
     - B16

The timing tables of S05 give the worst path of each endpoint only. At the
carrier read registers that path now starts at the bank select register, so
the slack of the bank read data paths themselves was not recomputed. It is
at least the figure above, and it stays an estimate.

The pins and the M7 straps of B16 are those of the earlier layout B15 in
position, order and shape, although the south band is 4 um taller and the
cluster of lane 3 now abuts that of lane 2.


8 Hand-off views
================

The block is delivered as the views below. ``make handoff``
(``flow/handoff.mk``) builds them from the routed database of the final
layout into ``build/handoff``. The text views are committed in ``handoff/``
and equal the built ones. The GDS, the netlists and the SPEF are built but
not committed, and ``handoff/MANIFEST.txt`` gives the size and SHA-256 of
every view. The header of each view names the layout it was built from, flow
run B16, with the SHA-256 of its database and extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - View
     - Content
     - File
   * - LEF
     - abstract with the outline, signal pins on M5 at the south and north
       edges, the M7 supply straps as VDD and VSS pins, and obstructions over
       the whole outline on the layers that the block uses (M1 to M7)
     - ``handoff/leery_cata.lef``
   * - Liberty
     - timing model of the block for each mode (``func``, ``scan``) at SS,
       FF and TT, one corner in each file, written without port driving
       cells. The header states the macro power assumptions and the block's
       power from S05.
     - ``handoff/leery_cata_<mode>_<corner>.lib``
   * - SDC
     - self-contained constraints for each mode and corner, in which the
       mean-arrival reference of each port delay is written into the delay
       as a number counted from the clock edge at the port
     - ``handoff/leery_cata_<mode>_<corner>.sdc``
   * - bus report
     - launch-to-first-stage delay and bit-to-bit spread of each of the eight
       pointer buses, at SS and FF
     - ``handoff/leery_cata_pointer_buses.txt``
   * - GDS
     - merged layout of the block. The twelve macros are empty cells, because
       the kit has no layout for them.
     - ``leery_cata.gds`` (built only)
   * - netlists
     - Verilog of the final layout with the scan chains stitched, without and
       with the physical cells (fill, tap and decap)
     - ``leery_cata.v``, ``leery_cata_physical.v`` (built only)
   * - SPEF
     - extracted parasitics of the final layout. ASAP7 has one set of
       extraction rules, so one file serves every corner.
     - ``leery_cata.spef`` (built only)

The top adds its own port drivers to the Liberty models, and reads the
macro power assumptions of section 6.2 and the figures of section 7 with
them.

``make handoff-check`` reads the views back and holds them to the layout.
It parses the LEF against the final DEF, places the block from its LEF and
Liberty model in a test top and lands a grid of M8 stripes on its M7 supply
pins. It then compares every port's worst setup and hold slack in the test
top with the flat netlist and SPEF under the hand-off SDC, and the hand-off
SDC with the project's constraints on the flat netlist. Every difference
must lie within 5 ps. That bound is the largest error that a Liberty model
cannot avoid, because a model pin is a lumped capacitance where the flat
port net is distributed (``runs/handoff_views.rst``). The reset ports are
left out of the model comparison, because their only constraint is the
600 ps bound to the synchronizer pins inside the block. The check runs at
SS and FF, so the TT views are not compared.

The check passed on the views of B15, with differences of at most 3.73 ps,
and on the views of B16, with differences of at most 2.08 ps
(``runs/handoff_views.rst``).


9 Open items
============

The three items that the sign-off pending list held for B15 are closed in
B16. The ``core_clk`` chains hold at most 702 flip-flops against the limit
of 720 (review row R20), the 28 reset synchronizer stages are on the chains
of their domains (R21), and global routing ends with no edge over the
adjusted capacity. The following items are open.

* The stopped ``core_clk`` case of section 2.3 (R16) is met by an
  integration rule, not by the RTL. The bench keeps the failing case as a
  known miss.
* The macros have typical-only timing views and assumed power, so the SRAM
  path figures, power and IR drop are estimates. Sign-off counts the macro
  power as the power of the typical views plus the assumptions of
  section 6.2. Power and leakage are known at the typical corner only.
* The GDS holds no layout for the macros, and the sign-off DRC and LVS took
  them as their LEF pins. The modem's merge must supply their layout.
* The specification holds the block to 3% static drop from its M7 pins and
  does not share the modem's budget between the block and the top grid.
* The core clock report judges skew over register and macro clock pins. With
  the clock-gate pins counted the spread is 165.0 ps, far over the 80 ps
  limit, and the specification does not say whether they count.
* The clock tree and pointer bus reports read the flow's extraction, not the
  sign-off parasitics.
* Scan capture between the lane clocks and ``core_clk`` is not checked for
  hold (section 3.4), and capture is not simulated.
* The Liberty models carry the delays of the flow's timer, which wrote
  them. On the views of B15, with sign-off's timer on both sides, the
  models were pessimistic by up to 17.4 ps (hold at ``ref_time[0]``, SS) and
  9.5 ps (setup at ``out_ready``) on ``out_ready``, ``ref_sym`` and
  ``ref_time``, because the two timers differ on those flat paths. A top
  timed by sign-off's timer with these models sees that much less slack on
  those inputs than flat timing gives. This was not measured again on B16.
* The views of B16 passed ``make handoff-check`` within 2.1 ps
  (``runs/handoff_views.rst``). No view has been read by a top-level flow,
  and no top has been routed over the M7 supply pins or checked for DRC.


10 Release 2.0
==============

Release 2.0 is the function of release 1.1 in a smaller outline, for the
modem's next floorplan. Ports, pin order, clocks, modes, constraints and the
integration rules of sections 2 to 6 are those of release 1.1. The
differences for the top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Release 2.0
   * - die
     - 237.6 x 148.5 um (35,284 um2)
     - 211.25 x 132.03 um (27,891 um2)
   * - core
     - 233.28 x 144.18 um
     - 206.93 x 127.71 um
   * - south pins
     - 400 at 0.576 um, x = 3.900 to 233.724 um
     - 400 at 0.480 um, x = 9.852 to 201.372 um
   * - north pins
     - 193 at 1.200 um, x = 3.612 to 234.012 um
     - 193 at 1.056 um, x = 4.236 to 206.988 um
   * - views
     - ``handoff_eco1/``
     - ``handoff_compact/``
   * - layout run
     - E30 (ECO 3 on E7, ECO 2 on E2, ECO 1 on B16)
     - E33 (ECO 3 on E8, ECO 2 on C43, which is laid out afresh)
   * - scan-mode models
     - ``scan_en`` held at 1
     - ``scan_en`` left free, with its checks; the top holds it

The pin order of sections 5.2 and 5.3 and the orientation rule of section
5.1 hold unchanged. The supply pins are M7 straps at the pitch of section
6.1 over the smaller core. ``out_ready`` stays at the east end of the north
edge. Inside the block, the elastic buffers of lanes 1 to 3 are mirrored
and all four stand on the core's south edge, and the M6 straps are 0.160 um
wide (specification section 16.4); the top sees only the M7 straps.

The figures of release 2.0 are those of flow run E33 and sign-off run S68
(``runs/excerpts/compact``): setup +23.6 ps at SS and hold +4.4 ps at FF
over both modes, core clock skew 66.4 ps and insertion 291.4 ps at SS,
pointer buses at most 109.2 ps with 36.8 ps of spread, static drop 1.25%,
and 80.77 mW at the typical corner with the macro assumptions of section
6.2. A top that times the block flat keeps its own hold margin on the
block's inputs, as for release 1.1 (+4.7 ps). The whole global route of
E33 leaves two gcell edges one track over, and the detailed route has no
violation.

``make compact-handoff-check`` holds the views of E33 to the flat netlist with
no difference over both modes at SS and FF (the bound is 5 ps). The scan-mode
models of release 2.0 leave ``scan_en`` free, because the model writer gave one
port's hold check 6.2 ps over the flat netlist's while the port was held at 1;
a top that reads them holds ``scan_en`` at 1 for shift, as the scan constraints
do. The checks that the models carry on ``scan_en`` itself were not compared
with the flat netlist. The hand-off constraints of release 2.0 are made in
sign-off's timer (``doc/release_2.0.rst``, section 5).


11 Release 3.0
==============

Release 3.0 is the function of release 1.1 on a 1,228.8 MHz core clock, for
the modem tier whose baseband PLL runs at that frequency (Leery-CATA block
specification, section 17). Ports, pin order, registers, modes, the outline
of release 1.1 and the integration rules of sections 2 to 6 stay as they
are. The clocks, the time that each port budget leaves inside the block, the
figures counted in core cycles and the macro powers change, and the figures
below replace those of the earlier sections for this release.

11.1 Clocks
-----------

The clocks of the two grades are listed below. Setup uncertainties (25, 50
and 100 ps) and the hold uncertainty (8 ps) are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Release 1.1
     - Release 3.0
   * - ``core_clk``
     - 1,125 MHz (888.9 ps)
     - 1,228.8 MHz (813.8 ps)
   * - ``ctl_clk``
     - 562.5 MHz (1,777.8 ps)
     - 614.4 MHz (1,627.6 ps)
   * - ``rx_clk0`` to ``rx_clk3``
     - 245.76 MHz, +-200 ppm (4,068 ps)
     - the same
   * - all six in scan shift
     - 100 MHz
     - the same

``ctl_clk`` is still made outside the block by dividing ``core_clk`` by two,
with its rising edges aligned to those of ``core_clk``, and the two stop and
restart together. The constraints use 813.8 and 1,627.6 ps, a few
femtoseconds short of the exact periods, because the grade's sign-off limits
give the periods as 0.8138 and 1.6276 ns. The jitter of each clock at the
pins must stay within its setup uncertainty, which is now a larger share of
the period. Any skew that the top leaves between ``core_clk`` and ``ctl_clk``
counts against the paths between the two domains, which now have one core
period of 813.8 ps.

11.2 Port budgets
-----------------

The budgets of section 3.1 are the neighbours' own delays and stay as they
are in picoseconds, so the top keeps to the same figures at this grade. What
they leave inside the block shrinks with the periods, as listed below. Each
figure is the period less the budget and the setup uncertainty, counted from
the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Budget (ps)
     - Inside, release 1.1 (ps)
     - Inside, release 3.0 (ps)
   * - FFT ready, ``out_ready``
     - input 490
     - 374
     - 299
   * - reference timer and error reports
     - input 445
     - 419
     - 344
   * - output, ``out_*``
     - output 400
     - 464
     - 389
   * - AXI4-Lite, ``s_axi_*``
     - input and output 980
     - 748
     - 598
   * - lane N
     - input 1,600 / 200 against the lane clock at the pin
     - unchanged
     - unchanged
   * - resets
     - asynchronous, 600 inside the block to the first stages
     - unchanged
     - unchanged

11.3 Resets, latency and backpressure
-------------------------------------

The figures that the top sees in core cycles or in time are listed below.
The reset minimums are times and stay as they are, the latency and the
backpressure rule are counted in core cycles and stay as they are, and each
is given in both units at both grades.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.1
     - Release 3.0
   * - ``rst_core_n`` and ``rst_rxN_n`` minimum low time
     - 70 ns (78.7 core cycles, 17.2 lane cycles)
     - 70 ns (86.0 core cycles, 17.2 lane cycles)
   * - ``rst_ctl_n`` minimum low time
     - 17.8 ns (10.0 ctl cycles)
     - 17.8 ns (10.9 ctl cycles)
   * - first core transfer after ``rst_core_n`` rises
     - 12th or 13th core edge
     - 12th or 13th core edge
   * - buffer reopen after both ports of a lane are high
     - within 12 lane cycles (48.8 ns)
     - within 12 lane cycles (48.8 ns)
   * - grant to pin while ``out_ready`` stays high
     - at most 9 core cycles (8.0 ns)
     - at most 9 core cycles (7.3 ns)
   * - grant to pin with an empty output FIFO
     - 7 core cycles (6.2 ns)
     - 7 core cycles (5.7 ns)
   * - delivered instants per 10,000 core cycles, nominal lanes
     - about 4,369
     - 4,000
   * - longest time ``out_ready`` stays low
     - 1,000 core cycles (889 ns)
     - 1,000 core cycles (813.8 ns)
   * - high time after a low time of L cycles
     - at least L (the backlog drains in 0.78 L)
     - at least L (the backlog drains in 0.67 L)
   * - long-run share of cycles with ``out_ready`` low
     - at most 50%
     - at most 50%

An FFT that keeps release 1.1's rule in cycles of its own clock keeps the
rule of release 3.0. The 110 instants of headroom at the delay cap fill in
about 1,100 core cycles at this grade, so the rule leaves more margin than in
release 1.1. The modem's timing unit places FFT windows on the bound of 9
core cycles, which is 7.3 ns at this grade.

11.4 Macro power
----------------

For power and IR analysis of release 3.0 each 256x128 bank is taken at
3.3 mW and each 64x64 elastic buffer at 1.32 mW, 31.68 mW for the twelve
macros, in place of the 3.0 mW, 1.2 mW and 28.8 mW of section 6.2. The
figures of section 6.2 are scaled with the core clock, by 1,228.8 / 1,125,
and rounded up, because the banks and the buffers' read ports are clocked by
``core_clk`` in every cycle. The whole buffer figure is scaled although its
write port stays on the lane clock, so both figures are on the safe side.
The sign-off run adds them to the power of the macros' typical views as
before, and power and IR drop stay estimates.

11.5 Views
----------

The views of release 3.0 are built from the routed database of the 3.0
layout by ``make fast-handoff`` into ``build/handoff_fast``. The text views
are committed in ``handoff_fast/`` and equal the built ones, with the same
file names as the views of the other releases. The GDS, the netlists and the
SPEF are built but not committed, and ``handoff_fast/MANIFEST.txt`` gives the
size and SHA-256 of every view. The Liberty headers state the macro powers
of section 11.4. The committed views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File in ``handoff_fast/``
   * - LEF abstract
     - ``leery_cata.lef``
   * - Liberty, ``func`` and ``scan`` at SS, FF and TT
     - ``leery_cata_func_SS.lib`` to ``leery_cata_scan_TT.lib``, named
       ``leery_cata_<mode>_<corner>.lib``
   * - self-contained constraints for each mode and corner
     - ``leery_cata_<mode>_<corner>.sdc``
   * - pointer-bus delay and spread at SS and FF
     - ``leery_cata_pointer_buses.txt``
   * - manifest
     - ``MANIFEST.txt``

The models and constraints of release 3.0 carry the periods of section 11.1
and must not be mixed with those of the other releases, which carry
888.9 and 1,777.8 ps.

The views come from flow run F14 in release 1.0's outline, with release 1.0's
pin positions and supply grid (sections 5 and 6) and a south band 1 um
taller inside the block, and their headers name the grade's clocks. The
abstract check of the views compares them with the flat netlist over both
modes and corners, against a bound of 5 ps
(``runs/excerpts/fast/handoff_check.txt``). The views were built with the
power of sign-off run S69 and rebuilt unchanged by the clean run S71 at
commit ``5786e4e``, whose sign-off of release 3.0 passed, as did its release
bars (S74). The block's own
figures of the layout are in the release 3.0 document, section 3.
