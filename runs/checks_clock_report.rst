..
   ==========================================================================
   checks_clock_report.rst
   Clock skew and insertion over every sink, first results
   ==========================================================================

=======================================
Checks: clock skew and insertion
=======================================

1 Measurement
=============

``scripts/clock_report.py`` (``make -f tools/checks.mk clock-report``)
traces each clock from its port through buffers, inverters, clock gates
and any other cell to its sinks: register clock pins, clock-gate clock
pins and macro clock pins. Each sink's arrival is read with propagated
clocks in one open timer session for each corner, in function mode.
Insertion is the latest late arrival. Skew is the spread of all sinks'
arrivals within one analysis (late or early, whichever is wider), so the
derate between early and late is not counted as skew. The limits of 80 ps
and 350 ps apply to core_clk and to each lane clock at both corners.
ctl_clk is reported without a limit. A clock with no buffer or inverter
between its port and its sinks fails as "no clock tree".

Neither SDC sets ``set_max_transition -clock_path``, so the slew at the
tree's pins is printed for the function mode and not judged. Where an SDC
sets the limit, the report times that SDC's mode as well and holds every
tree pin (port, buffers, gates and sinks) to it at both corners.

2 Results
=========

The placed design (``3_place.def``) has no clock tree, and the check fails
as it must:

.. code-block:: text

   core_clk: no clock tree (7689 sinks, no buffer or inverter on the way from its port)
   CLOCK REPORT FAIL: no clock tree on core_clk, ctl_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3

Two routed designs were measured, each the flow's ``6_final.def`` with
its ``6_final.spef``: R1 of 23:24 (DEF md5 c059bd1f) and R2 of 23:43 (DEF
md5 f1cd9a3b). Every lane clock meets both limits, and core_clk meets
insertion but misses skew at both corners in both.

==========  ======  =========  =========  =========  =========  =========  =========  =========
Clock       Corner  Insertion  Insertion  Skew       Skew       No gates   No gates   Result
                    R1 (ps)    R2 (ps)    R1 (ps)    R2 (ps)    R1 (ps)    R2 (ps)    R2
==========  ======  =========  =========  =========  =========  =========  =========  =========
core_clk    SS      331.2      333.0      221.0      264.2      75.2       81.0       fail
core_clk    FF      189.7      186.3      126.2      144.3      53.5       49.1       fail
rx_clk0     SS      201.0      224.4      21.9       22.6       21.9       22.6       pass
rx_clk1     SS      225.2      168.3      49.8       31.9       49.8       31.9       pass
rx_clk2     SS      139.3      172.2      26.6       30.1       26.6       30.1       pass
rx_clk3     SS      141.0      168.1      25.3       40.7       25.3       40.7       pass
ctl_clk     SS      288.5      291.8      111.0      112.1      5.6        3.7        no limit
==========  ======  =========  =========  =========  =========  =========  =========  =========

The skew without gate pins counts registers and macros only.

The core_clk miss comes from its 34 clock gates. In R2 their clock pins
are reached at 69 to 177 ps, while its registers are reached at 252 to
331 ps and its macros at 285 to 333 ps. Each gate's clock pin is reached
ahead of its own registers by the delay of the gate and the buffers behind
it. Over registers and macros
alone the skew is 75.2 ps in R1 and 81.0 ps in R2, where the latest sink
is the clock pin of ``u_dl_channel0.u_bank0.u_ram``. The lane clocks have
no gates, and their latest sink is the elastic buffer's write clock. The
worst tree slew at SS is 141.5 ps in R1 (``u_derotator.u_sum_gate.u_icg/CLK``)
and 122.5 ps in R2 (``clkbuf_leaf_5__09968_/A``).
The full R2 report is in ``runs/excerpts/clock_report_6_final.txt``.

3 Broken inputs
===============

``tests/clock_report_bad.sh`` runs three cases. The placed design fails
with "no clock tree" (above). A copy of the routed DEF with
``u_lane_rx2.open`` moved to the die's far corner, read with placement
parasitics and a copy of the SDC that adds a 1 ps clock-path transition
limit, fails on both:

.. code-block:: text

   rx_clk2   slow      192     0      1      358.8     168.3   190.5     190.5  FAIL skew,insertion
   Clock-path slew (func slow): limit 1 ps, worst 526.0 ps at u_lane_rx2.open$_DFF_P_/CLK  FAIL 9750 pins over

That run read R2. The 526.0 ps slew at the moved register comes from the
placement estimate, which gives
clock wires the platform's resistance, and is not a figure of the layout.

4 Not covered
=============

Whether the clock-gate pins belong in the skew figure is a question for
the specification: counted, core_clk fails by 184 ps in R2, and left out,
it fails by 1 ps. The report counts them. The scan-mode tree was not timed, since
no limit applies there and the timer passes no clock through a gate whose
test enable is held at 1.
