.. ==========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ==========================================================================

===================================
Broomcorn-LMON design review table
===================================

1. Method
=========

The implementation plan was reviewed before design work, against the
specification alone, and again after its first revision. Every row below
was worked by reading the plan: a concrete case was taken through it step
by step, or a budget was recomputed, until it failed. Rows R1 to R9 come
from the first review and rows S1 to S6 from the second. The plan and the
Broomcorn-LMON interface datasheet carry every fix given here.

Severity is high where the block loses data or stops following the link
in normal use, medium where a target or a record is wrong, and low where
only margin is lost. Testbench runs are named by their plusarg
(``+test=NAME``), and layout checks by what they measure.

2. Findings
===========

The table below gives each finding with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - x8, the clock of lane 5 stops. Its buffer runs empty and the
       lockstep reader waits for it, so no lane is read. The failover
       message sits in the other seven buffers until they overrun. The
       port emits nothing and raises no event.
     - high
     - A core-side watchdog fails a lane whose synchronized write pointer
       stands while another lane's moves, and lost block lock fails it
       too. A failed lane leaves the read set and its slots read zero until
       a map without it lands. An overrun raises ``evt_overrun``.
     - ``+test=failover``; width-change model (failed lane)
   * - R2
     - Lane 2 has bit errors under valid sync headers, so its copy of a
       message differs in one bit. A rule that wants identical copies
       rejects the message, the link switches at the named flit and the
       port does not. Every later flit fails CRC.
     - high
     - Each copy carries a CRC-8. The message is accepted when one copy is
       good and every good copy agrees (final form, see S4). Lanes with a
       bad copy get ``evt_suspect``.
     - ``+test=width`` (corrupted copy); width-change model (corrupt copy)
   * - R3
     - Depth 8, lane 3 empty with both pointers at 5 (Gray 0111). A lane
       reset clears the write pointer to 0 (Gray 0000), three bits at once.
       The synchronizer can capture 0011, and the reader sees 11 words in
       8 entries and reads stale ones.
     - high
     - Neither pointer is cleared by one side alone. A lane reset stops
       writes until lock returns, the reader empties the buffer by taking
       the synchronized write pointer, and the lane joins at a marker. Only
       the core reset clears both pointers, the write side through a
       synchronized copy in the lane domain.
     - pointer-distance check of every elastic buffer in every run (the
       write pointer at most ``DEPTH`` ahead unless overrun reports it or
       the lane is dropped, the reader never past the writer, the write
       pointer cleared only by a core reset), refused on a reader stepping
       on an empty buffer
       (``make check-bench-bad``); ``+test=reset_lane`` (every phase of
       the lane clock, minimum length); ``+test=reset_core`` (lane clock
       stopped during the reset, core resets in each cycle of a pointer
       transfer alone and with a lane reset); ``+test=reset_start``
       (random start state)
   * - R4
     - Flits 0 to 299 are stored, so slot 42 holds flit 298. A replay of
       flit 170 (170 mod 128 = 42) is compared with flit 298 and reported
       as a mismatch. A replay of a flit dropped for a CRC error fails the
       same way.
     - high
     - A replay is compared only inside the window behind ``head`` and in
       a valid slot whose stored sequence field matches. Otherwise it gives
       an outside record.
     - ``+test=replay`` (reach of 129 to 200, replay of a CRC-error flit);
       shadow model
   * - R5
     - The kit's model of fakeram_256x64 ORs each write into the old word.
       A first write leaves X where the data is 0, and a reused slot holds
       flit 0 OR flit 128, so a correct replay mismatches.
     - high
     - The project simulates the SRAM with its own model (a write replaces
       the word, a read returns the old contents), named as the macro's
       model for sign-off. Compares are gated by the slot valid bit.
     - ``+test=replay`` on RTL and on both netlists
   * - R6
     - Only the last beat of a flit has a fixed latency. The first beat is
       read 1, 3 or 7 cycles earlier at x8, x4 and x2, plus one cycle for
       each cycle with an empty lane (about 1 in 16). About 6 % of stamps
       at x8 and 36 % at x2 come out late.
     - medium
     - The partition sends ``flit_age``, the cycles from the read of the
       first beat to the output, and the stamp subtracts it. The latency
       target is counted from the read of the last beat.
     - ``+test=stamps`` at x8, x4 and x2; latency from buffer read register
       to flit output on the routed partition
   * - R7
     - 8 x 32 bits x 937.5 MHz is exactly 240.00 Gb/s. A payload rate
       without markers or CRC words, lanes 300 ppm slow, or a simulated
       period rounded to 1067 ps all give less than 240 for a correct
       design.
     - medium
     - The workload run drives the lanes 300 ppm fast with no markers in
       the window, and counts 512 bits for each flit that the slowest port
       delivered. A loss-free port gives about 240.07.
     - ``+test=workload``; goal ``bench_port_gbps`` of at least 240
   * - R8
     - Lane data may change 0 ps after the lane clock at the pin. With
       200 ps of lane-clock insertion, hold at SS misses by about 220 ps on
       all 1,088 lane inputs, about 800 delay cells per partition.
     - medium
     - Lane insertion is held to one window with the input registers in it
       (see S6), and the hold delay cells are placed in the lane columns.
       Falling-edge capture was not taken, because the specification gives
       no duty cycle.
     - hold at SS and FF on the lane inputs in sign-off of both levels and
       in flat timing; lane-clock insertion at the input registers
   * - R9
     - With 560 ps of insertion and the trace budget counted from the
       core_clk pin, the trace output arrives about 740 ps after the pin,
       against 470 ps allowed.
     - low
     - No fault for the budget, which counts from the mean clock arrival at
       the port registers because the chip balances its tree to the block's
       insertion. The figure of 560 x 1.05 = 588 ps left too little margin
       under 600 ps, so the planned insertion is cut to 480 ps (300 ps to
       the partition pin and 180 ps inside).
     - port budgets at the top in sign-off; core_clk insertion to every
       flip-flop and SRAM at SS with OCV
   * - S1
     - Lane 0 stops after flit 150. The link announces x4 on lanes 4 to 7
       from flit 151, the first replayed flit. Word 0 travels on lane 0,
       so every received sequence number reads zero and a tracker that
       waits for flit 151 never switches.
     - high
     - The message carries a lead, the number of flits after it under the
       old map, which the tracker counts by data beats without reading
       word 0. The sequence number of the message is only checked
       (``evt_switch_mismatch``).
     - ``+test=failover`` (replay at the switch, word 0 on the failed
       lane); ``+test=width`` (wrong sequence number at the switch);
       width-change model
   * - S2
     - A realignment waits for a marker at the head of every lane, and a
       failed lane never shows one, so the port hangs.
     - high
     - Failed lanes are outside the read set and outside the marker
       condition, at first alignment and at every realignment.
     - ``+test=failover`` (realignment on seven lanes with one failed)
   * - S3
     - Spare lanes are not kept aligned, so after a failover onto them
       their words are destriped with a stale skew and the flits are
       corrupt.
     - high
     - Every locked lane, spares too, stays in the read set and is aligned
       at markers. A returning lane joins at a marker before a map may use
       it, and an overrun of a spare never realigns the port.
     - ``+test=failover`` (x4 onto lanes 4 to 7); ``+test=reset_lane``
       (spare lanes at x4); width-change model (map naming a joining lane)
   * - S4
     - At x2 a failed lane leaves one copy of every message, and a majority
       rule that needs two copies rejects them all, so the port can never
       leave the failed lane.
     - high
     - Each copy carries a CRC-8, and one good copy suffices when every
       good copy agrees.
     - ``+test=failover`` (x2, one lane left); width-change model (x2 with
       one lane left, one good copy of two)
   * - S5
     - Flit 151 fails its CRC. Its first good copy arrives as a replay and
       is never written to the shadow, so every later replay of it is
       reported as outside.
     - medium
     - Only flits that pass CRC are stored, a gap invalidates the slots it
       skips, and a replay inside the window whose slot is not valid is
       stored (replay stored record).
     - ``+test=replay`` (flit 151 fails, two replays of it); shadow model
   * - S6
     - The early branch for lane input registers (100 ps) against up to
       200 ps for the other flip-flops of the lane gives 100 ps of skew in
       one lane domain, over the specification's 80 ps.
     - medium
     - Every flip-flop of a lane, input registers included, is budgeted in
       one insertion window of 100 to 160 ps with OCV, and the hold delay
       cells are counted from the top of that window.
     - lane-clock insertion and skew in each of the 32 lane domains on the
       routed layouts (make figure-lane-clocks); hold on the lane inputs in
       sign-off

