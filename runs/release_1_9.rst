.. ==========================================================================
.. release_1_9.rst : release 1.9, three partition mends and their layout
.. ==========================================================================

==============================
Release 1.9 of the block
==============================

1. Faults and mends
===================

Release 1.9 mends three faults of the partition that release 1.8
carried. Each commit message gives the inputs, what came out and the
cause. The rules are those of the interface datasheet.

====  =========================  ============================================  ==============================
No.   Rule (section)             Mend                                          Case
====  =========================  ============================================  ==============================
1     a lane within the deskew   a marker that reaches a searching lane's      ``trailing_lane_rejoin``
      range rejoins at a marker  head within DEPTH - 3 cycles after the read   (reset_lane run)
      (2, 5.2, 5.3)              set read its marker beat is dropped at once
                                 and does not make the lane recent
2     change applies after the   the carriers are the lanes with a message     ``lead_with_hit_headers``
      lead flits of the old map  type in the message, joined by the lanes      (width run)
      (6.3)                      with a data header in the first lead beat,
                                 which is judged by destripe's majority rule
3     skew up to DEPTH - 5       a realignment in the cycle of the alignment   ``realign_at_alignment``
      absorbed (5.2)             read drops the held markers                   (skew run)
====  =========================  ============================================  ==============================

The cases were run in the simulator against the RTL of release 1.8
(commit 2bd68c3), where each fails at seeds 1 to 3, and against the
mended RTL, where each run passes at seeds 1 to 5:

- ``trailing_lane_rejoin`` puts port 3's lanes at one phase and lane 5
  five, six and seven blocks behind, with markers 17, 24 and 40 blocks
  apart, and resets lane 5 for four lane cycles at four points of each
  marker interval (36 resets). The lane must be back in the read set
  within three marker intervals and two STATUS reads, and four flits
  after it must arrive intact. On release 1.8, with the bench's error
  limit raised, 21 of the 36 resets never rejoined at seed 1. On the
  mended RTL the slowest return was 227 core cycles.
- ``lead_with_hit_headers`` sends, one on each port, changes from x8 to
  x2 and to x4 with lead 3, from x4 to another x4 map with lead 1 and
  from x2 to another x2 map with lead 2, whose first lead beat has the
  sync headers of half or more of the carriers read as 00 or 11, the
  words intact. On ports 1 and 2 an idle with a minority of its headers
  hit comes between the message and the lead. Each change must move the
  map at its boundary and be followed by a change back to x8. On release
  1.8 ports 0, 2 and 3 never switched and port 1 switched late, with the
  flits between read under the old map.
- ``realign_at_alignment`` puts every lane of each port at one phase and
  one lane DEPTH - 5 blocks behind, so that the early lanes hold DEPTH - 3
  words when the marker beat is read, and lands a REALIGN from three
  cycles before to three cycles after the alignment read (21 points in
  three passes). On release 1.8 the point in the cycle of the read
  reported ``evt_skew`` on all four ports in every pass. On the mended RTL
  no point does.

Fault 3 was described on a partition built at DEPTH 6. At the bench's
DEPTH of 12 only a skew of exactly DEPTH - 5 words leaves a lane at
DEPTH - 3 words at the decision, so the case sets every lane of a port to
one phase.

2. Layout
=========

2.1 Cause
---------

Synthesis of the mended partition gave 3,709.1 um2 against 3,692.6 um2
for release 1.8 (the deskew mends alone 3,698.3, the tracker's alone
3,695.6). Laid out with the flow of release 1.8 (route-46), it came to
4,687.6 um2 of cells against the goal of 4,650, and its sign-off
(signoff-42) failed on that goal alone. Release 1.8, laid out again on
this machine, gave its 4,645.7 um2 exactly. The hold cells accounted for
10.4 um2 of the difference: 439 of them stood on the flit checker's
output registers, against 220 on release 1.8 (review row D5). Those ends
take the stage-1 bits with no logic between two gated branches and sat
between 5 and 10 ps of hold at FF on the global routes, under that
repair's margin of 10 ps.

2.2 Trials
----------

The trials below were run at eight threads in development builds. Cell
areas are those of the flow's final database, which equal the sign-off's
placement figure.

==========  ===================  =================================================  ==========  ===================================
Run         Start                Change against the flow of release 1.8             Cells       Result
                                                                                    (um2)
==========  ===================  =================================================  ==========  ===================================
route-46    its own              none                                               4,687.6     sign-off fails the area goal alone
route-47    route-46 (7_shift)   hold margin of 5 ps on the global routes           4,665.3     89 hold cells on the checker's
                                                                                                output registers
