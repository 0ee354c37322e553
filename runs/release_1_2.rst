.. ==========================================================================
.. release_1_2.rst : release 1.2 of Broomcorn-LMON, the closing run
.. ==========================================================================

==============================
Release 1.2 of the block
==============================

1. Run
======

Release 1.2 was built and signed off by ``make -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit b06a55d, with an
empty build folder, at four threads for each layout session and eight jobs
for each sign-off run, from 02:29 to 04:19 UTC on 26 December, 109 min
49 s of wall time (release-1.2). A sign-off run of the top's timing on
top-28 (the timing group only) shared the machine for its first hour. The
make run ended with exit 0: every step passed.
The routed netlists it built have the same checksums as those of the
trials route-19 and top-28, so the run table names its layouts so.

Against release 1.1 (commit de63515) it carries:

* a clock-path slew limit of 100 ps in the constraints of both levels,
  and each layout stage rebuilt when its level's constraints change
  (commit 42215a2, closure record section 7);
* SLVT repeaters on the wires from the core tree to the four shadow clock
  gates (commit 705796f);
* the partitions' core_clk branches one delay stage later and their
  scan_clk 35 ps after the trace registers (commit 12242d4);
* the clock-slew figure reading every pin that carries a clock (commit
  b06a55d), and the shift comparison naming both sessions' reference
  registers (commits fd2761e, 7f94087).

Later commits add one bench case to ``+test=replay`` (a gap of 20 from a
head in slot 80, commit fe8300a), with which the top's mutant check
catches 27 of 30 mutants (26 in signoff-19), and change the documents
and records.

==============  =========  ==================================================
Run             Level      What it is
==============  =========  ==================================================
route-19        lmon_port  partition layout of the release run
top-28          lmon       top layout of the release run
signoff-18      lmon_port  whole sign-off of route-19
signoff-19      lmon       whole sign-off of top-28 with route-19
figures-7       both       the project's scripts on route-19 and top-28
views-3         both       hand-off views and their checks
==============  =========  ==================================================

2. Sign-off
===========

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ===============  ===============
Figure                                      signoff-18       signoff-19
==========================================  ===============  ===============
Setup slack, worst of modes and corners     +23.9 ps         +48.0 ps
Hold slack, worst of modes and corners      +4.4 ps          +9.7 ps
Static IR drop (share)                      0.84 % (1 %)     1.02 % (2 %)
Power at TT                                 13.8 mW          198.1 mW
Die area (goal)                             7,032 um2        62,529 um2
                                            (7,050)          (62,600)
Cells at synthesis / after layout           20,889 / 26,310  29,419 / 50,775
Mutants caught (all / control)              93.3 / 85.0 %    86.7 / 95.0 %
Coverage (lines / branches)                 100 / 97.0 %     100 / 97.8 %
Clock-pin slew at TT (sign-off's check)     38.2 ps          45.0 ps
DRC violations                              0                0
==========================================  ===============  ===============

The top's cell counts leave out its 20 macros. The figures are those of
``runs/signoff.csv``, which the run recorded. Both sign-off runs read the
constraints' clock-path limit of 100 ps in their electrical check.

3. Project scripts
==================

========================================  =================================  ======
Script                                    Result                             Met
========================================  =================================  ======
Flat timing, functional, SS               setup +28.9 ps, hold +21.4 ps      yes
Flat timing, functional, FF               hold +5.1 ps                       yes
Flat timing, shift, SS                    hold +21.4 ps                      yes
Flat timing, shift, FF                    hold +5.1 ps                       yes
core_clk insertion, corner pin            489.4 ps (600)                     yes
core_clk skew across the hierarchy        75.9 ps (100), 24.1 ps in hand     yes
Lane clocks, worst of 32 domains          206.5 ps insertion, 15.8 ps skew   yes
Gray buses, worst of 64                   226.9 ps delay, 45.1 ps spread     yes
Elastic-buffer read to flit output        4 cycles (5)                       yes
SLVT share (partition / top / whole)      4.0 / 4.0 / 4.0 % (35 %)           yes
Clock-path slew, every clock pin, SS /    function 84.8 / 74.6 / 71.2 ps,    yes
TT / FF (limit 100 ps)                    shift 91.6 / 74.6 / 71.2 ps
Scan shift (partition / top)              32 of 32, 152 of 152 chains        yes
Control outputs known after reset         50 of 50                           yes
Top's shift hold against flat timing      20 of 20 within 5 ps at SS and FF  yes
Elastic-buffer lap case                   overrun reported                   yes
Liberty against flat timing (SS/TT/FF)    3,796 arcs each within 5 ps        yes
LEF pins against GDS labels               both levels                        yes
========================================  =================================  ======

The flat hold figures at FF (+5.1 ps) are those of a lane domain inside
the partitions. The clock-slew figure read 44,374 pins in function and
44,440 in shift at each corner; the worst are a tree buffer's input below
the core mux (function) and a partition's scan clock buffer (shift).

The shift comparison's twenty worst endpoints at SS and FF lie inside the
top (scan inputs and D inputs that no port budget reaches) and agree
within 0.1 ps. The two sessions' port budgets count from different
registers: the top's reference is 33.7 ps (SS) and 18.6 ps (FF) earlier
in early arrival than flat timing's, so the top's own shift timing of a
port path is that much pessimistic on inputs and optimistic on outputs
(closure record, section 7.4; review row L9). Flat shift timing, which
counts from the mean of all registers, passes at both corners.

Every script refused its bad input: ``make figures-bad`` ran on the
release build folder once the run had ended (PASS figures-bad, eleven
cases, 23 s).

4. ECO stage
============

The top's report::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    shift outputs timed with the flow's hold margins (ports, ps):
        {trace_valid trace_data*} 50
        {reg_ack reg_rdata*}      15

    before   func       51.6        0     12.9        0      0      0
    before   shift    4605.8        0      9.4        0      0      0
    eco: 0 delay cells on the scan_clk branches
    eco: nothing to fix

The partition's::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    before   func       21.9        0     10.7        0      0      0
    before   shift    4536.6        0      5.1        0      0      0
    eco: 0 delay cells on the scan_clk branches
    eco: nothing to fix

5. Open at release
==================

* Hold cells are 9.6 % of the partition's cells and 11.2 % of the top's,
  against an aim of 5 % (closure record, section 7.5).
* The two levels' shift port budgets count from reference registers that
  differ by up to 33.7 ps (review row L9).
