.. ==========================================================================
.. release_1_6.rst : release 1.6 of Broomcorn-LMON, the SRAM clock gates
.. ==========================================================================

==============================
Release 1.6 of the block
==============================

1. Run
======

Release 1.6 was built and signed off by ``make -j 2 -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit a3b6859, with an
empty build folder, at the Makefile's thread and job counts, from
22:47:03 UTC on 27 December, 89 min 3 s of wall time (release-1.6-2). The make
run ended with exit 2, because the figures step failed on the
partition's hold-cell share, which is in the pending list. Every other
step passed. CI ran on the same commit from 22:47:07 UTC and passed
(runs/ci_times.rst, section 15), so the machine was loaded for the first
15 minutes.

Both routed DEFs of the run are byte-identical to those of the trials
route-39 and top-65. The partition is therefore the layout of release 1.5.

==============  ===========  ==================================================
Run             Level        What it is
==============  ===========  ==================================================
route-39        lmon_port    partition layout of the release run
top-65          lmon         top of the release run
signoff-36      lmon_port    whole sign-off of route-39
signoff-37      lmon         whole sign-off of top-65 with route-39
figures-14      both         the project's scripts on route-39 and top-65
views-9         both         hand-off views of route-39 and top-65, and checks
power-9, -10    both         power by cell group on signoff-36 and signoff-37
==============  ===========  ==================================================

Against release 1.5 (commit 7c028e9) it carries a clock gate on each
SRAM, placed beside the SRAM's clock pin and fed from a delayed tap beside
its port's drive buffer (runs/sram_gates.rst).

The first release run (release-1.6-1) started at 20:43:21 UTC on commit
3460385, which fed the SRAM gates from taps aimed at the port's mean, and
ended after 95 min 6 s with exit 2. It gave SIGNOFF PASS at both levels
(signoff-34 and signoff-35), but the project's core clock figure failed
on a skew of 103.3 ps across the hierarchy, set by the earliest SRAM clock
pin (figures-13, and runs/sram_gates.rst, section 2). Commit a3b6859
delays the taps.

2. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures of the two runs are listed below against release 1.5.
``runs/signoff.csv`` holds them all (``--record``).

==================================  =============  =============  =============  =============
Figure                              signoff-36     signoff-37     signoff-31     signoff-32
                                                                  (1.5)          (1.5)
==================================  =============  =============  =============  =============
setup slack, worst corner and mode  +37.1 ps       +15.9 ps       +37.1 ps       +40.6 ps
hold slack, worst corner and mode   +3.8 ps        +5.4 ps        +3.8 ps        +5.5 ps
static IR drop (share)              0.74 % (1 %)   0.89 % (2 %)   0.74 % (1 %)   1.02 % (2 %)
power, workload activity (goal)     12.43 mW       176.28 mW      12.43 mW       192.76 mW
                                    (13.12)        (188.2)
cell area (goal)                    4,641.2        6,374.3        4,641.2        6,549.7
                                    (4,650)        (6,550)
die area (goal)                     6,918 (7,050)  62,285         6,918          62,285
                                                   (62,600)
cells after synthesis               20,774         29,935         20,774         29,941
standard cells placed               25,034         45,494         25,034         48,312
mutants, all / control logic        29 of 30 /     28 of 30 /     29 of 30 /     28 of 30 /
                                    18 of 20       19 of 20       18 of 20       19 of 20
coverage, lines / branches          100 / 97.1 %   100 / 97.8 %   100 / 97.1 %   100 / 97.8 %
match filter faults caught          --             10 of 10       --             10 of 10
DRC markers judged                  0              0              0              0
==================================  =============  =============  =============  =============

The top's power includes four times the partition's 12.43 mW and 80 mW
for the SRAMs. Its own cells and the SRAM models take 46.55 mW, against
63.03 mW on release 1.5. Most of the saving comes from the cycles of the
workload run outside its measuring window; at a sustained 240 Gb/s the
gates save about 2.7 mW (implementation plan, section 14.4).

3. Project scripts and views
============================

Every script but one passed on route-39 and top-65 in the release run
(figures-14):

======================================  ========================  ============
Figure                                  figures-14                Limit
======================================  ========================  ============
flat timing, function SS setup / hold   +5.2 / +13.6 ps           0
flat timing, function FF hold           +5.1 ps                   0
flat timing, shift SS / FF hold         +17.9 / +5.1 ps           0
core_clk insertion / skew               492.5 / 92.1 ps           600 / 100 ps
SRAM clock pins, SS                     438.6 to 480.4 ps
clock-path slew, function SS / TT / FF  72.9 / 65.3 / 63.9 ps     100 ps
clock-path slew, shift SS               82.0 ps                   100 ps
lane clocks, worst insertion / skew     219.7 / 22.8 ps           350 / 80 ps
Gray buses, worst delay / spread        163.4 / 30.7 ps           600 / 120 ps
latency, read to flit output            4 cycles                  5
SLVT share, partition / top / whole     2.3 / 1.4 / 2.0 %         35 %
scan shift, partition / top chains      every chain               all
control outputs known after reset       every output              all
shift comparison, twenty endpoints      within 5 ps at SS and FF  5 ps
hold-cell share, partition / top        5.6 % (fails) / 3.4 %     5 %
power by group, total against sign-off  12.433 / 176.281 mW       0.5 %
======================================  ========================  ============

The hold-cell share fails at the partition, where the lane inputs keep
the delay cells that their hold at FF needs, and stands in the pending
list.

The hand-off views, their checks (the partition's Liberty against flat
timing of its layout, LEF pins against GDS labels), the elastic buffer's
lap case and both levels' stitched netlists against the RTL all passed
(views-9).
