.. ==========================================================================
.. release_1_7.rst : release 1.7, three partition mends and their layout
.. ==========================================================================

==============================
Release 1.7 of the block
==============================

1. Faults and mends
===================

Release 1.7 mends three faults of the partition that release 1.6 carried.
Each commit message gives the inputs, what came out and the cause. The
rules are those of the interface datasheet.

====  =========================  ============================================  ==============================
No.   Rule (section)             Mend                                          Case
====  =========================  ============================================  ==============================
1     skew absorbed (5.2)        a holding lane is judged against DEPTH - 2    ``realign_around_marker``
                                 words while every lane holds two or more,     (skew run)
                                 and a realignment that keeps the pointers
                                 starts the search in its own cycle
2     change applies (6.3)       the lead's carriers are the lanes that read   ``lead_with_bad_word2_x8``,
                                 any word of the message, good or not          ``lead_with_bad_word2_x4``
                                                                               (width run)
3     buffer entries reach no    destripe takes the marker flags only with a   assertion in destripe, in
      core_clk register          read                                          every run
      (crossing note)
====  =========================  ============================================  ==============================

The cases were run against the RTL of release 1.6 (commit a3b6859) and
against the mended RTL, in the bench built as the sign-off builds it:

- ``realign_around_marker`` puts one lane of each port 6.63 to 6.95 words
  behind the earliest and writes REALIGN at 41 points, one core cycle
  apart, from 20 ns before to 20 ns after a marker reaches the pins. On
  release 1.6, 15 to 18 of the 164 points reported ``evt_skew`` at seeds
  1 to 6; on the mended RTL none did.
- ``lead_with_bad_word2_x8`` (ports 1 and 3) and
  ``lead_with_bad_word2_x4`` (ports 0 and 2) send the two inputs of the
  fault, each followed by a good change one or two flits after the
  switch. On release 1.6 the width run failed at every seed from 1 to 6
  on all four ports (flits read under the old map, the second change
  refused with ``evt_protocol``); on the mended RTL it passes.
- The destripe assertion requires the marker flags to hold in every
  cycle after one without a read. Added to the RTL of release 1.6, with
  the load input that it reads, it fired in the skew run (at 192 ns) and
  in the width run at seed 1. The workload run, at 7 us, did not reach
  it.

2. Mutants
==========

The mutant checks of the sign-off, run on the mended RTL with the bench
before the cases below (CI at 36fd060), drew two survivors in the new
carrier logic of the width tracker:

- at the partition, lane 0's second word left out of the carriers
  (``read_second[0]`` stuck at 0 in ``message_word``);
- at the top, in ``u_port1``, the lead always counted at the active width
  (``carrier_lanes == counted`` stuck at 1).

Two width cases now catch them. ``lead_beside_failed_lane`` runs port 0
at x4 on lanes 0 to 3 with lane 2 failed by the watchdog, and sends a
change with lead 2 whose words 0 and 2 on lane 0 carry type EB. The core
reset case moves port 1 to x4 before the reset, so that its map is out of
step with the link's when the next change arrives with lead 2. With each
mutation written into a scratch copy of the RTL, the width run failed at
seeds 1 to 3, on port 0 and on port 1. In the release run the partition
caught 29 of 30 mutants (18 of 20 in control logic) and the top 28 of 30
(19 of 20), with the survivors of release 1.6 and none of the new logic.

3. Layout
=========

3.1 Cause
---------

The mended partition, laid out with the flow of release 1.6 (route-40),
came to 4,677 um2 of cells by its DEF against the goal of 4,650 um2
(4,641 um2 on route-39). Synthesis of the mended RTL gives 3,683.8 um2
against 3,665.5 um2. Synthesized with each mend taken out, the RTL gives
3,678.9, 3,685.6 and 3,680.0 um2, so the mends themselves are a few um2
and the rest is the spread of synthesis. The layout's repairs then added
their own spread, which trials on the placements of route-40 and route-41
traced to four causes:

- The setup repair on global routes sized every cell for slack and area,
  5,002 cells for 3 failing ends on route-40.
- The flit checker's output registers take the stage-1 registers' 512
  bits straight, between two gated branches on different tree nets. In
  four of five trials 87 to 288 of these ends took hold cells on the
  global routes.
- Core tree leaves held 11 registers on average under a span of 12 um,
  against 24 allowed.
- The setup repair at placement took out 207 of the partition's 312
  scan_en tree buffers, which later repairs replaced with about 350
  smaller ones.

The top's new layout on the mended partition also missed shift hold at
FF in the sign-off's slack check: ``scan_in[130]`` into
``u_reg_core.access_data[9]`` by 7.1 ps and four lane resets of port 3 by
up to 1.1 ps (top-66). The sign-off counts the shift input budgets from a
register of port 0's shadow, which the flow's reference does not match.

3.2 Trials
----------

