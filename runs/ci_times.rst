.. ==========================================================================
.. ci_times.rst : wall time of the CI check, before and after
.. ==========================================================================

===============================
Broomcorn-LMON CI check times
===============================

1. Check
========

CI runs ``make check`` through ``.ci/run``. The check holds both levels to
the sign-off command's lock, design, bench, mutant and coverage checks,
takes the partition through scan stitching with its flow checks and
equivalence proof, builds the partition through routing and the top
through placement for the floorplan and scan check, shows that the bad
floorplan case is refused, and runs the early constraint check of each
level.

Every run below started from a clean clone with an empty build folder
(``build`` linked to ``/var/cache/lmon-ci``), with four threads for each
layout, synthesis and equivalence session and four jobs for each sign-off
run (``TOOL_THREADS=4``, ``SIGNOFF_JOBS=4``). Other sessions' sign-off and
layout runs shared the 15-core machine throughout. The load given is the
one-minute load average, which includes the check's own jobs. A few
minutes after the last run ended, the other sessions alone held it at
about 6.

2. Before
=========

The check of commit 2a86759 ran its steps one after another. The table
below gives each step as the Makefile ran it, from 17:05:24 UTC.

=======================================  ==========  ==========  ==============
Step                                     Start       Wall (s)    Load at start
=======================================  ==========  ==========  ==============
``signoff lock``                         17:05:25    0           0.47
Sign-off run of ``lmon_port`` (--only)   17:05:25    1,041       0.47
Sign-off run of ``lmon`` (--only)        17:22:46    1,582       9.56
``ci-flow``                              17:49:08    47          9.30
``check-floorplan``                      17:49:55    304         11.56
``check-floorplan-bad``                  17:54:59    11          6.05
``check-early``                          17:55:10    523         5.50
Whole check                              17:05:24    3,509       7.7 (mean)
=======================================  ==========  ==========  ==============

The two sign-off runs took 75 % of the time. Inside each run the checks
run beside each other, and the mutant check sets its length, as the
run reports show (seconds).

===========  ======  =====  ========  =======
Level        design  bench  coverage  mutants
===========  ======  =====  ========  =======
lmon_port    8       721    728       1,038
lmon         9       620    629       1,579
===========  ======  =====  ========  =======

The layout is short by comparison. ``check-floorplan`` holds the
partition from detailed placement to its routed views (about 160 s), the
top from synthesis to placement (65 s) and the two floorplan checks
(about 80 s). ``check-early`` holds the partition's TT and FF views
(20 s) and the early checks of the partition (293 s) and the top (210 s).

3. Changes
==========

The changes are these:

* The separate ``signoff lock`` step is dropped. Every sign-off run of the
  check starts with the lock check, which compares the same two locked
  files and also the included limits, so the lock is still checked four
  times at every landing.
* The sign-off runs, floorplan checks and early checks are split by level,
  and the partition's flow checks and equivalence proof are targets of
  their own. Each step starts as soon as its own inputs exist, so the
  partition's floorplan and early checks no longer wait for the top.
* ``make check`` runs the steps in a make of its own with four jobs
  (``-k -j 4``) and passes four threads to every tool. The two sign-off
  runs start at once, and the layout, its checks and the early checks
  share the other two jobs.
* The check writes its start and load and the time of each sign-off step
  to ``build/check_times.txt``. ``.ci/run`` prints these with the layout
  stage times from the logs when it ends, after a failure too.

Every check that ran before runs with the same command and options.
A run with ``SIGNOFF=false`` showed that a failing step still fails the
check. All four sign-off steps failed, the layout steps ran to their end,
and ``make check`` exited with 2.

No other work was found twice. Each level is synthesized once. Every
layout stage built is read by a check, since the partition's routed
stages give the LEF and SS view that the top's synthesis and floorplan
read, and the top's early check loads the partition's TT and FF views. No
picture or GDS is built.

4. After
========

