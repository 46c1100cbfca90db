..
   =============================================================================
   design_review.rst
   Leery-CATA design review results
   =============================================================================

===========================
Leery-CATA design review
===========================

The plan was reviewed twice before design work, each time by working concrete
cases through it. The table below keeps the result. Each row gives the failing
case, its severity, the fix taken or the reason for none, and the test or run
that is to cover it. Rows R11 to R14 come from the second review. Rows R15 to
R19 were found later, when the specification was checked against the RTL
section by section. Rules (a) to (d) are those of the block specification
(Leery-CATA block specification).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The 128-bit bank word is full, so a marker written at instant 1,000 of
       carrier 1 has no way to reach ``out_marker`` when it is read 250
       instants later, and a delay change at a symbol start cannot find the
       start.
     - serious
     - One marker pointer per carrier in ``bank_sched``, compared with each
       read grant and carried with the carrier number down the read pipeline.
       Markers at least 512 instants apart; a closer one that finds the
       pointer in use sets ``MARKER_CLOSE``.
     - ``delays`` (``out_marker`` on every carrier at several delays and
       across a step)
   * - R2
     - ``rx_clk2`` stops with the write pointer at 37 and ``rst_core_n`` is
       pulsed. The core clears its read pointer and drains 37 stale words, and
       when the lane clock returns and the lane clears, the core sees 91 words
       in a 64-word buffer.
     - serious
     - Clear handshake: each side returns a synchronized cleared level and
       reopens only out of reset, after seeing the other side cleared at a zero
       Gray pointer. Marker toggles and index clear with the pointers.
     - ``stopped_clock``, with a testbench assertion that no buffer holds more
       than 64 words
   * - R3
     - ``rst_rx1_n`` is released while the PHY sends word 1 of an instant.
       ``lane_drain`` pairs word 1 of instant n with word 0 of instant n+1, and
       mixed instants reach the FFT until the next marker, up to 4,384
       instants later.
     - serious
     - After any clear the lane writes nothing until a marked word, so an even
       index always holds word 0. A full buffer drops whole instants.
     - ``word_phase``
   * - R4
     - At ``DEROT_LANES`` = 2, grants to carriers A and B in consecutive cycles
       collide in the select register, and a third grant reaches the pins 10
       cycles after it.
     - serious
     - At 2 lanes the scheduler grants at most one read every two cycles
       (0.5 instants per cycle, 8 cycles from grant to pin).
     - RTL assertion in ``out_stage``; simulation of the ``DEROT_LANES``
       value not chosen
   * - R5
     - With RVT named first, the core tree from the north edge is estimated at
       about 395 ps of insertion against 350 ps.
     - serious
     - LVT first for flip-flops and clock buffers, SLVT last. Clock wires
       estimated with M5 resistance.
     - clock tree report script on the first clock tree, before RTL freeze
   * - R6
     - Carrier 2 steps its delay down by one and two of its instants are
       granted in consecutive cycles. A one-instant sine and cosine lookahead
       cannot serve the second.
     - moderate
     - The NCO phase steps at each read grant, and the sine and cosine
       pipeline (at most three stages) runs beside the bank read.
     - ``delays`` (back-to-back grants of one carrier, scored against the
       model)
   * - R7
     - A FIFO deeper than the grant-to-credit round trip settles at two or
       more entries after an ``out_ready`` dip, so every later instant
       reaches the pins 10 cycles after its grant.
     - moderate
     - Grants are withheld while FIFO entries plus reads in flight exceed 9.
       The 10-entry FIFO takes every read in flight when ready falls.
     - RTL assertion in ``out_stage``, during the drains of ``stalls``
   * - R8
     - A pointer of bits 8 to 0 reads occupancy 512 as 0, so a long
       ``out_ready`` stall overwrites unread instants silently. At the top of
       the delay range the headroom is near zero.
     - moderate
     - Wrap bit, drop instead of overwrite, sticky ``DL_OVERFLOW`` per
       carrier, read delays capped at 400 instants, and a stated longest
       ``out_ready`` low time.
     - ``stalls`` (within and past the limit, recovery after the W1C clear)
   * - R9
     - A throughput floor of 4,368 leaves 0.024% of margin. Lanes at -200 ppm
       give 4,368.2, and a core half-period rounded to 444 ps gives 4,364.7
       from a faultless design. That floor is also one count below 4,369.07.
     - moderate
     - Floor raised to 4,369. Workload at core 0.8889 ns and lanes 4.068 ns in
       a fine timescale (offered load 4,370.2), measured from the first to the
       last output instant. Slow lanes tested in their own run.
     - ``workload`` (FIGURE line); ``slow_lanes``
   * - R10
     - With one derotator lane at about 3,800 cells, a first synthesis of
       54,000 cells would pick 3 lanes, which give no throughput over 2.
     - moderate
     - ``DEROT_LANES`` takes 2 or 4 only.
     - first synthesis record in ``runs/``, cell count at both values
   * - R11
     - The core can read a marked word before its marker request arrives,
       when the write pointer that covers the word crosses ahead of the
       request. The symbol start is then lost.
     - serious
     - Rule (a): the request toggles, with its index stable, at least one
       lane cycle before the pointer sent to the core passes the marked word.
     - RTL assertion in ``lane_rx``; random lane clock phases in every
       testbench run
   * - R12
     - Resets assert asynchronously into synchronous logic beside units of the
       same domain that keep running, so logic near the reset edge can capture
       a mix of cleared and running state.
     - serious
     - Rule (b): two plain flip-flops after every reset synchronizer; their
       cycles count in the minimum reset lengths.
     - ``resets_min``; ``resets_alone``
   * - R13
     - At ``DEROT_LANES`` = 2 an FFT that keeps every ``out_ready`` low period
       within the single limit can still cause loss, because the scheduler
       drains 0.5 instants per cycle against a load of 0.437, and the backlog
       of each low period takes about 6.9 times its length to clear.
     - serious
     - Rule (d): after each low period, ``out_ready`` stays high for a stated
       multiple of its length (a low-share limit).
     - ``repeated_stalls``
   * - R14
     - A lane reset can leave two unread markers in a delay line that tracks
       one: the marked instant written before the reset and the first one
       after it.
     - serious
     - Rule (c): when a lane reset reaches the core, that carrier's delay line
       is emptied and its marker pointer invalidated.
     - ``lane_reset_marker``
   * - R15
     - ``rst_rx2_n`` is released while ``core_clk`` is stopped. When the clock
       returns the core side clears for about two core cycles, and its
       ``cleared`` level (1.8 ns) can fall between two lane edges. The lane
       never arms, and buffer 2 stays closed.
     - serious
     - The core keeps its ``cleared`` level at 1 after opening until it sees
       the lane's level fall, that is until the lane has opened. This also
       recovers a lane clock that stops while the lane waits to reopen.
     - ``stopped_clock``
   * - R16
     - ``core_clk`` stops within about 25 ns after ``rst_core_n`` falls,
       before the core has seen a lane's ``cleared`` level, and the port
       rises before the clock returns. The lane reopens against the core's
       frozen level, and the returning core waits for a level that has
       passed. The buffer stays closed until the next reset.
     - moderate
     - Release 1.0: none in the RTL, because a hold on the lane side as well
       would make each side wait for the other. Integration rule: a reset
       port that is low while ``core_clk`` stops is held low until the clock
       has run again for the minimum length. Release 1.1 (ECO 1, rows E1 to
       E4 and H1 to H5): a request and answer handshake sent only after each
       side's own clear, a port hold from the asynchronous stage and a
       nine-edge core reset remove the rule.
     - ``core_stop_released``, a known miss that reports each buffer left
       closed (``make -f tools/sim.mk sim-known-miss`` passes only while it
       fails that way); ``core_stop_held`` and the same sequence in
       ``stopped_clock``, with the port held low by the integration rule:
       every buffer reopens and every carrier restarts, scored against the
       model (``runs/verification_r16_mutants.rst``); on release 1.1
       ``core_stop_released`` passes, and the proof ``make eco1-proof``
       holds, while ``make eco1-proof-1v0`` shows the release 1.0 logic
       failing with this case
   * - R17
     - A W1C write reaches the core as a pulse two core cycles long. A core
       that clears at both edges loses a hardware set that meets the clear at
       the first edge, because the second edge clears it again.
     - moderate
     - The core clears at the first core edge of the pulse only, and a set at
       that edge wins. A ``FREQ_c`` load pulse is taken once in the same way.
     - ``axi`` (W1C against a repeating hardware set); ``stalls``,
       ``stopped_clock`` and ``lane_reset_marker`` (a STATUS read one ctl
       edge after each W1C write sees every written bit cleared, which kills
       a clear at the second edge); ``loops`` (``FREQ`` write against a
       report). A set at exactly the write's core edge cannot be placed from
       the ports, so a clear at both edges is not killed.
   * - R18
     - A core reset seen at one or two core edges leaves granted instants in
       the read pipeline, which has no reset. They reach ``out_stage`` after
       its credit count was cleared, the count falls below zero and wraps,
       and reads are then blocked or throttled until the next reset.
     - moderate
     - The minimum core reset covers 7 core edges (8 at two lanes). The
       specified 70 ns gives 78.
     - ``resets_min``
   * - R19
     - ``CARRIER_EN[3]`` is set again in mid-symbol. Carrier 3 is written from
       the next instant and read at once with an applied delay of 0, so up to
       one symbol of unmarked, misaligned instants reaches the FFT before its
       next marked instant.
     - moderate
     - After a flush or a re-enable ``bank_sched`` drops the carrier's
       instants without ``DL_OVERFLOW`` until a marked instant is written.
     - ``delays`` (carrier 3 disabled and restarted at its next marker)
   * - R20
     - The plan asked for 16 chains, each inside one clock domain and none
       much over 600 flip-flops. The layout has 8,674 scan flip-flops in six
       domains: 188 in each lane domain, 289 in ctl and 7,645 in core. With
       one chain for each lane and one for ctl, the 11 core chains hold 690
       to 700 each; 600 would need 13 core chains, 18 in all.
     - minor
     - The 600 was an estimate made before the flip-flop count was known.
       The plan and the specification (section 12) now ask for 16 chains,
       balanced within each domain, the longest at most 720 flip-flops. With
       the reset stages on the chains the lane chains hold 192, the ctl
       chain 291 and the core chains 690 to 702.
     - chain list and ``scan_check.tcl`` of flow run B16; scan shift
       simulation (``runs/checks_scan_shift.rst``)
   * - R21
     - The reset synchronizers' first two stages are asynchronous-set and
       clear flip-flops, and no ASAP7 scan flip-flop has an asynchronous
       pin, so these 28 flip-flops are on no chain although every flip-flop
       is to be scanned.
     - minor
     - Scan insertion puts an AO22 multiplexer with its own inverter of
       ``scan_en`` in front of D of each stage, and the stages are stitched
       into their domain's chains, each first stage just ahead of its second.
       The reset ports are held inactive while the chains shift.
     - ``scan_check.tcl`` (8,702 flip-flops traced) and the scan shift
       simulation of flow run B16; sign-off ``crossings`` and ``structure``
   * - N1
     - The cell ceiling of 100,000 in the sign-off limits lets synthesis reach
       far past the planned count, so it should be 50,000.
     - not taken
     - The ceiling guards against a netlist gone wrong. It was set at twice
       the estimate because synthesis settings alone move the count by half,
       and after first synthesis at twice the measured 37,719 instances
       (76,000). Nearness to 50,000 is held by the choice of
       ``DEROT_LANES``.
     - first synthesis record in ``runs/``
   * - N2
     - Skew, insertion, the 150 ps bus spread and the 9-cycle latency should
       be sign-off goals.
     - not taken
     - Sign-off's skew and latency figures count one level's registers only,
       not the macro clock pins, so the project's own scripts measure skew,
       insertion and spread over every sink. The grant is not visible at the
       ports, so the latency is held by an RTL assertion. Each stays in the
       pending list with its figure until met.
     - clock tree report script; bus delay and spread report script; RTL
       assertion in ``out_stage``

