.. ==========================================================================
.. recovery.rst : power and area recovery for release 1.4
.. ==========================================================================

=========================================
Power and area recovery (release 1.4)
=========================================

1. Starting point: release 1.3
==============================

Broomcorn-LMON is a four-port lane-failover link monitor in ASAP7 at
1.0 GHz. The partition lmon_port is hardened once and placed four times
under the top lmon, which also holds 16 SRAMs (fakeram_256x64). Release 1.4
is to take power and area back from the release 1.3 layouts. This section
records where the power of release 1.3 goes, by cell group, at both levels.

1.1 Runs
--------

Both runs read the sign-off run folders of the release 1.3 build (commit
50f7d4a, release-1.3), with the power breakdown script of commit c015791,
run from the same file before it was committed. Each ran as one layout
session at four threads, and the two runs with the bad case below took
25 s together.

=========  =========  ============================================  ===========
Run        Level      Layout and sign-off run read                  Commit
=========  =========  ============================================  ===========
power-1    lmon_port  route-20, sign-off run signoff-23              50f7d4a
power-2    lmon       eco-6 (the top handed off), signoff-25         50f7d4a
=========  =========  ============================================  ===========

The command pointed the rules at the release build's sign-off runs and at
its partition views::

    make figure-power POWER_RUNS=<release 1.3 build>/signoff \
        POWER_TOP_RUN=<release 1.3 build>/signoff/lmon_match_filter \
        POWER_BLOCK_DIR=<release 1.3 build>/lmon_port

Each run takes the sign-off's own inputs. These are the TT Liberty of the
three threshold voltages, the routed layout (the DEF that the sign-off
writes beside its database), the TT parasitics, the ports file, and the
activity of the sign-off's workload run (test=workload, 7,008.1 ns, mode
func). The activity covers every counted pin, 107,792 in the partition
and 181,864 at the top. A file that is missing, empty
or unparsed, or that covers under 95 % of the pins, is refused, and
``make bad-power`` shows the refusal of an empty file::

    FAIL power_breakdown: build/figures/bad/empty_activity.tcl is empty
    PASS power: the bad input was refused

1.2 Cell groups
---------------

Each cell falls in one group, by the first line of the table below that
takes it. Cells are told apart by function first, then by the names that
the hold and repair commands give (the rules of the hold class tables),
then by the clock trees, which are traced from the clock ports through
buffers, inverters, clock muxes and clock gates.

=====  =======================================================  ================================
Order  Cells                                                    Group
=====  =======================================================  ================================
1      FILLER, TAPCELL and DECAP masters                        Fill and tap cells
2      fakeram_256x64, with the macro_mw of the limits added    SRAMs
3      lmon_port, as the power_mw of the partition's own run    Partitions
4      clock gates                                              Core clock trees and clock gates
5      flip-flops, by clock pin and the rest of their power     Register clock pins, other
                                                                sequential
6      names hold* and shift_delay_*, and every HB cell         Hold and delay cells
7      names max_length*, load_slew*, wire*, rebuffer*,         Repair buffers
       split* and clone*
8      buffers, inverters and lane muxes reached from a lane    Lane clock trees
       clock
9      buffers, inverters and the core and register muxes       Core clock trees and clock gates
       reached from core_clk, reg_clk or scan_clk
10     every other cell                                         Combinational
=====  =======================================================  ================================

The timer gives no power for each pin of a cell. The clock pin's share of
a flip-flop is therefore found by a second pass, in which every other pin
of every flip-flop is set to a density of 0 at its own duty. The clock
pin's internal power is weighted by data and output states, so the duties
are kept. A flip-flop's internal power in the second pass is that of its
clock pin alone, and the rest of its power stays under other sequential.

1.3 Power by group
------------------

The partition's 13.810 mW splits as follows (power-1, TT 25 C, mW). The
flip-flops count in both the clock pin row and the other sequential row,
and once in the total.

=================================  ======  ========  =========  =======  ======  =======
Group                              Cells   Internal  Switching  Leakage  Added   Total
=================================  ======  ========  =========  =======  ======  =======
Lane clock trees                   277     0.606     0.791      0.001    --      1.398
Core clock trees and clock gates   431     0.914     1.016      0.012    --      1.942
Register clock pins                7,528   3.749     --         --       --      3.749
Other sequential                   7,528   1.791     0.719      0.021    --      2.530
Combinational                      14,017  0.886     1.498      0.010    --      2.394
Hold and delay cells               2,525   0.742     0.641      0.000    --      1.384
Repair buffers                     1,532   0.047     0.363      0.003    --      0.413
Fill and tap cells                 68,118  0         0          0        --      0
Level total                        94,428  8.736     5.028      0.046    --      13.810
=================================  ======  ========  =========  =======  ======  =======

