.. ==========================================================================
.. release_1_1.rst : release 1.1 of Broomcorn-LMON, the closing run
.. ==========================================================================

==============================
Release 1.1 of the block
==============================

1. Run
======

Release 1.1 was built and signed off by ``make -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit de63515, with an
empty build folder, at four threads for each layout session and eight jobs
for each sign-off run, from 22:46 UTC on 25 December to 00:26 UTC on 26 December, 100 min
3 s of wall time (release-1.1). Other runs shared the machine for its first hour.
The routed netlists it built have the same checksums as those of the
trials route-18 and top-25, so the run table names its layouts so.

Against release 1.0 (commit 9af3e62) it carries:

* the overrun compare lowered by the synchronizer lag (commit 5b6a1e2,
  review row M8), which changes the partition;
* the top's shift repairs held past the port budgets' reference on the
  trace and register port outputs, the partitions aimed 20 ps after the
  trace registers in shift, and the core tree's clock gates swapped for
  ICGx2 in SLVT (commit ec95277, closure record section 6);
* the shift comparison on the twenty worst endpoints that the top times
  (commit de63515).

Later commits change the bad case of the shift comparison (f0dee85), the
CI check's sign-off steps (08a9a6b, 626dd45), and the documents and
records.

==============  =========  ==================================================
Run             Level      What it is
==============  =========  ==================================================
route-18        lmon_port  partition layout of the release run
top-25          lmon       top layout of the release run
signoff-16      lmon_port  whole sign-off of route-18
signoff-17      lmon       whole sign-off of top-25 with route-18
figures-6       both       the project's scripts on route-18 and top-25
views-2         both       hand-off views and their checks
==============  =========  ==================================================

2. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The make run ended with exit 2 on one step, the shift comparison at SS
(section 3); with ``-k`` every other step ran, the views, their checks and
the lap case included, and passed.

==========================================  ===============  ===============
Figure                                      signoff-16       signoff-17
==========================================  ===============  ===============
Setup slack, worst of modes and corners     +28.4 ps         +37.5 ps
Hold slack, worst of modes and corners      +5.2 ps          +8.7 ps
Static IR drop (share)                      0.83 % (1 %)     1.02 % (2 %)
Power at TT                                 13.6 mW          197.1 mW
Die area (goal)                             7,032 um2        62,529 um2
                                            (7,050)          (62,600)
Cells at synthesis / after layout           20,889 / 26,275  29,425 / 53,616
Mutants caught (all / control)              93.3 / 85.0 %    86.7 / 95.0 %
Coverage (lines / branches)                 100 / 97.0 %     100 / 97.8 %
DRC violations                              0                0
==========================================  ===============  ===============

The top's cell counts leave out its 20 macros. The figures are those of
``runs/signoff.csv``, which the run recorded.

3. Project scripts
==================

========================================  =================================  ======
Script                                    Result                             Met
========================================  =================================  ======
Flat timing, functional, SS               setup +23.3 ps, hold +24.2 ps      yes
Flat timing, functional, FF               hold +5.8 ps                       yes
Flat timing, shift, SS                    hold +14.4 ps                      yes
Flat timing, shift, FF                    hold +5.8 ps                       yes
core_clk insertion, corner pin            501.9 ps (600)                     yes
core_clk skew across the hierarchy        70.6 ps (100), 29.4 ps in hand     yes
Lane clocks, worst of 32 domains          215.0 ps insertion, 14.6 ps skew   yes
Gray buses, worst of 64                   203.8 ps delay, 44.6 ps spread     yes
Elastic-buffer read to flit output        4 cycles (5)                       yes
SLVT share (partition / top / whole)      3.6 / 4.7 / 4.0 % (35 %)           yes
Clock-path slew                           skipped: no set_max_transition     --
                                          -clock_path in the constraints
Scan shift (partition / top)              32 of 32, 152 of 152 chains        yes
Control outputs known after reset         50 of 50                           yes
Top's shift hold against flat timing      20 of 20 within 5 ps at FF; 13 of  no
                                          20 beyond 5 ps at SS
Elastic-buffer lap case                   overrun reported                   yes
Liberty against flat timing (SS/TT/FF)    3,796 arcs each within 5 ps        yes
LEF pins against GDS labels               both levels                        yes
========================================  =================================  ======

The shift comparison at SS misses on the D inputs of 13 trace registers
behind the ``trace_ready`` input. Their data arrival differs by 6.9 ps
between the two sessions and their required time agrees: the input
budget counts from the register nearest the mean scan_clk arrival, which
the top's timing finds among its own registers and flat timing among all
of them (closure record, section 6). Every other endpoint of both lists
agrees within 0.1 ps. The bad inputs of every script were refused
(``make figures-bad`` on top-25, with the bad case of the comparison as
changed in f0dee85).

4. ECO stage
============

The top's report::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    shift outputs timed with the flow's hold margins (ports, ps):
        {trace_valid trace_data*} 50
        {reg_ack reg_rdata*}      15

    before   func       31.9        0     14.3        0      0      0
    before   shift    4748.9        0     10.0        0      0      0
    eco: 1 delay cells on the scan_clk branches
    after    func       31.9        0     14.3        0      0      0
    after    shift    4748.9        0     10.0        0      0      0
    eco: repaired, 0 misses remain

The partition's::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    before   func       22.2        0     10.6        0      0      0
    before   shift    4535.0        0      5.8        0      0      0
    eco: 1 delay cells on the scan_clk branches
    after    func       22.2        0     10.6        0      0      0
    after    shift    4534.8        0      5.8        0      0      0
    eco: repaired, 0 misses remain

The top's shift figures include the margins of the trace and register port
outputs, which lower their slack by 50 and 15 ps against the hand-off
constraints.

5. Open at release
==================

* The top's shift hold differs from flat timing on the port paths by the
  budgets' reference register (figure-shift-compare, SS).
* Hold cells are 10.4 % of the partition's cells and 14.3 % of
  the top's, against an aim of 5 %.
