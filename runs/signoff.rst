.. ==========================================================================
.. signoff.rst : whole sign-off runs of both levels
.. ==========================================================================

==========================================
Broomcorn-LMON sign-off runs
==========================================

1. Runs
=======

The partition ``lmon_port`` was taken through the whole sign-off command
twice on the routed layout of route-5 (DEPTH 12, commit 95499b5 for its
RTL), with ``signoff run signoff/lmon_port.toml -j 6`` and then with
``-j 8 --record``. The top's first whole run (signoff-9) followed, and the
runs on the reworked layouts (signoff-10 to signoff-13) are in sections 6
to 8.

2. signoff-7
============

Every check of the partition passed on its own items. The run failed
only on the open-items list and on the record of figures:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 25 s
           fail pending/*: nothing fails under the pending row lmon_port:antenna: remove the row
   ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lmon_port: run once with --record, and commit it
   figures: bench_port_gbps=240.07 synth_cells=21116 die_area_um2=7032.3 core_area_um2=6669.2
            cell_area_um2=4810.4 wire_length_um=1.7561e+05 power_mw=12.949 period_ns=1
            setup_slack_ns=0.032658 hold_slack_ns=0.00775 timed_endpoints=31556

The pending rows of the partition had been written before the first
layout and named every layout check. They were removed, and the run was
repeated with ``--record`` so that ``runs/signoff.csv`` holds the
partition's figures.

3. signoff-8
============

The second run passed every check. Its last lines were:

.. code-block:: text

   PASS  gatesim      ...
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_port_gbps=240.07 synth_cells=21116 die_area_um2=7032.3 core_area_um2=6669.2
            cell_area_um2=4810.4 wire_length_um=1.7561e+05 power_mw=12.949 period_ns=1
            setup_slack_ns=0.032658 hold_slack_ns=0.00775 timed_endpoints=31556
   SIGNOFF PASS lmon_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The main figures of the two runs are given below. They are the same,
because both read the same layout (taken from each run's report).

==============================  ============  ============
Figure                          signoff-7     signoff-8
==============================  ============  ============
verdict                         FAIL          PASS
setup slack (ns)                0.0327        0.0327
hold slack (ns)                 0.0078        0.0078
clock latency (ns)              0.304         0.304
clock skew (ns)                 0.127         0.127
power (mW)                      12.95         12.95
static IR drop (%)              0.86          0.86
router markers                  0             0
==============================  ============  ============

The antenna check is not applicable, because the ASAP7 technology LEF has
no antenna rules.

4. Not checked
==============

The partition's whole run judges the partition alone. Flat timing with
the top, the top's clock skew across the hierarchy and the top's share of
the IR-drop budget are not part of it (see the figures record). The run
took about 50 minutes on a machine shared with other jobs.

5. Top, signoff-9
=================

The top's first whole run read the routed top of top-9 with the routed
partition of route-5. It passed lock, size, design, bench, mutants,
coverage, crossings, equivalence, LVS, DRC, the RTL check, parasitics,
slack (setup +25.8 ps, hold +14.1 ps), corners, routing, macros, power
(195.6 mW), gate-level simulation, the constraint checks and levels. It
failed these items of its own:

.. code-block:: text

   fail constant_output: 20 constant outputs not listed under [[allow]] what = "constant_output": trace_data[40] ...
   fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1] ...
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[17], scan_in[18]
   fail drop/VDD: 2.1573 % (at most 2), 15.1 mV at u_port0_shadow.u_bank2.u_ram (69.326, 116.496)
   fail slew/func/TT: 121.8 ps (at most 60), u_trace.trace_record[101]$_DFFE_PP_/CLK; 1 of 7460 pins over
   error run: runs/signoff.csv has no row for lmon: run once with --record, and commit it

The constant outputs are the zero bits [59:40] of the lane-event record
and the unread inputs are reg_addr[1:0] and reg_wdata above bit 8, both as
the interface datasheet defines them, so they are now listed under
``[[allow]]`` with that reason. The IR drop is read with the grid fed over
its block pins, because the configuration names no bump points yet. The
two scan inputs were skipped by the flow's port buffering, and one leaf of
the trace register's clock is left with a slow edge. These three stand in
the open-items list and are the next layout work.

6. Partition, signoff-10 and signoff-11
=======================================

The partition rebuilt with its scan clock buffers (route-6) missed shift
hold by 5.1 ps at SS on two scan inputs, and the run was stopped there
(signoff-10):

.. code-block:: text

   fail hold/shift/SS: -0.005103 ns (at least 0), scan_in[26] to u_lane5.u_buffer.read_count[4]$_SDFF_PP0_/SI; 2 of 15125 endpoints miss

With 20 ps of shift hold kept in hand on the global routes (route-7) the
same path met by 0.2 ps, and the run (signoff-11) failed on the
partition's static IR drop alone:

.. code-block:: text

   fail drop/VDD: 1.3354 % (at most 1), 9.35 mV at clkbuf_leaf_24__07645_ (98.253, 34.83)
   SIGNOFF FAIL lmon_port (not signed off): 25 passed; failed: ir

The M5 straps now stand centred on the core, and the routed repair times
both modes (route-8, see ``runs/hierarchy.rst``).

7. Partition, signoff-12
========================

The partition on route-8 passed every check of the whole run
(``signoff run signoff/lmon_port.toml -j 6 --record``), which wrote its
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2109 s
   PASS  mutants      2 of 2 items passed, 2355 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_port_gbps=240.07 synth_cells=21116 die_area_um2=7032.3 core_area_um2=6669.2
            cell_area_um2=5067 wire_length_um=1.7976e+05 power_mw=13.314 period_ns=1
            setup_slack_ns=0.027222 hold_slack_ns=0.007128 timed_endpoints=31556
   SIGNOFF PASS lmon_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==============================  ============  ============  ============
Figure                          signoff-8     signoff-11    signoff-12
==============================  ============  ============  ============
verdict                         PASS          FAIL          PASS
setup slack (ns)                0.0327        0.0307        0.0272
hold slack (ns)                 0.0078        0.0002        0.0071
worst hold, mode and corner     func SS       shift FF      shift FF
clock latency (ns)              0.304         0.201         0.215
clock skew (ns)                 0.127         0.046         0.090
power (mW)                      12.95         13.24         13.31
static IR drop (%)              0.86          1.34          0.70
cells after layout              27,104        31,412        31,336
==============================  ============  ============  ============

The run took 40 minutes beside other jobs.

8. Top, signoff-13
==================

The top on top-14, with the partition of route-8, passed every check of
the whole run (``signoff run signoff/lmon.toml -j 8 --record``), the
levels check included, which found the partition's run (signoff-12) on
the same GDS and RTL:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2143 s
           note: static, with ideal supplies: VDD at the 370 points of power.sources; VSS at the 380 points of power.sources
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_port_gbps=240.07 synth_cells=29412 die_area_um2=62529 core_area_um2=61259
            cell_area_um2=7480.4 wire_length_um=5.4511e+05 power_mw=196.69 period_ns=1
            setup_slack_ns=0.025962 hold_slack_ns=0.009116 timed_endpoints=35104
   SIGNOFF PASS lmon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ============  ============
Figure                          signoff-9     signoff-13
==============================  ============  ============
verdict                         FAIL          PASS
setup slack (ns)                0.0258        0.0260
hold slack (ns)                 0.0141        0.0091
clock latency (ns)              --            0.468
clock skew, own registers (ns)  --            0.087
clock-pin slew at TT (ps)       121.8         47.3
power (mW)                      195.6         196.7
static IR drop (%)              2.16          1.02
IR feed                         M9 pins       bumps, 30 um
router markers, DRC             0, 0          0, 0
==============================  ============  ============

The run took 56 minutes beside the CI checks. The top's timing reads the
partition through its timing views, so paths inside the partitions and
flat timing across the levels are the figure scripts' (figures-4); flat
shift timing there still misses by up to 10.4 ps (``signoff/pending``).