The top handed off in release 1.3, the ECO top, gives 198.133 mW (power-2).
Its column "Added" holds the 5 mW that the limits count for each SRAM.

=================================  =======  ========  =========  =======  ======  =======
Group                              Cells    Internal  Switching  Leakage  Added   Total
=================================  =======  ========  =========  =======  ======  =======
Lane clock trees                   0        --        --         --       --      0
Core clock trees and clock gates   559      1.168     2.630      0.002    --      3.800
Register clock pins                7,463    7.388     --         --       --      7.388
Other sequential                   7,463    0.599     0.172      0.020    --      0.790
Combinational                      24,179   1.428     1.037      0.013    --      2.478
Hold and delay cells               5,713    0.299     0.167      0.000    --      0.467
Repair buffers                     12,979   0.741     1.786      0.029    --      2.557
SRAMs                              16       43.073    0.280      2.062    80.000  125.415
Partitions                         4        34.942    20.111     0.185    --      55.239
Fill and tap cells                 168,193  0         0          0        --      0
Level total                        219,106  89.639    26.183     2.311    80.000  198.133
=================================  =======  ========  =========  =======  ======  =======

Both totals are within 0.001 % of the sign-off's power_mw (13.810 and
198.133 mW), and the two clock rows of each level together equal the
sign-off's clock_power_mw (3.340 and 3.800 mW). The lane clocks of the top
run from its ports straight to the partitions' pins, so the top has no
lane tree. The partition has 96 of its 130 clock gates on lane clocks
(0.258 mW), which count under the core row with the other 34 (0.303 mW).

The top's own standard cells take 17.479 mW, 8.8 % of its figure. The rest
is the SRAMs' library power (45.415 mW), their allowance (80.000 mW) and
the four partitions (55.239 mW). Within the partition, the register clock
pins (27 %) and the two clock trees (24 %) are the largest groups, and the
hold cells take 10 %. At the top, the register clock pins take 7.388 mW,
42 % of the top's own cells, and the repair buffers 2.557 mW.

1.4 Leakage by threshold voltage
--------------------------------

Leakage of the standard cells is given below at the sign-off's TT corner
(25 C, 0.7 V) and at the kit's SS corner, whose libraries give 100 C and
0.63 V in their headers, on the same activity (mW). The SRAM and the
partition have typical views only and are left out.

=========  =========  =========  =========  =========  =========  =========
Threshold  lmon_port  lmon_port  lmon_port  lmon       lmon       lmon
           cells      TT         SS         cells      TT         SS
=========  =========  =========  =========  =========  =========  =========
RVT        15,511     0.001      0.017      38,261     0.004      0.061
LVT        9,751      0.024      0.226      10,607     0.024      0.216
SLVT       1,048      0.021      0.130      2,025      0.035      0.216
All        26,310     0.046      0.374      50,893     0.063      0.493
=========  =========  =========  =========  =========  =========  =========

Leakage is 0.3 % of the partition's power at TT and rises about eight
times at SS. The LVT and SLVT cells, two fifths of the partition's cells
and a quarter of the top's, hold 95 % or more of the partition's leakage
and 88 to 93 % of the top's.

1.5 The partitions in the top's figure
--------------------------------------

The top's power_mw contains the partitions. The sign-off adds to the top's
own cells, SRAM library power included, the 5 mW of macro_mw for each SRAM
and the power_mw of the partition's own run for each partition instance.
The figures of the two reports give::

    62.894 + 16 x 5.000 + 4 x 13.810 = 62.894 + 80.000 + 55.239 = 198.133 mW

which is signoff-25's power_mw. The four partitions are 27.9 % of it. The
report's macro_power_mw (180.654 mW) is the SRAMs' library power
(45.415 mW), their 80.000 mW and the partitions' 55.239 mW. The
switching of the top's nets that the partitions drive (0.265 mW when the
top is timed with the partition's Liberty) is not part of either figure,
and is left out of the breakdown too.

1.6 Hold cells by class
-----------------------

The classes of the hold class tables on the release 1.3 partition and
released top, counted as in section 7.5 of the record "Closure record:
shift clocking, hold cells, clock margins" (cells added in all stages):

========================================  =================  =================
Class                                     lmon_port          lmon
                                          route-20           top-29
========================================  =================  =================
Lane inputs against 0 ps at the pin       1,727              0
Scan chain hops                           228                313
D inputs of scan flip-flops               257                179
Scan inputs                               41                 81
Shift outputs                             0                  359
Resets, removal                           25                 76
SRAM inputs                               0                  1,029
Crossings between the levels              0                  3,604
Scan clock balance                        6                  55
Wire and slew repair, band under SRAMs    0                  2,782
Hold cells of the routed level (share)    2,525 (9.6 %)      5,711 (11.2 %)
========================================  =================  =================