``.ci/run`` ran once on a clean clone of commit 9c2c545 with an empty
HOME (``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run``), from
18:06:13 UTC, and passed. The table below gives each step.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Sign-off run of ``lmon_port`` (--only)     18:06:13    1,199       4.10
Sign-off run of ``lmon`` (--only)          18:06:13    1,540       4.10
``check-floorplan-bad``                    18:06:13    10          4.10
``ci-flow`` (ends 18:06:54)                18:06:13    41          4.10
Partition placement to its views           18:06:40    222
Top synthesis to placement                 18:09:46    181
Early check of ``lmon_port``               18:07:39    258         10.65
Early check of ``lmon``                    18:10:55    220         10.27
Whole ``.ci/run``                          18:06:13    1,540       9.0 (mean)
=========================================  ==========  ==========  ==============

The two layout rows run from the end of the stage that each reads to the
last log that it writes. The floorplan checks write no log, and both had
ended before the top's early check. Every step but the two sign-off runs
had ended by 18:14:35, about 8 min into the run. The load stood between
4.3 and 14.6 and was 8.31 at the end. The table below sets the two runs
side by side.

=======================================  ===========  ==========
Step                                     Before (s)   After (s)
=======================================  ===========  ==========
Sign-off run of ``lmon_port``            1,041        1,199
Sign-off run of ``lmon``                 1,582        1,540
Layout to the top's placement            272          395
Early checks, first start to last end    523          416
Whole check                              3,509        1,540
=======================================  ===========  ==========

The check fell from 58 min 29 s to 25 min 40 s and now lasts as long as
the top's sign-off run. The partition's sign-off run and the layout took
longer beside the rest, which costs nothing while they end first.

5. Open
=======

The top's mutant check (1,537 s) holds the time. Each bench build inside
the sign-off command compiles the bench's main C++ file on one core, and
one such compile was seen running for almost 6 min. The mutant check
shares the run's four jobs with the bench and coverage checks until these
end, after about 630 s. Two changes were not tried, more jobs for the
top's run and its mutant check as a run of its own beside the other
groups.

No idle window was found, so the time on an idle machine was not
measured. Both runs met other sessions' load of about 4 to 6.

6. Later runs
=============

With the bench cases that the review's open rows added, the check took
35 min 7 s at commit 9af3e62, beside the release run's sign-off of the
partition, and 32 min 17 s at commit 27a7c71, with the machine otherwise
near idle for most of it. The top's mutant check took 1,934 s and the
partition's 1,623 s, so the mutant checks, not the layout, still hold the
time above the 20-minute aim.

7. Sign-off steps at seven jobs
===============================

The sign-off steps of the check now run at seven jobs each
(``CHECK_SIGNOFF_JOBS``, commit 08a9a6b); the layout and early checks keep
four threads. Alone at eight jobs beside layout runs, the top's step had
taken 1,190 s, against 1,934 s at four (27a7c71): at four jobs its mutant
check waited about 13 minutes for a job while the bench and coverage
builds held them.

``.ci/run`` ran on a clean clone of commit f0dee85 with an empty HOME
(``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run``), from 00:33:08 UTC
on 26 December, on an otherwise idle machine (load 0.00 at the start), and
passed.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Sign-off run of ``lmon_port`` (--only)     00:33:08    1,106       0.00
Sign-off run of ``lmon`` (--only)          00:33:08    1,294       0.00
Layout, from the start to the top's        00:33:08    299
placement
Early check of ``lmon_port``               00:34:24    180         10.48
Early check of ``lmon``                    00:37:01    170         8.05
Whole ``.ci/run``                          00:33:08    1,294
=========================================  ==========  ==========  ==============

Inside the two sign-off runs (seconds):

===========  ======  =====  ========  =======
Level        design  bench  coverage  mutants
===========  ======  =====  ========  =======
lmon_port    7       471    468       1,104
lmon         8       487    499       1,292
===========  ======  =====  ========  =======