Release 1.1
===========

The plan's section on ECO 1 was reviewed before the specification was
written, and rows E1 to E4 keep that result. The specification of release 1.1
(Leery-CATA block specification, section 15) was then reviewed before its RTL
was written, by working stop and reset sequences through it edge by edge,
and rows H1 to H5 keep that result. Rows H6 and H7 were found afterwards by the
testbench. Their fixes, the level handshake of section 15.3 and the AND with
the inverse of ``hold`` on its outputs, were reviewed once more, by one
reviewer working from the specification, the patched RTL, the constraints
and the proof model, with short proof runs of its own. Rows V1 to V9 keep
that result. Both fixes were found sound. The one fault was in the proof
model (row V1). The reviewer did not run the bench, and did not examine the
read pipeline, ``out_stage``, the register block, the marker handshake or the
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - ``ctl_clk`` stops and ``rst_ctl_n`` pulses and rises before the clock
       returns. Reset assertion into the logic is synchronous, so the
       register block runs two edges on old state with its ready outputs at
       1. A read taken at the second edge is cleared at the third and never
       answered, and the core can likewise hand the FFT a stale instant.
     - serious
     - Every port handshake (AXI ready and valid, ``out_valid``, lane word
       acceptance) is held idle by the ``hold`` output of its domain's reset
       synchronizer, from the second asynchronous stage. The exception to
       rule (b) is written in the specification (section 15.7). The path
       after the stage runs through its asynchronous clear arc and is not
       timed. The ECO copies the changed output ports' cones.
     - bench on release 1.1: each clock stopped through its reset pulse,
       with an access offered at the first and second edges after the
       restart
   * - E2
     - At power-up ``rx_clk2`` has not started, both resets are held for
       70 ns and released. The core's random ``armed`` opens the buffer and
       drains up to lane 2's random pointer, and the lane later clears to 0,
       giving 91 words.
     - moderate
     - The power-up rule stays: every reset is held for its minimum length
       while its clocks run at power-up. Release 1.1 covers stops after
       power-up.
     - specification section 15.1; the proof starts from reset
   * - E3
     - ``core_clk`` stops while ``ctl_clk`` runs. A W1C clear or a ``FREQ_c``
       load lasts one ctl cycle, meets no core edge and is lost although
       answered OKAY.
     - moderate
     - ``core_clk`` and ``ctl_clk`` stop and restart together, gated ahead
       of the divider, as the specification states with the clocking
       (section 15.1). A joint stop is covered like a core stop.
     - bench on release 1.1: joint stop during a W1C write and a ``FREQ_c``
       write
   * - E4
     - In an ideal synchronizer model a clear event and the Gray jump to zero
       arrive at the same edge, so a handshake that sends the event with the
       jump passes; in the layout the bits arrive up to 600 ps apart, and a
       core edge between them uses the event with a nonzero pointer. A
       one-lane model also holds no read pipeline, so R18 with a stopped
       clock cannot fail in it.
     - moderate
     - The proof lets every first stage take the old or the new value at the
       first edge after a change, and models the reset synchronizers as
       built. The handshake arms one edge after the answer and opens one
       edge later. Bench runs cover the read pipeline.
     - ``make eco1-proof`` and ``make eco1-proof-1v0``; ``resets_min`` and
       ``stopped_clock`` with ``core_clk`` stopped through the pulse
   * - H1
     - The reopen bound of 11 lane cycles (45 ns) leaves out the 0.6 ns of
       wire and a first stage that takes a change one edge late. With both,
       the lane takes the core's answer at lane edge 9, arms at 11 and opens
       at 12 (48.8 ns).
     - moderate
     - The bound is restated step by step with the wire and the late first
       stage: 12 lane cycles, first word at the 13th lane edge
       (section 15.5).
     - the proof's bounded reopen; bench runs check the reopen time
   * - H2
     - ``hold`` makes ``out_valid`` and the AXI ready and valid outputs fall
       asynchronously. If ``rst_core_n`` falls 0.5 ns before a core edge,
       ``out_valid`` falls inside the FFT's setup window and its capture can
       go metastable.
     - moderate
     - Stated in the specification (section 15.7) and the integration notes:
       the FFT interface and the AXI master are reset by the same port as
       the domain they face, or tolerate the fall.
     - none: an integration rule
   * - H3
     - The first plain flip-flop after the asynchronous stages samples an
       asynchronous fall. If it takes the fall one edge late while ``hold``
       is formed from the second stage and the reset output only, ``hold``
       has a one-edge gap in which a side can answer with its pointer away
       from 0. A side whose ``open`` drops when a request appears can also
       answer with a moved pointer.
     - moderate
     - ``hold`` also takes the first plain flip-flop. ``open`` stays set
       until the next hold. The edge table gives the later edges too
       (section 15.2).
     - the proof, whose first stages may take a change one edge late
   * - H4
     - ``core_clk`` is stopped through a ``rst_rx2_n`` pulse. At the second
       edge after the restart an error report for carrier 2 is taken. The
       flush clears the frequency accumulator at the third and fourth edges,
       and the sum is made at the fifth, so the frequency word after the
       reset is not 0.
     - moderate
     - Every reset synchronizer into the core domain is stretched by seven
       edges, so a lane reset carried into the core also clears for nine
       edges, which the carrier pipelines need (section 15.2).
     - bench on release 1.1: lane reset with ``core_clk`` stopped and an
       error report at the first core edges after the restart
   * - H5
     - Minor points: the core's first running edge moves from the 5th or 6th
       to the 12th or 13th edge after the port rises, which the ports show;
       the stretch must sit ahead of the second test-mode multiplexer; eight
       cleared edges are exactly what two derotator lanes need.
     - minor
     - The specification gives the new edges, places the stretch ahead of
       the multiplexer, and stretches by seven edges (nine cleared edges,
       one to spare).
     - ``resets_alone`` (an access in the first cycle after each reset ends)
   * - H6
     - The reviewed handshake toggled its request and answer flip-flops and
       gave them no reset. In four-state simulation they start unknown and
       never leave it, so every buffer's ``open`` stays unknown and no
       instant is drained after power-up.
     - moderate
     - Request and answer are levels, cleared while their side is held. A
       side raises its request only once the other side's answer is 0, so an
       answer from before a clear cannot count (section 15.3).
     - every bench run in the four-state simulator on release 1.1; the proof
   * - H7
     - ``core_clk`` stops while the core side is open, with its request and
       answer at 1, and ``rst_core_n`` pulses for 70 ns. The lane clears and
       leaves its hold while the core's old request is still 1 in its
       synchronizer, and answers it. The core restarts 57 ps after that lane
       edge, raises a new request before the old answer arrives, takes that
       answer as its own and opens. The lane then waits for an answer from an
       open core, and the buffer stays closed.
     - serious
     - Each side's request and answer leave through an AND with the inverse
       of its ``hold``, so a held side sends 0 from the fall of the port even
       with its clock stopped (section 15.3).
     - ``resets_min`` at seeds 36 and 37, which failed before the fix; the
       proof
   * - V1
     - The proof model built ``u_rst_core`` with a stretch of six edges and
       ``u_rst_rx0_core`` with none, while the patched top gives both seven,
       so section 15.8's "synchronizers as built" did not hold. With both at
       seven the control task fails ``reopen_core`` at 21 rounds.
     - moderate
     - The model takes seven on both, and the data task's invariants fix
       the stretch chain of ``u_rst_rx0_core`` too. The proved bound is 22
       rounds (section 15.8 and the proof notes).
     - ``make eco1-proof``: control 37 s, data 575 s, both pass at 22
       rounds; the control task fails at 21 rounds (step 36, 8 s);
       ``make eco1-proof-1v0`` still fails as it must
   * - V2
     - A side raises its request at an edge while its reset port falls
       within the AND's delay, or one port's fall reaches the two domains'
       synchronizers up to 0.6 ns apart. The AND then sends a short pulse
       into the other side's first stage, which may catch it or go
       metastable.
     - none
     - Every port fall holds both sides, and the receiving side stays held
       for at least two of its own edges after such a pulse can sit in its
       synchronizer, which clears request, answer, ``armed`` and ``open``.
     - the reviewer's extended model, with early falls and an AND late by
       one step, passes at 22 rounds; without the AND it fails
       ``reopen_lane``
   * - V3
     - The path from a port through the stage's clear arc, two ORs and the
       AND is not timed. If the core's AND lagged its hold by three core
       periods, the H7 deadlock would return.
     - minor
     - A lag of that size needs the core's old level to sit in the lane's
       synchronizer as the lane leaves its hold, which a 70 ns pulse or two
       lane edges after a late restart excludes; any placed path is far
       shorter. The reason is stated with the exception (section 15.7).
     - the reviewer's late-AND model runs
   * - V4
     - Section 15.3 says the request, answer, ``armed`` and ``open`` are 0
       while ``hold`` is 1. The registers clear only at an edge, so with the
       clock stopped they keep their values, and only the levels through
       the AND read 0. An open side does drop its answer when the request
       falls, after a pulse that already held it.
     - minor
     - Section 15.3 is worded as the RTL behaves: cleared at every edge
       while ``hold`` is 1, the levels leave as 0 from the fall of the
       port, and an open side never raises a new answer.
     - text only
   * - V5
     - Removing the rule that a side raises its request only once the other
       side's answer is 0, or the ``~hold_previous`` term of ``armed``,
       still passes every control property.
     - none
     - Both stay as second guards. The wait rule acts in the late-AND case
       of row V3. Such mutants are equal in the model, so no test follows.
     - the reviewer's runs
   * - V6
     - The lane launches request and answer at one edge and they may reach
       the core up to 0.6 ns apart.
     - none
     - The core arms one edge after the answer and opens one edge later
       only if no request waits. With 600 ps of path and 80 ps of skew at
       each end against an 889 ps core period, a late first stage keeps
       the two within one edge.
     - sign-off timing and the clock report of each layout
   * - V7
     - The new paths through the AND, and the fall of ``hold`` from the
       synchronizers' plain stages, cross clocks.
     - none
     - They are covered by the 600 ps crossing bound and the listed reset
       crossing. Only the clear arc from the port is untimed (row V3).
     - sign-off timing; the reviewer did not read path reports
   * - V8
     - One synchronizer's second plain stage falls while another port falls
       near the same edge, so the OR of ``hold`` can dip.
     - none
     - Request and answer are already 0 at that edge, so nothing crosses,
       and ``open`` is 0, so nothing is accepted.
     - reasoning only
   * - V9
     - In test mode ``hold`` follows the port, and the scan constraints hold
       the ports at 1, so scan patterns cannot reach the function-mode hold
       terms.
     - none
     - Inherent to the reset bypass, as in release 1.0. The function-mode
       bench runs cover the hold.
     - ``resets_min``, ``stopped_clock``

