..
   =============================================================================
   signoff_01_first_whole.rst
   First whole sign-off run on a routed layout
   =============================================================================

===================================
Sign-off S01: first whole run
===================================

1 Run
=====

The whole sign-off command ran on the routed layout of 00:16 (flow run of
the back-end series, synthesis netlist of 23:15 with 37,707 cells), in both
modes at SS, TT and FF, with six cores. It took 28 minutes and ended in
SIGNOFF FAIL with 24 checks passed. The report's lines are kept in
``runs/excerpts/signoff_01.txt``.

The main figures were these:

===========================  ===================  =================
Figure                       Value                Limit
===========================  ===================  =================
Setup slack, func, SS        +30.8 ps             at least 0
Hold slack, func, FF         +10.3 ps             at least 0
Setup slack, scan, SS        -256.0 ps            at least 0
Router violations            0                    0
DRC (rules stock blocks      0                    0
keep)
Static IR drop               0.93% (6.5 mV)       3%
Power, workload              82.7 mW (macros      none
                             69.4 mW)
Coverage, lines / branches   99.8% / 99.8%        90% / 90%
Mutants, all / control       100% / 95%           85% / 70%
Die                          237.6 x 148.5 um     1.6:1 from 53%
===========================  ===================  =================

2 Failures and their causes
===========================

The failing checks and what caused each are listed below.

``slack``, scan mode only::

   fail output_setup/scan/SS: -0.25596 ns (at least 0), rst_ctl_n to s_axi_awready

In test mode a reset port drives its domain directly, so ``rst_ctl_n``
reached the AXI ready outputs through logic alone, port to port within one
10 ns shift cycle whose input and output budgets are 5 ns each. The reset
ports are held inactive while chains shift, and the scan-mode constraints
now say so by case analysis.

``gatesim``, every run from the random start of seed 3 and from all ones::

   ERROR 0.444 ns [axi] carrier 0 restarted with no pending instant

The bench scored an output at the first core edge, before any reset had
acted. It now judges outputs only once a core reset has been held past its
flush tail.

``crossings``::

   fail reset/rst_core_n: rst_ctl_n reaches u_axil_regs.u_request_gate.u_icg.ENA

The netlist came from the RTL before the reset bypass was kept as its own
gate; with a plain multiplexer the reset port stays structurally live in
functional mode. The RTL change was already made and needs a new synthesis.

``structure``: two pending rows for the scan ports had nothing left under
them once the chains were stitched, and were removed. ``record``: no
``runs/signoff.csv`` existed yet; the next whole run writes it.

3 Not checked
=============

The run used the layout flow's state of 00:16 while that flow was still
being changed. The project's own clock report gave 81 ps of core_clk skew
over register and macro clock pins at SS on a layout of that series
(``runs/checks_clock_report.rst``), 1 ps over the limit.