The check took 21 min 34 s, against 32 min 17 s at 27a7c71 on a machine
that was near idle for most of that run. It is still 94 s above the
20-minute aim, which is not met. The top's mutant check holds it: its
mutated bench is one Verilator build whose compile took about twelve
minutes beside the other builds and layout runs in the experiment above
(22:29 to 22:42 UTC), before any mutant ran. The mutants and the way they
are built are the sign-off command's.

8. Mutant checks as runs of their own
=====================================

In the run of section 7 the top's mutant check queued its first step (a
two-second Yosys call) at 00:33:40 and ran it at 00:40:46, once the bench
and coverage builds of the same run freed a job; its mutated bench then
built until 00:47:04 and the mutant runs ended at 00:54:41. Each level's
mutant check is now a sign-off run of its own (``--only mutants`` at eight
jobs, ``CHECK_MUTANT_JOBS``) beside the run of its lock, design, bench and
coverage checks (three jobs, ``CHECK_BENCH_JOBS``), and the check's make
runs six jobs (commit 626dd45). Every check runs once, as before.

``.ci/run`` ran on a clean clone of that change (9b063f7 with the new
Makefile, whose content is that of 626dd45) with an empty HOME, from
00:59:55 UTC, with a load of 0.61 at the start from the end of other
work, and passed.

=========================================  ==========  ==========
Step                                       Start       Wall (s)
=========================================  ==========  ==========
Mutants of ``lmon_port``                   00:59:55    783
Lock, design, bench, coverage of           00:59:55    864
``lmon_port``
Mutants of ``lmon``                        00:59:55    867
Lock, design, bench, coverage of ``lmon``  00:59:55    894
Layout, from the start to the top's        00:59:55    350
placement
Early check of ``lmon_port``               01:01:16    231
Early check of ``lmon``                    01:04:29    186
Whole ``.ci/run``                          00:59:55    894
=========================================  ==========  ==========

The check took 14 min 54 s, within the 20-minute aim. The load peaked
at about 15 on the 15 cores while all four sign-off runs and the layout
ran. Mutants caught (86.7 and 95.0 % at the top, 93.3 and 85.0 % in the
partition) and coverage (100 and 97.8 %, 100 and 97.0 %) are those of the
single runs. The bench and coverage runs now set the length, at three
jobs each.

9. CI on release 1.2
====================

``.ci/run`` ran on a clean clone of commit b06a55d (release 1.2) with an
empty HOME (``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run``), from
04:19:18 UTC on 26 December, and passed. The load was 2.12 at the start;
in its first four minutes the machine also ran the release's bad-input
figures (23 s) and the integration tables (78 s, six sessions).

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   04:19:18    797         2.12
Mutants of ``lmon``                        04:19:18    979         2.12
Lock, design, bench, coverage of ``lmon``  04:19:18    1,042       2.12
Lock, design, bench, coverage of           04:19:18    1,044       2.12
``lmon_port``
Layout, from the start to the top's        04:19:18    348
placement
Early check of ``lmon_port``               04:20:44    222         13.23
Early check of ``lmon``                    04:23:50    185         9.41
Whole ``.ci/run``                          04:19:18    1,044
=========================================  ==========  ==========  ==============

The check took 17 min 24 s, within the 20-minute aim, against 14 min 54 s
in section 8 on a near-idle machine; the bench and coverage runs set its
length again. The commit's changes (constraints, the top's clock tree,
figure scripts) touch no step of the check but the layout's stage
dependencies.

