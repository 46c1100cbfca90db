..
   =============================================================================
   handoff_views.rst
   Hand-off views of flow runs B15 and B16 and the check of the abstracts
   =============================================================================

=========================================
Hand-off views and the abstract check
=========================================

1 Views
=======

``make handoff`` (``flow/handoff.mk``) built every hand-off view of
leery_cata from the routed database of flow run B15: ``6_final.odb``
(sha256 ``cfcc3e96...``) with its extraction ``6_final.spef``
(``d73f820b...``), the layout whose DEF (``ccabbe4d...``) sign-off run S03
passed. Each view is written in a flow session of its own with one
corner's libraries loaded (``scripts/handoff_views.tcl``), then given its
header by ``scripts/handoff_package.py``. The runs named in this record are
listed below.

======  ===================================================================
Run     What it did
======  ===================================================================
H01     ``make handoff`` on B15: 13 flow sessions, the bus report and the
        package step, about 4 minutes on 4 threads
A01     ``make handoff-check`` on the views of H01, 9 minutes
A02     A01 again with sign-off's timer in every session, function mode,
        6 minutes
A03     ``tests/check_abstract_bad.sh`` on the views of H01, 6 minutes
======  ===================================================================

The views are listed below. The text views are committed in ``handoff/``
and equal the built ones, and ``handoff/MANIFEST.txt`` gives the size and
SHA-256 of every view. A second build from the same database was identical
byte for byte.

================================  ============  ==========  =====================================
File                              Size (bytes)  Committed   Content
================================  ============  ==========  =====================================
``leery_cata.gds``                68,393,896    no          merged GDS of the flow (the SRAM
                                                            macros are empty cells)
``leery_cata.v``                  6,361,303     no          final netlist, no fill, tap or decap
``leery_cata_physical.v``         9,715,266     no          with 4,769 taps, 28,604 fillers and
                                                            46,881 decaps
``leery_cata.spef``               66,603,565    no          extraction, one set of rules for
                                                            every corner
``leery_cata.lef``                94,653        yes         abstract
``leery_cata_MODE_CORNER.sdc``    194 to 202 k  yes         func and scan at SS, FF and TT
``leery_cata_MODE_CORNER.lib``    1.51 to 1.56  yes         timing models, func and scan at SS,
                                  M                         FF and TT
``leery_cata_pointer_buses.txt``  3,125         yes         pointer bus delay and spread
``MANIFEST.txt``                  2,948         yes         sizes and SHA-256
================================  ============  ==========  =====================================

The physical-only cells are found by query as the masters without a signal
pin. The netlist without them equals the flow's own ``6_final.v`` but for
the stamp line that the tool writes.

2 Constraints
=============

The project's constraints give the core, AXI and scan port budgets against
the mean clock arrival through a reference register (``-reference_pin``),
which the sign-off helper picks afresh on each layout. The hand-off SDC
writes each of these delays as a number counted from the clock edge at the
port. A ``-max`` delay is moved by the late arrival at the reference
register and a ``-min`` delay by the early one, added for inputs and taken
off for outputs, because that is how sign-off's timer reads the reference
pin. The flow's own timer takes the opposite edge for outputs, which would
have cost every output path the register's early-to-late gap (34.4 ps on
core_clk at SS). Each file's header lists the reference registers, their
arrivals and every resolved delay, and names the reason for each exception.

The reference arrivals of core_clk are given below (H01).

======  ===================================  ==========  =========
Corner  Reference register                   Early (ps)  Late (ps)
======  ===================================  ==========  =========
SS      ``u_derotator.q_cos_low[1][15]``     238.57      272.98
TT      ``u_derotator.i_cos_high[1][21]``    174.57      199.78
FF      ``u_derotator.sum_q[0][19]``         138.68      159.17
======  ===================================  ==========  =========

So ``out_ready`` (490 ps) is written as 762.98 ps at SS, and the output
budget of 400 ps as 127.02 ps. The package step fails when a written
exception matches no reason in its table, or a reason matches nothing.

3 Timing models
===============

Each model is written by ``write_timing_model`` from the hand-off SDC of
its mode and corner less its ``set_driving_cell`` lines. A model written
with the driving cells was identical to the one written without them in
this flow, so the clock-driver error of about 25 ps that the command is
known to make with them did not arise. The views are written without them
all the same.

The header of each model states the macro power assumptions (3.0 mW for
each of the 8 banks, 1.2 mW for each of the 4 elastic buffers, 28.8 mW in
all) beside the block's power from S03 (workload run, func, TT): 82.74 mW
in total, 1.61 mW of leakage, and 69.41 mW in the macros as sign-off counts
them. The macros have typical-only views, so these figures are estimates.

4 Check of the abstracts
========================

``make handoff-check`` (``scripts/check_abstract.py`` and
``scripts/check_abstract.tcl``) reads the views back and holds them to the
layout.

* The LEF is parsed against the final DEF: the outline, every pin's shapes
  and direction, each signal pin's centre on a track of its layer in the
  layer's preferred direction, VDD and VSS as supply pins on M7 only, an
  obstruction on each of M1 to M7 and none on M8 or M9.
