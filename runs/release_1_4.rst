.. ==========================================================================
.. release_1_4.rst : release 1.4 of Broomcorn-LMON, power and area recovery
.. ==========================================================================

==============================
Release 1.4 of the block
==============================

1. Run
======

Release 1.4 was built and signed off by ``make -j 2 -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit a94c852, with an
empty build folder, at eight threads for each layout session and eight
jobs for each sign-off run, from 19:53:30 to 21:58:53 UTC on 26 December,
125 min 23 s of wall time (release-1.4-2). Two make jobs let the top's
layout run beside the partition's sign-off. The top's sign-off follows the
partition's, whose power it counts. The figures, views, their checks and
both levels' equivalence then ran one at a time. The make run ended with
exit 2, because the figures step failed on the partition's hold-cell
share, which is in the pending list, and on the shift comparison, whose
script could not read a path point (section 3). Every other step passed.
The machine was not idle: CI ran on the same commit from 19:54 UTC.

This is the second release run of release 1.4. The first (release-1.4,
commit ad48614, section 4) left the clock-path slew figure failing and the
hold-cell share above 5 % at both levels. The commits between the two
change the layout flow, its hook for hold repair and the pending list,
and not the RTL, the bench, the constraints or the limits. Both routed
DEFs of this run are byte-identical to those of the trials route-30 and
top-46, made at the same thread count.

==============  ===========  ==================================================
Run             Level        What it is
==============  ===========  ==================================================
route-33        lmon_port    partition layout of the release run
top-47          lmon         top of the release run
signoff-28      lmon_port    whole sign-off of route-33
signoff-29      lmon         whole sign-off of top-47 with route-33
figures-10      both         the project's scripts on route-33 and top-47
views-6         both         hand-off views of route-33 and top-47, and checks
power-5, -6     both         power by cell group on signoff-28 and signoff-29
==============  ===========  ==================================================

Against release 1.3 (commit 50f7d4a) it carries the match filter in the
RTL, the frozen bench read from a patched copy, the filter's faults in the
top's configuration, the clock mux for each port's shadow logic and its
branches in the layout, the partition's core reset bound, the lane clocks'
duty-cycle allowance, power recovery on the top's global routes, the
power breakdown and hold-cell share figures, and the goals of release 1.4.
Against the first run it adds hold repair that pads only the ends that
miss its margin, a core_clk repeater for each half of the band, a buffer
behind each port mux, SRAM clock pins kept on the tree net of nearest
arrival, and the layout margins of the record "Power and area recovery
(release 1.4)", section 8. The ECO flow of release 1.3 is not in it.

2. Sign-off
===========