Release 2.0
===========

The plan's section on the compact derivative was reviewed before design
work, and rows C1 to C6 keep that result with the run or check that answers
each. The floorplan of release 2.0 (Leery-CATA block specification,
section 16) was then reviewed once, before its first full run, by one
reviewer who had the requirements, the specification and the plan, and the
placement-stage results of the first trial (F1) and of the candidate (F10):
floorplan budgets, pictures, trial global routes with their congestion maps,
slow-corner timing and the track counts at the elastic buffers, and F10
carried through global routing. Rows D1 to D11 keep that result. The
reviewer did not read the flow scripts or the run records, and had no IR,
DRC, LVS, scan or pointer-bus figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - Channels of 17.3 um at 27,000 um2 leave rows below the 14 um minimum,
       and the north band's cells would fill them while they serve 534 M4
       pins, the clock trunk and two 128-bit buses.
     - serious
     - The outline is 27,891 um2, with 18.198 um channels and 14.2 um of
       rows. Each carrier's loops join its channel and ``delay_calc``
       joins channel 2; the rest of the north band's units stay north.
     - channel budget in ``runs/compact_01_floorplan.rst`` (55 to 70% in
       C1's final DEF); floorplan check on the compact layout
   * - C2
     - The south band can be at most about 41 um, and release 1.0
       overflowed with a 40 um band above lane 3's buffer.
     - serious
     - The tracks at each buffer were counted against the nets that cross
       it (``scripts/south_tracks.py``), lane 3's buffer is mirrored so that
       its own bus leaves east, and a corridor over the clusters is kept
       free of cells. No restructuring of the RTL was needed.
     - track count and the trials' global routes in
       ``runs/compact_01_floorplan.rst``: 49% of the tracks at lane 3's
       buffer in C1 against 76% in F1; C1 kept four single-track edges and
       C9 two (row D1), C43 none
   * - C3
     - A start near 70% breaks the 53% starting utilization and the
       floorplan check's 50 to 62% range.
     - serious
     - The outline replaces the 53% start for this release (specification
       section 16.1), and the floorplan check takes 62 to 74%.
     - ``make compact-floorplan-check`` passes at 71.2%;
       ``tests/check_floorplan_compact_bad.sh`` fails on release 1.0's
       outline (55.9%)
   * - C4
     - The pin step rounds to the M5 grid at 0.48 um.
     - minor
     - Stated as 0.48 um.
     - pin placement report: 400 south pins at 0.480 um, x = 9.852 to
       201.372 um
   * - C5
     - ``bank_sched`` had no place, although its grant must reach every
       bank's enables and addresses in one cycle.
     - minor
     - It stays in the north band over the banks' north ends, where the
       placer puts it. A region of its own there was too small (row D3).
     - setup at SS in sign-off runs S12 and S14 (+21.8 ps over every path)
   * - C6
     - The outline was fixed for the job, yet the fallback needs others.
     - minor
     - Each attempt fixes its outline first. C1 to C3 kept 27,891 um2; C4
       took 28,464 um2 to see whether a larger outline clears the
       global-route edges, and it left three.
     - ``runs/compact_01_floorplan.rst`` (C4, ``FROZEN_DIE`` on the make
       command line)
   * - D1
     - After the route-stage repair of F10 one edge stays over capacity at
       channel 2's south mouth, where carrier 2's read data, lane 2's bus
       and channel 2's cells meet; channel 2 holds ``delay_calc`` and is
       71% full against 56% for the others, before hold buffers.
     - serious
     - ``delay_calc`` was taken out of channel 2 in F11 and C2. The core
       then missed setup by up to 44.8 ps after the trees and the overflow
       did not fall (28 and 20 edges), so it stays. C1 ends with four
       single-track edges at two buffer pin edges and channel 2's north
       end, and the detailed route has no violation. In C43 the buffers
       stand on the core's south edge and the M6 straps are 0.160 um wide,
       which leaves more horizontal tracks past the buffers.
     - ``make compact-whole-route``: four edges on C1, two on C9, none on
       C43 (``runs/compact_01_floorplan.rst``)
   * - D2
     - Every placement overflow of F10 lies over a buffer, and lane 2's bus
       crosses two buffers back to back after lane 3's is mirrored.
     - moderate
     - Mirroring lanes 1 and 2 too was tried (F6, 52 edges against 17) and
       not kept. Trials are compared at one reserve in the run record.
     - trial table in ``runs/compact_01_floorplan.rst``
   * - D3
     - The north band (5.93 um) is about 82% full with ``axil_regs`` and
       ``bank_sched``, and ``bank_sched`` is stretched along it.
     - moderate
     - A region for ``bank_sched`` over banks 3 and 4 stopped global
       placement (217.8 um2 in 155.9 um2 of rows). The grant paths close.
     - sign-off run S12: setup +21.8 ps and hold +2.3 ps over every path
   * - D4
     - The flow's stage report printed no skew or insertion.
     - moderate
     - The project's clock report measures every tree over every register
       and macro clock pin at both corners.
     - ``runs/excerpts/compact/clock_report_6_final.txt``: core skew
       50.7 ps, insertion 290.1 ps
   * - D5
     - Mode, OCV, SLVT share and the pointer-bus figures were not shown.
     - moderate
     - All are measured on the routed layout.
     - S12 (both modes, OCV); SLVT 8.32%; bus report at most 123.6 ps and
       52.8 ps of spread
   * - D6
     - IR drop was not examined, and the channels' rails feed more cells.
     - moderate
     - The grid keeps release 1.0's layers and pitches (specification
       section 16.4, which now says so).
     - S12 ``ir``: 0.94% (6.6 mV)
   * - D7
     - Section 16's synthesis areas add up to more than the netlist,
       because shared gates count once per unit.
     - minor
     - The region table gives the placed and final areas of run C1.
     - specification section 16.2
   * - D8
     - The floorplan output lists each lane cluster region twice.
     - minor
     - The compact script destroys release 1.0's cluster regions before it
       makes the narrower ones, so the database holds one box each.
     - the floorplan check reads one region per cluster
   * - D9
     - Lane 2's and lane 3's buffer halos left a 0.06 um row sliver.
     - minor
     - Lane 3's mirrored buffer now stands on the site at its cluster's
       edge, so the halos abut.
     - C1's DEF: buffers at 90.666 and 103.032 um
   * - D10
     - Soft blockages hold back global placement only, and cells stand in
       the mouths and the corridor.
     - minor
     - The specification says the strips are kept mostly free.
     - text only
   * - D11
     - Section 16 gave the loops' place in the channels a wrong reason, and
       the ``out_ready`` path was not shown.
     - minor
     - The reason given is room. ``out_ready`` enters at the north edge's
       east end, as in release 1.0, and its path is within the core's
       setup slack.
     - S12 setup over every path