Every class equals that of release 1.2, since route-20 and top-29 have the
same DEFs as route-19 and top-28. The totals also count one cell on the D
input of a flip-flop without scan in the partition, and the buffers that
hold repair sized into delay cells (240 in the partition, 15 at the top).
Of the 127 cells that the ECO adds to top-29, 2 are hold cells by the same
rules, the HB4 and HB3 buffers of its own repair (eco_mf_repair_41 and
eco_mf_repair_42). None of the 9 cells that it removes is one. The ECO top
therefore holds 5,713 hold cells, 11.2 % of its cells, as the breakdown of
section 1.3 counts them. The ECO's other 40 repair buffers are named by
the ECO stage, not by the repair commands, and count as combinational
cells.

1.7 Not checked
---------------

The clock pin split rests on the timer's weighting of the clock pin's
internal power by the states of the other pins, which was not compared
with a per-pin report. The SS leakage of the SRAM and of the partition as
a block was not taken. Glitches are not counted, as in the sign-off. The
released top (top-29, signoff-24) was not broken down, only the ECO top
that was handed off.

2. Lane inputs
==============

2.1 Falling-edge capture
------------------------

The plan captures each lane input on the falling edge of its lane clock
with a falling-edge scan flip-flop (SDFL) at the head of its chain, which
removes the hold padding against the 0 ps earliest change at the pin.
route-21 built it: the input registers became SDFL, every lane chain
started with them, and the partition held 963 hold cells (3.8 % of its
cells) against 2,525 on release 1.3, with 4,701 um2 of cell area in the
flow's report against 4,802.

The change fails the frozen testbench. Every run of both levels stops at
172 ns with no lane of any port locked::

    BENCH FAIL at 172.250 ns in test workload: port 0: alignment after
    reset: lane events 0000000000 seen, 0400000000 required

The testbench's lane drivers hold a block on ``rx_data`` and ``rx_sync``
around the rising edge and, in the same time step as the falling edge,
drive an invalid header (11) and inverted data for a quarter period, so
that a lane sampled at any other time than the rising edge never locks.
The interface datasheet (section 3.1) says the same: lane data is sampled
on the rising edge of its lane clock. A falling-edge flip-flop therefore
sees only invalid headers. The testbench is frozen for this release, so
the lane inputs stay on the rising edge. The duty-cycle allowance of the
lane clocks (45 to 55 %) is stated in the interface datasheet and carried
in both levels' constraints as uncertainty between the two edges, where
no path of this release ends.

2.2 Hold padding of the rising-edge inputs
------------------------------------------

On route-22 (rising edge, the constraints of this release) the lane
inputs took 1,751 hold cells, most of them in the first repair after the
clock tree (1,088), then 384 on the global routes and 279 in the shift
repair there. On the routed layout the same paths meet hold with room to
spare: ``rx_data_0[5]`` has +74 ps at FF and +202 ps at SS behind eight
delay cells, where the lane clock reaches its register at 113 ps (FF) and
195 ps (SS). The repair after the tree saw -227 ps on these inputs from
placement estimates, and the first repair alone gave them their chains.
Two attempts took aim at that:

========  ===================================================  ==========  ==============  ===========
Run       Change from route-22                                 Lane-input  Hold cells      Cell area
                                                               cells       (share)         (flow, um2)
========  ===================================================  ==========  ==============  ===========
route-22  (rising edge, core reset bound of section 2.3)       1,751       2,484 (9.4 %)   4,813
route-24  placement and global-route estimates from the kit's  1,602       2,712 (10.3 %)  4,798
          extraction rules, with the recovery of section 5
route-25  lane-input hold left out of the repair after the     1,614       2,501 (9.4 %)   4,827
          tree, to the repair on the global routes
========  ===================================================  ==========  ==============  ===========

Neither changed the class much. With the first repair left out, the repair
on the global routes put 1,255 cells on the same inputs, so the global
routes read these paths as short as placement did, and the routed slack
of +47 to +74 ps at FF comes after both. The lane inputs' hold target of
the plan is not met, and no well-founded fourth attempt was found: an
earlier clock branch for the input registers moves the padding to the
buffer's write entry (review row P1), and the 35 ps that the lane skew
limit leaves would take about a sixth of the class.

The cause of the padding beyond the need was found later: the router's
hold repair keeps slack in hand at ends that already meet its margin.
Told to pad only the ends that miss, it leaves the lane inputs at about
four delay cells each, and the partition's hold cells fell from 2,728 to
1,451 (section 8).

2.3 The core reset paths in the partition
-----------------------------------------

