.. ==========================================================================
.. release_1_8.rst : release 1.8, three partition mends and their layout
.. ==========================================================================

==============================
Release 1.8 of the block
==============================

1. Faults and mends
===================

Release 1.8 mends three faults of the partition that release 1.7
carried. Each commit message gives the inputs, what came out and the
cause. The rules are those of the interface datasheet.

====  =========================  ============================================  ==============================
No.   Rule (section)             Mend                                          Case
====  =========================  ============================================  ==============================
1     a lane holding a marker    the read set waits at its marker beat only    ``leading_lane_rejoin``
      joins at the next marker   for a lane with no start and no marker at     (reset_lane run)
      beat (5.3)                 its head in the last DEPTH - 1 cycles
2     change applies after the   the lead's carriers are the lanes with a      ``lead_with_mistyped_copies``
      lead flits of the old map  data header in the first lead beat            (width run)
      (6.3)
3     skew up to DEPTH - 5       a lane searches from its first eligible       ``enable_around_marker``
      absorbed (5.2)             cycle; a marker first held within DEPTH - 3   (skew run)
                                 cycles of a search from emptied buffers is
                                 dropped at the skew limit without evt_skew
====  =========================  ============================================  ==============================

The cases were run against the RTL of release 1.7 (commit fe3cf04) and
against the mended RTL, in the simulator at seeds 1 to 4 and in the
bench built as the sign-off builds it at seeds 1 to 3:

- ``leading_lane_rejoin`` puts port 0's lanes at one phase, lane 2 four
  and then DEPTH - 5 blocks ahead, markers 41 blocks apart, and resets
  lane 2 for four lane cycles at 14 points over a marker interval, then
  at 14 random points with markers 41 to 121 blocks apart. Lane 2 must
  be back in the read set within 2,500 core cycles, and four flits after
  it must arrive intact. On release 1.7 three or four points failed at
  every seed (reset 20 blocks after a marker at four ahead, 20 and 23 at
  seven ahead). On the mended RTL every point is back within 177 to 277
  core cycles, two or three STATUS reads.
- ``lead_with_mistyped_copies`` sends from x8 a change with lead 1 to the
  x8 map 21697b (ports 1 and 3) and one with lead 3 to x4 (ports 0 and
  2), whose copies on lanes 1, 2, 4 and 6 read types E9, F2 and E6. Each
  is followed by a good change one or two flits after the switch. On
  release 1.7 the width run failed at every seed (the map moved two beats
  late, or the next change was refused); on the mended RTL it passes.
- ``enable_around_marker`` moves every port's lanes to phases from 0.66
  to 0.88 of a lane cycle and clears and sets the port enables so that
  the partitions register the new enable at 48 points from 12 ns before
  to 12 ns after a marker reaches the pins. On release 1.7 one point
  (3.3 ns after the marker at seed 1) reported ``evt_skew`` on ports 0
  and 1; on the mended RTL none does, at any seed.

The case of fault 3 was described on a partition built at DEPTH 6. The
bench builds the design at its DEPTH of 12, where the fault shows in the
same way.

The leading lane case moves lane 2 from four to seven blocks ahead while
the port is aligned and realigns it. In the bench built for the sign-off
that realignment reported ``evt_skew`` at seed 1, the limit of review row
D1, so the case allows a skew error there (commit 2bd68c3).

2. Layout
=========

2.1 Cause
---------

Synthesis of the mended partition gives 3,692.6 um2 against 3,683.8 um2
for release 1.7 (the tracker's mend alone gives 3,675.7, the deskew mends
alone 3,695.7). Laid out with the flow of release 1.7 (route-43), it came
to 4,671.1 um2 of cells against the goal of 4,650; release 1.7 on the
same flow and machine gives 4,643.0 again. Of the difference, 31 um2
arose at the clock tree stage: 57 more clock buffers, under the entry
gates of the lane trees of lanes 1, 4 and 7, and more logic sizing.

The top on the new partition (top-71) came to 6,570.0 um2 against its
goal of 6,550. The wire repair on the global routes inserted 3,089
buffers, and the power recovery after the setup repair, which on release
1.7 removed 2,629 of them, took back every step and removed none. The
setup repair had left 99 ends between 8.4 ps and the recovery's margin of
30 ps. The recovery sized them up to the margin first, judged that step
not worth its area and took it back, and the buffer removal after it was
taken back too. On release 1.7 the repair had left ends below 0 ps,
which the recovery must mend, and it kept its steps. Top-69 of release
1.7 showed the same.