Release 3.0
===========

The plan's section on the 1,228.8 MHz speed grade and the grade's sign-off
limits were reviewed before design work by one reviewer who had the
requirements, the plan and the limits, and who read the specification, the
RTL, the constraints and the run records for facts without running anything.
Rows F1 to F6 keep that result, each with the run or check that answers it.
On the same reading the reviewer found sound the periods and their values in
the constraints, the four port budgets, the throughput floor against what
the testbench measures, the order of the clear handshake's crossings, the
reopen bound at the new clock ratio, the reset minimums, the FIFO and credit
bound with one more pipeline stage, the backpressure headroom, the timing
loop, the bus and tree limits and the macro powers. The specification of
release 3.0 (Leery-CATA block specification, section 17) gives each of these
figures at the new period.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - The plan ran the locked testbench unchanged at 0.8138 ns. Its
       workload run fails any figure under a fixed floor of 4,369, while
       lanes at 4.068 ns offer 4 x 0.8138 / (2 x 4.068) x 10,000 = 4,001.0
       instants per 10,000 core cycles, so the workload run, the gate-level
       simulation and the mutant check would fail whatever the design does.
     - serious
     - A testbench patch of release 3.0, applied after the ECO 1 patch,
       changes only that floor to the load of four lanes at 245.76 MHz for
       the run's core period, rounded to the nearest instant: 4,369 at
       0.8889 ns and 4,000 at 0.8138 ns (specification section 17.2).
     - ``fast/tb.patch``, whose diff holds only the floor;
       ``tests/throughput_floor_bad.sh``, which sets the floor one instant
       above the offered load at 0.8138 ns and must see the workload run
       fail, and does (run V5); the workload run at both periods, 4,001.0
       at 0.8138 ns and 4,370.1 at 0.8889 ns, the latter equal to release
       1.1's (runs V1 and V3, ``runs/fast_01_bench.rst``)
   * - F2
     - The plan allowed one added pipeline stage. The core chains hold 691
       to 702 of 720 flip-flops and the scan ports are fixed, so only about
       234 core flip-flops fit, and a stage on four carriers' bank data
       (516) gives about 746 per chain. The core reset's stretch of nine
       edges also bounds the depth of the read pipeline.
     - moderate
     - Any stage is held to the chains' room. The read pipeline holds an
       instant over 8 edges at four lanes and 9 at two, counted from the
       grant, and empties with 7 and 8 cleared edges, so the nine cleared
       edges leave two to spare at four lanes and one at two. A deeper
       pipeline lengthens the stretch by its added stages and the reset
       figures are derived again (specification section 17.5).
     - no stage was added. The scan check of flow run F4 traces 16 chains
       and 8,757 flip-flops, the core chains 694 to 712 long; the
       ``resets_min`` and ``stopped_clock`` runs pass at 0.8138 ns on
       release 1.1's RTL (runs V1 and P1, ``runs/fast_01_bench.rst``)
   * - F3
     - The limits' ``cells = 76000`` is read by sign-off as a planned size
       that the netlist may exceed by half, about 114,000 cells.
     - moderate
     - No change. The key is set at twice the level's own estimate, as for
       release 1.0, because synthesis settings alone move the count by
       half. The comment of the grade's limits no longer calls it a
       ceiling.
     - first synthesis of 3.0 (``make fast-synth``): 37,705 cells against
       release 1.1's 36,950
   * - F4
     - The plan said the internal budgets shrink by 75 ps. On ``ctl_clk``
       they shrink by 150 ps (1,777.8 to 1,627.6 ps), and the AXI outputs
       fall from about +280 ps to +129 ps of slack.
     - minor
     - Corrected. The AXI ports keep 598 ps inside the block against 748 ps
       (specification section 17.3).
     - AXI port paths in the first placed run F1: outputs +181.0 ps
       (``s_axi_awready``), inputs +384.9 ps; +208.5 and +259.6 ps on the
       routed F4 (``runs/fast_02_layout.rst``)
   * - F5
     - The plan derived release 1.0's reset bound of 19.8 ns again,
       although release 1.1's stretch replaced it.
     - minor
     - The stretch is checked against the read pipeline instead, and the
       minimums of 70 ns and 17.8 ns are given in cycles of every clock.
     - specification section 17.5
   * - F6
     - Giving ``+period_ns=0.8138`` beside release 1.1's design description
       fails sign-off's check that the testbench runs use the design's
       periods.
     - minor
     - The 3.0 configuration has its own design description with the new
       periods, from which sign-off passes the period to every testbench
       run.
     - ``bench`` group of the 3.0 sign-off (``fast/design.json``): the
       runs applied 0.8138 ns, as ``period_ns`` states (run B1 of
       ``runs/fast_01_bench.rst``, sign-off run S30)

Release 3.0 bench fix
=====================