On the first layout of the top with the partition of route-21, core_rst_n
missed the top's 500 ps share at ``u_port0/core_rst_n`` by 101 ps (top-30).
The partition's timing view gave core_rst_n an arc of 265 ps to core_clk,
against 90 ps on release 1.3, because the shift repair had padded the
path to the core domain's synchronizer for removal, to 472 ps. With that
path bounded at 350 ps (route-22, 235 ps), a sign-off timing run of the
top on top-32 still missed by 5 ps at ``u_port0/core_rst_n``, now against
an arc of 174 ps to ``rx_clk_4``, from the lanes' copies of the core reset.
Every path from core_rst_n to one of its synchronizers is now held to
300 ps (route-27). The arcs of route-27's SS view, at the top's input slew
of about 20 ps, are 47 ps to core_clk and 1 to 80 ps to the lane clocks.

3. Partition outputs into the shadow registers and SRAMs
========================================================

3.1 Change
----------

Each port's shadow logic, with its clock gate and four SRAMs, takes the
core clock through a mux of its own (``u_port0_clock_mux`` to
``u_port3_clock_mux``). In the layout, a core_clk branch buffer over each
partition's pin drives that pin and the port's mux, 2 um away, and a
scan_clk branch buffer beside it does the same for the partition's
scan_clk pin and the mux's scan input. The partition's outputs and the
shadow registers that capture them then share their clock up to that
buffer in both modes. The shift balance delays the scan_clk branch buffer,
so that a partition and its shadow move together. The branch delay stages
of core_clk bring the partitions' registers to the top's mean as before.

3.2 Runs
--------

The layouts of the top that tried the structure are listed below, each
with the partition of its time (route-21 for top-30, route-23 for top-31,
route-26 for top-32 and top-33, route-27 for top-34 to top-36).

======  =========================================  ==============  ========  =========  ==============
Run     Settings                                   Hold cells      Crossing  core_clk   Flow setup /
                                                   (share)         class     skew (ps)  hold (ps)
======  =========================================  ==============  ========  =========  ==============
top-29  release 1.3 (one core mux at the centre)   5,711 (11.2 %)  3,604     76.0       --
top-30  gates one buffer below the port's mux,     6,571 (12.5 %)  3,836     140.2      -100.7 / +15.7
        branches aimed 63 ps after the mean
top-31  gates on the port's mux, each port's free  5,750 (11.6 %)  2,027     137.5      +3.2 / +14.0
        tree delayed to its gated registers
top-32  gates on the port's mux, branches aimed    5,176 (10.3 %)  2,047     98.6       +0.5 / +15.5
        33 ps after the mean
top-34  top-32 with route-27                       6,399 (12.7 %)  3,044     84.5       +1.2 / +15.1
top-35  each partition's pin delayed until its     2,830 (5.9 %)   333       108.0      +22.8 / +16.3
        registers come 20 ps after its gated
        shadow registers
top-36  as top-35, 5 ps after them                 3,843 (8.1 %)   931       92.6       +14.9 / +12.8
======  =========================================  ==============  ========  =========  ==============

On top-30 the gated shadow registers came 40 to 50 ps after the
partitions' registers, since the gate's own branch (about 140 ps at SS)
is longer than the part of the port's tree above it, and the functional
repair on the global routes put 2,945 cells on the crossings. The shift
part of the class, 1,680 cells on release 1.2, fell to none in every run.
top-31 took the gates to the port's mux output and delayed each port's
free-running tree to its gated registers. The ports then spread from 456
to 489 ps at their registers and their trees up to 560 ps, against the
top's own tree at 422 to 448 ps. top-32 drops the tree delays and aims the
branches 33 ps after the top's mean in place of 63, for 98.6 ps of skew.
The same settings on the partition of route-27 (top-34) gave 1,223 more
hold cells, since the gated registers still came after the partitions.

From top-35 on, each partition's core_clk pin is delayed behind its
branch buffer, by up to eight buffer stages of about 18 ps, until the
partition's registers come a set lead after its port's gated shadow
registers, which then capture before the launch. With a lead of 20 ps the
crossings fell to 333 cells, but the partitions' registers came up to
499.9 ps, 108.0 ps after the earliest SRAM clock pin of port 2 (391.9 ps),
over the specification's 100 ps. With 5 ps (top-36) the crossings take
931 cells and the skew is 92.6 ps. top-36 is the layout of the release.

The classes of top-36 against release 1.3 (cells added in all stages):

======================================  ======  ======
Class                                   top-29  top-36
======================================  ======  ======
Crossings between the levels            3,604   931
SRAM inputs                             1,029   505
Scan chain hops                         313     920
D inputs of scan flip-flops             179     707
Shift outputs                           359     540
Scan inputs                             81      84
Resets, removal                         76      70
Scan clock balance                      55      51
Wire and slew repair, band under SRAMs  2,782   2,277
Hold cells of the routed level          5,711   3,843
======================================  ======  ======

