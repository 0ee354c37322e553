.. ==========================================================================
.. placement.rst : synthesis and placement runs of both levels
.. ==========================================================================

===========================================
Broomcorn-LMON synthesis and placement runs
===========================================

1. Scope
========

These runs take the RTL of both levels through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement
with setup repair. Timing is read at SS (0.63 V, 100 C) with the 5 % OCV
derates and the uncertainties of the functional constraints, and with
ideal clocks, since no clock tree is built yet. The top reads the
partition through the LEF and Liberty view of the placed partition, so its
figures for paths into the partitions are estimates.

2. First synthesis
==================

The counts below are those of the first synthesis of the full-size RTL
(elastic-buffer depth 8), with the partitions as black boxes at the top.

=================  ===========  =========  ===============  ==========  ==========
Level              Cells        Registers  Area (um2)       SLVT cells  SLVT share
=================  ===========  =========  ===============  ==========  ==========
lmon_port          18,914       6,227      3,208.9          952         5.0 %
lmon (own cells)   29,565       7,331      4,379.4          447         1.5 %
=================  ===========  =========  ===============  ==========  ==========

The partition is 6,100 cells under the planned 25,000, and the top's own
logic is 13,600 cells over its planned 16,000, close to the ceiling of
32,000 in its limits. Of the partition's registers, 34 are reset
synchronizer stages with an asynchronous reset and stay plain; the other
6,193 become scan flip-flops. The partition holds 98 clock gates.

3. Floorplan sizes
==================

The partition core is sized from the synthesized area at the starting
utilization of 56 %, with a height of 0.7 times the width and a width in
whole lane columns: 3,208.9 um2 / 0.56 gives a core of 90.72 x 63.18 um and
a die of 92.88 x 65.34 um. Each lane column is 11.34 um wide and holds its
lane's cells in a region of 10.80 x 20.7 um.

At the top the SRAM row sets the width. A facing pair is 2 x 16.72 + 14.00
= 47.44 um wide, pairs stand 5.40 um apart, and the trace gap at the centre
is 23.3 um (130 pins at 0.096 um plus margins), which gives a row of
440.6 um and a die 451.44 um wide. The band between the rows is the larger
of 20 um and the top's cell area at 45 % over the core width (21.7 um),
which gives a height of 132.30 um and a ratio of 3.41:1. The partitions
sit 10.80 um apart, 2.16 um above the south edge.

4. Results
==========

The table below gives the worst setup slack of each path group after
detailed placement and repair in the second run (place-2).

==========  =================  ===========  ============  ===========  ==============
Level       core_clk (ps)      Lanes (ps)   reg_clk (ps)  Bounds (ps)  Utilization
==========  =================  ===========  ============  ===========  ==============
lmon_port   +16.5              +487.9       --            +45.2        66 %
lmon        +76.1              +559.1       +3,935.7      +107.9       72 % of core
==========  =================  ===========  ============  ===========  ==============

Both levels are above the placement targets of -50 ps on core_clk and
-53 ps on the lane clocks, with no failing endpoint. The layout of both
levels, from the synthesized netlist, took 38 s and 62 s on four threads,
and a clean build of both levels with the floorplan check 3 min 37 s.

5. Worst paths by stage
=======================

The worst paths of the partition follow two RTL structures, listed below
with their logic levels as the stage reports give them.

================  =======  ======  =========================================================  ==============================================
Stage             Slack    Levels  Start                                                      End
================  =======  ======  =========================================================  ==============================================
synthesis         -157     10      ``cfg_enable``                                             ``u_tracker.g_copy[6].u_copy.good``
global placement  +17.5    11      ``u_lane1.u_buffer.g_entry[1].value[31]``                  ``u_tracker.g_copy[1].u_copy.remainder[1]``
scan stitching    -152.2   8       ``u_lane6.u_buffer.g_entry[3].value[19]``                  ``u_tracker.g_copy[6].u_copy.remainder[0]``
placement         +16.5    17      ``cfg_realign``                                            ``u_lane6.u_buffer.read_code[2]``
================  =======  ======  =========================================================  ==============================================

Stitching loads the QN pin of each buffer entry with the SI pin of the
next flip-flop on its chain, which is why the entry paths fall from +17.5
to -152 ps between global placement and stitching, until repair. The first
structure is the width tracker's message copies, which decode
elastic-buffer entries directly, across the 600 ps crossing bound, in 8 to
12 levels. The second is ``cfg_enable`` and ``cfg_realign``, which reach
the read pointers through 15 to 17 levels after an input delay of 500 ps.
Both close after repair, but they are the first paths to fix in the RTL if
the clock tree costs more than the margin: a register on the entry word
ahead of ``message_copy``, and on the ``cfg_*`` inputs of the partition.

6. Scan stitching by stripes
============================

In the first run (place-1) each clock domain was walked in rows 4.32 um
high across the whole die. At the top, the rows below the band hold only
the cells west and east of the partitions, so every such row joined two
flip-flops 430 um apart:

.. code-block:: text

   -399.4      0  u_port3_shadow.stage1_slot_valid$_DFF_P_/QN u_port0_shadow.slot_valid_bits[47]$_SDFF_PP0_/SI

The walk now uses stripes laid across the long side of each domain's
bounding box, so that consecutive stripes are neighbours. The remaining
misses at stitching come from chain ends that drive the scan_out pins, and
design repair buffers them.

=====================  ================  ================
Stitching stage        place-1           place-2
=====================  ================  ================
lmon core_clk WNS      -399.4 ps         -276.6 ps
lmon core_clk TNS      -37,117 ps        -1,088 ps
lmon_port bounds WNS   -175.7 ps         -152.2 ps
=====================  ================  ================

7. Not checked
==============

Hold, clock insertion and skew are not judged here, since the clocks are
ideal. Nothing is routed, so there is no overflow or DRC figure. Only the
slow corner is read. The partition's timing views come from its placed
database, so the top's figures rest on an abstract without a clock tree
and are estimates. The SRAM model is the kit's typical-only view.