3. Findings of the models and the testbench
===========================================

The rows below were found while the protocol models and the testbench
ran against the datasheet and the RTL, after the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A message with lead 0 is followed at once by another. Read
       literally, the first change stays pending until the next flit's
       first data beat, so the second message is refused as unexpected.
     - medium
     - The new map applies at the boundary where the last lead flit ends,
       or right after word 2 of the message when lead is 0, and the change
       is no longer pending from there.
     - width-change model; ``+test=width``
   * - M2
     - A realignment falls between word 0 of a message and its switch
       flit. The pending change is cancelled while the link switches, so
       the port destripes under the old map and every flit fails its CRC
       until the next accepted message.
     - medium
     - The specification moves the map at the named boundary while flits
       keep arriving, so a REALIGN request now waits while a message is
       received or a change is pending, and the port realigns after the
       map has moved. A realignment forced by an overrun of a lane of the
       map still cancels the change, because words were lost and the lead
       can no longer be counted. That case stays a limit of the datasheet
       (section 6.3), and the width-change model still leaves it out.
     - ``+test=width`` (REALIGN write between a message with lead 4 and
       its boundary on port 2, which failed before the fix with no width
       change and CRC errors after the boundary); width-change model with
       the overrun case switched off
   * - M3
     - A lane clock stops at the watchdog's old reset value of 64 cycles.
       The other lanes fill their buffers within about DEPTH - 5 cycles,
       overrun and realign the port, so the failover of R1 never happens
       without a register write.
     - high
     - STALL_LIMIT resets to 4, which fails a stopped lane before the
       other buffers fill. A running lane never misses two cycles in a row.
       At limits up to ``DEPTH`` - 5 a lane of the read set with no word is
       also failed as soon as another holds ``DEPTH`` - 3 words, so that a
       lane that leads by up to ``DEPTH`` - 5 words does not overrun first.
     - ``+test=failover`` (with a spare lane stopped beside a lane four to
       seven blocks ahead); ``+test=regs`` (reset value)
   * - M4
     - A register request in the first cycle that the datasheet allows
       after reg_rst_n rises is never acknowledged, because the register
       side spent one more cycle in its flush state.
     - medium
     - The flush state takes a request once the acknowledge is seen low.
     - ``+test=reset_core`` (register reset in each cycle of a write, core
       reset in each cycle of a read, both together in each cycle of a
       read); ``+test=reset_start`` (register reset alone after a random
       start state)
   * - M5
     - A lane clock stops while the reader waits for it. The other lanes'
       buffers wrapped past twice the depth before the lane was failed,
       and misaligned flits were delivered with no overrun raised.
     - high
     - The watchdog fails the stopped lane before the other buffers fill
       (M3), and the overrun check on the synchronized fill level (above
       DEPTH words) acts in every cycle, also while the reader waits.
     - ``+test=failover``
   * - M6
     - A lane rejoins the read set only if its marker is already at its
       head when the read set reads its own marker. A lane that lags every
       lane of the read set by one block misses that marker, and every
       later one for the same reason, so it stays out until the port
       realigns. A lane of the map then reads zero and every flit fails
       its CRC.
     - high
     - The read set holds its marker beat while a lane that may join is
       still searching, until a lane of the read set holds ``DEPTH`` - 3
       words. A lane whose marker trails the first of the read set by up
       to ``DEPTH`` - 5 words joins at the first marker. The cost is a
       stall at such a marker, which ends before a lane of the read set
       passes the skew limit, and no flit. A lane further behind is outside
       the deskew range and stays out until the port realigns.
     - ``+test=reset_lane`` (on each port the lane at the latest phase
       one block behind the others, lane reset, join at the next marker),
       which on port 3 alone failed before the fix with every later flit a
       CRC error; the same with the lane three to six blocks behind
   * - M7
     - Mutants that the bench does not catch: the overrun compare missing
       a fill of 13 to 15, a first message beat with E2 beside E1, the
       read pointer's reset value for the one cycle after a core reset,
       the phase of the lock window, the write code one step ahead while
       a lane is idle, gap invalidation of slot 91 of port 3, the overrun
       flag of a lane outside the read set, a lane writing before its
       reader has caught up, and lock cleared one lane cycle late at a
       lane reset.
     - low
     - The mixed first beat and the gap invalidation have their own
       cases now, and the overrun compare led to M8. The rest change
       nothing that the datasheet defines at the ports in a short run:
       the read pointer's reset value and a lane's lock are replaced
       within a cycle, the lock window's phase is not defined, the one-step
       write code is overwritten when the reader follows before any read
       (the pointer check stops it, but the mutant runs leave assertions
       out), the overrun flag of a lane outside the read set needs a write
       pointer value at a clock stop that the pins do not set, and a lane
       that writes early is still followed by its reader. The join hold of
       M6 drew three survivors. The hold now ends only at the skew
       limit, and the late-lane case puts a lane three to six blocks
       behind the read set. A hold switched off on one port of the top, and the gap case
       whose head slot left slot 91 to the other bound, led to the late
       lane on every port and the gap from a head in slot 0.
     - ``+test=width`` (E2 beside E1 in a first beat); ``+test=replay``
       (gap of 127 over a full shadow from a head in slot 0);
       ``+test=reset_lane`` (late lane on every port); mutant check of
       both levels, port 27 of 30 and 18 of 20 before, 28 of 30 and 17 of
       20 after; top 27 of 30 and 19 of 20 before, 26 of 30 and 18 of 20
       after. The last two bench changes came after those runs. On
       release 1.1 the partition's survivors are the same five; the
       overrun compare's one (bit 2 of the fill stuck at 0) now misses a
       seen fill of 12 to 14 words. The seen fill rises by at most one word
       a core cycle while the lane clock is slower than the core clock, so
       it passes 11, where the mutant still raises overrun; no case within
       the specification's clocks reaches it. This was reasoned, not
       proved, and the mutant stays a survivor. On release 1.2 the
       top's survivors are five: the gap invalidation of slot 91 of port
       3 (``up_to_head`` stuck at 1), the overrun flag of lane 7 outside
       the read set, a lane writing before its reader has caught up, the
       join hold's marker (M6) and lock cleared late at a lane reset.
       The slot-91 mutant survived ``+test=replay``, whose gap of 127
       from a head in slot 0 was written for it: rerun with the mutant on
       and ``+verbose``, the replay of 0x25b (slot 91) was recorded as
       stored. That gap clears through the branch for a new slot at or
       below the head, and the mutant sits in the other one. A gap of 20
       from a head in slot 80 (slots 81 to 100 cleared, then replayed)
       now catches it: the top's mutant check on that bench gave 27 of 30
       and 19 of 20, against 26 of 30 and 19 of 20 in signoff-19. The
       other four top survivors and the partition's five stay listed.
       On the patched copy of release 1.3 the top's mutant check gave 27
       of 30 and 19 of 20, with the same four survivors; none of its
       drawn mutants fell in the match filter's logic (record "Match filter
       ECO on the released top", section 4).
   * - M8
     - The reader waits for a stalled lane, as it does under a raised
       STALL_LIMIT, and resumes when the writer has lapped it by one or two
       words. The overrun compare takes the write pointer two synchronizer
       stages late, so the fill it sees peaks at ``DEPTH``. The reader
       takes a newer word in place of each lost one and no overrun is
       raised. This came from a surviving mutant of the overrun compare.
     - medium
     - The overrun compare is lowered by the synchronizer lag: overrun is
       raised when the reader sees ``DEPTH`` - 1 words, so a lap by one
       word is always reported, and a buffer that holds ``DEPTH`` - 1 or
       ``DEPTH`` words is reported before it loses one. This takes two
       words from the room left above the deskew range. The bench's join
       hold and late-lane cases (M6), the failover overrun cases and every
       other run pass with it at both levels. With the reset STALL_LIMIT
       of 4 a stopped lane is still failed before the others fill.
     - closed (commit 5b6a1e2); ``make check-overrun-lap`` (a lone buffer
       whose reader stops for eight lane blocks, stopped by the pointer
       check) failed on release 1.0 and passes; the bench passed at both
       levels (48 and 23 runs) with the change

