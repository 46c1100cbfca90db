..
   ==========================================================================
   clock_gating.rst
   Clock gating of the enabled register groups in synthesis
   ==========================================================================

==============
Clock gating
==============

1 Runs
======

The plan gates every register group of eight bits or more that holds its
value on some cycles (the specification, section 8). The RTL has 36 gates in
``clk_gate``, and synthesis was to infer gates for the rest. The design was
synthesized at ``DEROT_LANES`` = 4 with ``tools/synth.tcl``, without inferred
gates (G0, ``gating=0``) and with them (G1, ``gating=1``), and three trials
(T1 to T3) found why groups stayed ungated. G0 is the netlist that the script
gave before this change. The synthesis and equivalence log lines are kept
with the tools (``tools/clock_gating_excerpt.txt``). Every netlist was read
by ``scripts/gating_report.py``, which traces each flip-flop's clock to its
port and finds groups with a hold path (section 5).

The gated share of the flip-flops by clock domain is listed below. The lane
domains have no group of eight bits that holds its value, so they need no
gate.

==========  ==========  ==============  ==============
Domain      Flip-flops  Gated, G0       Gated, G1
==========  ==========  ==============  ==============
core_clk    7,643       5,057 (66.2%)   6,049 (79.1%)
ctl_clk     291         266 (91.4%)     266 (91.4%)
rx_clk0..3  192 each    0               0
total       8,702       5,323 (61.2%)   6,315 (72.6%)
==========  ==========  ==============  ==============

The synthesis figures of the five runs are compared below. Slack is that of
the slow corner (SS). The estimate counts wires, the clock tree and port
buffers; the ideal timing uses ideal clocks and wires by fan-out alone, with
the project's constraints.

=====  ====================================  =====  ======  ==========  ==========  ========  ============
Run    Gating                                Gates  Cells   Area (um2)  Estimated   Ideal     Ungated bits
                                                                        slack (ps)  WNS (ps)  in groups
=====  ====================================  =====  ======  ==========  ==========  ========  ============
G0     none inferred                         36     37,470  17,520.2    +3          -86.2     1,182 (27)
T1     where it pays the whole design        293    36,093  17,425.7    +1          -123.8    612 (18)
T2     every group of 8 bits or more         224    36,094  17,405.1    +5          -79.7     612 (18)
T3     T2, test and reset ports timed        277    36,360  17,420.7    +1          -91.9     196 (5)
G1     T3, none behind an RTL gate           161    37,007  17,492.4    +3          -74.9     196 (5)
=====  ====================================  =====  ======  ==========  ==========  ========  ============

Gates include the 36 of ``clk_gate``. Area includes the 12 macros (11,924.8
um2), so the standard cells of G1 cover 5,567.6 um2 against 5,595.4 in G0.
The last column counts the bits of qualifying groups that have no gate, with
the number of groups. G1 has 125 inferred gates, 463 cells fewer than G0, and
the same estimated slack.

2 Causes and fixes
==================

**The earlier trial figure.** The trial of the first synthesis noted 217
gates over 1,241 bits. These were the bits that it gated. Today's RTL gives
1,465 gated bits with that setting (T1), and the report script still finds
612 bits in 18 groups without a gate.

**Synchronous resets through the test-mode bypass.** Every synchronous reset
leaves its synchronizer as ``test_mode & ~rst_n | ~test_mode & stage``
(``reset_sync``), so the enable of every register with a reset reads
``test_mode`` and a reset port. The flow's constraints cut ``test_mode`` by a
false path and give the reset ports no input delay. Synthesis counts both as
asynchronous inputs and keeps the multiplexer of any enable that reads one,
without counting those bits among the late ones. A small test design showed
it: a 16-bit register with a reset from a plain flip-flop was gated, and the
same register behind the bypass was not, until both ports were timed with no
false path from them. In T1 and T2 only registers without a reset were gated:
none of the 570 enabled flip-flops with a synchronous reset outside
``clk_gate`` got a gate. The synthesis script now, for synthesis alone, drops
the false path from ``test_mode``, gives the reset ports the same 200 ps
input delay on core_clk as ``test_mode``, and bounds their paths through
logic to the AXI ready outputs by one ctl_clk period (1,777.8 ps), since only
scan capture uses those paths. The project's constraints are restored before
the reports, so the report figures above are by the constraints as written.
T3 gated 420 more bits.

**The cost rule.** The earlier setting gated only where the gates paid for
the whole design. The script now asks for a gate on every enabled group of
eight bits or more (T2).

**Gates in series.** In T3, 860 bits behind an RTL gate got a second gate in
series, which deepens their branch of the clock tree. The 143 bits that
synthesis reported late were among them, since G1 reports none. G1 gives no
gate to a register already behind ``clk_gate``. It gates the same 6,315
flip-flops with 116 fewer gates, and its ideal WNS is 17 ps better than T3's.

