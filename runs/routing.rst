.. ==========================================================================
.. routing.rst : clock tree, routing and GDS runs of both levels
.. ==========================================================================

=============================================
Broomcorn-LMON clock tree and routing runs
=============================================

1. Scope
========

These runs take both levels from detailed placement through the clock
trees, timing repair at SS and FF, hold repair under the shift
constraints, global and detailed routing, fillers and the GDS merge. The
flow's own figures are read with the functional constraints, scan_en and
test_mode left free, at SS and FF with the 5 % OCV derates. Sign-off
figures come from ``signoff run --only slack,electrical,clocks``. The top
reads the partition through the LEF and the three timing views of the
routed partition, so its figures for paths into the partitions rest on
that abstract.

2. Partition lane columns
=========================

The first global route of the partition (route-1) ended with GRT-0116.
The overflow lay in a band 6 um high along the upper edge of the lane
columns, across the whole width, almost all of it on the vertical layers:

.. code-block:: text

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill,
   up to 146% near (46.7, 20.5) um.
   [INFO GRT-9038] Overflow: 6303 tracks on 2631 gcell edges, 192 edges short of tracks.

The netlist is flat, so the lane columns had taken only the cells that
carry a lane's name, which are its registers, clock gates and clock mux.
The unnamed logic between them, among it each elastic buffer's read
multiplexers, was placed just above the column, and every buffer entry
crossed the column's edge. The floorplan now takes that logic into the
lane's group pass by pass (a cell joins where all its grouped neighbours
are in one lane and outnumber its ungrouped ones), and the columns are
sized at a lane density of 0.55 from the grown groups. Tree, repair and
hold buffers that lie between cells of one lane join its group too.

The table below compares the partition's global route before and after.

========================================  ==============  ==============
Figure                                    route-1         route-2
========================================  ==============  ==============
cells in each lane column                 478             about 690
lane column height                        20.8 um         27.3 um
overflow after global routing             6,303 tracks    none
edges over the derated capacity           2,631           23 (free tracks left)
tightest area                             146 %           100 %
hold buffers after the tree               2,390           1,004
========================================  ==============  ==============

The hold buffers fell for a second reason. A lane input needs about
190 ps of hold delay at SS, and the HB delay cells, which the flow bars
with the other xp cells, are now freed for hold repair alone.

3. Partition clock trees
========================

The core tree is built from the core_clk pin at the middle of the north
edge, and each lane tree from its pin under its column, input registers
included. The tree builder's figures at SS before routing are given below.

==============  ===============  ============  ===================
Clock           Latency (ps)     Skew (ps)     Largest slew (ps)
==============  ===============  ============  ===================
core_clk        175.0 to 199.7   24.7          56.3
rx_clk_0 to 7   154.4 to 172.5   at most 11.2  at most 49.0
==============  ===============  ============  ===================

Sign-off read a mean core_clk arrival of 179 ps at SS and lane arrivals
of 145 to 153 ps, a clock skew of 59.6 ps, a port skew of 31.9 ps and a
largest clock-pin slew of 38.8 ps at TT.

4. Partition sign-off runs
==========================

The first sign-off run (signoff-1) passed every functional slack item,
with +23.5 ps of setup and +18.3 ps of hold at SS and +5.2 ps of hold at
FF. It failed hold and removal in shift mode and the port buffers:

.. code-block:: text

   fail removal/shift/SS: -0.095101 ns (at least 0), rx_rst_n_2 to
        u_lane2.u_lane_reset.stage[1]$_DFF_PN0_/RESETN; 26 of 34 endpoints miss
   fail hold/shift/SS: -0.054633 ns (at least 0), scan_in[1] to
        u_lane0.u_buffer.g_entry[7].value[19]$_DFF_P_/SI
   fail port_buffers: 58 ports meet logic with no buffer or pad between: cfg_enable, ...