4. Findings of the layout runs
==============================

The rows below were found by the whole sign-off runs and the project's
figure scripts on the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - In shift the partitions' scan_clk pins were reached over about
       twenty repair buffers, and inside each partition the clock muxes'
       scan inputs over small data buffers. Partition 3's registers were
       clocked 800 ps after the top's, and flat shift hold missed by
       526 ps. The partitions' timing views carry no scan_clk arcs, so the
       top's own timing could not show it.
     - high
     - Clock buffers on the partition's scan clock, a repeater bus to the
       partition pins at the top, and delay cells that bring every scan_clk
       branch to the latest. The partition's views now carry its shift
       clocking from its scan_clk pin, and the branches are balanced on
       extracted wires (L5).
     - flat shift timing at SS and FF (met on top-16, top-17 and top-19;
       the release layout misses at FF on trace_data outputs, L5)
   * - L2
     - The timer passes no clock edge through a clock gate whose test
       enable is held at 1, so every register behind a clock gate went
       untimed in the flat shift timing and in the top's shift repair.
     - medium
     - Both leave scan_en free in shift and hold the scan flip-flops' own
       SE pins at 1, which times every gated register and both inputs of
       every scan flip-flop as sign-off does.
     - flat shift timing; shift hold in the top's sign-off
   * - L3
     - Fed at bump points instead of over all its M9 pins, the top's grid
       drops most at the SRAMs, where one M7 strap pair served each SRAM,
       and at the die edges far from a bump of the same rail.
     - medium
     - M7 at 5.4 um over the macros, a mesh of 1.8 um M8 and M9 straps at
       7.2 um, and supply bumps at a 30 um pitch (2.24 % on VSS at 40 um).
     - static IR drop in the top's sign-off run
   * - L4
     - The shadow registers behind the four clock gates are about 130 ps
       behind the gates' clock pins, more than the core tree below its
       first buffer, so no tap point holds them to the core registers'
       median. They sit 40 to 65 ps late on top-14.
     - low
     - The gates hang one buffer below the core mux, which brings the
       gated registers to 17 to 36 ps after the median, and the
       partitions' branches are aimed 45 ps later to make up for the
       estimates. Skew 80.8 ps on top-19 and 85.0 ps on release 1.0,
       15.0 ps in hand. With the partition of the overrun fix the gated
       registers came 55 ps after the median and skew reached 103.3 ps
       (top-24): the gates themselves, ICGx1 in RVT, take about 103 ps at
       SS. They now take ICGx2 in SLVT once the tree is built, 36 ps
       faster: 70.6 ps on top-25, 70.6 ps on release 1.1. With repeaters
       on the gates' wires (L10) and the partitions aimed one delay stage
       later, 75.9 ps on top-28 (24.1 ps in hand).
     - core_clk skew across the hierarchy (figure-core-clock)
   * - L5
     - The top's shift constraints created scan_clk on the partitions'
       functional clock ports, because their views carried no shift
       clocking, so the top's shift repair and sign-off timed a clocking
       that the chip does not have.
     - high
     - Each partition view joins a functional and a shift view, and
       scan_clk exists at its own port only. The top's shift hold and flat
       shift timing still differ on the port paths, because the port
       budgets count from a reference register that each session finds
       among different registers (L9); on release 1.0 flat shift hold
       missed by 15.0 ps at FF on 34 trace_data outputs. Every endpoint on
       a partition pin or inside the top agrees within 0.1 ps.
     - figure-shift-compare; flat shift timing at SS and FF
   * - L6
     - 8,018 hold cells in each partition and 11,650 at the top (route-8,
       top-14), most of them on scan chain hops that met hold by 5 to
       25 ps, on crossings padded on slow clock estimates, and on SRAM
       inputs.
     - medium
     - Chains regrouped by clock leaf, the shift margin kept on the scan
       inputs alone, SI checks left to the shift stages, estimates from
       the kit's extraction rules at the top, scan_clk balanced on
       extracted wires before the repair rounds. 2,539 and 10,152 hold
       cells on the release 1.0 layouts (9.7 % and 18.4 %); with the
       partitions aimed 20 ps late in shift and faster clock gates,
       2,722 and 7,695 hold cells (10.4 % and 14.3 %) on release 1.1;
       with the partitions later than the gated shadow registers in both
       modes, 2,525 and 5,711 (9.6 % and 11.2 %) on route-19 and top-28,
       against an aim of 5 % of each level's cells, which is not met. The
       limits of each class are in the closure record.
     - scripts/repair_classes.tcl on the routed levels
   * - L7
     - The reset bound of one cycle from the top's ports is ignored by the
       partition's view, which counts the partition's clock insertion
       against its own bound, and flat timing missed it by 7.5 ps
       (top-17).
     - medium
     - 500 ps at the partition pins and 500 ps from the top's ports to
       them, each level's constraints holding its share.
     - flat functional timing at SS
   * - L8
     - Turning off the library's unconditional checks of the scan
       flip-flops would leave only the SE-conditioned ones, but the
       sign-off timer then drops every unconditional arc of a cell that
       has conditional ones, AO21 included.
     - high
     - Not used. The D inputs stay timed in shift, as sign-off times them.
     - a three-gate case under both timers (closure record, section 4)
   * - L9
     - The shift port budgets count from the register nearest the mean
       scan_clk arrival. The top's sessions find it among the top's own
       registers, on the core mux's branch that the trace registers share,
       and credit the trace outputs with up to 46 ps of clock
       reconvergence pessimism; flat timing finds it inside a partition.
       The top met trace output hold by 10.1 ps where flat timing missed
       it by 15.0 ps (release 1.0).
     - high
     - The top's shift repairs keep the trace outputs 50 ps and the
       register port's outputs 15 ps past the top's budget, and the
       partitions are aimed 20 ps after the trace registers in shift, as
       in function. Flat shift timing met at SS and FF on top-22, top-24,
       top-25 and release 1.1. The comparison of the two differed on
       port paths by the reference (6.9 ps on the trace_ready input at SS
       on top-25); the data paths agree. It now names both references:
       with the partitions later (top-28) the top's reference is 33.7 ps
       (SS) and 18.6 ps (FF) earlier than flat timing's, so the top's own
       shift timing of port paths is that much pessimistic on inputs and
       optimistic on outputs. The comparison's twenty worst endpoints lie
       inside the top there and agree within 0.1 ps; flat shift timing,
       which counts from all registers, passes. Open as a limit of the
       hierarchical budgets: the top cannot see the partitions' registers.
     - flat shift timing; figure-shift-compare with arrival and required
       times and both references apart (closure record, sections 6 and 7)
   * - L10
     - The four shadow clock gates hang on the one tree net below the core
       mux, attached after the tree was built; their wires of 99 to 225 um
       loaded that net, and on release 1.1 195 pins of the root net, its
       subtree and the gates saw 105 to 218 ps of slew at SS. The
       constraints set no clock-path limit, so the clock-slew figure
       skipped, and its first form read the cells' clock pins only.
     - medium
     - A clock-path limit of 100 ps in the constraints of both levels, the
       figure reading every pin that carries a clock, and SLVT repeaters
       cutting each gate's wire into pieces of 80 um at most: 84.8 ps in
       function and 91.6 ps in shift at SS on top-28.
     - figure-clock-slew at SS, TT and FF in both modes; sign-off's
       electrical check against the constraints' limit