The trials below were run from the placements named, each a full flow
from the clock tree to the routed DEF, at eight threads. Cell areas are
those of the DEF, fillers and taps left out.

==========  =====================  ===============================================  ==========  ===========================
Run         Placement              Change against the flow of release 1.6           Cells       Result
                                                                                    (um2)
==========  =====================  ===============================================  ==========  ===========================
route-40    its own                none                                             4,677.2     setup +30.7, hold +4.2 ps
                                                                                                at sign-off
trial a     route-40               failing paths alone at the tree and on the       4,661.8     tree stage no smaller
                                   global routes
trial b     route-40               failing paths alone on the global routes         4,661.3
trial c     route-40               as b, no setup margin at the tree and global     4,657.7     no hold cells on the flit
                                   routes                                                       outputs' registers
trial d     route-40               as b, leaves over 16 um                          4,662.6     tree stage 12 um2 smaller;
                                                                                                87 hold cells on them
trial e     route-40               as c, leaves over 16 um                          4,653.3     119 hold cells on them
route-41    its own                scan_en tree kept                                4,690.3     1,509 hold cells (5.9 %)
trial f     route-41               as a                                             4,673.3
trial g     route-41               as c                                             4,666.9     288 hold cells on them
trial h     route-41               as e                                             4,654.5     218 hold cells on them
trial i     route-40               as b, three HB4 on each lane input before the    4,667.9     the hold repair still added
                                   hold repair                                                  one cell to most inputs
trial j     its own                as b with the scan_en tree kept, synthesis for   4,662.4     the 20 um2 of synthesis
                                   area (3,663.4 um2)                                           spent by the repairs
trial k     route-40 (stitched)    as a, and at placement too                       4,691.6     setup -151 ps
route-42a   route-41 (6_place)     as h, output gate fed three levels higher        4,669.9     hold cells moved onto the
                                                                                                flit outputs
route-42    its own                as h, output gate fed from the stage-1 gate's    4,641.1     no hold cells on the flit
                                   net                                                          registers; setup +20.1,
                                                                                                hold +2.4 ps at sign-off
==========  =====================  ===============================================  ==========  ===========================

At the top, each run on the mended partition:

==========  =====================================================  ==========  ===================================
Run         Partition and change                                   Cells       Result
                                                                   (um2)
==========  =====================================================  ==========  ===================================
top-66      route-40, flow of release 1.6                          6,400.0     shift hold -7.1 ps at FF at sign-off
top-67      top-66 with 25 ps on the scan inputs at the ECO stage  6,408.1     setup +8.6, hold +8.1 ps at sign-off
top-68      route-41, scan_en tree kept at the top too             --          14 slew misses on scan_en
top-69      route-42                                               6,570.6     over the goal of 6,550: the power
                                                                               recovery on the global routes took
                                                                               back every step
top-70      route-42, failing paths alone on the global routes     6,404.6     sign-off slack and clocks pass
==========  =====================================================  ==========  ===================================

3.3 Flow of the release
-----------------------

The release's flow (commits 7085e2a and 5b40222) mends the failing paths
alone in the setup repair on global routes at both levels, keeps no setup
margin in the partition's tree and global-route repairs, feeds the flit
checker's output gate from the stage-1 gate's tree net, builds the
partition's core leaves over 16 um and keeps its scan_en tree as built.
The top's ECO stage keeps 25 ps of shift hold on the scan inputs (commit
36fd060). No script or patch of an ECO on an earlier layout is left over.

4. Run
======

Release 1.7 was built and signed off by ``make -j 2 -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit a51f3eb, with an
empty build folder, at the Makefile's thread and job counts, from
04:02:44 UTC on 28 December, 95 min 58 s of wall time (release-1.7-1).
The make run ended with exit 2, because the figures step failed on two
project figures in the pending list: the partition's hold-cell share and
the top's shift comparison at FF (section 4). Every other step passed.
CI ran on the same commit from 04:02:46 UTC and passed in 951 s
(runs/ci_times.rst, section 16), so the machine was loaded for the first
16 minutes.

Both routed DEFs of the run are byte-identical to those of the trials
route-42 and top-70.

==============  ===========  ==================================================
Run             Level        What it is
==============  ===========  ==================================================
route-42        lmon_port    partition layout of the release run
top-70          lmon         top of the release run
signoff-38      lmon_port    whole sign-off of route-42
signoff-39      lmon         whole sign-off of top-70 with route-42
figures-15      both         the project's scripts on route-42 and top-70
views-10        both         hand-off views of route-42 and top-70, and checks
power-11, -12   both         power by cell group on signoff-38 and signoff-39
==============  ===========  ==================================================

5. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures of the two runs are listed below against release 1.6.
``runs/signoff.csv`` holds them all (``--record``).

==================================  =============  =============  =============  =============
Figure                              signoff-38     signoff-39     signoff-36     signoff-37
                                                                  (1.6)          (1.6)
