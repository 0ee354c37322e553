.. ==========================================================================
.. figures.rst : the project's own figures on the routed layouts
.. ==========================================================================

=====================================
Broomcorn-LMON figures of the layouts
=====================================

1. Run
======

The figures below were taken by ``make figures`` on the routed layouts of
both levels, with the scripts of ``scripts/`` at commit 4b56d4e and the
flow's uncommitted changes of the same working tree. The flow rewrote the
top while a first run was under way, so that run mixed two layouts and is
not reported. The run reported here read the files listed below, which
``make figures`` records in ``build/figures/inputs.txt``.

========================================  ====================
File                                      Written
========================================  ====================
``lmon_port/final.v``, ``final.def``      2026-12-25 06:23:39
``lmon_port/final.spef``                  2026-12-25 06:23:41
``lmon_port/scan_chains.rpt``             2026-12-25 06:21:57
``lmon/final.v``, ``final.def``           2026-12-25 06:33:59
``lmon/final.spef``                       2026-12-25 06:34:06
``lmon/scan_chains.rpt``                  2026-12-25 06:24:52
========================================  ====================

The whole run took 3 min 14 s. Each flat timing session took about 30 s
and 1.1 GB with four threads.

2. Method
=========

Flat timing reads both levels' routed netlists, links ``lmon``, and reads
the top's SPEF and the partition's SPEF once for each of ``u_port0`` to
``u_port3``. The mode's top-level constraints are read with
``SIGNOFF_MODE`` set, so that their case analysis is the sign-off one,
and every clock is propagated. One corner is loaded in each session. The
top's constraints see the partition as a cell, so in functional mode the
partition's own crossing bounds (600 ps from the launching clock pin,
with no hold check) are applied to each copy, with lane clock
``rx_clk_L`` of copy N taken as ``pN_rx_clk_L``. Without them the
pointer and buffer-entry paths would be timed as synchronous paths
between unrelated clocks.

The clock figures take the late (rising) arrival at every register clock
pin of a clock, less the arrival at its port, at SS with the constraints'
5 % derates. Clock gates and clock muxes are not sinks, and the core_clk
sinks include the 16 SRAM clock pins. Skew is the spread of the late
arrivals over all sinks of a clock, at both levels. The spread of the
late arrival against the earliest early arrival is printed as well, for
reference only, since it also counts the derate on the shared trunk.

A Gray pointer bus is a ``sync_cell`` inside a partition with more than
one first-stage bit. For each bit, the worst path from any clock other
than the capturing one is taken to the D pin of the first stage, which
leaves out the synchronous reset from the capturing domain. Delay runs
from the launching clock pin to D. Spread compares the bits' arrivals at
D, each its launch clock's insertion plus its delay.

Latency is counted on the routed partition netlist. It starts at the edge
that loads the read registers (data bits 0 to 31 of every lane) and the
deskew valid flag of that read. A register loads one edge after the
earliest register on the way that feeds its D pin, and no earlier than
one edge after the earliest that feeds the enable of its clock gate.

The simulations use the kit's cell models, copied for LVT and SLVT, with
20 ps on each flip-flop output so that the zero-delay clock trees cannot
race data through two stages in one edge. The scan bench shifts random
bits through every chain for its reported length plus 96 cycles, and
compares each output with the bit shifted in one chain length earlier,
inverted once for each flip-flop. The four-state bench runs every clock,
holds every reset well beyond its minimum length, releases them together
and samples the control outputs at every core_clk cycle for 500 ns,
starting 50 ns after the release. The control outputs are the top's
1-bit outputs (``trace_valid``, ``reg_ack``) and, by hierarchy, each
partition's 1-bit outputs and ``evt_*`` pulses.

3. Results
==========

The figures of the run are compared with the specification's targets
below.

=================================================  ============  ==============  ======
Figure                                             Target        Measured        Result
=================================================  ============  ==============  ======
flat setup, func, SS (worst group, core_clk)       0 ps          -825.3 ps       FAIL
flat setup, func, SS, recovery (asynchronous)      0 ps          -57.9 ps        FAIL
flat setup, func, SS, bounds (path delay)          0 ps          -129.7 ps       FAIL
flat hold, func, SS                                0 ps          +22.0 ps        pass
flat setup and hold, func, FF                      0 ps          +5.0 ps         pass
flat hold, shift, SS (scan_clk)                    0 ps          -325.7 ps       FAIL
flat hold, shift, SS, removal (asynchronous)       0 ps          -477.7 ps       FAIL
flat hold, shift, FF (scan_clk)                    0 ps          -144.9 ps       FAIL
flat hold, shift, FF, removal (asynchronous)       0 ps          -216.6 ps       FAIL
core_clk insertion, corner pin to any sink         600 ps        573.7 ps        pass
core_clk skew across the hierarchy                 100 ps        164.2 ps        FAIL
lane clock insertion, worst of 32 domains          350 ps        182.2 ps        pass
lane clock skew, worst of 32 domains               80 ps         18.1 ps         pass
Gray bus delay, worst of 64 buses                  600 ps        331.0 ps        pass
Gray bus arrival spread, worst of 64 buses         120 ps        59.2 ps         pass
buffer read to flit output                         5 cycles      4 cycles        pass
SLVT share, partition / top / whole                35 %          4.3 / 5.3 /     pass
                                                                 4.7 %