2.2 Trials
----------

The trials below were run at eight threads in a development build. Cell
areas are those of the sign-off's placement check.

==========  ===================  =================================================  ==========  ===================================
Run         Placement            Change against the flow of release 1.7             Cells       Result
                                                                                    (um2)
==========  ===================  =================================================  ==========  ===================================
route-43    its own              none                                               4,671.1     sign-off slack and electrical pass
route-44    route-43 (6_place)   core leaves over 20 um                             4,656.0     23 fewer core tree buffers
route-45    its own              as route-44, scan_en leaves of 48 scan inputs      4,645.7     setup +30.6, hold +3.7 ps at
                                                                                                sign-off; 208 hold cells on the
                                                                                                flit checker's output registers
top-71      route-45             none                                               6,570.0     the recovery took back every step
top-72      route-45             recovery margin capped at the slack reached        6,415.9     3,044 buffers removed; setup +4.6,
                                                                                                hold +1.4 ps at sign-off
==========  ===================  =================================================  ==========  ===================================

2.3 Flow of the release
-----------------------

The release's flow builds the partition's core leaves over 20 um and
gives each leaf of its scan_en tree 48 scan inputs (commit 757f089), and
the power recovery on the global routes keeps the setup slack that the
repair before it reached, up to its margin (commit e301c45). No script or
patch of an ECO on an earlier layout is left over.

3. Mutants
==========

The mutant checks of the release run drew two survivors in the new deskew
logic:

