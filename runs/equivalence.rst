..
   ==========================================================================
   equivalence.rst
   Equivalence of the synthesized and placed netlists
   ==========================================================================

========================
Equivalence with the RTL
========================

1 Runs
======

The synthesized netlist (``make eq-synth``) and the placed netlist of the
flow (``make eq-placed``) were proved against the RTL at ``DEROT_LANES`` = 4.
Both jobs list all six clocks, so glitches and clock-domain crossings are not
judged by this check, and the macros are compared at their pins. The placed
netlist carries the scan flip-flops with their scan inputs still tied low; it
is compared with ``scan_en`` held at 0 and without ``scan_out``. The log lines
behind this record are kept with the tools
(``tools/equivalence_excerpt.txt``).

The runs are listed below in order.

===  ======================================  ================  ==========
No.  Netlist and sources                     Result            Time
===  ======================================  ================  ==========
1    synthesized, RTL edited after it        differ at         1.7 min
                                             ``s_axi_rvalid``
2    synthesized, same RTL                   equivalent        0.6 min
3    placed, ``scan_out`` removed as port    not read          0 min
4    placed, RTL edited during the run       no answer         13 min
5    placed, from a copy of the tree         equivalent        1.1 min
===  ======================================  ================  ==========

2 Causes and fixes
==================

**Run 1.** The difference was in the AXI read handshake: the netlist had no
``ar_full`` register. The RTL of ``axil_regs`` had been changed 11 s after
the netlist was written, so the netlist was older than the reference. Run 1
was started by hand on that netlist; the make targets rebuild the netlist
whenever ``rtl/files.f`` or a file in it is newer, and run 2 on the same
sources passed.

**Run 3.** The scan outputs are tied low until the chains are stitched, and
the tie cells still drove ``scan_out`` once the port was removed, so the copy
of the netlist could not be read. The copy now keeps ``scan_out`` as an
internal wire with its drivers, and only the port is removed.

**Run 4.** The RTL was edited again while the flow placed the design, so the
reference was newer than the netlist, and no relation between the registers
was found within the budget (1,800 s, stopped at 780 s with 516 registers
undecided). Such an end is a failure, never a pass. Run 5 repeated it on a
copy of the tree, as CI runs on a fresh checkout.

3 Not checked
=============

Glitches on clocks and resets, crossings and power-up behaviour are outside
these proofs (the reference may power up in any state). The scan path itself
(``scan_en`` = 1) is not compared. The 4,762 tap cells of the placed netlist
have no function and are left out by the check. The two-lane netlist was not
proved.
