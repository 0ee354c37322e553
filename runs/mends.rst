.. ==========================================================================
.. mends.rst : partition and trace merge mends, and their layouts
.. ==========================================================================

==========================================================
Partition and trace merge mends (release 1.5)
==========================================================

1. Faults and mends
===================

Directed and random cases against the RTL of release 1.4 with the
partition's clock gates (commit e3160d4) showed thirteen faults in the
partition's realignment, joining, watchdog, width tracking and framing,
and in the top's trace merge. Each was mended at its cause, and each has a
case in the testbench that fails on the RTL of e3160d4 and passes after
the mend, but for fault 5 (below). The commit of each mend gives the input,
what came out and the cause; the table lists the rule of the interface
datasheet that each broke, the mend and the case.

====  =====================  =========================================  ===============================  ============
No.   Rule (section)         Mend                                       Case                             Run
====  =====================  =========================================  ===============================  ============
1     skew absorbed (5.2)    a realignment keeps the read pointers, so  ``realign_sweep``: 40 REALIGN    skew
                             every lane searches on from the same beat  writes around markers, a lane
                                                                        four to six blocks behind
2     change applies (6.3)   the tracker counts the lead itself, on     ``change_after_cancel``,         width
                             the lanes that carried word 2              ``change_after_core_reset``
3     late lane rejoins      the join hold ends only at the skew limit  ``late_join`` with the lane      reset_lane
      (5.3)                                                             three to six blocks behind
4     watchdog first (5.1)   at limits up to DEPTH - 5 a member with    ``lead_stop``: a spare stopped   failover
                             no word is failed when another holds       beside a lane four to seven
                             DEPTH - 3 words                            blocks ahead
5     no replaced word       no lockstep read while a member's overrun  none that fails on e3160d4       failover
      (5.1)                  compare is set                             (see below)
6     no stale marker (5.2)  a stopped lane is seen on core_clk and     ``stop_after_marker``            failover
                             the two words it took before the stop
                             lose their marker flag
7     no power-up lock (2)   a lane's read side stays in reset until    ``stopped_from_power_up``        reset_start
                             its clock has cleared its write pointer
8     records kept (7.4)     a flit record enters or drops at once, a   ``overload_share``: three and    trace
                             loss record waits for two free entries     four ports replaying at x8
9     switch check (6.3)     the check uses the flit's own number and   ``switch_pairs``,                width
                             a realignment drops it                     ``realign_at_switch``
10    lead-0 change (6.3)    message copies are judged under the map    ``lead_zero_pair``               width
                             that reads them, one cycle later
11    partial flit (6.3)     framing restarts when a map applies        ``map_in_partial_flit``          width
12    framing (5.4)          framing restarts at every marker beat      ``header_slips``                 width
13    gate enables (5.1)     every message-copy gate enable takes the   assertion in message_copy, in    every run
                             head only through keep                     failover, reset_lane and
                                                                        reset_core
====  =====================  =========================================  ===============================  ============

Fault 5 has no case that fails on the RTL of e3160d4 in the bench: after
the mend of fault 4 a stopped lane is failed before another lane's compare
fires at every limit up to DEPTH - 5, and a sweep of spare-lane stops at
limits 2 to 6 grew the reference model's open hypotheses past the memory
of the machine, so it was taken out. The mend stands on its reasoning
(commit message of "Read no beat while a member's overrun compare is
set").

Two paths grew with the mends and were closed in the RTL and the
constraints before the last layout:

- ``cfg_enable``, valid 500 ps into the cycle, reached the read pointers
  through the new lockstep, watchdog and join terms (19 levels, -64.3 ps
  on route-36). The partition now registers it, so a CONTROL write's port
  enable acts one core cycle later (interface datasheet, section 7.4).
- The paths from core_rst_n to the first two lanes' copies of the core
  reset reached 297 ps of their 300 ps bound on route-37, a timing view
  arc of 84 ps, and the top's path to u_port0 missed its 500 ps share by
  59 ps at global route (top-56). The partition now holds them to 200 ps.

2. Layout trials
================

Each trial is a full flow of both levels from synthesis to routed DEF and
GDS, at four or six threads a session, in the development build.

===========  =========  =======================================  =========  =========  ===========
Run          Level      RTL and constraints                      Setup      Hold       Reset bound
===========  =========  =======================================  =========  =========  ===========
route-36     lmon_port  mends 1 to 5 and 8 to 13                 -64.3 ps   +11.6 ps   met
top-55       lmon       on route-36                              +1.1 ps    --         --
route-37     lmon_port  all mends, cfg_enable registered         +33.7 ps   +9.5 ps    +3.1 ps
top-56       lmon       on route-37                              -21.3 ps   +12.1 ps   -32.4 ps
route-38     lmon_port  core_rst_n held to 200 ps                +46.5 ps   +8.3 ps    +28.7 ps
top-57       lmon       on route-38                              +40.2 ps   +12.1 ps   +7.7 ps
route-39     lmon_port  outline from the release 1.5 netlist     +40.8 ps   +10.4 ps   +14.7 ps
top-58       lmon       on route-39                              +15.1 ps   +12.2 ps   +33.7 ps
===========  =========  =======================================  =========  =========  ===========

The figures are the flow's own, after its ECO stage, at SS for setup and
FF for hold. On top-56 the worst setup path ran from trace_ready, whose
FIFO counters were clocked 59 ps before the mean; on top-57 the same path
meets timing. route-38 holds 25,409 cells in 4,686 um2, 1,688 of them hold
cells (6.6 %), and top-57 holds 45,381 cells, 1,248 of them hold cells
(2.8 %). Neither level has DRC markers after detailed routing.

Sign-off checks of the development build on route-38 and top-57
(crossings, slack, electrical, clocks and the constraint checks, and at
the partition size, placement and power) pass, but for the partition's
cell area goal. Setup and hold are +45.1 and +4.0 ps at the partition and
+8.9 and +4.1 ps at the top. The partition's power is 12.456 mW (goal
13.12) and its cell area 4,659.7 um2 (goal 4,650, 4,641.4 on route-35
before the mends). Of route-38's 1,688 hold cells, 1,101 pad the lane
inputs and 360 pad flit_check's stage-1 to output registers: the output
registers' clock gate hangs behind a leaf buffer, and its branch reached
them 42 ps after the stage-1 registers at SS. route-35 had no such
padding, and the flow does not balance the two gated branches, so this
stays open with the area goal.