The plan's paragraphs on the grade's testbench, written after the
``stalls`` run failed at 0.8138 ns, were reviewed once by one reviewer who
had the requirements and the plan and read the specification, Leery-CATA
ports and registers, the testbench, its patch of release 3.0 and the grade's
testbench record, without running anything. The reviewer found the
diagnosis sound, because the run's expectation contradicts the rule for a
marked instant closer than 512 instants to the previous one, and showed two
serious, two moderate and one minor fault in the proposed fix. The rows
below keep that result, each with the run or check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The prediction placed each marked instant's write in the line with a
       lane-to-line latency that no section of the specification gave. The
       testbench's only lane-side figure is 0 to 150 ns from lane pin to
       output pin, with which carrier 3's close at the default seed
       (instant 3478 sent at 28,689.3 ns, the earlier marker granted at
       28,739.7 ns at the earliest) is uncertain and either outcome passes.
       A bound fitted to an RTL trace (22.1 to 22.75 ns) would take the
       testbench's expectation from the design under test.
     - serious
     - Specification section 6.5 gives the write latency edge by edge, from
       the lane edge that launches word 0 to the load of the write grant
       register, with the pointer's path, both trees' insertion, the
       unknown phase, a late synchronizer take and the staging, which never
       holds a write. At both lane counts it is over 21.61 ns and at most
       24.55 ns at 0.8138 ns, and over 22.14 ns and at most 25.23 ns at
       0.8889 ns. The testbench's send time is the edge that launches
       word 0, with no pin delay.
     - probe runs W1 to W4 on copies of the testbench (not kept), which
       timed every written instant of ``workload``, ``stalls`` and
       ``slow_lanes`` at both periods and both lane counts: 21.969 to
       22.786 ns at 0.8138 ns and 22.494 to 23.386 ns at 0.8889 ns, each
       run's range one core period wide as zero-delay simulation gives, and
       no instant in the second staging entry; W5 with the late-take
       models, 21.969 to 23.382 ns at 0.8138 ns and 22.494 to 23.983 ns at
       0.8889 ns (``runs/fast_01_bench.rst``)
   * - G2
     - The held marker was the last recorded marker not yet delivered. A
       lane reset flushes a recorded marker that never leaves
       (``lane_reset_marker``), so the prediction would have kept the
       flushed marker, expected a close of the restart marker and failed a
       correct design, and it would have accepted a design without the
       flush rule of section 6.2.
     - serious
     - The held marker is the last one that left with ``out_marker``,
       ended by a lane reset, a core reset or a carrier disable. A write
       window that meets a reset or a flush accepts either outcome. The
       prediction applies only where the scoreboard allows losses, and the
       explicit close checks of the runs stay elsewhere.
     - ``lane_reset_marker``, ``resets_min``, ``resets_alone``,
       ``stopped_clock`` and ``delays`` pass with the patch at 0.8138 and
       0.8889 ns in both simulators (runs V6, P5, V8 and P7 of
       ``runs/fast_01_bench.rst``)
   * - G3
     - STATUS was predicted when the closed instant left, but
       ``MARKER_CLOSE`` is set at its write, up to about 4 us earlier. A
       read between write and delivery would have expected 0 from a
       correct design, and a W1C in that time would have been undone by
       the prediction.
     - moderate
     - Each close sets the bit from its write window. A STATUS read judges
       a bit only when every write that may have set it lies certainly
       before the read and after the bit's last W1C, and accepts either
       value where a window straddles the read or a W1C (specification
       section 17.9).
     - ``stalls`` at 0.8138 ns: four ``MARKER_CLOSE`` bits read after
       their closes, all expected and read at 1 (STATUS ``0x000000c0``
       after the ``DL_OVERFLOW`` clear); at 0.8889 ns no close and STATUS
       0, as in release 1.1 (runs V6 and V8)
   * - G4
     - The window in which either outcome is accepted is at least two
       cycles wide, so a design without the same-cycle term of the marker
       rule passes every run. The grant-to-pin figure of 7 to 9 cycles
       holds only while ``out_ready`` is high from the grant, and the
       testbench samples the transfer one edge after the pins change.
     - moderate
     - A close is certain only when ``out_ready`` was high from the
       earliest possible grant to the transfer, and the grant window is
       8 to 10 edges before the transfer at four lanes and 9 to 10 at two.
       A fourth mutant without the same-cycle term is answered by a bound
       assertion of the marker rule on the scheduler in RTL simulation.
     - mutants of ``bank_sched`` on a copy of the RTL, none in ``rtl/``:
       a close recorded with no status bit, a close recorded with the bit
       set, and a marker lost with the pointer free after a drop each fail
       the patched ``stalls`` run at 0.8138 ns; the mutant without the
       same-cycle term passes all 28 testbench runs, which never reach the
       same-cycle case, and is killed by the bound assertion
       ``tests/marker_rule.sv`` in the unit testbench
       ``tests/marker_rule_tb.sv``, which builds that case (runs K3 and K6
       of ``runs/fast_04_marker_mutants.rst``); the assertion never fired
       on the unchanged RTL in 28 runs in both simulators
   * - G5
     - Rounding 17.8 ns to whole ctl cycles gives 10 cycles, 17.78 ns at
       1.7778 ns, 22 ps under the minimum, and an 11-cycle pulse aligned to
       ctl edges spans one edge more than a 17.8 ns pulse from the same
       phase.
     - minor
     - ``rst_ctl_n`` is held low for 17.8 ns from a point of the ctl cycle
       that the seed sets. The 22 ps shortfall of the release 1.0 and 1.1
       testbench stays listed below.
     - ``resets_min`` and ``resets_alone`` pass at both periods at the
       default seed in both simulators and at seeds 1 to 5 in Verilator
       (runs V6, P5, V8, P7 and V11)

The reviewer also corrected the diagnosis: the scoreboard checks
``out_marker`` in its lenient windows too, and both failures of the
unpatched run fall inside such a window. Releases 1.0 and 1.1 keep their
locked testbench, and two of its weaknesses stay listed. Its ``stalls`` run
passes at 0.8889 ns only because both marked instants after the stall
arrive at a full line and are dropped, with about 145 core cycles of stall
to spare, so a stall of 5,800 cycles fails a correct design (probe runs D3
and D4 of ``runs/fast_01_bench.rst``). Its ``rst_ctl_n`` pulse of 10 ctl
cycles is 22 ps short of the 17.8 ns minimum, so the minimum is not tested
at its length.

Elastic buffer mend after a core_clk stop
=========================================

The mend of the elastic buffer's overflow report and marker request (Leery-CATA
block specification, sections 5.1 and 5.3, and Leery-CATA ports and registers,
sections 3.4 and 4.2) was reviewed from those sections, the patched RTL of
``lane_rx``, ``lane_drain`` and ``leery_cata``, and the constraints. In the
patched RTL the lane sends a marker request only while its previous one is
acknowledged, and a marked instant that meets an unacknowledged request is
dropped as at a full buffer and reported on the overflow line. Stop, restart
and reset cases were worked through the RTL edge by edge and then run in
simulations of the whole block, whose harness was written for the review and
not kept. The runs used Verilator, core periods of 0.8889 and 0.8138 ns, lanes
at 4.068 ns and both lane counts. ``core_clk`` and ``ctl_clk`` stop together
after a low phase, and every synchronizer takes a change at the first edge
after it arrives. On the RTL without the mend the same harness reproduces the
three faults that the mend answers: ``EB_OVERFLOW`` stays 0 after an even
number of drops (Y1), a marker written soon after a restart is lost in 3,771 of
the 4,182 runs of Y4, and M+32 is marked in place of M in 351 of 2,745
lane-first runs (Y5).

Runs Y16 to Y21 were made on the patched RTL as it now stands. In every run the
harness counts the marked words written while a request is pending, the wrong
words marked, the requests taken after their word was read and the marked
instants dropped for a pending request. For each such drop it checks that the
next change of the overflow line reaches the core while its side is open. In
all 52,665 runs no marked word was written without its request, no wrong word
was marked, no request was taken after its word was read and every marker
dropped for a pending request was reported. In Y22 a copy of ``lane_rx`` that
never drops a marked instant for a pending request writes such words, and the
harness counts them. Rows J1 and J8 give the cases in which a marker is
dropped, rows J2 to J4 stated limits and a document change, and rows J5 to J7
cases that hold. The testbench, the proof of section 15.8, synthesis and the
layout were not run for this review. Late synchronizer takes were not modelled,
and unequal crossing delays only in runs Y8 and Y17.