**Groups left without a gate.** Five groups of the bank scheduler (196 bits)
stay ungated in G1, and ``scripts/gating_exceptions.txt`` lists them.

============================  ====  ================================================
Group                         Bits  Reason
============================  ====  ================================================
u_bank_sched.occupancy        40    synchronous clear reads ``carrier_enable``, a
u_bank_sched.marker_pointer   40    ctl_clk register, and synthesis takes a register
u_bank_sched.delay_applied    36    of another clock as an unknown source
u_bank_sched.write_pointer    40    adds ``write_go`` every cycle, no enable
u_bank_sched.read_pointer     40    adds ``read_go`` every cycle, no enable
============================  ====  ================================================

The first three were found by unit trials of ``bank_sched``. Alone, with
inputs at 100 or 450 ps, all 116 bits were gated. With ``carrier_enable``
driven by a flip-flop on ctl_clk they got no gate, and with the same flip-flop
on core_clk they were gated again. ctl_clk is edge-aligned with core_clk and
timed both ways, so a gate would be safe there, but no synthesis setting
was found that allows it. The pointers are written every cycle as the pointer plus a
one-bit step, so no trial gated them. Each group is four carriers of 9 or 10
bits.

3 Test enable of the inferred gates
===================================

The 125 inferred gates are ``ICGx1_ASAP7_75t_R`` instances named
``clockgate$_1`` to ``clockgate$_125``. Their ``SE`` pins are on one net
driven by a ``TIELOx1_ASAP7_75t_L`` tie cell, both with generated names
(``_40840_`` and ``_68952_`` in G1). The same net also feeds the D pins of
the 14 first reset-synchronizer stages, the D pin of
``u_derotator.product_pass`` and the buffers of the constant outputs, so only
the ``SE`` pins of ``ICG*`` cells may move to ``scan_en``. Scan insertion in
the layout flow (``flow/scan_swap.tcl``) moves each of them alone and
reports the count (125 in flow run B16), and ``flow/scan_check.tcl`` finds
the ``SE`` pin of all 161 gates on the ``scan_en`` tree of B16.

4 Equivalence
=============

The G1 netlist was proved equal to the RTL by the equivalence script of
``tools/`` with the
G1 synthesis folder as ``SYNTH_OUT``, in 37 s. The job lists all six clocks,
so glitches and crossings are not judged, and the macros are compared at
their pins. As a check of the check, the enable pin of ``clockgate$_1`` was
moved to the enable net of another inferred gate. That netlist was found
different at ``out_data[101]`` after 113 s (exit 1).

5 Report script
===============

``scripts/gating_report.py NETLIST`` reads a synthesized netlist or the
flow's ``6_final.v`` with the slow-corner Liberty views. It gives the table of
section 1 and lists each ungated group of eight bits or more whose own output
reaches its D pin through logic, which is how a held value shows in gates.
It fails when such a group is missing from ``scripts/gating_exceptions.txt``,
when an entry matches no such group, and when a line cannot be read or a
clock pin cannot be traced to a port. The report on G1 passes:

.. code-block:: text

   GATING REPORT PASS 6315 of 8702 flip-flops gated (72.6%) by 161 gates, 5 groups listed as exceptions

On G0 it fails with 22 groups not listed, among them
``u_lane_drain0.instant_data`` (128 bits), ``u_nco_sincos.phase`` (96) and
the four ``u_freq_loop*.accumulator`` (32 each):

.. code-block:: text

   GATING REPORT FAIL 22 groups not listed, 0 stale entries, 1182 ungated bits in qualifying groups

``tests/gating_report_bad.sh [NETLIST]`` runs it on a small netlist of
``tests/cases``: an unlisted 8-bit hold register, a stale entry, a clock
through an AND gate and an unparsed line each fail, and the listed register
passes. Given the G0 netlist it also checks that one fails. On the routed
netlist then in the flow's results folder, which has no inferred gates, the
script gives the G0 figures.

6 Layout
========

Flow run B16 placed and routed G1, and sign-off run S05 judged it. The
gating report on its final netlist gives the G1 figures above. The clock
tree power that sign-off gives at the typical corner on the workload run is
compared below with that of S04, the last layout of G0.

=========================  ==========  ==========
Figure                     S04 (G0)    S05 (G1)
=========================  ==========  ==========
clock tree power (mW)      2.90        2.79
sequential power (mW)      6.00        4.87
clock gates                36          161
core_clk skew, SS (ps)     32.4        51.8
=========================  ==========  ==========

Sign-off gives the clock tree power of the whole block only, so it is not
split by clock here. The core_clk skew is that of ``scripts/clock_report.py``
over every register and macro clock pin (S04: the same figure as B15); part
of its rise comes from the macro clocks, which now lead the registers
(``runs/backend_06_closure.rst``).

Groups of fewer than eight bits with an enable are not gated (73 bits in G1),
as the plan allows. The structural test for a held value also marks
registers that load every cycle from logic that reads them, such as the
pointers above, so each listed group was read in the RTL.