scan shift, partition (32 chains)                  every chain   32 of 32        pass
scan shift, top (152 chains)                       every chain   152 of 152      pass
control outputs known after reset (50)             none unknown  none unknown    pass
clock-path slew                                    not set       not measured    skip
=================================================  ============  ==============  ======

The utilization is 72.2 % in the partition and 64.3 % in the top's rows.
The partition holds 24,472 cells, the top 73,955 of its own, and the
whole 171,843.

4. Findings
===========

The functional setup miss at SS lies inside the top. Its worst path runs
from ``u_reg_core.access_address[3]`` to ``u_reg_core.port_word_hold[119]``,
and the layout's own final report gives the same -825.3 ps for core_clk,
so it is not a flat effect. The flat run adds a miss across the boundary,
seen in the earlier layout of the top as -36.7 ps from
``u_port3/u_check.flit_data`` to ``u_port3_shadow.stage1_in_window``.

The recovery miss is on the core reset into the lane copies of the reset
synchronizer, for example:

.. code-block:: text

   worst: core_rst_n -> u_port0/u_lane7.u_core_reset.stage[0]$_DFF_PN0_/RESETN
   endpoints failing: 16

The top bounds its reset inputs at 1000 ps and the partition bounds its
own at 600 ps from its pin, and the flat path from the corner pin takes
both the top's wire and the partition's tree.

The core_clk skew of 164.2 ps runs from ``u_port0/u_check.flit_data[49]``
(409.5 ps) to ``u_port3_shadow.flit_hold[320]`` (573.7 ps). The partition
registers are reached about 160 ps before the top's latest leaves, which
the plan's tapping of the partition pins earlier by the partition's
insertion was meant to avoid.

In shift mode every miss is a hold check at the lane inputs and lane
resets of the partitions, against the top's scan_clk budget, for example
``p3_rx_data_0[0] -> u_port3/u_lane0.u_align.data_in[0]/D`` at
-325.7 ps. The scan flip-flop's Liberty has an unconditional hold arc on
D, so case analysis on ``scan_en`` does not remove it. These paths exist
only in the flat view, because the top's timing view of the partition
has no such arc.

5. Not measured
===============

No constraint file sets ``set_max_transition -clock_path``, so clock-path
slew has no limit and is reported as not constrained at every mode and
corner. The script measures it once a limit is set.

The SRAM has a typical view only, so every figure on a path through an
SRAM is an estimate. The scan and four-state simulations are
zero-delay. The four-state run holds the lane inputs at zero, so it shows
the reset state only, not traffic. Static IR drop is measured by the
sign-off command and is not repeated here.

6. Bad inputs
=============

``make figures-bad`` runs each check on an input that must fail it: a
small two-level netlist in ``tests/cases/figures`` with a 50 ps core
clock, a long clock branch in the partition and one slow pointer bit, a
partition netlist with six stages after the read register, a placed DEF
that is two thirds SLVT, a 1 ps clock-path limit and a limit without a
value, a top netlist whose ``trace_valid`` is never reset, and a copy of
the routed partition netlist under ``build/figures/bad`` with the scan
input of ``u_check.flit_data[173]`` left open. Every check refused its
input.

7. Second run (figures-2)
=========================

The figures were taken again after the depth was set to 12, the top's
register read was pipelined and the routed shift hold repair kept
functional setup (partition route-5, top top-9, commit 82598de). The
table below compares the two runs.

=================================================  ============  ============  ============
Figure                                             Target        figures-1     figures-2
=================================================  ============  ============  ============
flat setup, func, SS (core_clk)                    0 ps          -825.3 ps     +11.8 ps
flat hold, func, SS (core_clk)                     0 ps          +22.0 ps      -9.5 ps
flat hold, shift, SS (scan_clk)                    0 ps          -325.7 ps     -526.2 ps
flat hold, shift, FF (scan_clk)                    0 ps          -144.9 ps     -205.4 ps
core_clk insertion                                 600 ps        573.7 ps      518.0 ps
core_clk skew across the hierarchy                 100 ps        164.2 ps      108.0 ps
lane clock insertion, worst of 32                  350 ps        182.2 ps      202.8 ps
lane clock skew, worst of 32                       80 ps         18.1 ps       20.4 ps
Gray bus delay, worst of 64                        600 ps        331.0 ps      402.2 ps
Gray bus arrival spread, worst of 64               120 ps        59.2 ps       89.4 ps
buffer read to flit output                         5 cycles      4 cycles      4 cycles
SLVT share, whole                                  35 %          4.7 %         3.7 %
cells, partition / top / whole                     --            24,472 /      27,104 /
                                                                 73,955 /      64,713 /
                                                                 171,843       173,129
=================================================  ============  ============  ============

Functional setup across the hierarchy now closes. Functional hold misses
by 9.5 ps on one core_clk endpoint at SS, and the shift-mode misses at
the partitions' lane inputs remain, for the reason given in section 4.
The core_clk skew is 8 ps over its target. These misses stand in the
open-items list under figure-flat-timing and figure-core-clock.
