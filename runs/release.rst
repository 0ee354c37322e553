.. ==========================================================================
.. release.rst : release 1.0 of Broomcorn-LMON
.. ==========================================================================

==========================
Release 1.0 of the block
==========================

1. Run
======

Release 1.0 was built and signed off by ``make -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 9af3e62, with an
empty build folder, at four threads for each layout session and eight jobs
for each sign-off run. While the partition's sign-off ran, the checkout
took commit eb8551d, which changes the testbench only, so the top's
sign-off ran the bench of eb8551d. The partition's bench, mutant and
coverage checks were then run again on eb8551d, with the same result
(section 3). The layouts and views rest on 9af3e62 alone. The run took 106 min 47 s of wall time, from 19:05 to
20:52 UTC, on a machine that ran CI beside it.

The make run failed on three of its steps, each listed below. Two of them
were an include order of the make files, which left two netlist
simulations without their cell models. Commit a8c8dc3 fixed the order, and
the two simulations and the shift comparison were run again on the same
build. No layout file changed.

The runs below are named in ``runs/runs.csv``.

==============  =========  ==================================================
Run             Level      What it is
==============  =========  ==================================================
route-17        lmon_port  partition layout of the release run
top-20          lmon       top layout of the release run
signoff-14      lmon_port  whole sign-off of route-17
signoff-15      lmon       whole sign-off of top-20 with route-17
figures-5       both       the project's scripts on route-17 and top-20
views-1         both       hand-off views and their checks
==============  =========  ==================================================

2. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures, as ``runs/signoff.csv`` records them, are given below.

==========================================  ===============  ===============
Figure                                      signoff-14       signoff-15
==========================================  ===============  ===============
Setup slack, worst of modes and corners     +8.6 ps          +11.2 ps
Hold slack, worst of modes and corners      +5.5 ps          +9.8 ps
Static IR drop (share)                      0.73 % (1 %)     1.02 % (2 %)
Power at TT                                 13.5 mW          197.2 mW
Clock-pin slew at TT                        38.4 ps          45.7 ps
Die area (goal)                             7,005 um2        62,407 um2
                                            (7,050)          (62,600)
Cells at synthesis / after layout           20,929 / 26,079  29,403 / 55,223
Mutants caught (all / control)              93.3 / 85.0 %    86.7 / 95.0 %
Coverage (lines / branches)                 100 / 97.0 %     100 / 97.8 %
DRC violations                              0                0
==========================================  ===============  ===============

The top's cell counts leave out its 20 macros. The top's IR drop was
computed with the bump points of ``signoff/lmon.toml``, which were written
from an earlier routed top (top-14) whose die was 0.2 % larger; the check
found every point on its strap and passed.

3. Project scripts
==================

The figures of the release layouts (figures-5) are listed below.

========================================  =================================  ======
Script                                    Result                             Met
========================================  =================================  ======
Flat timing, functional, SS               setup +17.1 ps, hold +25.0 ps      yes
Flat timing, functional, FF               hold +1.7 ps                       yes
Flat timing, shift, SS                    hold +18.7 ps                      yes
Flat timing, shift, FF                    hold -15.0 ps, 34 trace_data       no
                                          outputs
core_clk insertion, corner pin            529.8 ps (600)                     yes
core_clk skew across the hierarchy        85.0 ps (100)                      yes
Lane clocks, worst of 32 domains          204.4 ps insertion, 12.0 ps skew   yes
Gray buses, worst of 64                   205.0 ps delay, 32.5 ps spread     yes
Elastic-buffer read to flit output        4 cycles (5)                       yes
SLVT share (partition / top / whole)      4.1 / 5.9 / 4.7 % (35 %)           yes
Clock-path slew                           skipped: no set_max_transition     --
                                          -clock_path in the constraints
Scan shift (partition / top)              32 of 32, 152 of 152 chains        yes
Control outputs known after reset         50 of 50                           yes
Top's shift hold against flat timing      2 of 6 (SS) and 20 of 20 (FF)      no
                                          beyond 5 ps
Elastic-buffer lap case                   lapped without overrun             no
Liberty against flat timing (SS/TT/FF)    3,796 arcs each within 5 ps        yes
LEF pins against GDS labels               both levels                        yes
========================================  =================================  ======

The two scan and unknown-output simulations first failed with ``cannot
read this file`` on the cell models (the include order above) and passed
on the rerun. The misses that remain are listed in ``signoff/pending`` and
in the closure record. The partition's bench, mutant and coverage checks
on eb8551d (``signoff run signoff/lmon_port.toml --only
lock,design,bench,mutants,coverage``) passed with 93.3 % and 85.0 % of
mutants caught and coverage of 100 % and 97.0 %.

4. ECO stage
============

The ECO stage of each level found nothing to fix on the release layouts.
The top's report::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    before   func       33.8        0     13.9        0      0      0
    before   shift    4653.0        0     10.6        0      0      0
    eco: 0 delay cells on the scan_clk branches
    eco: nothing to fix

The partition's::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    before   func        7.1        0      9.4        0      0      0
    before   shift    4536.5        0      6.0        0      0      0
    eco: 0 delay cells on the scan_clk branches
    eco: nothing to fix

5. Hand-off views
=================

``make views`` built, from the routed databases of the release run, the
GDS, netlist, SPEF (one rule set serves every corner), LEF, Liberty at SS,
TT and FF with both modes, and the SDC of both modes of each level, in
``build/views/``. The partition's Liberty agreed with flat timing of its
layout on every boundary arc at each corner, and both LEFs agreed with
their GDS labels (``make check-views``). The bad inputs of both checks
were refused.

6. Open at release
==================

* Flat shift hold misses by 15.0 ps at FF on 34 trace_data outputs
  (figure-flat-timing), and the top's own shift timing differs from flat
  timing on the trace port paths by up to 37.2 ps (figure-shift-compare).
* A reader that waits eight lane blocks for a stalled lane can be lapped
  without overrun (check-overrun-lap, review row M8).
* Hold cells are 9.7 % and 18.4 % of the levels' cells, against an aim of
  5 %.