route-48    route-46 (7_shift)   hold margin of 7 ps on the global routes           4,675.7     not kept
route-49    its own              as route-47, and the tracker's typed lanes held    4,649.2     synthesis 3,698.6 um2
                                 in the carriers' register
==========  ===================  =================================================  ==========  ===================================

A hold repair before global routing that also saw the core reset's bound
of 200 ps was tried on route-46's tree and gave 4,698.5 um2 at the global
routes, against 4,681.2 on route-46, and is not kept.

2.3 Flow of the release
-----------------------

The release's flow repairs hold on the partition's global routes at 5 ps,
the routed repair's margin (commit 446237f), and the setup repair there
makes a second pass at 0 ps when the first leaves an end below 0 ps
(commit 8f4349f, section 4). The width tracker gathers
the lanes typed during a message in the carriers' register, which is idle
while no change is pending (commit 8807f30). No script or patch of an ECO
on an earlier layout is left over.

3. Mutants
==========

The partition's mutant check of the release run (signoff-43) drew a
survivor in the new lead logic: bit 2 of the carriers inverted in their
comparison with the considered lanes, which only matters when half or more
of the active map's lanes have failed. ``lead_on_live_half`` (commit
1394a71, width run) fails half the lanes of an x4 or x8 map on each port,
with lane 2 live, and changes map with a lead. With the mutation in a
scratch copy of the RTL the width run fails at seeds 1 to 5, and CI at
8f4349f caught 28 of 30 mutants at the partition. The survivor of review
row E5 (lane 0 counted in the shared count's events) still survives.

4. Runs
=======

release-1.9-1 was ``make -j 2 -k signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit 4abdc28 with an empty build folder, from 16:11:47
UTC on 29 December. It built route-50, whose final DEF is byte-identical
to route-49's, and top-74, and gave SIGNOFF PASS for the partition
(signoff-43). The top's sign-off (signoff-44) failed its cell-area goal
(6,665.9 against 6,550 um2): the setup repair on the top's global routes
left u_port0/core_rst_n at -39.9 ps, and the power recovery after it took
back every step. While its faults check ran beside CI and development
runs, the system's out-of-memory killer stopped it, and make ended with
exit 2 after 7,781 s.

Commit 8f4349f adds a second setup pass at 0 ps when the first leaves an
end below 0 ps. The partition's first pass ends at +11.0 ps, and a rebuild
of route-50 from its 7_shift stage with that flow gave a byte-identical
DEF. release-1.9-2, in the same build at 8f4349f, remade the top from its
global routes (``make lmon-gds`` with the partition's results held),
ran ``signoff run signoff/lmon.toml --record`` (signoff-45) and ``make
figures`` (figures-17), and ran the power figure again once signoff-45 had
written its report. The hand-off views were not made again.

5. Sign-off
===========

============================  ==============  ==============
Figure                        signoff-43      signoff-45
============================  ==============  ==============
setup slack                   +27.0 ps        +12.5 ps
hold slack                    +4.3 ps         +4.9 ps
static IR drop (share)        0.84 % (1)      0.89 % (2)
power (goal)                  12.26 mW        175.92 mW
                              (13.12)         (188.2)
cell area (goal)              4,649.2 um2     6,447.3 um2
                              (4,650)         (6,550)
bench                         23 of 23        49 of 49
mutants (control)             27/30 (17/20)   28/30 (19/20)
verdict                       SIGNOFF PASS    SIGNOFF FAIL
============================  ==============  ==============

Every check of signoff-45 passed but faults, whose copies held files of
signoff-44's stopped run (``SIGNOFF ERROR: ... holds files that signoff
did not write; give another --out`` for each fault). The top is therefore
not signed off. A run of the faults check alone with its own output
folder was started after it and had not ended when this record was
written.

6. Project scripts
==================

figures-17 passed every figure but two, both in the pending list: the
partition's hold-cell share (1,286 of 24,970 cells, 5.2 %, against 5 %;
the top's 4.2 %) and the top's shift hold against flat timing at FF (10
of 20 ends more than 5 ps apart). Its first power figure of the top failed
because signoff-45 had not yet written its report, and passed when run
again (175.916 mW against the sign-off's 175.916 mW).

7. Left open
============

The top's faults check, the hand-off views and the integration
datasheet's measured tables of release 1.9 were not run to the end. The
partition's cell area is 0.8 um2 under its goal.