The partition's outline had been kept at release 1.3's, sized for
3,720.4 um2 of cells. With the clock gates and the mends the netlist holds
3,665.5 um2 before scan, and the starting utilization fell to 54.96 %,
outside the floorplan check's window of one point around the
specification's 56 %: CI failed on it at commit 4122fe1, and the first
release run on that commit (release-1.5-1) was stopped after the
partition's sign-off had passed 23 checks on route-38. The outline is now
sized from the netlist of release 1.5: 55.9 % at the start, a core of
6,558 um2 and a die of 6,918 um2 (7,032 before). On it the partition
(route-39) has 4,641.2 um2 of cells at sign-off, within the goal of 4,650,
and 1,407 hold cells (5.6 %), and the top (top-58) 6,549.7 um2 against
its goal of 6,550 and 2,020 hold cells (4.2 %). Sign-off slack is +37.1
and +3.8 ps at the partition and +40.6 and +5.5 ps at the top. Both levels
pass the floorplan check.

3. Limits of the mends
======================

The following were found while the mends were made, by reasoning or in
trial runs, and are left as they are:

- A realignment keeps the read pointers. If the skew between the lanes
  changes while the port is aligned, the kept pointers belong to the old
  alignment, and one false skew error can follow; the realignment after it
  empties the buffers and the port recovers at the next marker.
- The watchdog's early fail assumes that the seen fill rises by at most
  one word a core cycle and that a running lane never leaves its buffer
  empty while another holds DEPTH - 3 words. A lead between seven and
  eight words could fail a running lane, which then rejoins at a marker.
- The stop detector misses stops shorter than about five lane cycles, and
  a stop in the one or two lane cycles between the write enable rising
  and the core side seeing lock. With the watchdog off, a joining lane
  stopped with a marker already in its buffer can join on it; the port
  then overruns and realigns, so no misaligned word is delivered. The
  joining case has no case of its own, since it fails on the old RTL at
  about 7 % of clock phases.
- Under sustained overload a port's drops are counted in one loss record
  written when the load falls, so a loss record no longer marks where the
  gap is. The count saturates at 65,535; LOST stays exact. The testbench
  matcher lets a kept record wait for the loss record behind it, so a
  record that matches nothing fails at the loss record or at drain rather
  than at once.
- The lead count rounds the number of carriers up to 2, 4 or 8, which
  assumes that at least half of the link's lanes deliver a word of the
  message; two failed carriers of an x4 link, while the port's map is out
  of step, would count x2 flits. The rounding to 8 is not reached by any
  case.
- A marker beat counts only when every lane read carries a marker, so a
  marker with a corrupted header is not taken, and the flit boundary is
  regained at the following marker. At x2 one misread header still
  decides a beat's type.
- The case of fault 5 fails on the RTL of e3160d4 only when the bench's
  stop after eight errors is raised, since the failover run stops earlier
  on fault 4; on the RTL of release 1.5 with that mend alone taken out it
  fails as it stands.
- The watchdog-count mutant of the control draw (the saturation term
  inverted) is caught by ``watchdog_unaligned`` only because the lane it
  stops on port 0 is the one whose count the mutant changes.