5. Findings on the match filter ECO
===================================

The change of release 1.3 (implementation plan, section 13) was reviewed
by reading, against the specification, the plan and the release 1.2
datasheet, before the ECO was made. Rows E1 to E5 were checked against the
released RTL and sign-off configuration, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - event_stamp loads flit_record on the shadow's record valid and sets
       flit_record_valid on the same term. Masked there, a filtered match
       no longer loads flit_record, so all 97 bits of each port change
       their next state, and the ECO must copy the stamp subtraction and
       the detail muxes of four ports (388 registers) or fail equivalence.
     - medium
     - Only the set term of flit_record_valid is masked, beside trace
       enable, and the load of flit_record stays. The changed registers
       are the four flit_record_valid, the CONTROL read word's bit 9 and
       the three new registers.
     - sign-off equivalence of the ECO netlist with the patched copy's
       synthesis; the frozen check's cells added and nets rerouted against
       goals counted from that list
   * - E2
     - Port 0's shadow and its flit_hold clock gate lie beside reg_core.
       A new reg_core flip-flop hung on the nearest clock leaf can land
       behind u_port0_shadow.u_flit_gate, and with port 0 idle a CONTROL
       write of bit 9 is acknowledged but never loads.
     - medium
     - Each new flip-flop takes the clock leaf of its released neighbour
       (request_write_data[8], access_data[8], trace_enable), which the
       ECO stage checks in the patched netlist, never a gated leaf.
     - sign-off equivalence (a gated register fails as an enable);
       ``+test=match_filter`` writes and reads bit 9 with port 0
       disabled and idle; figure-core-clock lists each new flip-flop's
       leaf and driver and fails on a gated one (refused on a flit_hold
       register in figures-bad)
   * - E3
     - A chain that takes access_data[9] grows from 337 to 338 flip-flops,
       and the scan bench that reads the release's chain report expects
       the old length and inversion. Flat timing, views and integration
       tables read the released top's folder and would describe release
       1.2.
     - medium
     - The ECO writes database, DEF, netlist, SPEF, GDS and a chain report
       traced from the patched database into its own folder, which
       release 1.3's figures, views and integration tables read. The
       released top keeps its folder.
     - figure-scan-shift through every chain of the ECO top with its own
       report; flat timing on the ECO netlist and SPEF
   * - E4
     - At x8 two replaying ports make 0.94 records a cycle, three 1.41 and
       four 1.875, against one sent. The filter removes only match
       records, so three or more ports replaying mismatching flits still
       lose records.
     - low
     - The plan's figures are corrected, and the datasheet states that the
       filter removes match records only and that mismatch records can
       still be lost with three or more ports replaying at x8.
     - ``+test=match_filter`` with three and four ports replaying at x8,
       filter off and on, matching and mismatching, against the bench's
       own count of records, REPLAYS, MISMATCHES and LOST
   * - E5
     - The released configuration allows reg_wdata[9] to [31] as unread
       inputs. After the ECO reg_wdata[9] is read, so a copied allowance
       names a finding that does not exist and the structure check fails.
     - low
     - The ECO's configuration lists reg_wdata[10] to [31] with its own
       reason, and the released configuration keeps its entry.
     - the structure check of the ECO top's sign-off run