``.ci/run`` ran again on a clean clone of commit 83026b7, which adds the
bench case of review row M7, with an empty HOME, from 05:01:07 UTC on an
otherwise idle machine (load 0.22 at the start), and passed in 1,144 s
(19 min 4 s), within the 20-minute aim but close to it:

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   05:01:07    911         0.22
Mutants of ``lmon``                        05:01:07    977         0.22
Lock, design, bench, coverage of           05:01:07    1,102       0.22
``lmon_port``
Lock, design, bench, coverage of ``lmon``  05:01:07    1,144       0.22
Layout, from the start to the top's        05:01:07    378
placement
Early check of ``lmon_port``               05:02:37    244         11.11
Early check of ``lmon``                    05:05:38    200         9.26
Whole ``.ci/run``                          05:01:07    1,144
=========================================  ==========  ==========  ==============

The bench and coverage runs, at three jobs each, set the length; the new
case adds about 150 flits to ``+test=replay``, and the same steps took
1,042 and 1,044 s on b06a55d with other work in its first minutes. The
aim is met by 56 s; a longer bench would need more jobs for those runs.

10. CI with the match filter ECO
================================

The ECO's bench, coverage and mutant checks on the patched copy joined the
check as two more sign-off runs (``check-bench-lmon_match_filter``,
``check-mutants-lmon_match_filter``), beside the four of the released
levels. ``.ci/run`` ran on a clean clone of commit 42a8c02 with an empty
HOME from 08:55:45 UTC and passed in 1,558 s (25 min 58 s). The machine was
not idle: the release 1.3 run started ten minutes in and shared it to the
end (load 15 to 26).

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   08:55:45    828         0.36
Mutants of ``lmon``                        08:55:45    1,190       0.36
Lock, design, bench, coverage of           08:55:45    1,240       0.36
``lmon_port``
Lock, design, bench, coverage of ``lmon``  08:55:45    1,257       0.36
Mutants of ``lmon_match_filter``           08:55:55    1,271       1.77
Lock, design, bench, coverage of           08:55:50    1,414       1.14
``lmon_match_filter``
Early check of ``lmon_port``               09:12:40    288         25.92
Early check of ``lmon``                    09:18:05    217         13.34
Layout, from the start to the top's        08:55:45    1,382
placement
Whole ``.ci/run``                          08:55:45    1,558
=========================================  ==========  ==========  ==============

``.ci/run`` ran again on a clean clone of commit 21b6080 (the release 1.3
records) with an empty HOME from 11:58:08 UTC on an otherwise idle machine
(load 1.13 at the start), and passed in 1,464 s (24 min 24 s):

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   11:58:08    854         1.13
Mutants of ``lmon``                        11:58:08    1,043       1.13
Mutants of ``lmon_match_filter``           11:58:18    1,065       2.12
Lock, design, bench, coverage of           11:58:08    1,148       1.13
``lmon_port``
Lock, design, bench, coverage of ``lmon``  11:58:08    1,299       1.13
Lock, design, bench, coverage of           11:58:13    1,458       1.52
``lmon_match_filter``
Early check of ``lmon_port``               12:14:52    238         14.50
Early check of ``lmon``                    12:17:50    201         9.34
Layout, from the start to the top's        11:58:08    1,236
placement
Whole ``.ci/run``                          11:58:08    1,464
=========================================  ==========  ==========  ==============

The 20-minute aim is missed by 4 min 24 s on an idle machine. The ECO's
bench and coverage run holds the length (1,458 s): it builds the bench of
the patched copy with and without coverage as the top's own run does, and
adds the twelfth run, ``+test=match_filter``. The six sign-off runs start
together and share the machine's 15 cores with the layout, so the released
levels' runs took longer than in section 9 as well (the top's bench and
coverage 1,299 s against 1,144 s, its mutants 1,043 s against 977 s). The
ECO's two runs thus cost about 5 minutes of the check's length. Keeping the
aim would need fewer or shorter bench builds, such as one bench build
shared by the released top and the patched copy, which the sign-off
command does not offer, and was not tried.

11. CI on release 1.4
=====================