- at the top, in ``u_port2``, the condition that marks a marker held just
  after a search from emptied buffers inverted (``'!aligned &&
  start_last && quiet_count < CUT_CYCLES'``), so that the first marker of
  every realignment is dropped at the skew limit and a skew beyond the
  deskew range is never reported;
- at the partition, lane 0 counted as searching in the events of the
  shared count (bit 0 of ``eligible & seeking`` stuck at 1 in
  ``search_event``).

The skew steps of the skew run move lanes of ports 0 and 1 only, so the
first survived. ``skew_reported_high_ports`` (commit 4c0bf7f, after the
release commit) moves lane 5 of ports 2 and 3 DEPTH - 2 blocks behind and
requires ``evt_skew``. With the condition inverted in a scratch copy of
the RTL the skew run fails at seed 1 on all four ports, and CI at 4c0bf7f
caught the mutant (28 of 30, 19 of 20 at the top). The second mutant
keeps the shared count from running out while lane 0, in the read set,
holds its marker with one word, that is at each marker beat of the read
set. That delays the clearing of another lane's recent flag, and the
bench would see it only where a second trailing lane regains lock fewer
than DEPTH - 1 cycles before a marker beat that the read set holds for a
first lane. No case is written for it yet (review row E5); with the
mutation in a scratch copy the reset_lane, skew, failover, width and
reset_core runs pass at seed 1.

4. Run
======

Release 1.8 was built and signed off by ``make -j 2 -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 2bd68c3, with an
empty build folder, at the Makefile's thread and job counts, from
17:21:30 UTC on 28 December (release-1.8-3). CI ran beside it twice
(runs/ci_times.rst, section 17), so the machine was loaded for most of
the run. Two earlier runs were stopped: release-1.8-1 at 0b0a8c1, once the
top's power recovery was found to take back its steps (section 2), and
release-1.8-2 at e301c45, once CI's compiled bench failed the leading
lane case (section 1).

Both routed DEFs of the run are byte-identical to those of the trials
route-45 and top-72.

==============  ===========  ==================================================
Run             Level        What it is
==============  ===========  ==================================================
route-45        lmon_port    partition layout of the release run
top-72          lmon         top of the release run
signoff-40      lmon_port    whole sign-off of route-45
signoff-41      lmon         whole sign-off of top-72 with route-45
figures-16      both         the project's scripts on route-45 and top-72
views-11        both         hand-off views of route-45 and top-72, and checks
==============  ===========  ==================================================

The make run took 238 min 42 s of wall time and ended with exit 2,
because the figures step failed on two project figures in the pending
list (section 6). Every other step passed.

5. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures of the two runs are listed below against release 1.7.
``runs/signoff.csv`` holds them all (``--record``).

==================================  =============  =============  =============  =============
Figure                              signoff-40     signoff-41     signoff-38     signoff-39
                                                                  (1.7)          (1.7)
==================================  =============  =============  =============  =============
setup slack, worst corner and mode  +30.6 ps       +4.6 ps        +20.1 ps       +4.0 ps
hold slack, worst corner and mode   +3.7 ps        +1.4 ps        +2.4 ps        +7.1 ps
static IR drop (share)              0.61 % (1 %)   0.89 % (2 %)   0.74 % (1 %)   0.89 % (2 %)
power, workload activity (goal)     12.35 mW       175.82 mW      12.39 mW       175.91 mW
                                    (13.12)        (188.2)
cell area (goal)                    4,645.7        6,415.9        4,643.0        6,405.6
                                    (4,650)        (6,550)
cells after synthesis               21,069         30,039         20,899         29,976
mutants, all / control logic        28 of 30 /     28 of 30 /     29 of 30 /     28 of 30 /
                                    18 of 20       18 of 20       18 of 20       19 of 20
coverage, lines / branches          100 / 97.4 %   100 / 98.0 %   100 / 97.2 %   100 / 97.9 %
match filter faults caught          --             10 of 10       --             10 of 10
DRC markers judged                  0              0              0              0
==================================  =============  =============  =============  =============

The top's control-logic survivor is the cut marker's condition of
section 3, which the case added after the release commit catches.

6. Project scripts and views
============================

Every script but two passed on route-45 and top-72 in the release run
(figures-16):

======================================  ========================  ============
Figure                                  figures-16                Limit
======================================  ========================  ============
flat timing, function SS setup / hold   +15.7 / +23.0 ps          0
flat timing, function FF hold           +3.8 ps                   0
flat timing, shift SS / FF hold         +22.9 / +1.3 ps           0
core_clk insertion / skew               493.3 / 89.1 ps           600 / 100 ps
clock-path slew, function SS / TT / FF  80.7 / 66.9 / 62.2 ps     100 ps
clock-path slew, shift SS               80.7 ps                   100 ps
lane clocks, worst insertion / skew     198.2 / 13.9 ps           350 / 80 ps
Gray buses, worst delay / spread        175.8 / 63.2 ps           600 / 120 ps
latency, read to flit output            4 cycles                  5
SLVT share, partition / top / whole     3.2 / 1.1 / 2.5 %         35 %
scan shift, partition / top chains      32 / 152, every chain     all
control outputs known after reset       50 of 50                  all
shift comparison, twenty endpoints      within 5 ps at SS; up to  5 ps
                                        65.9 ps at FF (fails)
hold-cell share, partition / top        6.4 % (fails) / 3.7 %     5 %
power by group, total against sign-off  12.350 / 175.816 mW       0.5 %
======================================  ========================  ============

The hold-cell share fails at the partition (1,604 of 25,113 cells): the
lane inputs keep the delay cells that their hold at FF needs, and about
200 more sit on the flit checker's output registers (section 2). The
shift comparison fails at FF at all 20 compared ends: the output budgets
count from the register nearest the mean scan_clk arrival, which flat
timing finds inside ``u_port1`` (``u_lane0.u_buffer.g_entry[0].value[30]``)
and the top's timing in ``u_trace`` (``g_port[2].u_fifo.entry[1][25]``),
25.4 ps apart in early arrival. Flat timing itself meets shift hold at FF
by 1.3 ps. Both stand in the pending list.

The hand-off views, their checks, the elastic buffer's lap case and both
levels' stitched netlists against the RTL all passed (views-11). The
integration datasheet's measured tables were not regenerated from this
run and still give release-1.7-1.

7. Left open
============

- The partition's hold-cell share (6.4 %) and the top's shift comparison
  at FF (up to 65.9 ps against 5 ps) are in the pending list.
- The partition mutant of section 3 survives without a case (review row
  E5).
- The limits of the mends that the bench does not run (review rows E1
  and E3): a trailing lane that regains lock less than DEPTH - 1 cycles
  before a marker beat joins a marker later, with markers closer than
  about 2 x DEPTH blocks a lane that trails by DEPTH - 5 words never
  joins, and a skew beyond the range whose first marker arrives just
  after a search from emptied buffers is reported a marker later.
- The partition's cell area is 4.3 um2 under its goal, and the top's area
  rests on the power recovery keeping its steps.
- CI took 39 and 44.5 minutes beside this run and 42 minutes on an idle
  machine, over the 20-minute aim.