6. Findings on the power and area recovery
==========================================

The plan of release 1.4 (implementation plan, section 14) was reviewed by
reading, against the release 1.3 layouts and their class tables, before
the new layouts were made. Rows P1 to P5 give each finding, what was done
and what it gave, as recorded in the power and area recovery record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - lane_align's input register feeds write_entry with no logic, so an
       earlier clock branch for it moves the hold padding to write_entry
       one for one. A branch at 100 ps from the pin would sit 97 to 121 ps
       ahead of the latest flops of its lane, over the 80 ps lane skew
       limit, and the 35 ps that both limits allow removes about a sixth
       of the 1,727 cells.
     - high
     - Falling-edge capture was built (route-21: 963 hold cells, 3.8 %),
       but the frozen testbench drives an invalid block on the lane pins
       from the falling edge, so no lane locks and every run fails. The
       inputs stay on the rising edge, as the interface datasheet says.
       The duty-cycle allowance of 45 to 55 % is stated in the datasheet
       and carried in both levels' constraints. Two attempts on the
       padding itself (estimates from the extraction rules, the repair
       deferred to the global routes) left the class at 1,602 and 1,614
       cells. The padding beyond the need came from the router's hold
       repair, which kept slack in hand at ends that met its margin. With
       only missed ends padded, the partition's hold cells are 1,451
       (5.7 %) on route-30, about four delay cells on each lane input, and
       its power and area goals are still missed (13.21 mW, 4,714.4 um2).
       The target stays open.
     - the frozen testbench on route-21 (fails); lane-input hold and setup
       at SS and FF in the release sign-off; the hold class count
       (recovery record, section 2); scan shift through every chain
   * - P2
     - Each partition takes core_clk ahead of the top's only core mux,
       and in shift scan_clk reaches the partitions and the shadow
       registers over separate trunks, so about 600 ps each side of a
       flit_data hold check is uncommon.
     - high
     - One core clock mux for each port, fed by a core_clk and a scan_clk
       branch buffer over that partition's pins, clocks the port's
       shadow gate and SRAMs. The crossing class fell from 3,604 to 2,047
       cells and its shift part to none (top-32), while the scan hops,
       D inputs and shift outputs took 1,071 more.
     - the class counts of both modes before and after (recovery record,
       section 3); core_clk insertion and skew across the hierarchy
       (figure-core-clock, by tree root); scan shift through every chain
   * - P3
     - 980 of the 1,029 SRAM-input cells carry flit_data straight from the
       partition's output register, and a clock gate in front of an SRAM
       adds about 33 ps at FF, more than the 24.9 ps of SRAM-input hold
       slack.
     - medium
     - The 980 paths count with the crossings (P2), and the SRAM clocks
       stay ungated in release 1.4 (gated in release 1.6, rows G1 to G3). One sized delay cell for each short SRAM input was
       tried ahead of the repair on the global routes, where no input was
       short any more (top-32), and ahead of the repair after the tree,
       where 58 inputs took one and the level ended with 305 more hold
       cells (top-33). It is not part of the release.
     - the SRAM-input class count; SRAM hold slack at FF in the release
       sign-off
   * - P4
     - Each SRAM is enabled in about 94 % of cycles on the frozen
       workload, so gating its clock saves about 2.7 mW of the SRAM
       model's power and nothing of the sign-off's figure, which counts
       5 mW for each SRAM.
     - medium
     - The SRAM clocks stay free-running in release 1.4. The premise
       holds for the measuring window only, and the reason is wrong: the
       sign-off's figure counts the SRAM model's power beside the 5 mW
       for each SRAM (row G1).
     - the power breakdown by group of release 1.3 and release 1.4
       (figure-power)
   * - P5
     - Area goals equal to release 1.3's figures ask for no recovery.
     - low
     - The configurations carry cell_area_um2 goals of 4,650 um2
       (lmon_port) and 6,550 um2 (lmon), and power_mw goals of 13.12 and
       188.2 mW.
     - the goals check of each level's sign-off