Both gave SIGNOFF OPEN, with every check passing but the goals of
release 1.4 that stand in the pending list and, at the top, the levels
check, which the partition's open run leaves open::

    SIGNOFF OPEN lmon_port (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lmon (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

The open items, as the runs print them::

    fail power_mw: 13.213 (at most 13.12)            lmon_port
    fail cell_area_um2: 4714.4 (at most 4650)         lmon_port
    fail power_mw: 195.84 (at most 188.2)             lmon
    fail lmon_port: build/signoff/lmon_port/report.json says OPEN   lmon, levels

The figures of the two runs are listed below against the first run and
release 1.3. ``runs/signoff.csv`` holds them all (``--record``).

==================================  =============  =============  =============  =============  ============  ============
Figure                              signoff-28     signoff-29     signoff-26     signoff-27     signoff-23    signoff-25
                                                                  (first run)    (first run)    (1.3)         (1.3)
==================================  =============  =============  =============  =============  ============  ============
setup slack, worst corner and mode  +35.2 ps       +9.1 ps        +34.1 ps       +31.0 ps       +23.9 ps      +40.6 ps
hold slack, worst corner and mode   +3.7 ps        +2.6 ps        +6.5 ps        +9.1 ps        +4.4 ps       +9.7 ps
static IR drop (share)              0.81 % (1 %)   1.02 % (2 %)   0.81 % (1 %)   1.02 % (2 %)   0.84 % (1 %)  1.02 % (2 %)
power, workload activity            13.21 mW       195.84 mW      13.61 mW       197.30 mW      13.81 mW      198.13 mW
cell area (goal)                    4,714.4        6,384.3        4,777.5        6,498.5        4,776.4       6,802.7
                                    (4,650)        (6,550)
die area (goal)                     7,032 (7,050)  62,529         7,032          62,529         7,032         62,529
                                                   (62,600)
cells after synthesis               20,947         29,683         20,947         29,423         20,889        29,451
standard cells placed               25,279         45,206         26,352         47,292         26,310        50,893
mutants, all / control logic        28 of 30 /     27 of 30 /     27 of 30 /     27 of 30 /     28 of 30 /    27 of 30 /
                                    17 of 20       19 of 20       17 of 20       19 of 20       17 of 20      19 of 20
coverage, lines / branches          100 / 97.0 %   100 / 97.8 %   100 / 97.0 %   100 / 97.8 %   100 / 97.0 %  100 / 97.8 %
bench runs, time together           11, 28.9 s     12, 34.2 s     11, 36.5 s     12, 34.2 s     11, 31.9 s    12, 33.2 s
match filter faults caught          --             10 of 10       --             10 of 10       --            --
DRC markers judged                  0              0              0              0              0             0
==================================  =============  =============  =============  =============  ============  ============

The top's cells after synthesis differ from the first run's, since its
synthesis reads the partition's timing view. The ten faults of the match
filter took 1,283 s of the top's run.

3. Project scripts and views
============================

Every script but two passed on route-33 and top-47 in the release run
(figures-10):

======================================  ========================  ============
Figure                                  figures-10                Limit
======================================  ========================  ============
flat timing, function SS setup / hold   +35.9 / +17.6 ps          0
flat timing, function FF hold           +5.0 ps                   0
flat timing, shift SS / FF hold         +17.6 / +5.0 ps           0
core_clk insertion / skew               492.1 / 97.5 ps           600 / 100 ps
clock-path slew, SS / TT / FF           89.4 / 81.1 / 77.3 ps     100 ps
lane clocks, worst insertion / skew     209.5 / 21.5 ps           350 / 80 ps
Gray buses, worst delay / spread        178.9 / 64.2 ps           600 / 120 ps
latency, read to flit output            4 cycles                  5
SLVT share, partition / top / whole     4.8 / 0.7 / 3.5 %         35 %
scan shift, partition / top chains      32 of 32 / 152 of 152     all
control outputs known after reset       50 of 50                  all
shift comparison, twenty endpoints      failed unmeasured;        5 ps
                                        within 5 ps at SS and FF
                                        when run again
hold-cell share, partition / top        5.7 % (fails) / 2.9 %     5 %
power by group, total against sign-off  13.213 / 195.839 mW       0.5 %
======================================  ========================  ============

The clock-path slew is the same in function and shift. The hold-cell
share fails at the partition, where the lane inputs keep the delay cells
that their hold at FF needs, and stands in the pending list.

The shift comparison failed at SS and FF without a measurement::

    FAIL shift_compare: could not be measured (path objects do not have a pin property. They have: pin arrival required slack.)

The flat session could not read the pin of the first point of a path that
starts and ends inside a partition copy (``u_port2/u_check.stage1_flit``
to ``flit_data``), which the script then passes over. Commit 6c81549 tells
such a path by its startpoint before reading its points, and the
comparison, run again in the release build with that script, passed at
both corners: the twenty worst shift hold endpoints of flat timing that
the top times agree within 5 ps. The references of the port budgets
differ by 26.6 ps at SS and 18.5 ps at FF (review row L9).

The hand-off views of both levels were written from route-33 and top-47
(views-6). The partition's Liberty agreed with flat timing of its layout
on 3,796 boundary arcs at SS, TT and FF, and both LEFs' pins with the GDS
labels (``make check-views``). The elastic-buffer lap case passed, and
both levels' stitched netlists were proved equal to the RTL, with the
verdict::

    Verdict: EQUIVALENT (exit 0)       lmon_port, then lmon

4. First run
============

The first release run of release 1.4 (release-1.4) built commit ad48614
from a clean checkout from 15:25:58 to 17:43:05 UTC on 26 December,
137 min 7 s, with CI sharing the machine. It built route-28 and top-37,
byte-identical to the trials route-27 and top-36, and signed both off
OPEN on the same goals (signoff-26, signoff-27, in the table above). Its
figures (figures-9) failed on the clock-path slew in function, 143.3 ps
at SS on the inputs of the outer core_clk branch buffers, and on the
hold-cell share, 10.4 % in the partition and 8.1 % at the top. Its views
(views-5), view checks on 3,796 arcs, the lap case and both levels'
equivalence passed, and ``make figures-bad`` and the integration tables
ran after it in the same build.

5. After the run
================

In the same build, after the run and the shift comparison's second run,
``make figures-bad`` passed: every figure script refused its bad input,
the power breakdown an empty activity file and the hold-cell share a case
one cell over 5 %. ``make integration-tables RUN=release-1.4-2`` then
wrote the measured tables of the integration datasheet from the release
layouts. Both levels' hold cells were counted by cause with
``scripts/repair_classes.tcl`` (record "Power and area recovery (release
1.4)", section 9).

6. Not run or not met
=====================

* The goals of power at both levels and of the partition's cell area are
  missed, and the hold-cell share fails at the partition (above, and the
  record "Power and area recovery (release 1.4)").
* The shift comparison failed in the release run itself and passed when
  run again after its script was changed, in the same build.
* ``make figures-bad`` and the integration tables ran after the release
  run in the same build (section 5).
* Release 1.3 and 1.2 were not built again. Release 1.3 is rebuilt from a
  checkout of commit 50f7d4a with ``make signoff``.
* The machine was shared with CI for the first 20 minutes of the run, so
  the wall time is not that of an idle machine.