The crossings fell by 2,673 cells and the SRAM inputs by 524, but the
scan hops, the D inputs and the shift outputs took 1,316 more, most of
them in the shift repair on the global routes. With the ports' shadow
registers on trees of their own and the partitions' pins delayed in
function only, the top's registers stand on five trees whose order in
shift differs from that in function, and the top's chains run across
them.

4. SRAM inputs
==============

The plan gives each remaining SRAM-input path one delay cell sized to its
need. A step was written that gives each SRAM input under the hold margin
one delay cell (HB1 to HB4, RVT) chosen by its deficit, ahead of a repair.
Ahead of the repair on the global routes it found no input under the
margin (top-32), since the repair after the tree had already padded them
(242 cells on top-32). Ahead of the repair after the tree (top-33, top-32
otherwise) it padded 58 inputs, and the layout ended with 5,481 hold cells
(11.2 %) against 5,176, with setup +6.7 ps and core_clk skew 87.1 ps. The
class tables refuse that layout, since their count of each stage's hold
cells is checked against the repair's own report, which does not know the
step's cells, so the SRAM-input class of top-33 was not counted. The step
is not part of the release, and the SRAM-input class stays at 836 cells
(top-32).

5. Leakage and sizing
=====================

The repair on the global routes is followed by a power recovery that sizes
down and moves to a higher threshold every cell whose paths keep more than
a setup margin. On the partition at a margin of 10 ps (route-23) it
resized 1,601 cells, and the layout then took 227 more hold cells and
18 um2 more cell area than route-22, so the partition keeps no recovery.
At 30 ps the partition's worst end (17 ps) left it idle. On the top at a
margin of 30 ps it resized 6,100 cells (2,994 down and 2,343 to another
threshold) for 0.2 % less cell area on top-32, and on top-36 it removed
2,928 buffers and resized 6,641 cells (2,707 down, 2,268 to another
threshold) for 0.6 % less, with the worst end at +35.5 ps on the global
routes after it. With hold repair padding only missed ends, the partition
was tried once more: recovery on the global routes at 10 ps found nothing
to give (route-31), and recovery in the first routed repair round was taken
back by the round (route-32, section 8).

6. Band repair and SRAM clocks
==============================

The plan places the partitions' flit_data pins under the shadow registers
and SRAM write-data pins that they feed, so that the band's wire and slew
repair falls. This was not tried: the partition's pin order is that of
release 1.3, and the band took 3,029 wire and slew cells on top-32 against
2,782. The SRAM clocks stay free-running (review row P4). The breakdown
counts 125.4 mW for the SRAMs at the top, of which the sign-off's
allowance is 80 mW, so their gating would not show in power_mw.

7. First release run
====================

The first release run (release-1.4, commit ad48614, record "Release 1.4 of
the block") built route-28 and top-37, byte-identical to route-27 and top-36,
and signed both off. The figures below are from its sign-off runs
(signoff-26, signoff-27) and from the breakdown of those runs (power-3,
power-4), against release 1.3 (signoff-23, signoff-25, power-1, power-2).
The hold cells and their share are those of the project's figure; the
cells after layout and the SLVT share are the sign-off's and the SLVT
figure's.

=======================  ============  ============  =====  ============  ============  =====
Figure                   lmon_port     lmon_port     Goal   lmon          lmon          Goal
                         1.3           1.4                  1.3           1.4
=======================  ============  ============  =====  ============  ============  =====
power_mw                 13.81         13.61         13.12  198.13        197.30        188.2
cell_area_um2            4,776.4       4,777.5       4,650  6,802.7       6,498.5       6,550
hold cells (share)       2,525         2,728         5 %    5,711         3,843         5 %
                         (9.6 %)       (10.4 %)             (11.2 %)      (8.1 %)
cells after layout       26,310        26,352               50,893        47,292
SLVT share of cells      4.0 %         4.3 %         35 %   4.0 %         0.8 %         35 %
setup / hold slack (ps)  +23.9 / +4.4  +34.1 / +6.5  0      +40.6 / +9.7  +31.0 / +9.1  0
static IR drop           0.84 %        0.81 %        1 %    1.02 %        1.02 %        2 %
=======================  ============  ============  =====  ============  ============  =====

The partition's power by group, against release 1.3 (power-1 and power-3,
TT, mW):

================================  =======  =======  ======
Group                             power-1  power-3  Change
================================  =======  =======  ======
lane clock trees                  1.398    1.417    +0.019
core clock trees and clock gates  1.942    1.723    -0.219
register clock pins               3.749    3.752    +0.003
other sequential                  2.530    2.517    -0.013
combinational                     2.394    2.438    +0.044
hold and delay cells              1.384    1.386    +0.002
repair buffers                    0.413    0.375    -0.038
total                             13.810   13.609   -0.201
================================  =======  =======  ======