7. Findings on the SRAM clock gates
===================================

The SRAM clock gates of release 1.6 (implementation plan, section 14.4)
were reviewed by reading the plan, the RTL of the gates, the SRAM's
Liberty and the layout script, against the release 1.5 sign-off and the
first trial layouts. The table below gives each finding with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The SRAM model draws 1.345 pJ on each clock edge, enabled or
       not, and the sign-off reads the activity of the whole workload
       run. Each SRAM is enabled in 4,328 of its 7,007 cycles (61.8 %),
       about 4,000 of them in the 4,265 cycles in which each port
       delivers its 2,000 flits. The gates save about 16.5 mW in that
       run, about 14.8 mW of it outside the measuring window, where the
       ports carry few or no flits. At a sustained 240 Gb/s the enable is
       high in about 94 % of the cycles and the gates save about 2.7 mW,
       less than the 4.6 mW by which release 1.5 missed the top's power
       goal.
     - medium
     - The plan gives both figures. The top's power goal is met through
       the part of the workload run in which the ports carry few or no
       flits, and the README says so.
     - the power breakdown by group (figure-power); the power goal of
       the top's sign-off
   * - G2
     - The gates' clock pins tapped on their port's tree root within
       160 um got wires of 59 to 126 um, and four pins saw 102.5 to
       104.3 ps of clock slew at SS on the global routes (top-62),
       over the 100 ps limit. Left where the placer put them, at the
       RTL's ICGx1, the SRAM clock pins saw 290 to 420 ps (top-59).
     - medium
     - Each gate is placed beside its SRAM's clock pin at ICGx5 in SLVT.
       The two gates of a pin channel take a tap buffer beside the buffer
       behind their port's mux, repeated beyond 80 um, and the tap is
       delayed until the SRAM clocks come among the port's registers
       (record "SRAM clock gates (release 1.6)").
     - the clock slew figure and the sign-off's electrical check
   * - G3
     - A gated SRAM sees no clock edge in a cycle with ce_in low. The
       model then keeps rd_out, as it does on an edge with ce_in low,
       and the shadow reads the read data only in the cycle after an
       access. In shift the gate passes every edge through scan_en.
     - low
     - None needed.
     - the testbench on the RTL and on both netlists (gatesim), the
       equivalence check, scan shift through every chain

