..
   =============================================================================
   interface.rst
   Leery-CATA ports, registers and ordering rules
   =============================================================================

=================================
Leery-CATA ports and registers
=================================

1 Overview
==========

Leery-CATA takes four lanes of 64-bit words from the link PHY, each on its own
recovered clock, and delivers aligned, derotated 128-bit instants to the FFT on
``core_clk``. Software sets loop gains, delays and enables and reads status
through a 32-bit AXI4-Lite slave on ``ctl_clk``. Clocks, resets and the
arithmetic behind the outputs are given in the block specification
(Leery-CATA block specification, sections 2 and 4). This document states what
is seen at the ports and in the registers, including the outcome wherever two
requests meet on one address or resource.

Budgets below are the specification's port budgets. Lane inputs are budgeted
against their lane clock at the pins, because the PHY forwards that clock with
the data. Every other budget counts from the mean clock arrival at the
registers. Inputs are driven by BUFx2_ASAP7_75t_R (clocks by BUFx4_ASAP7_75t_R)
and outputs carry 4 fF.


2 Ports
=======

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below. The minimum reset lengths and the
reset latencies are given in the block specification (Leery-CATA block
specification, sections 2.2 and 2.4).

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 22 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 1,125 MHz core clock (1,228.8 MHz in release 3.0), 100 MHz in scan
       shift
   * - ``ctl_clk``
     - in
     - 1
     -
     -
     - 562.5 MHz (614.4 MHz in release 3.0), ``core_clk`` divided by two
       outside the block, edge-aligned
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     -
     - 245.76 MHz +-200 ppm recovered lane clocks, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - 0.6 ns to the first stage
     - active-low core reset
   * - ``rst_ctl_n``
     - in
     - 1
     - async
     - 0.6 ns to the first stage
     - active-low register block reset
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - 1
     - async
     - 0.6 ns to the first stage
     - active-low lane reset

2.2 Lane inputs
---------------

The lane inputs are listed below, for N = 0 to 3. There is no ready: a word
that cannot be written is discarded as stated in section 4.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 22 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``laneN_data``
     - in
     - 64
     - rx_clkN
     - valid 0.2 to 1.6 ns after the lane clock edge at the pins
     - two antennas, antenna a at [32a+31:32a], I low, Q high; word 0 holds
       antennas 0 and 1, word 1 antennas 2 and 3
   * - ``laneN_valid``
     - in
     - 1
     - rx_clkN
     - as above
     - word present; 1 in every cycle at full rate
   * - ``laneN_marker``
     - in
     - 1
     - rx_clkN
     - as above
     - 1 on word 0 of the first instant of a symbol; markers at least 512
       instants apart

2.3 Output and FFT ready
------------------------

The output ports follow stream valid/ready rules and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 22 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``out_data``
     - out
     - 128
     - core
     - 400 ps output delay
     - derotated instant, antenna a at [32a+31:32a], I low, Q high
   * - ``out_valid``
     - out
     - 1
     - core
     - 400 ps output delay
     - instant present; 0 in core reset
   * - ``out_carrier``
     - out
     - 2
     - core
     - 400 ps output delay
     - carrier number of the instant
   * - ``out_marker``
     - out
     - 1
     - core
     - 400 ps output delay
     - 1 on the first instant of a symbol
   * - ``out_ready``
     - in
     - 1
     - core
     - 490 ps input delay
     - FFT takes the instant when ``out_valid`` and ``out_ready`` are both 1

While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_data``,
``out_carrier`` and ``out_marker`` hold. The grant-to-pin latency and the
limits on ``out_ready`` low time, within which no instant is lost, are given
in the block specification (Leery-CATA block specification, sections 7.2 and
7.3).

2.4 Reference timer and error reports
-------------------------------------

The reference timer and error report ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 22 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``ref_time``
     - in
     - 24
     - core
     - 445 ps input delay
     - reference frame timer, unsigned, units of 1/16 instant, wraps
   * - ``ref_sym``
     - in
     - 1
     - core
     - 445 ps input delay
     - one-cycle pulse at each reference symbol start
   * - ``err_valid``
     - in
     - 1
     - core
     - 445 ps input delay
     - one frequency error report in this cycle
   * - ``err_carrier``
     - in
     - 2
     - core
     - 445 ps input delay
     - carrier of the report
   * - ``err_freq``
     - in
     - 16
     - core
     - 445 ps input delay
     - signed frequency error

2.5 AXI4-Lite slave
-------------------

The AXI4-Lite ports are listed below. Every one is timed on ``ctl_clk`` with
980 ps of input or output delay. There are no protection ports, and the
address is a 12-bit byte address of which bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axi_awaddr``
     - in
     - 12
     - write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes, honoured per byte
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake

2.6 Scan
--------

The scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 22 44

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``test_mode``
     - in
     - 1
     - 0.2 ns (func), 5 ns (scan)
     - 1 in scan mode; reset ports then drive their domains directly
   * - ``scan_en``
     - in
     - 1
     - 0.2 ns (func), 5 ns (scan)
     - shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - 0.2 ns (func), 5 ns (scan)
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - 0.2 ns (func), 5 ns (scan)
     - chain outputs, 0 until the chains are stitched

In scan mode every port carries 5 ns of input or output delay against the
100 MHz shift clocks.


3 Registers
===========

3.1 Map
-------

The register map is listed below. Every register is 32 bits and word aligned.
Reserved bits read 0 and ignore writes. An address not listed reads 0, ignores
writes and answers OKAY.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - loop and carrier enables
   * - 0x008
     - ``STATUS``
     - W1C
     - sticky error bits
   * - 0x00C
     - ``STATE``
     - RO
     - buffer, reference and loop state
   * - 0x010
     - ``TL_KP``
     - RW
     - timing loop proportional gain
   * - 0x014
     - ``TL_KI``
     - RW
     - timing loop integral gain
   * - 0x018
     - ``FL_KF``
     - RW
     - frequency loop gain
   * - 0x020 + 4c
     - ``DELAY_c``
     - RW
     - manual delay of carrier c
   * - 0x030 + 4c
     - ``DELAY_APP_c``
     - RO
     - applied delay of carrier c
   * - 0x040 + 4c
     - ``ARRIVAL_c``
     - RO
     - arrival estimate of carrier c
   * - 0x050 + 4c
     - ``FREQ_c``
     - RW
     - frequency word of carrier c

Registers marked RW and ``ID`` live in ``axil_regs`` and take their reset
values from ``rst_ctl_n``. ``STATUS``, ``STATE``, ``DELAY_APP_c``,
``ARRIVAL_c`` and the read value of ``FREQ_c`` come from core registers and
take their reset values from ``rst_core_n`` (and for carrier c from
``rst_rxN_n`` where stated). A byte whose strobe is 0 is left unchanged, and
for W1C it clears nothing.

3.2 ID (0x000)
--------------

The ID register holds one field.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 16 38

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ``ID``
     - RO
     - 0x4C43_0100
     - constant

3.3 CTRL (0x004)
----------------

The control register holds the fields below. Its reset value is 0x0000_00F7.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 16 38

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - ``TL_ENABLE``
     - RW
     - 1
     - timing loops run; at 0 every loop is held cleared
   * - 1
     - ``AUTO_DELAY``
     - RW
     - 1
     - delays from the loops; at 0 from ``DELAY_c``
   * - 2
     - ``FL_ENABLE``
     - RW
     - 1
     - error reports are integrated; at 0 they are ignored and
       :math:`acc_c` holds, though a ``FREQ_c`` write still loads it
   * - 3
     - reserved
     - RO
     - 0
     -
   * - 7:4
     - ``CARRIER_EN``
     - RW
     - 0xF
     - carrier c is written, read and used as a reference only while bit c is
       1; at 0 its delay line is held empty, its instants are dropped without
       ``DL_OVERFLOW`` and ``DELAY_APP_c`` reads 0. Delay-line writes and read
       grants follow the bit from the write's core edge (section 4.1)
   * - 31:8
     - reserved
     - RO
     - 0
     -

3.4 STATUS (0x008)
------------------

The status register holds sticky bits, set by the core and cleared by writing
1. ``rst_core_n`` clears them all. A lane reset ``rst_rxN_n`` clears
``EB_OVERFLOW[N]`` and leaves the other bits.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 16 38

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 3:0
     - ``DL_OVERFLOW[c]``
     - W1C
     - 0
     - an instant of carrier c arrived at a full delay line and was dropped
   * - 7:4
     - ``MARKER_CLOSE[c]``
     - W1C
     - 0
     - a marked instant of carrier c was written while the previous marker was
       still unread; the new marker was not recorded
   * - 11:8
     - ``EB_OVERFLOW[c]``
     - W1C
     - 0
     - lane c dropped an instant at a full elastic buffer, and the report
       reached the core side while open (Leery-CATA block specification,
       section 5.1); set again by each later dropped instant
   * - 31:12
     - reserved
     - RO
     - 0
     -

3.5 STATE (0x00C)
-----------------