The partition's core clock tree took 41 fewer cells and 0.219 mW less,
and the 0.201 mW it gained in all is 1.5 % of its figure, against the 5 %
of the goal. Its hold and delay cells, 1,725 of them on the lane inputs,
keep their 1.386 mW.

The top's power by group (power-2 and power-4, TT, mW):

================================  =======  =======  ======
Group                             power-2  power-4  Change
================================  =======  =======  ======
core clock trees and clock gates  3.800    4.233    +0.433
register clock pins               7.388    7.387    -0.001
other sequential                  0.790    0.787    -0.003
combinational                     2.478    2.367    -0.111
hold and delay cells              0.467    0.150    -0.317
repair buffers                    2.557    2.499    -0.058
SRAMs (model and 5 mW each)       125.415  125.437  +0.022
partitions (4 x power_mw)         55.239   54.435   -0.804
total                             198.133  197.295  -0.838
================================  =======  =======  ======

At the top the hold cells fell from 5,711 to 3,843 and their power from
0.467 to 0.150 mW, but the clock structure of the ports (four muxes,
eight branch buffers in place of two, and up to four delay stages at each
partition pin) added 0.433 mW to the clock trees. The top's own cells are
17.42 mW against 17.48, and the figure fell by 0.84 mW, 0.4 %, most of it
from the partitions. The cell area fell by 304 um2 (4.5 %), within the
goal of 6,550 um2: the hold cells and the 2,928 buffers that the recovery
removed on the global routes. The SLVT share fell from 4.0 to 0.8 %, and
the standard cells' leakage at SS from 0.493 to 0.314 mW.

8. Second round: hold repair, clock slew and port margins
=========================================================

8.1 Hold repair pads only the ends that miss
--------------------------------------------

A probe of route-27 timed the partition's 256 rx_data inputs at each step
of the global-route stage. On the global routes, before repair, the
inputs had a mean hold slack of 15.8 ps at FF, 21 of them under the stage's
10 ps margin. The hold repair found 46 ends under the margin in all and
inserted 496 hold buffers, after which the same inputs had 46.8 ps on
average. The router's hold repair keeps slack in hand at ends that already
meet its margin, unless it is told to pad only the ends that miss it. With
that option the same repair inserted 36 buffers. On the routed partition
the lane inputs had kept +60 to +85 ps of hold at FF and +145 to +170 ps
in shift, behind about 6.5 delay cells each, where four meet the need.

Every hold repair of the flow, the repair rounds on extracted wires
included, now pads only the ends that miss its margin (the hook of the
make include, see ``tools/``). The trials below show what that took, and
the three differences between the flow's timing and the sign-off's that
it uncovered, which the spare hold slack had hidden before.

8.2 Runs
--------

The partition trials are route-29 to route-32, the top trials top-38 to
top-46. Slack is that of a sign-off timing run (``--only slack,electrical``)
where one was made, and the flow's otherwise. The hold cells and their
share are the project's figure, the skew and clock-path slew the core clock
and slew figures.

========  ====================================  ==============  ===========  =========  ========================
Run       Change                                Hold cells      Slack (ps)   Skew /     Result
                                                (share)         setup /      slew (ps)
                                                                hold
========  ====================================  ==============  ===========  =========  ========================
top-38    route-27 partition; a core_clk        3,717 (7.9 %)   --           96.8 /     slew met; kept
          repeater for each half of the band                                 90.3
route-29  hold repair pads only missed ends     1,465 (5.8 %)   +36.1 /      --         lane resets miss
                                                                -2.7                    removal in shift
top-39    route-29                              1,218 (2.7 %)   +31.1 /      93.6 /     passes
                                                                +1.9         93.4
route-30  lane resets keep the scan inputs'     1,451 (5.7 %)   +35.2 /      --         kept
          15 ps margin in shift                                 +3.7
top-40    route-30                              --              --           -- /       port gates and a port
                                                                             103.0      tree root over 100 ps
top-41    gate wires from a port mux cut at     --              --           -- /       mux output 103.8 ps;
          30 um                                                              105.3      not kept
route-31  power recovery on the global routes   --              --           --         nothing recovered;
          at 10 ps                                                                      not kept
route-32  recovery in the routed repair         --              --           --         taken back; not kept
          rounds
top-42    a buffer behind each port mux         1,154 (2.5 %)   -4.3 /       97.1 /     trace_ready setup,
                                                                -1.7         91.3       lane resets in shift
top-43    routed hold cells keep 10 ps of       1,068 (2.4 %)   +7.7 /       98.4 /     scan hops miss
          setup; lane resets keep 15 ps                         -3.3         --         shift hold at FF
