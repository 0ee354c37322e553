.. ==========================================================================
.. release_1_5.rst : release 1.5 of Broomcorn-LMON, the mends
.. ==========================================================================

==============================
Release 1.5 of the block
==============================

1. Run
======

Release 1.5 was built and signed off by ``make -j 2 -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 7c028e9, with an
empty build folder, at the Makefile's thread and job counts, from
17:12:00 UTC on 27 December, 90 min 32 s of wall time (release-1.5-2). Two
make jobs let the top's layout run beside the partition's sign-off. The
top's sign-off follows the partition's, whose power it counts. The
figures, views, their checks and both levels' equivalence then ran one
at a time. The make run ended with exit 2, because the figures step failed on the partition's hold-cell share, which is in the pending list, and on the functional flat timing (section 3). Every other step passed. CI ran on the same commit from 17:12 UTC and passed
(runs/ci_times.rst, section 14), so the machine was loaded for the first
15 minutes.

Both routed DEFs of the run are byte-identical to those of the trials
route-39 and top-58 (runs/mends.rst, section 2).

==============  ===========  ==================================================
Run             Level        What it is
==============  ===========  ==================================================
route-39        lmon_port    partition layout of the release run
top-58          lmon         top of the release run
signoff-31      lmon_port    whole sign-off of route-39
signoff-32      lmon         whole sign-off of top-58 with route-39
figures-12      both         the project's scripts on route-39 and top-58
views-7         both         hand-off views of route-39 and top-58, and checks
power-7, -8     both         power by cell group on signoff-31 and signoff-32
==============  ===========  ==================================================

Against release 1.4 (commit a94c852) it carries the partition's clock
gates, the mends of thirteen faults with their cases in the bench, the
registered ``cfg_enable``, the partition's core reset held to 200 ps, the
stop and clear crossings of the lanes in the partition's constraints and
crossing list, and the partition's outline sized from its new netlist
(runs/mends.rst).

The first release run (release-1.5-1) started at 16:37 UTC on commit
4122fe1, on release 1.3's partition outline. CI on that commit failed on
the partition's starting utilization (54.96 %), and the run was stopped
after the partition's sign-off had passed 23 checks on route-38 and
before its mutant, netlist simulation, IR drop and goal checks had ended.

2. Sign-off
===========

The partition gave SIGNOFF PASS, the first since release 1.3::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top gave SIGNOFF OPEN, with every check passing but its power goal,
which stands in the pending list::

    SIGNOFF OPEN lmon (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
    fail power_mw: 192.76 (at most 188.2)

The figures of the two runs are listed below against release 1.4.
``runs/signoff.csv`` holds them all (``--record``).

==================================  =============  =============  =============  =============
Figure                              signoff-31     signoff-32     signoff-28     signoff-29
                                                                  (1.4)          (1.4)
==================================  =============  =============  =============  =============
setup slack, worst corner and mode  +37.1 ps       +40.6 ps       +35.2 ps       +9.1 ps
hold slack, worst corner and mode   +3.8 ps        +5.5 ps        +3.7 ps        +2.6 ps
static IR drop (share)              0.74 % (1 %)   1.02 % (2 %)   0.81 % (1 %)   1.02 % (2 %)
power, workload activity (goal)     12.43 mW       192.76 mW      13.21 mW       195.84 mW
                                    (13.12)        (188.2)
cell area (goal)                    4,641.2        6,549.7        4,714.4        6,384.3
                                    (4,650)        (6,550)
die area (goal)                     6,918 (7,050)  62,285         7,032          62,529
                                                   (62,600)
cells after synthesis               20,774         29,941         20,947         29,683
standard cells placed               25,034         48,312         25,279         45,206
mutants, all / control logic        29 of 30 /     28 of 30 /     28 of 30 /     27 of 30 /
                                    18 of 20       19 of 20       17 of 20       19 of 20
coverage, lines / branches          100 / 97.1 %   100 / 97.8 %   100 / 97.0 %   100 / 97.8 %
bench runs, time together           11, 30.0 s     12, 31.6 s     11, 28.9 s     12, 34.2 s
match filter faults caught          --             10 of 10       --             10 of 10
DRC markers judged                  0              0              0              0
==================================  =============  =============  =============  =============

The top's power includes four times the partition's. Its own cells take
about 143 mW of the 192.76, and the top's clock gates that would bring it
within the goal were taken back (runs/recovery.rst, section 10).

3. Project scripts and views
============================

Every script but two passed on route-39 and top-58 in the release run
(figures-12):

======================================  ========================  ============
Figure                                  figures-12                Limit
======================================  ========================  ============
flat timing, function SS setup / hold   +34.2 / +17.9 ps          0
flat timing, function FF hold           +5.1 ps                   0
flat timing, shift SS / FF hold         +17.9 / +5.1 ps           0
core_clk insertion / skew               517.8 / 94.8 ps           600 / 100 ps
clock-path slew, function SS / TT / FF  81.8 / 73.8 / 70.2 ps     100 ps
lane clocks, worst insertion / skew     219.7 / 22.8 ps           350 / 80 ps
Gray buses, worst delay / spread        163.4 / 30.7 ps           600 / 120 ps
latency, read to flit output            4 cycles                  5
SLVT share, partition / top / whole     2.3 / 2.5 / 2.3 %         35 %
scan shift, partition / top chains      every chain               all
control outputs known after reset       every output              all
shift comparison, twenty endpoints      within 5 ps at SS and FF  5 ps
hold-cell share, partition / top        5.6 % (fails) / 4.2 %     5 %
power by group, total against sign-off  12.433 / 192.759 mW       0.5 %
======================================  ========================  ============

The functional flat timing failed in the release run on its asynchronous
group, by 535.1 ps at SS and 319.5 ps at FF::

    FAIL flat_timing_func_ss: 1 groups with negative slack (target: none)
      worst: u_port1/u_lane2.stop_seen_n$_DFF_P_/QN -> u_port1/u_lane2.u_stop_sync.stage[1]$_DFF_PN0_/RESETN

The flat session applies the partition's crossing bounds to each copy, and
lacked the bound of the stop synchronizers' clears, so it timed them as
recovery checks between core_clk and a lane clock. Commit 4a387b8 adds
the bound. Run again with that script in the same build, both corners
pass, with the asynchronous group at +437.1 ps (SS) and +522.2 ps (FF);
the figures above are from that second run. The hold-cell share fails at
the partition, where the lane inputs keep the delay cells that their hold
at FF needs, and stands in the pending list.

The hand-off views, their checks (the partition's Liberty against flat
timing of its layout, LEF pins against GDS labels), the elastic buffer's
lap case and both levels' stitched netlists against the RTL all passed
(views-7).