The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - J1
     - A marker launched just after a single stop meets an unacknowledged
       request. Lane 0 runs at full rate with markers M1 and M2 512 instants
       apart, ``AUTO_DELAY`` = 0 and the core at 0.8889 ns. The clocks stop at
       8,577.00 ns, 160.3 ns before M1's word 0. The lane writes M1 with its
       request, fills the buffer and drops the later instants. The clocks
       restart at 12,901.09 ns, 1.87 ns before M2's word 0 is launched. Restart
       edge 1 reads the one word that the core already saw, its Gray read
       pointer gives the lane room at edge 2, and the core takes M1's request
       at edge 3. M2 reaches the room test at 12,911.10 ns, before the
       acknowledge has reached the lane.
     - minor
     - Stated. M2 is dropped with its instant, and the overflow line toggles
       for the drop at 12,915.17 ns, when the acknowledge of its previous
       change arrives. The core sees the change at 12,917.05 ns with its side
       open and sets ``EB_OVERFLOW[0]``, which the drops of the stop had set
       already. M1 leaves marked, and M2's symbol leaves without
       ``out_marker``. Section 5.3 and section 4.2 of Leery-CATA ports and
       registers state the drop. In the runs, the markers dropped with room had
       their word 0 launched 0.17 to 1.87 ns after the restart at 0.8889 ns and
       0.57 to 2.07 ns at 0.8138 ns. With the acknowledge's path 0.6 ns longer,
       as the constraints allow, the latest launch was 2.77 and 2.97 ns after
       the restart, where section 5.3 gives about 2 ns. A late take by the
       lane's first stage of the acknowledge would widen the window by a lane
       cycle, and was not run.

       ECO 3 replaced the marker request with a flag for each buffer index, so
       M2 is now written and leaves marked wherever it finds room (row K2).
     - Y16 repeats the 5,043 runs of Y9 at both periods and lane counts (20,172
       runs). At each lane count M2 meets an unacknowledged request in 2,952
       runs at 0.8889 ns and 3,198 at 0.8138 ns. In 378 and 288 of them the
       buffer has room, so the request alone drops M2, and in the others the
       buffer is full as well. Every drop is reported. It also repeats the
       4,182 runs of Y4 with restarts 1 to 6 instants before M2 at 0.8889 ns
       and four lanes, in which M2's word 0 is launched 3.7 to 52.4 ns after
       the restart and M2 leaves marked in every run. Y17 repeats the 243 runs
       of Y10 at both periods and lane counts. With the acknowledge's path 0.6
       ns longer, 54 runs at 0.8889 ns and 99 at 0.8138 ns drop M2 with room,
       and with equal paths none and 48, at either lane count.
   * - J2
     - A W1C is undone by drops made before it. Lane 0 runs at full rate with
       the core side open and STATUS cleared. The clocks stop, the lane drops
       two instants and then sends nothing. At the restart the core takes the
       first change of ``eb_overflow`` and sets ``EB_OVERFLOW[0]`` at edge 3,
       and the lane sends the held drop after the acknowledge, which sets the
       bit again at edge 17 (18 at 0.8138 ns). A W1C of 0x100 that acts at a
       core edge from 3 to 17 leaves the bit at 1 although no instant was
       dropped after it. A marker dropped for a pending request is reported in
       the same way.
     - minor
     - Stated. Section 5.1 says that a held drop reaches the core one round
       trip of the acknowledge after the change before it, about 20 core cycles
       with both clocks running, so that a W1C in that time or during a stop
       can be followed by a set from an earlier drop. With three lane and three
       core edges, a late take at each and both 0.6 ns paths, the round trip is
       up to about 30 core edges, which the section does not give.

       ECO 3 replaced the marker request with a flag for each buffer index, so
       no marker is dropped for a pending request and only drops at a full
       buffer are reported (row K7).
     - Y20 includes 45 runs with 1, 2 and 5 drops and the W1C issued 0 to 14
       ctl cycles after the restart. With 2 and 5 drops the bit returns
       whenever the W1C acts at edges 7 to 17, and with one drop never.
   * - J3
     - Drops made while the core side is still closed set the bit. Lane 1 runs
       at full rate, ``rst_rx1_n`` is low for 70 ns and the clocks stop 20.4 ns
       after it rises, so that the lane side opens during the stop and the core
       side stays closed (``BUFFER_OPEN[1]`` = 0). The lane writes the marked
       instant M at index 0, fills the buffer, drops N instants and then sends
       nothing. After the restart ``EB_OVERFLOW[1]`` reads 1 for N = 2 to 6.
       For N = 1 it reads 0 in this case, where the core side opens at restart
       edge 4, and 1 after a stop that lets it open at edge 1.
     - minor
     - Stated. Section 3.4 of Leery-CATA ports and registers sets the bit when
       the report of a drop reaches the core side while it is open, and section
       5.1 says the same of drops made while the core side is still closed. The
       first change is seen before the side opens when the side opens at
       restart edge 4, and the held drop that follows is seen after, which
       gives the outcomes above.
     - Y21 includes 42 runs with the stop at three points that open the core
       side at restart edges 1, 3 and 4, N = 0 to 6 and two restart times. They
       give 0 for N = 0 and 1 for N = 2 to 6, and for N = 1 the outcomes above.
   * - J4
     - The crossing table of specification section 11.2 listed the
       ``eb_overflow`` toggle from rx_clkN to core_clk but not the acknowledge
       that the mend adds, ``eb_overflow_ack`` from core_clk to rx_clkN through
       ``u_sync_eb_overflow_ack`` in ``lane_rx``. The crossing lists of the
       1.1, 2.0 and 3.0 sign-off configurations name it.
     - minor
     - Fixed. Section 11.2 has a row for ``eb_overflow_ack`` (core_clk to
       rx_clkN, two-stage synchronizer). The constraints need no change,
       because they set the 600 ps bound with no hold check from each lane
       clock to core_clk and back. The drop for a pending request adds no
       crossing, because it uses the acknowledge that the lane already
       synchronizes.

       ECO 3 removed the request, its acknowledge, the held index and the drop
       for a pending request, and row K9 gives the crossing of the flags that
       replace them.
     - reading of the specification, the patched RTL, the sign-off
       configurations and ``constraints/leery_cata.sdc``. Sign-off's crossing
       check was not run.
   * - J5
     - ``EB_OVERFLOW`` after a stop with the core side open. Lane 0 at full
       rate, STATUS cleared, the stop at 17 points of an instant, N = 1 to 6
       drops, the restart 30, 45 or 60 ns after the last, and STATUS read 7 or
       70 core cycles after the restart and 300 cycles later. Also a lane or
       core reset of 70 ns that ends from 20 ns before to 40 ns after the
       restart, while the lane holds a drop.
     - none
     - Holds. Every read returns ``EB_OVERFLOW[0]`` = 1 for every N, where the
       RTL without the mend returns 0 for even N. After each reset STATUS reads
       0, and a W1C followed by a later stop with drops sets the bit again. A
       stale acknowledge in the lane after a clear cannot hold back a report,
       because the lane's line returns to 0 at least one lane cycle before its
       clear request, so the core's acknowledge returns to 0 ahead of its
       answer (by reading).
     - Y20, with 1,224 runs at both periods and four lanes, 726 reset runs and
       124 with a W1C and a second stop after the reset at 0.8889 ns, and the
       45 runs of row J2. Each run gives the same result as the matching run of
       Y1 or Y2 on the mend, and no marker is dropped for a pending request.
   * - J6
     - Marker after a lane-first reopen. ``rst_rx1_n`` or ``rst_core_n`` is low
       for 70 ns with markers 2,192 instants apart, the clocks stop 14 to 26 ns
       after the port rises in 0.2 ns steps at up to nine lane and five core
       phases, a marked instant M comes 60 ns after the stop, and the clocks
       restart 40, 200 or 500 ns after M, with and without a full buffer.
     - none
     - Holds. In every run in which the lane side opened during the stop, M
       leaves the drain first with its marker, carrier 1's first output instant
       carries ``out_marker`` and no other instant is marked. This includes the
       runs in which the core side opens at restart edge 3 or 4, where the take
       and the first read share a cycle and the word at index 0 is marked
       through the direct comparison. The marked word written first after the
       clear never meets a pending request.

       ECO 3 replaced the take and the direct comparison with a flag for each
       buffer index, which the core reads with the word at index 0 (row K6).
     - Y21 repeats the 16,470 runs of Y5 at 0.8889 ns and four lanes. The 7,830
       runs in which the lane side opened during the stop, 2,610 of them with
       drops, give the results above, and the others end as in Y5. The runs of
       Y5 at 0.8138 ns and at two lanes and the 8,856 runs checked at the
       output port were not repeated.
   * - J7
     - The new crossing paths and the reset and unknown-value hazards.
       ``marker_index`` now reaches ``read_marked`` and ``index_loaded``
       through the comparison of the take cycle, ``eb_overflow_ack`` is a new
       crossing, ``index_take`` now depends on ``hold``, which rises
       asynchronously, and ``eb_overflow_ack`` and its synchronizer have no
       reset. The drop rule makes the lane's write enable and overflow line
       depend on the synchronized marker acknowledge.
     - none
     - Holds. The index is loaded with the request and changes only after the
       lane has taken the acknowledge, which leaves at the take edge, so it is
       stable from before the request's first stage until two lane edges after
       the take. The take edge comes two core edges after that stage, so the
       index has more than a core period of margin beyond the 600 ps bound of
       the constraints, which also covers the acknowledge. A flip-flop that
       takes the rise of ``hold`` in the take cycle is cleared two edges later,
       and the other side of the buffer clears too. The drop rule is logic on
       the lane clock after the acknowledge's synchronizer and adds no
       flip-flop, and its terms are known once the lane's state is.

       ECO 3 removed the request, the held index, the take and the drop rule,
       and rows K3, K9 and K10 review the flags that replace them.
     - reading of the patched RTL and the constraints, and Y7 (four-state check
       of the mend's state after the power-up reset), which was run on a
       version of the patch with the same flip-flops and not repeated. Placed
       timing of the new paths and the scan chains of the mend were not
       examined.
   * - J8
     - A marker meets an unacknowledged request up to 64 core cycles after a
       second stop. Lane 0 runs at full rate with markers M1, M2 and M3 512
       instants apart and the core at 0.8889 ns. The clocks stop at 8,501.82
       ns, 235.5 ns before M1's word 0, and the lane writes M1 at index 0 with
       61 words ahead of it. They restart at 12,894.26 ns for eight core edges,
       in which the core takes M1's request and holds its index, and the lane
       writes M2 at index 2 and sends its request. The clocks stop again and
       restart at 17,018.21 ns, 50.4 ns before M3's word 0. The core takes M2's
       request only after it has read M1, so M3 reaches the room test at
       17,076.73 ns, 65.8 core cycles after the restart, while M2's request is
       unacknowledged.
     - minor
     - Stated. M3 is dropped with its instant, and the core sees the overflow
       line's change for it 2.15 ns later with its side open. M1 and M2 leave
       marked. Section 5.3 gives this window, which lasts until the core has
       read the index that it held, up to 64 core cycles. The window ends when
       the acknowledge of the next take reaches the lane, about two lane cycles
       after that read. The latest word 0 of a dropped marker in the runs was
       launched 50.4 ns (56.7 core cycles) after the restart, so the end of the
       64-cycle window was not reached. An earlier version of the patch queued
       M3's index in this case and marked M3+32.

       ECO 3 replaced the marker request with a flag for each buffer index, so
       M3 is now written and leaves marked wherever it finds room (rows K1 and
       K4).
     - Y18 repeats the 1,296 runs of Y13, with two stops, the first 22 to 29
       instants before M1, a run of 3 to 32 core edges shortly before M2 and
       the restart shortly before M3. M3 is dropped for a pending request with
       room in 364 runs, 9.8 to 22.3 core cycles after the restart, and a
       marker meets a pending request at a full buffer in 542 more. In 4,032
       further runs the second restart comes 2 to 8 instants before M3, and 456
       of them drop M3 with room, up to 65.8 core cycles after the restart. In
       450 runs with M1 61 or 62 words deep and a run of 3 or 4 edges no marker
       meets a pending request. Y19 repeats the 1,944 runs of Y14, with three
       stops. It drops M3 and M4 with room in 1,404 runs and M4 alone in 540,
       15.6 to 22.3 core cycles after the last restart. Every drop is reported,
       and no run marks a wrong word. Y22 runs the 1,296 runs of Y18 on a copy
       of ``lane_rx`` without the drop rule. It writes M3 with a request
       pending in 364 runs, leaves a marked instant unmarked at the drain in
       358 and marks a wrong word in 6, and the harness reports each.

Marker flags of the elastic buffer
==================================

ECO 3 replaces the marker request, its acknowledge and the core's held index
with one flag for each even buffer index (``word_marked``), which ``lane_rx``
loads on the lane clock with the first word of each instant and ``lane_drain``
reads in the cycle in which it reads that word (Leery-CATA block specification,
sections 5.1 and 5.3). The change was reviewed from those sections, the patched
RTL of ``lane_rx``, ``lane_drain`` and ``leery_cata``, applied after the
patches of ECO 1 and ECO 2, the constraints and the crossing lists of the
sign-off configurations. The load, read, reload and clear of a flag were worked
through the RTL edge by edge, and the harness of the ECO 2 review was run again
with its request and acknowledge monitors replaced by a trace of the flags. For
every instant that leaves the drain, the harness compares its mark with the
marker that the lane wrote with its first word. A marked instant that was
written and leaves unmarked is lost, and an unmarked one that leaves marked is
wrong. Each marked instant that the lane does not write is counted with its
cause: a full buffer, a buffer with room, or a lane side that is closed or
held. The runs used Verilator with the RTL assertions on, except Z14, which
used the four-state simulator, and core periods of 0.8889 and 0.8138 ns and
lanes at 4.068 ns. ``core_clk`` and ``ctl_clk`` stop together after a low
phase, and every synchronizer takes a change at the first edge after it
arrives. Runs Z1 to Z13 include 60,237 runs of the ECO 3 RTL with the flags on
time or at most 0.6 ns late. In them 357,387 marked instants were sent, 328,749
were written and none was lost or wrong. Of the others, 21,078 met a full
buffer and 7,560 came while the lane side was closed after a reset, and no
instant was dropped with room. Every instant that left the drain had been
written by the lane. On the ECO 2 RTL the same harness finds the markers
dropped with room of the two-stop case (Z3), of row J1 (Z6), of the other
two-stop runs (Z9) and of a marker on the next instant (Z13), and it finds two
mutants of the flags in every run (Z4). Rows K1 to K7 give cases that hold, K8
the outcome of markers closer than 512 instants, K9 the crossing and K10 the
unknown values after power-up. The testbench, the clear proof of section 15.8,
synthesis, the equivalence check, sign-off's crossing check and the layout were
not run for this review. Late synchronizer takes were not run, and delays on
the crossing paths were modelled only in Z7 and Z8. The harness was written for
the review and not kept.

The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - K1
     - The two-stop case of row J8 at the times of the fault that ECO 3
       answers. Lane 0 runs at full rate with markers M1, M2 and M3 512
       instants apart, ``AUTO_DELAY`` = 0 and ``DELAY_0`` = 0. The clocks stop
       195 to 231 ns (24 to 28 instants) before M1's word 0, so that M1 is
       written at index 0 behind 51 to 60 words and the buffer fills. They
       restart 13.0 to 15.9 ns before M2's word 0, run for 30 to 34 ns, stop
       again and restart 5.7 to 36.1 ns before M3's word 0 is launched. The
       ECO 2 RTL still holds M1's index then and drops M3 although the buffer
       has room.
     - none
     - Holds. The lane writes M3 with its flag whenever the buffer has room,
       whatever the core holds. In the run with the first stop 215.10 ns
       before M1, the restart 14.94 ns before M2 and a run of 32 ns, the
       clocks restart at 17,056.89 ns and M3's word 0 is launched 11.70 ns
       later. The lane loads flag 21 (index 42) with 1 at 17,076.73 ns, with
       53 words ahead of M3. The core reads M1's flag at index 0 at 17,077.99
       ns, M2's at index 10 at 17,086.88 ns and M3's at 17,115.33 ns, and all
       three leave the drain marked. On the ECO 2 RTL the same run drops M3
       at 17,076.73 ns with the same 53 words in the buffer.
     - Z1 runs 1,920 cases at 0.8889 ns at each lane count: five first stops at
       two offsets, four first restarts, three run lengths and 16 second
       restarts. M1, M2 and M3 are written and leave marked in every run, 840
       of them with M3 launched 9 to 23 ns after the second restart. Z2 repeats
       Z1 at 0.8138 ns with the same result. Z3 runs Z1 on the ECO 2 RTL. At
       each lane count it drops M3 with room in 947 runs, launched 5.70 to
       25.98 ns after the second restart (683 of the 840), and no other
       marker's outcome differs from Z1. Z4 runs 24 cases of Z1 on two mutants
       of a copy of the ECO 3 RTL, one in which an unmarked word does not clear
       its flag and one that reads the flag of the next index. The harness
       reports wrong marks in all 24 runs of each, and lost markers in all 24
       of the second.
   * - K2
     - A marker launched just after a single stop, the case of row J1, at
       the times of runs Y16 and Y17.
     - none
     - Holds. M2 is written whenever the lane finds room for it and leaves
       marked, and it is dropped only at a full buffer, where
       ``EB_OVERFLOW[0]`` is set as before. No window after a restart
       remains in which a marked instant with room is dropped.
     - Z5 repeats the 5,043 runs of Y16 at both periods and lane counts
       (20,172 runs). At each lane count M2 leaves marked in the 378 runs at
       0.8889 ns and 288 at 0.8138 ns in which the ECO 2 RTL dropped it with
       room, launched 0.17 to 1.87 ns and 0.57 to 2.07 ns after the restart.
       It meets a full buffer in 3,873 and 4,116 runs, and every other result
       equals Y16's. Z5 also repeats the 4,182 runs with restarts 1 to 6
       instants before M2, with results equal to Y16's. Z6 runs the 5,043
       runs on the ECO 2 RTL at 0.8889 ns and four lanes and finds the same
       378 drops with room. Z7 repeats the 243 runs of Y17 at both periods
       and lane counts, with the flags reaching the core 0.6 ns after their
       launch and with equal paths. Both give the same results, and M2 leaves
       marked in the runs that ECO 2 dropped with room (54 at 0.8889 ns and
       99 at 0.8138 ns with its acknowledge 0.6 ns late, none and 48 with
       equal paths).
   * - K3
     - Flag loaded and read at one moment. The core reads flag i/2 in the
       cycle in which it reads index i, from the lane's flip-flops through a
       multiplexer and with no synchronizer, while the lane loads other
       flags. A flag read while it changes, or loaded again before the core
       has read it, would lose a marker or mark a wrong instant.
     - none
     - Holds. The lane loads the flag at the edge that moves the binary write
       pointer past the word, and the Gray pointer and the word follow one lane
       edge later. The core samples the flag at the third core edge after its
       first stage takes that pointer, no earlier than :math:`T_L + 3 T_C`
       after the load (6.74 ns at 0.8889 ns and 6.51 ns at 0.8138 ns, with no
       delay on the pointer's path), and the flag's own path must settle within
       that time. This is :math:`T_L - T_C` (3.2 ns) more than the word has
       between its write and its read. The flag is loaded again only with the
       next first word at its index, once the lane's synchronized read pointer
       has passed both words of the instant, at least :math:`2 T_C + 2 T_L`
       (9.9 and 9.8 ns) after the sample, and the word at that index is
       rewritten one lane edge after its flag. A first stage that takes a
       pointer one edge late moves the sample or the reload later and widens
       both margins. The multiplexer's select and the selected flag are stable
       at the sample while other flags change, as in a two-clock buffer built
       of flip-flops.
     - Z8 delays every flag on its way to the core, with a marker on every
       third instant for 2,000 instants, at 41 lane phases and both periods.
       With delays of 6.0 to 6.7 ns at 0.8889 ns and 6.0 to 6.5 ns at 0.8138
       ns no marker is lost or wrong in any of the 574 runs. From 6.8 and 6.6
       ns every one of the 328 runs loses markers and marks wrong instants.
       With 0 and 0.6 ns (164 runs) no marker is lost or wrong. The last
       marked instant of each run was still in the buffer when it ended.
   * - K4
     - Markers after two and three stops, at the times of runs Y18 and Y19,
       in which the ECO 2 RTL drops M3, M4 or both while the core holds the
       index of an earlier marker.
     - none
     - Holds. Every marked instant that finds room is written and leaves
       marked. The only marked instants not written are M2 and M3 where they
       meet a full buffer.
     - Z9 repeats the 1,296 runs of Y18. M3 leaves marked in the 364 runs in
       which the ECO 2 RTL dropped it with room, M2 meets a full buffer in 822
       runs and M3 in 306, and every other result equals Y18's. It also makes
       4,032 runs with a first run of 3, 8, 16 or 32 core edges and the second
       restart 2 to 8 instants before M3 at four offsets, in which M2 meets a
       full buffer in 2,436 runs and no other marker is dropped. On the ECO 2
       RTL the same 4,032 runs drop M3 with room in 636 runs, and no other
       marker's outcome differs. Z10 repeats the 1,944 runs of Y19. M3 and M4
       leave marked in the 1,404 runs and M4 in the 540 runs that the ECO 2 RTL
       dropped with room, and M2 meets a full buffer in 540 runs.
   * - K5
     - A clear with stale flags. The flags have no reset and keep their
       values through a lane or a core reset. After the clear the lane hunts
       for a marked word, writes it at index 0 and goes on from there, while
       flags of the buffer's earlier contents stand at the other indices.
     - none
     - Holds. Both pointers start again from 0, and the core reads index i
       only once the synchronized write pointer has passed it, which needs a
       write of index i after the clear. That write loaded the flag of an
       even index, so no flag from before the clear is read, just as no word
       from before it is read. The marked word that ends the hunt loads flag
       0 with 1, and it finds the buffer empty, as after any clear (section
       5.2). The port's hold reaches the write enable before the clear
       does, so no flag is loaded at the edge of a clear.
     - Z11 repeats the 726 reset runs of Y20 (a lane or core reset of 70 ns
       that ends from 20 ns before to 40 ns after the restart) and the 124 runs
       with a W1C and a second stop after the reset, and Z12 the 16,470 runs of
       Y21 (a lane or core reset with a stop 14 to 26 ns after the port rises).
       Every instant that leaves the drain was written by the lane, in Z12 no
       instant leaves it after the restart ahead of M, no marker is lost or
       wrong, and no hunting word meets a full buffer.
   * - K6
     - A lane-first reopen with a marked word waiting, the case of row J6.
       The lane side opens during a stop, writes M at index 0 and fills the
       buffer, and the core side opens at restart edge 1 to 4 and reads
       index 0 at once.
     - none
     - Holds. M's flag was loaded before the core side opened, and the core
       reads it with the word. No take or comparison is needed in the cycle
       of the first read.
     - Z12 has 7,830 runs in which the lane side opened during the stop, 2,610
       of them with drops. In each of them M leaves the drain first and marked,
       and carrier 1 delivers exactly one instant with ``out_marker``. In the
       other 8,640 runs M arrives while the lane side is closed (7,560) or
       clearing (1,080) and is not taken, as in Y21. Every result equals Y21's,
       apart from the harness's count of drops, which now includes those made
       after the restart. The 42 runs with 0 to 6 drops and the lane side
       opening during the stop also equal Y21's. The runs of Y5 at 0.8138 ns
       and at two lanes were not repeated.
   * - K7
     - ``EB_OVERFLOW`` after a stop, the cases of rows J2, J3 and J5. With
       the drop for a pending request gone, only drops at a full buffer
       change the overflow line.
     - none
     - Holds. The overflow report is unchanged apart from that drop, and no
       marked instant is dropped with room.
     - Z11 repeats the 1,224 runs of Y20 at both periods, its 726 reset runs,
       124 runs with a second stop and 45 runs with a W1C. Every STATUS read
       and every edge at which the core sets ``EB_OVERFLOW[0]`` equal Y20's.
   * - K8
     - Markers closer than 512 instants in normal running, outside the port
       rule. Lane 0 runs at full rate with markers at M and M+k, k from 1 to
       511, and ``DELAY_0`` at 0, 50, 100 or 400.
     - none
     - Stated. The elastic buffer passes M+k marked for every k, and the marker
       rule of section 6.2 decides. M+k leaves with ``out_marker`` and sets no
       status bit when k is larger than ``DELAY_0``, so for every k at
       ``DELAY_0`` = 0. Otherwise M is still unread when M+k is written, so M+k
       is not recorded, leaves without ``out_marker`` and sets
       ``MARKER_CLOSE[0]``. The ECO 2 RTL dropped M+1 with its instant and set
       ``EB_OVERFLOW[0]``, and passed M+2 and later markers as ECO 3 does.
       Section 5.3 and the row "marked instant closer than 512 instants to the
       previous one" of Leery-CATA ports and registers, section 4.2, give this
       outcome.
     - Z13 runs 12 values of k at four delays, both periods and both lane
       counts (192 runs) with the outcomes above. On the ECO 2 RTL at four
       lanes (96 runs) it differs only for k = 1, where M+1 is dropped with
       room in all 8 runs.
   * - K9
     - The flag crossing. ``word_marked`` adds a 32-bit path per lane from
       rx_clkN to core_clk, which ends at ``read_marked`` through a
       multiplexer that the core's read pointer selects, and the request,
       acknowledge and index crossings are gone.
     - none
     - Holds on reading. The constraints bound every path from each lane
       clock to core_clk by 600 ps without a hold check, which covers the
       flags, and row K3 shows that their order needs none of that bound.
       Section 11.2 lists the flags as read with the word behind the
       synchronized write pointer. The crossing lists of the 1.1, 2.0 and 3.0
       sign-off configurations name ``u_lane_rx*.word_marked`` as a
       qualified crossing in place of the request, acknowledge and index.
     - reading of the patched RTL, ``constraints/leery_cata.sdc``, section
       11.2 and the three configurations. Sign-off's crossing check, placed
       timing of the flag paths and the scan chains of the new flip-flops
       were not run or examined.
   * - K10
     - Unknown flags after power-up. The flags have no reset, so they are
       unknown until the lane first writes them, and the core's read
       multiplexer selects one of them in every cycle.
     - none
     - Holds. The flag's term is gated by ``can_read``, which is 0 until the
       synchronized write pointer has passed the index, so no unknown value
       reaches ``read_marked``.
     - Z14 runs 24 cases of Z1, 24 of Z12 and 10 of Z13 in the four-state
       simulator. The flags read as unknown after the power-up reset and
       until their first write, no instant leaves the drain with an unknown
       mark, and the results equal those of the same cases in Z1, Z12 and
       Z13.