The state register shows live core state. Its value after ``rst_core_n`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 16 38

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 3:0
     - ``BUFFER_OPEN[c]``
     - RO
     - 0
     - the core side of elastic buffer c is open
   * - 5:4
     - ``REF_CARRIER``
     - RO
     - 0
     - reference carrier; 0 while ``REF_VALID`` is 0
   * - 6
     - ``REF_VALID``
     - RO
     - 0
     - at least one enabled carrier has a valid timing loop
   * - 7
     - reserved
     - RO
     - 0
     -
   * - 11:8
     - ``LOOP_VALID[c]``
     - RO
     - 0
     - timing loop c has taken its first marker since it was cleared
   * - 31:12
     - reserved
     - RO
     - 0
     -

``REF_CARRIER`` and ``REF_VALID`` follow a change of x (``ARRIVAL_c``),
``LOOP_VALID`` or ``CARRIER_EN`` with the same latency as the delay target
(Leery-CATA block specification, section 4.5).

3.6 Gains (0x010 to 0x018)
--------------------------

The three gain registers share one layout, listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 16 38

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - ``TL_KP``
     - RW
     - 0x2000
     - unsigned proportional gain of every timing loop, scaled by
       :math:`2^{-16}`
   * - 15:0
     - ``TL_KI``
     - RW
     - 0x0200
     - unsigned integral gain of every timing loop, scaled by :math:`2^{-16}`
   * - 15:0
     - ``FL_KF``
     - RW
     - 0x0100
     - unsigned gain of every frequency loop
   * - 31:16
     - reserved
     - RO
     - 0
     -

3.7 Per-carrier registers
-------------------------

The four registers of carrier c (0 to 3) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 10 10 34

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ``DELAY_c``
     - 8:0
     - ``DELAY``
     - RW
     - 0
     - manual target delay in instants; reads back as written, and a value
       above 400 is used as 400
   * - ``DELAY_APP_c``
     - 8:0
     - ``DELAY_APP``
     - RO
     - 0
     - delay applied by the delay line, in instants
   * - ``ARRIVAL_c``
     - 31:0
     - ``ARRIVAL``
     - RO
     - 0
     - loop estimate x of carrier c, signed 28 bits in units of 1/4096
       instant, sign-extended to 32 bits
   * - ``FREQ_c``
     - 31:0
     - ``FREQ``
     - RW
     - 0
     - read: frequency word :math:`fw_c` sign-extended to 32 bits; write:
       loads :math:`acc_c` with {value[23:0], 8'b0}

Bits 31:9 of ``DELAY_c`` and ``DELAY_APP_c`` are reserved. Bits 7:0 of
``DELAY_c`` take byte 0 and bit 8 takes byte 1. A ``FREQ_c`` write loads
:math:`acc_c` only when at least one of strobes 2 to 0 is 1, and the load
value takes its unstrobed bytes from the read value at the ctl edge of the
write. A write with only strobe 3 set loads nothing. ``DELAY_APP_c``,
``ARRIVAL_c`` and ``FREQ_c`` of carrier c also return to 0 when carrier c is
flushed by ``rst_rxN_n``. ``DELAY_APP_c`` also reads 0 while
``CARRIER_EN[c]`` is 0, from the write's core edge of a ``CARRIER_EN`` write
that clears bit c, and ``ARRIVAL_c`` while ``TL_ENABLE`` is 0.


4 Transfers and ordering
========================

4.1 AXI transactions
--------------------

The slave takes one write and one read at a time.

* ``awready`` is 1 when no write address is held, ``bvalid`` is 0 and the
  register block is out of reset. ``wready`` is 1 on the same terms for write
  data. AW and W may come in either order or together. The order is free, and
  the write is performed when both have been taken.
* The register takes the new value at the ctl edge at which ``bvalid`` rises,
  exactly one ctl cycle after the edge that takes the second of AW and W.
  ``bvalid`` holds until ``bready``.
* The read address goes into a holding register. ``arready`` is 1 when no
  read address is held, ``rvalid`` is 0 and the block is out of reset, so it
  is also 0 in the cycle after AR is taken. ``rvalid`` rises exactly one ctl
  cycle after the edge that takes AR, and ``rdata`` is the register value
  just before the ctl edge at which ``rvalid`` rises. ``rdata`` and
  ``rvalid`` hold until ``rready``.
* Address bits 1 and 0 are ignored.
* A register written at a ctl edge is seen by core logic from the next core
  edge, which is called the write's core edge below. ``STATUS`` clears and
  ``FREQ_c`` loads reach the core as pulses one ctl cycle (two core cycles)
  long, and the core acts on the first core edge of each pulse only.

While ``rst_ctl_n`` is low and until the register block runs again, the
ready and valid outputs are 0. A transaction in progress at the reset is
abandoned without a response. A write whose address and data were both taken
before ``rst_ctl_n`` falls is still performed, without a response.

4.2 Requests that meet
----------------------

The outcome of every request pair that can meet on one address or resource is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - AXI read and write of one register in one cycle (``rvalid`` and
       ``bvalid`` rise at the same edge)
     - the read returns the value before the write
   * - AW before W, W before AW, or both together
     - order free; one write is performed when both have been taken, and the
       held channel stops accepting until ``bvalid`` is taken
   * - W1C clear of a ``STATUS`` bit and a hardware set of that bit
     - the clear is applied at exactly one core edge, the write's core edge;
       a set at that same edge wins and the bit stays 1, and a set at any
       later edge sets it again
   * - write to ``TL_KP`` or ``TL_KI`` during a timing loop update
     - the update uses the gains sampled at the second core edge after its
       ``marker_arrival`` pulse rises (Leery-CATA block specification, section
       4.4), so a write whose core edge is that edge or earlier is used, and a
       later one takes effect at the next update
   * - error report for a carrier in reset or flushed
     - ignored; :math:`acc_c` stays 0
   * - ``FREQ_c`` write and an error report for carrier c in one cycle (the
       report sampled at the write's core edge)
     - :math:`acc_c` is loaded at the fourth core edge after the ctl write
       edge, three core edges after the write's core edge. The write wins:
       :math:`acc_c` takes the loaded value and the report is discarded;
       reports sampled at earlier edges are overwritten, and reports sampled
       at later edges add to the loaded value
   * - ``FREQ_c`` write and a read of ``FREQ_c`` soon after it
     - a read whose ``rvalid`` rises at most two ctl edges after the write
       edge (AR taken no later than the cycle after ``bvalid`` rises) returns
       the old word; a later read returns the loaded word and the reports
       added since
   * - ``FREQ_c`` write while the core or carrier c is in reset
     - answered OKAY. The load is dropped if carrier c is flushed at any of
       the three core edges after the write's core edge
   * - bank read and write in one cycle
     - the write is performed and the read is not granted in that cycle; the
       scheduler grants another eligible carrier or none, and the refused read
       stays eligible
   * - delay change at a symbol start
     - while the marked instant is next to be read, its eligibility uses the
       current target and ``DELAY_APP_c`` follows the target; the marked
       instant and the ones after it are read with the target of the cycle in
       which the marked instant is granted. The target follows a ``DELAY_c``
       or ``AUTO_DELAY`` write from the write's core edge and a
       ``CARRIER_EN`` write two core edges later (Leery-CATA block
       specification, section 4.5)
   * - marked instant closer than 512 instants to the previous one, down to
       the next instant
     - the elastic buffer passes it marked like any other instant. If the
       previous marked instant is still in the delay line and is not granted
       in the cycle of the write, the new marker is not recorded (no
       ``out_marker``, no delay change) and ``MARKER_CLOSE[c]`` is set;
       otherwise it is recorded as usual. A timing loop still busy with the
       previous marker ignores its arrival (row "marker arrival while a
       timing loop is busy")
   * - instant arriving at a full delay line (occupancy 512, counted before
       a read granted in the same cycle)
     - the instant is dropped, unread instants are kept, and
       ``DL_OVERFLOW[c]`` is set; a marker on the dropped instant is lost
   * - word arriving at a full elastic buffer (64 words)
     - the word and the rest of its instant are dropped, so pairing stays
       intact, and ``EB_OVERFLOW[c]`` is set if the core side is open, once
       ``core_clk`` runs and for any number of drops; a marker on the dropped
       instant is lost. A marked instant that finds room keeps its marker
       through the buffer after any clock stop (Leery-CATA block
       specification, section 5.3)
   * - instant of a disabled carrier (``CARRIER_EN[c]`` = 0)
     - dropped without ``DL_OVERFLOW``
   * - marker arrival and ``ref_sym`` in one core cycle
     - the measurement uses the new ``ref_sym`` time; a ``ref_sym`` one
       cycle after the ``marker_arrival`` pulse is not used
   * - marker arrival while a timing loop is busy
     - ignored by that loop: up to 20 core cycles after a marker that starts
       an update, 2 after a first marker (Leery-CATA block specification,
       section 4.4)
   * - marker arrival before any ``ref_sym`` since the core reset
     - ignored by the timing loop

4.3 Transfers in the first cycle after a reset
----------------------------------------------

While a domain's reset is low, and until its logic runs again (Leery-CATA
block specification, section 2.2), the following holds:

* an AXI request waits, because every ready is 0;
* error reports and ``ref_sym`` are ignored;
* lane words are discarded. After the buffer has reopened, the lane writes
  from the next word that has ``laneN_marker`` set.

``out_valid`` is 0 until the first instant has passed the read pipeline.