The flow times the functional constraints only, in which scan_clk does
not exist, so the scan inputs and the reset pins were never repaired
against it. A stage after the clock tree now repairs hold under the
shift constraints at SS and FF (405 buffers), and detailed placement
puts a buffer on every switching port and keeps it. A repair round on
extracted wires after detailed routing covers the scan hops that
extraction reads a few ps faster than the global routes.

In the second run (signoff-2) the slack, electrical and clock checks
found nothing beyond the rows still standing in the pending list. Setup
was met by 24.4 ps at SS and hold by 7.2 ps at FF, in both modes, with a
clock skew of 61 ps, a port skew of 35 ps and a largest clock-pin slew of
40.8 ps. After the elastic buffer RTL changed, the rebuilt partition
(signoff-5) met setup by 15.1 ps and hold by 5.7 ps, but left the input
``scan_in[22]`` without a port buffer, which the electrical check fails.

5. Top clock trunk
==================

The core_clk trunk is built by the flow from the corner pin down the east
margin and along the middle of the band to the die centre (274 um). Two
branch buffers over the partition pairs feed the four partition pins, and
the top's clock mux takes the trunk at the centre. The tree builder then
gets only the nets behind the two clock muxes and the four clock gates.

The first top tree (top-1) put the clock gates of the shadow logic on
leaves of the main tree, since the builder does not balance gated branches
of listed nets. Their 512 registers each were clocked a whole gated tree
late, up to 650 ps at SS, and scan hops between gated and free registers
took 4,735 hold buffers. A second try (top-2) moved the gates onto the
mux output, whose AO22x1 then drove wire to all four ports, and hold
fell to -631 ps. Each gate now moves to the tree net whose arrival, plus
its wire, is nearest the mean register arrival less the gate's own
branch, within 150 um, and the SRAM clock pins go to the net nearest the
mean within 80 um.

The table below gives the figures of the tree stage at SS, late.

========================================  ========  ========  ========
Figure                                    top-1     top-2     top-3
========================================  ========  ========  ========
trunk repeaters                           7         4         4
partition pins (ps)                       353       --        313 to 316
mean top register arrival (ps)            --        503       530
latest top register (ps)                  711       1,250     596
latest SRAM clock pin (ps)                603       --        630
hold buffers after the tree               4,735     9,962     2,363
setup after repair (ps)                   +24.9     -198.5    +14.0
========================================  ========  ========  ========

6. Top lane inputs
==================

At global routing of top-3 every lane input missed setup by up to 218 ps:

.. code-block:: text

   -218.0      3  p0_rx_data_4[23]                         u_port0/rx_data_4[23]
        1   42.4  132.2   27.7  457.7 v p0_rx_data_4[23] (in)
        1    3.1   33.7  183.3  641.0 v rebuffer44710/Y (BUFx2_ASAP7_75t_SL)

A lane input pin stands 2 um under its partition pin, but the south
margin of 2.16 um lay wholly inside the macro halo and held no rows, so
each port buffer stood in a channel far away and its wire went there and
back. Top-4 and top-5 left the nets from a port to partition pins alone
unbuffered. Sign-off then failed both ways:

.. code-block:: text

   fail slew/func/SS: 50 pins over; worst u_port3/scan_in[22] 1.089 ns (at most 0.3066)
   fail port_buffers: 1219 ports meet logic with no buffer or pad between: p0_rx_data_0[0], ...

The exemption also covered the scan inputs, which cross the die from the
west edge. It is gone again, and the south margin is now 3.24 um, which
leaves four rows under each partition for the buffers of its lane pins.

Top-3 also showed that a repair round on extracted wires does not serve
the top: rerouting the repairs of one round left the crowded band with
25,932 router markers. The top repairs at global routing with 30 ps of
setup and 25 ps of hold in hand instead, since extraction reads about
20 ps worse than the global routes. The one router marker of top-4, an M6
spacing between the top's strap in the south margin and the partition's
blockage 0.039 um above it, went with an M6 strap offset of 0.450 um.

7. Top scan shift clocks
========================