With the match filter in the RTL the check has the four sign-off runs of
the two levels again, and the top's bench has the twelve runs of the
patched copy. ``.ci/run`` ran on a clean clone of commit ad48614 (the
release commit) with an empty HOME from 16:12:02 UTC and passed in 1,537 s
(25 min 37 s). The machine was not idle: the release 1.4 run's top
sign-off shared it throughout.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   16:12:02    1,138       5.56
Mutants of ``lmon``                        16:12:02    1,218       5.56
Lock, design, bench, coverage of           16:12:02    1,465       5.56
``lmon_port``
Lock, design, bench, coverage of ``lmon``  16:12:02    1,537       5.56
Early check of ``lmon_port``               16:13:33    232         13.26
Early check of ``lmon``                    16:17:07    211         9.48
Layout, from the start to the top's        16:12:02    375
placement
Whole ``.ci/run``                          16:12:02    1,537
=========================================  ==========  ==========  ==============

The layout took 375 s against 1,236 s at 21b6080, which was not looked
into. The top's bench and coverage run sets the length, 5 min 37 s over
the 20-minute aim on a loaded machine. It was not run again on an idle
machine.

12. CI on the second release run of release 1.4
===============================================

``.ci/run`` ran on a clean clone of commit a94c852 (the commit of the
second release run) with an empty HOME from 19:54:09 UTC and passed in
1,206 s (20 min 6 s). The release run's layouts and the partition's
sign-off shared the machine throughout.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   19:54:10    989         1.85
Mutants of ``lmon``                        19:54:10    1,129       1.85
Lock, design, bench, coverage of ``lmon``  19:54:10    1,177       1.85
Lock, design, bench, coverage of           19:54:10    1,205       1.85
``lmon_port``
Early check of ``lmon_port``               19:55:39    261         14.06
Early check of ``lmon``                    20:00:08    225         20.52
Layout, from the start to the top's        19:54:09    442
placement
Whole ``.ci/run``                          19:54:09    1,206
=========================================  ==========  ==========  ==============

The partition's bench and coverage run sets the length, 6 s over the
20-minute aim on a loaded machine. It was not run again on an idle
machine.

It ran again on a clean clone of commit 55226bd, which changes the shift
comparison script and records only, from 22:08:01 UTC on a machine that
nothing else loaded, and passed in 1,076 s (17 min 56 s), within the aim.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   22:08:02    763         1.16
Mutants of ``lmon``                        22:08:02    934         1.54
Lock, design, bench, coverage of           22:08:02    1,063       1.16
``lmon_port``
Lock, design, bench, coverage of ``lmon``  22:08:02    1,075       1.16
Early check of ``lmon_port``               22:09:09    204         10.33
Early check of ``lmon``                    22:11:48    176         8.92
Layout, from the start to the top's        22:08:01    310
placement
Whole ``.ci/run``                          22:08:01    1,076
=========================================  ==========  ==========  ==============

13. CI on the clock gates
=========================

