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