The sign-off run on top-5 (signoff-3) met functional hold at every corner
and missed functional setup on two endpoints. In shift it failed hold on
3,777 endpoints:

.. code-block:: text

   fail setup/func/SS: -0.0186 ns (at least 0), u_port0/flit_data[0] to
        u_port0_shadow.stage1_in_window$_SDFF_PP0_/D; 2 of 16984 endpoints miss
   fail hold/shift/SS: -0.74487 ns (at least 0), u_reg_block.request_write_data[7]$_DFFE_PP_/QN
        to u_reg_core.access_data[7]$_DFFE_PP_/D; 3777 of 16972 endpoints miss

The shift constraints put scan_clk on the core_clk and lane clock ports
too, because the partition views carry no scan_clk arcs, so in shift the
partitions are clocked through the core_clk trunk. The top's own core
registers, however, were clocked through the core mux's scan input,
which the placement had reached from the west edge over small repair
buffers, and the register port's tree is a fifth of the core tree. At SS
the core mux's scan input arrived at 425 ps against 260 ps on the trunk,
and the register port's registers at 151 ps against 740 ps for the core
registers, and hold repair stopped at its limit of 9,862 buffers.

The core mux's scan input now has a repeated trunk of its own from the
scan_clk pin along the band, and the register port mux's scan input gets
delay cells until its registers' mean arrival meets the core registers'.
The table below gives the shift stage at SS before and after (top-7).

==========================================  ===========  ===========
Figure (shift, SS, late)                    top-5        top-7
==========================================  ===========  ===========
mean arrival, top core registers (ps)       740          538
mean arrival, register port (ps)            151          516
delay cells on the register port mux        0            5
worst hold before repair (ps)               -502         -139
hold buffers of the shift repair            9,861        2,117
worst hold after repair (ps)                -184         +10.0
==========================================  ===========  ===========

8. Top results
==============

A BUFx4 leaf that took three SRAM clock pins within its 80 um reach drove
65 fF at a slew of 224 ps in top-6, and core_clk missed by 711 ps at
global routing. The driver of every net that takes a gate or an SRAM pin
is now sized up to BUFx12f. The table below gives the last routed top
(top-7), timed by the flow on extracted wires at SS and FF.

==============================================  ============
Figure                                          top-7
==============================================  ============
core_clk setup, worst and total (ps)            -38.3, -53.2
core_clk hold (ps)                              +11.5
lane inputs, worst setup (ps)                   +230
overflow tracks after global routing            0
gcell edges over the derated capacity           1,544
router markers                                  0
core_clk insertion to any register, SS (ps)     570
partition core_clk pins, SS early (ps)          205
design area (um2)                               43,683
==============================================  ============

The sign-off run on top-7 (signoff-4) found the electrical checks clean
and functional hold met at every corner. It missed functional setup on
three endpoints and shift hold at the partitions' scan outputs:

.. code-block:: text

   fail setup/func/SS: -0.037753 ns (at least 0), u_port3/flit_data[1] to
        u_port3_shadow.stage1_in_window$_SDFF_PP0_/D; 3 of 16984 endpoints miss
   fail output_hold/shift/SS: -0.09888 ns (at least 0), u_port0/scan_out[1] to scan_out[1];
        9 of 294 endpoints miss
   fail hold/shift/FF: -0.046264 ns (at least 0), u_reg_block.request_write_data[2]$_DFFE_PP_/QN
        to u_reg_core.access_data[2]$_DFFE_PP_/D; 3 of 16972 endpoints miss

The shift repair had met these before global routing, and the repairs on
the global routes, which time the functional constraints alone, undid it.
A second shift hold repair now runs on the global routes, ahead of
detailed routing.

The remaining misses are top paths that cross the band in one core cycle.
The worst, from ``u_port3/flit_data[1]`` to
``u_port3_shadow.stage1_in_window`` (20 levels), leaves the partition
352 ps after its clock pin. The register port's ``port_word_hold``
collection from all four ports (32 to 37 levels) and the ``cfg_*`` fan-out
from ``u_reg_core`` to the far partitions stand within 4 ps of the period.