``.ci/run`` ran on a clean clone of commit b64b8e3 (the partition's clock
gates, with the top's taken back) with an empty HOME from 02:27:46 UTC and
passed in 1,751 s (29 min 11 s). A whole sign-off run of the partition
and sign-off timing trials of the top shared the machine throughout.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   02:27:46    1,269       3.53
Mutants of ``lmon``                        02:27:46    1,516       3.53
Lock, design, bench, coverage of ``lmon``  02:27:46    1,695       3.53
Lock, design, bench, coverage of           02:27:46    1,750       3.53
``lmon_port``
Early check of ``lmon_port``               02:29:41    288         17.32
Early check of ``lmon``                    02:34:29    239         9.69
Layout, from the start to the top's        02:27:46    468
placement
Whole ``.ci/run``                          02:27:46    1,751
=========================================  ==========  ==========  ==============

The bench and coverage runs set the length, over the 20-minute aim on a
loaded machine. CI was not run again on an idle machine at this commit.

It ran again on a clean clone of commit e0fbd0c, which changes records
only, from 03:51:03 UTC on a machine that nothing else loaded, and passed
in 2,035 s (33 min 55 s), over the 20-minute aim. The benches set the
length: their runs took 50 s (``lmon_port``) and 61 s (``lmon``) in all,
against 28.9 and 34.2 s on release 1.4, since the simulator now runs the
gated clocks of the partition's new gates, and the sign-off command notes
that over 40 s slows its netlist simulations and mutants.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   03:51:04    1,430       1.15
Mutants of ``lmon``                        03:51:05    1,578       1.15
Lock, design, bench, coverage of           03:51:04    2,020       1.15
``lmon_port``
Lock, design, bench, coverage of ``lmon``  03:51:04    2,033       1.15
Early check of ``lmon_port``               03:52:57    351         11.27
Early check of ``lmon``                    03:57:55    303         8.57
Layout, from the start to the top's        03:51:03    535
placement
Whole ``.ci/run``                          03:51:03    2,035
=========================================  ==========  ==========  ==============

14. CI on the mends of release 1.5
==================================

``.ci/run`` ran on a clean clone of commit 4122fe1 (the mends and their
cases) with an empty HOME from 16:37:16 UTC and failed after 980 s on the
partition's floorplan check alone::

    FAIL utilization: starting utilization 55.0 %, target 56 %

The gated and mended netlist had become too small for release 1.3's
outline (runs/mends.rst, section 2). Every other step passed, the mutant
checks among them (29 of 30 and 18 of 20 at the partition, 28 of 30 and
19 of 20 at the top). With the outline sized from the new netlist, CI ran
on a clean clone of commit 7c028e9 from 17:12:00 UTC and passed in 903 s
(15 min 3 s), within the 20-minute aim, on a machine that the release run
of the same commit loaded throughout.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   17:12:00    662         7.35
Mutants of ``lmon``                        17:12:00    839         7.35
Lock, design, bench, coverage of ``lmon``  17:12:00    882         7.35
Lock, design, bench, coverage of           17:12:00    903         7.35
``lmon_port``
Early check of ``lmon_port``               17:12:35    108         9.95
Early check of ``lmon``                    17:14:29    115         17.83
Layout, from the start to the top's        17:12:00    196
placement
Whole ``.ci/run``                          17:12:00    903
=========================================  ==========  ==========  ==============

The benches and their coverage set the length. This machine is not the
one of section 13, so the times are not compared with those.

15. CI on the SRAM clock gates
==============================

``.ci/run`` ran on a clean clone of commit 3460385 (the SRAM clock gates
and their layout) with an empty HOME from 20:58:55 UTC and passed in
1,108 s (18 min 28 s), beside the first release run of release 1.6 and a
development sign-off of the top. It ran again on commit a3b6859 (the
delayed taps) from 22:47:07 UTC and passed in 882 s (14 min 42 s), beside
the second release run.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   22:47:07    641         3.69
Mutants of ``lmon``                        22:47:07    834         3.69
Lock, design, bench, coverage of ``lmon``  22:47:07    876         3.69
Lock, design, bench, coverage of           22:47:07    882         3.69
``lmon_port``
Early check of ``lmon_port``               22:47:44    118         9.82
Early check of ``lmon``                    22:49:47    105         17.06
Layout, from the start to the top's        22:47:07    201
placement
Whole ``.ci/run``                          22:47:07    882
=========================================  ==========  ==========  ==============

The benches and their coverage still set the length, within the
20-minute aim on both commits.

16. CI on the mends of release 1.7
==================================

``.ci/run`` ran on a clean clone of commit a51f3eb (the three mends,
their cases and the flow of release 1.7) with an empty HOME from
04:02:46 UTC on 28 December and passed in 951 s (15 min 51 s), beside the
release run, which started two seconds earlier.

=========================================  ==========  ==========  ==============
Step                                       Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   04:02:46    722         0.32
Mutants of ``lmon``                        04:02:46    888         0.32
Lock, design, bench, coverage of ``lmon``  04:02:46    950         0.32
Lock, design, bench, coverage of           04:02:46    951         0.32
``lmon_port``
Early check of ``lmon_port``               04:03:24    110         8.85
Early check of ``lmon``                    04:05:24    103         16.61
Whole ``.ci/run``                          04:02:46    951
=========================================  ==========  ==========  ==============

The benches, longer by the new skew and width cases, still set the
length, within the 20-minute aim.

17. CI on the mends of release 1.8
==================================

``.ci/run`` ran on clean clones with an empty HOME twice, each time beside
the release run release-1.8-3 and other runs of the development build, so
both exceed the 20-minute aim on a loaded machine; neither was timed idle.
At commit 2bd68c3 (the release commit) it started at 17:22:07 UTC on 28
December and passed in 2,341 s (39 min 1 s). At commit 4c0bf7f (with the
skew case for ports 2 and 3) it started at 18:06:08 UTC and passed in
2,670 s (44 min 30 s).

=========================================  ==========  ==========  ==============
Step (commit 4c0bf7f)                      Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   18:06:08    1,913       7.47
Mutants of ``lmon``                        18:06:08    1,997       7.47
Lock, design, bench, coverage of           18:06:08    2,628       7.47
``lmon_port``
Lock, design, bench, coverage of ``lmon``  18:06:08    2,670       7.47
Early check of ``lmon_port``               18:07:45    301         15.15
Early check of ``lmon``                    18:12:15    241         14.09
Whole ``.ci/run``                          18:06:08    2,670
=========================================  ==========  ==========  ==============

At commit f1c29e7 (records of the release) it started at 21:23:38 UTC on
an idle machine (load 0.13) and passed in 2,537 s (42 min 17 s): mutants
of ``lmon_port`` 1,656 s and of ``lmon`` 1,758 s, lock, design, bench and
coverage 2,515 and 2,537 s, early checks 226 and 169 s. The benches and
their coverage, longer by the new cases, set the length, more than twice
the 15 min 5 s of release 1.7 and over the 20-minute aim. The cause of
the longer mutant and coverage runs was not traced.

18. CI on the mends of release 1.9
==================================

``.ci/run`` ran on a clean clone of commit 4abdc28 (the release commit)
with an empty HOME, beside the release run release-1.9-1, from 16:11:53
UTC on 29 December. It passed in 1,467 s (24 min 27 s), over the
20-minute aim on a loaded machine; it was not timed idle.

=========================================  ==========  ==========  ==============
Step (commit 4abdc28)                      Start       Wall (s)    Load at start
=========================================  ==========  ==========  ==============
Mutants of ``lmon_port``                   16:11:53    1,091       4.26
Mutants of ``lmon``                        16:11:53    1,260       4.26
Lock, design, bench, coverage of           16:11:53    1,467       4.26
``lmon_port``
Lock, design, bench, coverage of ``lmon``  16:11:53    1,464       4.26
Early check of ``lmon_port``               16:12:43    143         11.50
Early check of ``lmon``                    16:15:03    122         17.96
Whole ``.ci/run``                          16:11:53    1,467
=========================================  ==========  ==========  ==============

This machine is not the one of section 17, and the steps took about 45 %
less time beside a release run than they took there, so the two sections'
times do not compare. The benches and their coverage still set the length.

At commit 8f4349f (the second setup pass and the lead case for the live
half of a map) it ran from 18:15:30 UTC beside the top's second layout and
sign-off (release-1.9-2) and other development runs, at a load of 9.8 to
27, and passed in 2,370 s (39 min 30 s): mutants of ``lmon_port`` 1,790 s
and of ``lmon`` 1,932 s, lock, design, bench and coverage 2,332 and
2,370 s, early checks 327 and 487 s. Its partition mutant check caught 28
of 30 (17 of 20 in control logic), the survivor of the carriers'
comparison among them, and the top's 28 of 30 (19 of 20).
