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
testbench, and their fixes, the level handshake of section 15.3 and the hold
on its outputs, were not reviewed again; the proof and the bench runs cover
them.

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