The rebuild with that stage and the changed elastic buffer RTL (top-8)
routed clean and met shift hold before detailed routing, but core_clk
missed by 825 ps. Design repair on the global routes had rebuilt the
fan-out of ``u_reg_core.access_address`` across the band as chains of up
to 35 BUFx2 slew buffers, 45 levels from ``access_address`` to
``port_word_hold``. The same paths stood at -72 ps in top-7, so the
register port's collection of all four ports' words in one core cycle
decides the top's setup from one placement to the next. It needs a
pipeline stage in ``u_reg_core`` or a place for ``u_reg_core`` at the die
centre, which was not tried. Sign-off on top-8 (signoff-6) met hold in
both modes and every electrical check, but the 7,052 buffers of the
second shift repair lengthened the chains' last hops, and the functional
bound of 1,000 ps on the scan outputs was missed by 271 ps.

9. Top shift repair in both modes
=================================

The rebuilt top met core_clk by 18.5 ps on the global routes and missed
it by 277 ps after detailed routing (140 endpoints, TNS -7,958 ps), and
the scan output bounds by 409 ps. Neither wires nor the router were the
cause: the netlist changed between the two reports. The second shift
repair on the global routes (8_shift) ran under the shift constraints
alone, whose 10 ns period hid the functional setup checks, and its 4,539
hold cells went onto functional paths. The worst path carried five of
them in a row:

.. code-block:: text

   -277.2  u_port3/evt_overrun[0] -> u_port3_stamp.lane_bits[30] (20 levels)
        1    1.1   34.3   83.6  854.1 v hold41112/Y (HB3xp67_ASAP7_75t_R)
        1    0.8   34.6  112.3  966.5 v hold41113/Y (HB4xp67_ASAP7_75t_R)
        1    0.6   27.9   63.4 1526.8 ^ hold41226/Y (HB3xp67_ASAP7_75t_R)
        1    0.8   27.2   52.2 1579.0 ^ hold41227/Y (HB2xp67_ASAP7_75t_R)
        1    0.8   32.2   68.7 1647.8 ^ hold45351/Y (HB3xp67_ASAP7_75t_R)

The stage now loads both modes in one session: the functional SDC as
mode func on the slow and fast scenes, the shift SDC as mode shift on
scenes shift_slow and shift_fast, whose scenes exist before that SDC is
read so that its port budgets find the mean scan_clk arrival. The hold
repair then keeps the functional setup margin of the global routes
(route_setup_margin, 30 ps) in every mode. The stage writes the shift
report as before and the functional one as 8_shift_func.timing.rpt. The
table below gives the flow's figures on extracted wires at SS and FF
(top-9 from the unchanged 8_groute checkpoint).

==============================================  ==============  ==============
Figure                                          top-8b          top-9
==============================================  ==============  ==============
hold cells of the second shift repair           4,539           2,741
core_clk setup on global routes after it (ps)   --              -4.1
core_clk setup, worst and total (ps)            -277.2 -7,958   +9.0, 0
core_clk setup, failing endpoints               140             0
core_clk hold (ps)                              +13.5           +12.1
scan output bounds, worst and total (ps)        -409.5 -11,436  +40.1, 0
shift hold on extracted wires, SS and FF (ps)   --              +14.9, +12.1
router markers                                  0               0
design area (um2)                               47,492          47,315
==============================================  ==============  ==============

Shift hold on extracted wires was read in a session of its own with both
modes and the final SPEF; the stage reports time the global routes.

10. Not checked
===============

This record ends with top-9. The whole sign-off runs are recorded in
``runs/signoff.csv`` and ``runs/signoff.rst``, and the layouts that
followed, with flat timing across the hierarchy, in ``runs/hierarchy.rst``.
The SRAM model is the kit's typical-only view, so figures at the SRAM pins
are estimates.