8. Findings on the mends of release 1.7
=======================================

The mends of release 1.7 and their layout were checked by reading the
changed RTL and flow against the interface datasheet, and by the cases,
mutant checks and trial layouts of the record "Release 1.7 of the block".
The table below gives each finding with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - After a realignment that keeps the read pointers, the last lane
       to find its marker can hold it with two words, and a skew inside
       the deskew range reached the absolute limit of DEPTH - 3 words.
     - medium
     - A holding lane is judged against DEPTH - 2 words while every
       lane holds two or more, and the search starts in the realignment's
       own cycle. A last lane with three words would still report a skew
       of DEPTH - 5 words; that needs a word left over from before the
       realignment behind its marker, and no point of the case reported
       a skew error at seeds 1 to 6.
     - ``+test=skew`` (``realign_around_marker``)
   * - D2
     - The lead's carriers were the lanes whose word 2 arrived as E3, so
       corrupted copies made the lead count in flits of half the width.
     - medium
     - The carriers were the lanes that read any word of the message,
       good or not. A carrier whose three words all arrived with wrong
       types was still lost; finding E2 of section 9 replaces the rule.
     - ``+test=width`` (``lead_with_bad_word2_x8``,
       ``lead_with_bad_word2_x4``, ``lead_beside_failed_lane``)
   * - D3
     - destripe sampled the marker flags of a lane without a word, an
       entry that its lane clock may be writing.
     - low
     - The flags load only with a read, and an assertion requires them
       to hold between reads.
     - the assertion in every run
   * - D4
     - The mutant checks drew two new survivors in the carriers: the
       second word of lane 0 left out, and the active width always used.
     - low
     - ``lead_beside_failed_lane`` on port 0 and a change after a core
       reset on port 1 catch them.
     - the mutant checks of both levels
   * - D5
     - The flit checker's output registers take the stage-1 registers'
       bits with no logic, between two gated branches, and took up to
       288 hold cells in trial layouts.
     - low
     - The output gate is fed from the stage-1 gate's tree net. Fed
       higher in the tree, the hold cells moved onto the flit outputs.
     - the partition's hold-cell share and cell area
   * - D6
     - ``realign_sweep`` of the skew run reports ``evt_skew`` on port 3
       at seeds 2 and 4, on release 1.6 and on release 1.7: it moves a
       lane six blocks while the port is aligned, the limit of a skew
       change while aligned (record of the release 1.5 mends, section 3).
     - low
     - None; the case stays as it is and fails at those seeds. The
       sign-off runs seed 1.
     - ``+test=skew`` at seeds 2 and 4

9. Findings on the mends of release 1.8
=======================================