==================================  =============  =============  =============  =============
setup slack, worst corner and mode  +20.1 ps       +4.0 ps        +37.1 ps       +15.9 ps
hold slack, worst corner and mode   +2.4 ps        +7.1 ps        +3.8 ps        +5.4 ps
static IR drop (share)              0.74 % (1 %)   0.89 % (2 %)   0.74 % (1 %)   0.89 % (2 %)
power, workload activity (goal)     12.39 mW       175.91 mW      12.43 mW       176.28 mW
                                    (13.12)        (188.2)
cell area (goal)                    4,643.0        6,405.6        4,641.2        6,374.3
                                    (4,650)        (6,550)
die area (goal)                     6,918 (7,050)  62,285         6,918          62,285
                                                   (62,600)
cells after synthesis               20,899         29,976         20,774         29,935
mutants, all / control logic        29 of 30 /     28 of 30 /     29 of 30 /     28 of 30 /
                                    18 of 20       19 of 20       18 of 20       19 of 20
coverage, lines / branches          100 / 97.2 %   100 / 97.9 %   100 / 97.1 %   100 / 97.8 %
match filter faults caught          --             10 of 10       --             10 of 10
DRC markers judged                  0              0              0              0
==================================  =============  =============  =============  =============

The top's worst setup path is a scan output under its 1.0 ns bound in
function, from a lane register of ``u_port3`` to ``scan_out[106]``; its
core_clk paths meet setup by more in flat timing (section 4). The
partition's cell area is 7 um2 under its goal.

6. Project scripts and views
============================

Every script but two passed on route-42 and top-70 in the release run
(figures-15):

======================================  ========================  ============
Figure                                  figures-15                Limit
======================================  ========================  ============
flat timing, function SS setup / hold   +19.7 / +20.1 ps          0
flat timing, function FF hold           +5.1 ps                   0
flat timing, shift SS / FF hold         +19.2 / +4.9 ps           0
core_clk insertion / skew               497.2 / 92.5 ps           600 / 100 ps
clock-path slew, function SS / TT / FF  75.0 / 64.8 / 60.5 ps     100 ps
clock-path slew, shift SS               83.2 ps                   100 ps
lane clocks, worst insertion / skew     193.0 / 14.9 ps           350 / 80 ps
Gray buses, worst delay / spread        254.3 / 65.0 ps           600 / 120 ps
latency, read to flit output            4 cycles                  5
SLVT share, partition / top / whole     3.2 / 1.4 / 2.6 %         35 %
scan shift, partition / top chains      every chain               all
control outputs known after reset       every output              all
shift comparison, twenty endpoints      within 5 ps at SS;        5 ps
                                        29.7 ps at FF (fails)
hold-cell share, partition / top        5.5 % (fails) / 3.8 %     5 %
power by group, total against sign-off  12.385 / 175.914 mW       0.5 %
======================================  ========================  ============

The hold-cell share fails at the partition, where the lane inputs keep
the delay cells that their hold at FF needs, and stands in the pending
list.

The shift comparison fails at FF. At all 20 compared ends (trace and
register-port outputs) the top's timing reads shift hold 29.7 ps better
than flat timing. The output budgets count from the register nearest the
mean scan_clk arrival: flat timing finds it inside ``u_port3``
(``u_check.stage1_flit[355]``) and the top's timing in ``u_port0_shadow``
(``flit_hold[455]``), 26.5 ps apart in early arrival. Flat timing itself
meets shift hold at FF (+4.9 ps), and the top's sign-off reads those
outputs at +34.6 ps and more. On release 1.6 the two agreed within 5 ps.
The comparison stands in the pending list.

The Gray buses' worst delay and spread rose from 163.4 and 30.7 ps
(figures-14) to 254.3 and 65.0 ps, inside their limits. The cause was not
traced.

The hand-off views, their checks (the partition's Liberty against flat
timing of its layout, LEF pins against GDS labels), the elastic buffer's
lap case and both levels' stitched netlists against the RTL all passed
(views-10).

7. Left open
============

- The partition's hold-cell share (5.5 %) and the top's shift
  comparison at FF (29.7 ps against 5 ps) are in the pending list.
- The top's setup slack at sign-off is +4.0 ps, on scan outputs from the
  partitions' lane registers under their 1.0 ns bound in function.
- ``realign_sweep`` of the skew run fails at seeds 2 and 4, on release 1.6
  as on release 1.7 (review row D6). The sign-off runs seed 1.
- A last lane that holds its marker with three words after a realignment
  would still report a skew of DEPTH - 5 words, and a carrier whose three
  message words all arrive with wrong types is not counted (review rows
  D1 and D2).
- The partition's cell area is 7 um2 under its goal, and its layout
  moved by up to 49 um2 between trials with one change each (section
  3.2), so a later change to the partition can miss the goal again.