top-44    routed repair rounds keep 12 ps of    --              -7.7 /       -- /       trace_ready setup
          hold                                                  +4.5         --
top-45    trace_ready timed 25 ps late in the   1,207 (2.7 %)   +14.1 /      100.1 /    skew over 100 ps
          layout stages                                         +3.4         --
top-46    SRAM clock pins kept on the net       1,307 (2.9 %)   +9.1 /       97.5 /     passes; release
          whose arrival at the pin is nearest                   +2.6         --         layout
========  ====================================  ==============  ===========  =========  ========================

8.3 What each trial showed
--------------------------

Clock-path slew. Release 1.4's first run drove all four core_clk branch
buffers from the trunk's last repeater at the die centre, and the outer
ones, 166 um away, saw 143.3 ps at SS. A repeater for each half of the
band, midway to its outer branch, brought the worst clock pin to 90.3 ps
(top-38). With the hold cells gone, the weak AO22 port muxes that drive
their ports' trees and clock gates then showed 100.7 to 103.0 ps at two
gates and a tree root (top-40). Repeaters on the gate wires alone left the
mux output at 103.8 ps (top-41). A BUFx16f behind each mux now drives the
port's tree, and the worst clock pin is 91.3 ps (top-42).

Partition. Once only missed ends were padded, the lane resets' removal
checks in shift read -2.7 ps at sign-off against +5 ps in the flow
(route-29). They now keep the scan inputs' 15 ps margin in the shift
repairs on estimates, and the partition passes sign-off timing at +35.2 /
+3.7 ps with 1,451 hold cells, 5.7 % of its cells (route-30). Its power is
13.21 mW in a sign-off power run and its cell area 4,714.4 um2, against
goals of 13.12 mW and 4,650 um2. Power recovery on the global routes at
a 10 ps margin found nothing to give, since the worst end there was 3.1 ps
(route-31). Recovery in the first routed repair round resized 1,731 cells
for 0.4 % of area, took the worst end to 2.8 ps and four ends below zero,
and was taken back by the round itself (route-32).

Top. Three differences between the flow's timing and the sign-off's showed
at the top. The lanes' resets at the partition pins missed removal in
shift by 1.7 ps, and now keep the 15 ps margin too. A hold buffer that
the routed repair put on trace_ready's fanout left its paths into the
trace FIFOs 4.3 ps short of setup (top-42). The routed hold cells now keep
10 ps of setup in hand, but the trace_ready paths still missed by 7.7 ps
(top-44), because the port budgets count from the register nearest the
mean clock arrival, which the flow picks before any wire is extracted and
the sign-off picks later. trace_ready is therefore timed 25 ps later than
its budget in the layout stages behind the tree (top-45), as the shift
outputs already were. The scan hops from the ports' shadow registers
into the top's core registers read +4.1 ps of shift hold at FF on the
flow's extraction and -3.3 ps at sign-off (top-43), and the routed repair
rounds now keep 12 ps of hold.

Skew. The ports' free-running registers come first (down to 394 ps) and
one SRAM clock pin of port 1 last, on a leaf net far from it. On top-45
that pin came at 493.7 ps and skew was 100.1 ps. Each SRAM pin is now
tried on the six nets that the estimate ranks nearest and kept on the one
whose arrival at the pin comes nearest its port's mean. Skew is 97.5 ps
(top-46), with the same pin still 56 ps late, since the placement
estimates read its wire shorter than extraction does. top-46 and route-30
are the layouts of the release run.

9. Release 1.4
==============