* A test top instantiates the block under its own port names, the LEF is
  read with the Liberty model and the block is placed in a die 10 um
  larger on each side. The hand-off SDC is read less the statements that
  name pins or library cells inside the block (7 in func, 5 in scan). A
  grid of M8 stripes must then land vias on the block's M7 supply pins.
* Every port's worst setup and hold slack in the test top is compared with
  the flat netlist and SPEF under the hand-off SDC, both in the flow's
  timer, which wrote the model.
* The hand-off SDC is compared with the project's SDC on the flat netlist
  in sign-off's timer, so that the resolved delays reproduce the reference
  pins as sign-off reads them.

Every difference must lie within 5 ps. The bound follows from the largest
effect that a Liberty model cannot carry. A model pin is a lumped
capacitance, while the flat port net is distributed. The clock driver of
``rx_clk1`` (BUFx4) takes 22.99 ps into the flat port net and 27.29 ps into
the model's 13.82 fF pin, so the model's clock is 4.3 ps late, and table
interpolation adds under 1 ps. The faults that matter lie far beyond it: a
model of the wrong corner or mode differs by 225 ps or more, a clock driver
counted into the model by 23 to 25 ps, and the opposite edge at a
reference pin by 34 ps.

The figures of A01 are given below, each the largest difference in ps,
model less flat and hand-off SDC less the project's.

=====  ======  ========  =====  ================  =====  ================  =====  ==================
Mode   Corner  Compared  Setup  at port           Hold   at port           SDC    at port
=====  ======  ========  =====  ================  =====  ================  =====  ==================
func   SS      1,124     -3.73  scan_out[1]       -3.22  lane1_data[6]     -1.22  scan_out[10]
func   FF      1,124     -3.66  scan_out[1]       -3.17  lane1_data[0]     +0.06  err_carrier[0]
scan   SS      1,124     -3.73  scan_out[1]       -3.22  lane1_data[6]     +1.56  err_freq[0]
scan   FF      1,124     -3.66  scan_out[1]       -3.18  lane1_data[55]    -0.68  rst_ctl_n
=====  ======  ========  =====  ================  =====  ================  =====  ==================

The LEF check passed: 237.6 by 148.5 um, 593 signal pins on tracks, VDD and
VSS on M7, obstructions on M1 to M7. The M8 test grid landed 308 vias on
VDD and 286 on VSS. The six reset ports are left out of the model
comparison, because their only constraint is the 600 ps bound to the
synchronizer pins inside the block, a path exception that the model cannot
hold. A01 ended in ``ABSTRACT CHECK PASS``.

5 Broken views
==============

``tests/check_abstract_bad.sh`` breaks one view in a copy each time and
runs the check at func SS, which must end in ``ABSTRACT CHECK FAIL``. All
three cases failed as expected in A03.

============  ====================================  =========================================
Case          Broken view                           Check's output
============  ====================================  =========================================
corner        FF model in place of the SS one       1,012 differences, up to +346.57 ps
                                                    (``s_axi_awready`` setup)
mode          scan model in place of the func one   4 differences, up to +225.26 ps
                                                    (``s_axi_wready`` setup)
pin           ``out_data[5]`` moved by 24 nm        ``centre 230.868 um is on no M5 track``
============  ====================================  =========================================

6 Views of flow run B16
=======================

The views were built again for the final layout, flow run B16. H02 was
``make handoff`` on B16 after sign-off run S05, whose power figures the
Liberty headers quote through the committed excerpt
``runs/excerpts/signoff_power.json`` (``scripts/signoff_excerpt.py``), and
its text views were committed. The clean rebuild S06 built them again
before its sign-off run, whose ``rebuilt`` check found all 14 equal to the
committed ones. A04 was ``make handoff-check`` on the views of S06's build.

.. code-block:: text

   mode  corner   compared   setup  at port              hold  at port               SDC  at port
   func  SS           1124   -2.08  scan_out[1]         +1.66  scan_in[2]          -0.20  out_data[17]
   func  FF           1124   -1.87  scan_in[2]          +1.80  scan_in[2]          +0.27  out_data[117]
   scan  SS           1124   -2.08  scan_out[1]         +1.66  scan_in[2]          +2.90  err_freq[4]
   scan  FF           1124   -1.87  scan_in[2]          +1.80  scan_in[2]          +2.67  err_carrier[1]
   ABSTRACT CHECK PASS: 0 difference(s) over 2 mode(s) and 2 corner(s)

The abstract has the same outline, 593 signal pins on their tracks and M7
supply pins as B15's. The broken-view test of section 5 and the comparison
in sign-off's timer (A02) were not run again on B16.

7 Open items
============

The models carry the flow timer's delays. In A02, on B15 with sign-off's
timer on both sides, the models were pessimistic by up to 17.36 ps (hold at
``ref_time[0]``, SS) and 9.49 ps (setup at ``out_ready``) on 15 port checks
at SS and 10 at FF, all on ``out_ready``, ``ref_sym`` and ``ref_time``, and
never optimistic by more than 3 ps. The two timers differ on those flat
paths themselves (``out_ready`` setup slack 28.67 ps in the flow's timer,
38.84 ps in sign-off's), so a top timed by sign-off's timer with these
models sees that much less slack than flat timing would give.

The TT models and constraints were written but not compared. Only the grid
generator was tried on the M7 supply pins through the M7 obstruction; no top
was routed or checked for DRC.