The mends of release 1.8 were checked by reading the changed RTL against
the interface datasheet and by the cases below, each run on the RTL of
release 1.7 and on the mended RTL at seeds 1 to 4. The table gives each
finding with its fix and the weaknesses that remain.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A lane that leads the read set, or that regained lock after its
       own marker passed, was waited for at the read set's marker beat
       as if it trailed. The backlog of ``DEPTH`` - 3 words outlasted a
       marker interval, aged the lane's next marker out and was built
       again at every marker, so the lane never rejoined.
     - high
     - The read set waits only for a lane with neither a start nor a
       marker at its head in the last ``DEPTH`` - 1 cycles. The count is
       shared, so with several lanes searching one can stay recent for
       longer and join a marker later. A trailing lane that started
       less than ``DEPTH`` - 1 cycles before the marker beat still held
       its late copy of that marker until it aged out, and could then
       never rejoin; finding F1 of section 10 replaces that part of the
       rule.
     - ``+test=reset_lane`` (``leading_lane_rejoin``, ``late_join``)
   * - E2
     - The lead's carriers were taken from the message's types, which
       cannot tell a copy hit on all three words from a lane outside the
       link's map; four such copies at x8 made the lead count x4 flits.
     - medium
     - The carriers were the lanes with a data header in the first lead
       beat. A carrier whose header was hit in that beat was left out, so
       hits on several lanes changed the lead's width or start; finding
       F2 of section 10 replaces the rule.
     - ``+test=width`` (``lead_with_mistyped_copies``)
   * - E3
     - A lane that became eligible followed its write pointer for one
       more cycle, so after ``cfg_enable`` some lanes passed a marker that
       the others held, and ``evt_skew`` followed.
     - medium
     - A lane searches from its first eligible cycle, and markers first
       held within ``DEPTH`` - 3 cycles of a start from emptied buffers
       are dropped at the skew limit without ``evt_skew``. A real skew of
       ``DEPTH`` - 3 words or more whose first marker falls in that window
       is reported one marker later, and such a port aligns a marker
       interval later than it could.
     - ``+test=skew`` (``enable_around_marker``)
   * - E4
     - The mended partition came out over its cell-area goal on the flow
       of release 1.7 (4,671.1 um2, route-43).
     - low
     - The core leaves span 20 um and a scan_en leaf drives 48 scan
       inputs (4,645.7 um2, route-45). On route-45 the flit checker's
       output registers took 208 hold cells again, the class of D5.
     - the sign-off's goals, the partition's hold-cell share
   * - E5
     - The mutant checks drew two survivors in the new deskew logic: at
       the top, the condition that marks a marker held after a search
       from emptied buffers inverted (u_port2); at the partition, lane 0
       counted as searching in the shared count's events.
     - low
     - The first is caught by a case on ports 2 and 3 of the skew run.
       The second survives: it only delays the clearing of another lane's
       recent flag, which the testbench sees only when a second lane
       regains lock less than ``DEPTH`` - 1 cycles before a marker beat
       that the read set holds for a first lane. No case is written yet.
     - ``+test=skew`` (``skew_reported_high_ports``); none for the second

10. Findings on the mends of release 1.9
========================================

The mends of release 1.9 were checked by reading the changed RTL against
the interface datasheet and by the cases below, each run on the RTL of
release 1.8, where it fails, and on the mended RTL at seeds 1 to 5, where
it passes. The table gives each finding with its fix and the weaknesses
that remain.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A lane 5 to ``DEPTH`` - 5 words behind the read set that regained
       lock shortly before the read set's marker beat was not waited for,
       met its copy of that marker a few cycles later and held it until
       it aged out. The backlog of about ``DEPTH`` - 3 words kept every
       later marker behind the longest hold of the read set, so the lane
       never rejoined.
     - high
     - A marker that reaches a searching lane's head within ``DEPTH`` - 3
       cycles after the read set read its marker beat is a late copy. The
       lane drops it at once and does not count as recent for it, so it
       trails at the next marker beat and joins there. The bench sees the
       return only to one STATUS read (about 90 cycles), on one port, one
       lane and one phase, with idles on the lanes during each reset.
     - ``+test=reset_lane`` (``trailing_lane_rejoin``)
   * - F2
     - The lead's carriers and its first beat came from the data headers
       of one beat, so header hits there counted the lead in flits of
       another width, and the map applied late or never.
     - high
     - The carriers are the lanes that read a message type in any of the
       three message beats, joined in the first lead beat by the lanes
       with a data header. The first lead beat is judged by the majority
       rule of destripe over the carriers. Not run: an idle word on a
       lane outside the link's map that a line error turns into a message
       type makes that lane a carrier, and two-bit hits that turn control
       headers into data headers on most carriers of an idle beat start
       the count early.
     - ``+test=width`` (``lead_with_hit_headers``)
   * - F3
     - A REALIGN that took effect in the cycle of the alignment read
       suppressed the read but left the markers held, and a lane that
       held ``DEPTH`` - 3 words at the decision reached the limit one
       cycle later, so ``evt_skew`` followed.
     - medium
     - A realignment in that cycle drops the held markers. At ``DEPTH``
       12 only a skew of exactly ``DEPTH`` - 5 words reproduces the fault,
       so the case sets every lane of a port to one phase. A REALIGN that
       lands on or before the decision still aligns on the held markers,
       which is the next marker after the request.
     - ``+test=skew`` (``realign_at_alignment``)
   * - F4
     - The mended partition came out at 4,687.6 um2 of cells on the flow
       of release 1.8, over its goal of 4,650 (route-46): 439 hold cells
       stood on the flit checker's output registers, the class of D5.
       The top of the release run then came out at 6,665.9 um2 against
       6,550, because the setup repair on its global routes left one end
       at -39.9 ps and the power recovery took back every step (top-74).
     - medium
     - The partition's global-route hold repair keeps the routed repair's
       margin of 5 ps (89 such cells, route-47), and the width tracker
       keeps the typed lanes in the carriers' register (4,649.2 um2,
       route-49 and route-50). A second setup pass at 0 ps follows a
       first pass that leaves an end below 0 ps. The partition's margin
       to its goal is 0.8 um2.
     - the sign-off's goals
   * - F5
     - The mutant checks of the release run drew a survivor in the new
       lead logic at the partition: bit 2 of the carriers inverted in
       the comparison with the considered lanes. The case behind it
       needs half of the map's lanes failed with lane 2 live.
     - low
     - Caught by a case in which each port loses half the lanes of an
       x4 or x8 map and changes map with a lead. With the lanes stopped
       a few flits apart and no realignment in between, that case first
       failed the bench's stamp window on port 1 at x8 (a flit read 16.4
       ns after its pin against a window of 16 ns), at seeds 1 and 2. It
       now lets the port realign after each stop. Whether the window or
       the read delay is at fault was not traced.
     - ``+test=width`` (``lead_on_live_half``)