The second release run (release-1.4-2, commit a94c852, record "Release 1.4
of the block") built route-33 and top-47, byte-identical to route-30 and
top-46. The figures below are from its sign-off runs (signoff-28,
signoff-29), the project's scripts (figures-10) and the breakdown of those
runs (power-5, power-6), against the first release run and release 1.3.

=======================  ============  ============  ============  =====  ============  ============  ============  =====
Figure                   lmon_port     lmon_port     lmon_port     Goal   lmon          lmon          lmon          Goal
                         1.3           first run     release       Goal   1.3           first run     release       Goal
=======================  ============  ============  ============  =====  ============  ============  ============  =====
power_mw                 13.81         13.61         13.21         13.12  198.13        197.30        195.84        188.2
cell_area_um2            4,776.4       4,777.5       4,714.4       4,650  6,802.7       6,498.5       6,384.3       6,550
hold cells (share)       2,525         2,728         1,451         5 %    5,711         3,843         1,307         5 %
                         (9.6 %)       (10.4 %)      (5.7 %)              (11.2 %)      (8.1 %)       (2.9 %)
cells after layout       26,310        26,352        25,279               50,893        47,292        45,206
SLVT share of cells      4.0 %         4.3 %         4.8 %         35 %   4.0 %         0.8 %         0.7 %         35 %
setup / hold slack (ps)  +23.9 / +4.4  +34.1 / +6.5  +35.2 / +3.7  0      +40.6 / +9.7  +31.0 / +9.1  +9.1 / +2.6   0
static IR drop           0.84 %        0.81 %        0.81 %        1 %    1.02 %        1.02 %        1.02 %        2 %
=======================  ============  ============  ============  =====  ============  ============  ============  =====

The partition's power by group (power-1, power-3 and power-5, TT, mW):

================================  =======  =======  =======
Group                             power-1  power-3  power-5
================================  =======  =======  =======
lane clock trees                  1.398    1.417    1.414
core clock trees and clock gates  1.942    1.723    1.722
register clock pins               3.749    3.752    3.752
other sequential                  2.530    2.517    2.510
combinational                     2.394    2.438    2.628
hold and delay cells              1.384    1.386    0.806
repair buffers                    0.413    0.375    0.381
total                             13.810   13.609   13.213
================================  =======  =======  =======

The hold and delay cells gave up 0.580 mW against the first run, and the
combinational cells took 0.190 mW more, so the partition's figure is
4.3 % under release 1.3's, against the goal's 5 %. The top's own cells
take 17.54 mW (power-6) against 17.48 on release 1.3: the hold cells fell
to 0.031 mW, and the clock trees rose to 4.414 mW with the port muxes'
buffers and the repeaters. The top's figure is 1.2 % under release 1.3's,
most of it from the partitions.

The hold cells of both levels by class, counted as in section 1.6 (cells
added in all stages; the first run's top classes are those of top-36):

======================================  ========  ========  ======  ======
Class                                   route-27  route-33  top-36  top-47
======================================  ========  ========  ======  ======
Lane inputs against 0 ps at the pin     1,725     1,086     0       0
Crossings between the levels            0         0         931     5
SRAM inputs                             0         0         505     103
Scan chain hops                         189       60        920     426
D inputs of scan flip-flops             468       189       707     245
Shift outputs                           0         0         540     365
Scan inputs                             59        24        84      61
Resets, removal                         31        20        70      44
Scan clock balance                      9         9         51      46
Hold cells of the routed level          2,728     1,451     3,843   1,307
======================================  ========  ========  ======  ======

The lane inputs keep about four delay cells each. In flat timing at FF
the worst hold path of each lane clock group keeps 5.0 to 7.3 ps
(figures-10), so what remains is close to their need: the lane clock
reaches their registers about 113 ps after the pin at FF (route-27),
against an earliest change of 0 ps at the pin.

10. Not met, not tried, not checked
===================================

* The partition's power (13.21 against 13.12 mW) and cell area (4,714.4
  against 4,650 um2) goals and the top's power goal (195.84 against
  188.2 mW) are missed, and stand in the pending list. The lane inputs'
  delay cells, which the plan removes with a falling-edge capture that the
  frozen bench does not allow, stay (sections 2 and 9). At the top the
  groups that the plan acts on are too small for the goal (section 1.3).
* Hold cells are 5.7 % of the partition's cells, against the project's own
  limit of 5 % (figure-hold-share fails at the partition; the top's share
  is 2.9 %).
* The flow does not remove the differences between its timing and the
  sign-off's at their cause, the reference register of the port budgets
  that it picks before wires are extracted: margins stand in for them
  (section 8). The top's sign-off hold slack is +2.6 ps and its setup
  slack +9.1 ps, against +9.1 and +31.0 ps on the first run.
* core_clk skew across the hierarchy is 97.5 ps against 100 ps. One SRAM
  clock pin of port 1 comes 56 ps after its port's mean, which the
  placement estimates did not foretell.
* The shift comparison failed in the release run on a path point that the
  flat session could not read, and passed when run again with the script
  changed (record "Release 1.4 of the block", section 3).
* The one sized delay cell for each SRAM input was tried twice and not
  kept, and the partition's flit_data pins were not moved under their
  loads (sections 4 and 6).
* The layouts repeat only at the thread count that made them (eight).
  The trials route-21 to route-25 were made from the flow of their time,
  some at different settings at once (route-24 has both the estimates and
  the recovery), and each trial was made once. The trials of section 8
  changed one thing at a time, except top-43, which added the setup kept
  by routed hold cells and the lane resets' margin together.
* The class tables refused route-29, whose routed stage added 43 hold
  cells where the repair's log reports 42, so its classes were not
  counted; they were counted on route-33 and top-47.
* The breakdown's clock pin split was not compared with a per-pin report,
  and the SS leakage of the SRAM and of the partition as a block was not
  taken.
