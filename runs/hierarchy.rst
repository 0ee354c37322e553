.. ==========================================================================
.. hierarchy.rst : clocks, supply and sign-off across the two levels
.. ==========================================================================

==================================================
Broomcorn-LMON clocks and supply across the levels
==================================================

1. Runs
=======

The top's first whole sign-off run (signoff-9) and the project's figures
on top-9 with route-5 (figures-2) left the misses listed below. This record
covers the runs that followed, all on the RTL of commit 0bea6ad, which is
the frozen RTL (section 9).

=============  ==========  ===============================================
Run            Level       What changed
=============  ==========  ===============================================
route-6        partition   scan clock buffers, a buffer on every scan input
signoff-10     partition   whole run on route-6, stopped after its slack check
route-7        partition   shift hold kept 20 ps in hand
signoff-11     partition   whole run on route-7
top-10         top         scan bus and branch delays, on route-5's views
top-11         top         route-6 views, larger gates, SRAM clock buffers
top-12         top         gates and SRAM pins as in top-9, routed repair
top-13         top         gates two buffers below the mux, shift delays
figures-3      both        project figures on route-7 and top-13
route-8        partition   M5 straps centred, routed repair in both modes
signoff-12     partition   whole run on route-8
top-14         top         route-8 views, routed repair in both modes
signoff-13     top         whole run on top-14
figures-4      both        project figures on route-8 and top-14
=============  ==========  ===============================================

The misses of signoff-9 and figures-2 were these:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[17], scan_in[18]
   fail drop/VDD: 2.1573 % (at most 2), 15.1 mV at u_port0_shadow.u_bank2.u_ram (69.326, 116.496)
   fail slew/func/TT: 121.8 ps (at most 60), u_trace.trace_record[101]$_DFFE_PP_/CLK; 1 of 7460 pins over
   FIGURE hold_wns_shift_ss_scan_clk                       -526.2 ps
     worst: u_reg_core.cfg_stall_limit[30]$_SDFF_PP0_/QN -> u_port3/u_deskew.stall_count[5][1]$_SDFFE_PP0P_/D
   FIGURE core_clk_skew                                     108.0 ps

2. Shift clocks across the hierarchy
====================================

In shift every domain takes scan_clk through its own clock mux. The flat
report of figures-2 showed the partitions' scan_clk pins reached over a
chain of about twenty repair buffers (``max_length``, ``load_slew`` and
``rebuffer`` cells), port 1 at 453 ps and port 3 at 1,022 ps, while the
top's own registers were clocked at 449 ps. Inside the partition the scan
input of the core mux came over a BUFx2 and a cloned mux, 290 ps before
the registers, against 183 ps from core_clk in function. The top's layout
could not see any of this, because the partition's timing views carry only
the functional clock pins, and the shift constraints clock core_clk by
scan_clk for that reason.

The partition now takes the nine scan inputs of its clock muxes back to
the pin and drives them from two BUFx12f (``flow/clock_trunk_lmon_port.tcl``).
At the top the four partition pins hang on a bus of repeaters from the
scan_clk pin along the foot of the band, and the shift repair delays each
branch of scan_clk (core mux, register-port mux, each partition pin) up to
the latest one, with delay cells placed at the pin and trim cells for the
last steps. The flat session and the top's shift repairs also leave
scan_en free, because the timer passes no edge through a clock gate whose
test enable is held at 1 and would otherwise leave every gated register
untimed in shift.

The shift arrivals on extracted wires (SS, late) are given below for the
registers of the worst path of figures-2 and for the domains of top-13.

==========================================================  ==========  ==========
Clock pin (shift, SS)                                       figures-2   figures-3
==========================================================  ==========  ==========
``u_reg_core.cfg_stall_limit[30]``, top (ps)                449         590
``u_port1/u_deskew.searching[7]``, partition 1 (ps)         655         505
``u_port3/u_deskew.stall_count[5][1]``, partition 3 (ps)    1,266       562
top registers, mean of each unit (ps)                       --          558 to 663
partition core registers, mean of each copy (ps)            --          505 to 565
partition's own insertion from its scan_clk pin (ps)        290         224
worst flat shift hold, SS (ps)                              -526.2      -67.3
worst flat shift hold, FF (ps)                              -205.4      -26.8
==========================================================  ==========  ==========

The misses left are at ports. On top-13 ``trace_ready`` into the trace
registers missed shift hold by 67.3 ps at SS and the lane resets' removal
at port 3 by 26.8 ps at FF. On top-14, whose routed repair runs in both
modes, four scan inputs of partition 0 miss by up to 10.4 ps at SS and
twelve of its lane resets' removal checks by up to 4.6 ps at FF
(figures-4). The port budgets count from the mean scan_clk arrival,
which flat timing takes over the partitions' registers too, and these sit
50 to 100 ps before the top's own in shift: placement estimates read the
partition pins' bus 80 ps slower and the top's tree 40 ps slower than
extraction, and the delays were set on estimates. Sign-off, which reads the
partitions' timing views, takes the mean over the top's registers.

3. Core clock across the hierarchy
==================================

The partitions' registers came 55 ps before the top's median in top-9,
because their pins were taken straight off the trunk. The branches to the
partition pins now get delay stages until the partitions' registers,
190 ps behind their pins, land near the top's mean. Placement estimates
read those branches 90 ps slower than extraction and the top's tree 45 ps
slower, so the aim is set on estimates with that lead (``branch_wire_lead``).

The four shadow clock gates were the larger problem. Each gated branch is
about 130 ps deep from the gate's clock pin, an ICGx1 and two buffer
levels for 512 registers, while the core tree below its first buffer is
about 90 ps. Tapped by estimate, the gates landed a tree level early or
late (top-12, 442 to 549 ps). Tapped two buffers below the mux they landed
together, but 75 ps after the core registers' median (top-13). No net of
the tree is early enough for the gated branch, so the late end of the
spread is the shadow registers.

==========================================  ==========  ==========  ==========  ==========
Figure (func, SS, late)                     figures-2   top-12      figures-3   figures-4
==========================================  ==========  ==========  ==========  ==========
top registers, 1 % to 99 % (ps)             457 to 516  441 to 551  442 to 555  437 to 520
partition registers (ps)                    412 to 434  456 to 484  425 to 455  426 to 448
shadow registers behind the gates (ps)      to 518      439 to 553  531 to 558  494 to 522
core_clk skew across the hierarchy (ps)     108.0       114         133.5       96.2
core_clk insertion, worst (ps)              518.0       553         558.2       522.0
==========================================  ==========  ==========  ==========  ==========

On top-14 the same rule left the shadow registers 40 to 65 ps after the
median, and the skew met its target with 4 ps to spare. The rule does not
hold the shadow registers to the median, so that margin depends on the
tree. A trial with the gates sized up to ICGx4 on a driver of their own at
the mux, and the ungated tree one head buffer later, gave 99 ps of skew
but missed setup by 9 ps, and was not kept. A tap chosen on extracted
wires, after routing, is the fix that remains.

4. Supply grid and bumps
========================

The drop of signoff-9 sat at the SRAMs. Each SRAM had one M7 strap pair
(21.6 um pitch over 16.7 um SRAMs), and 2.9 mA ran down one 0.544 um strap
at 0.4 ohm a square, with 2.2 mA along 6.6 um of a 1.6 um M8 strap, 3.6 mV
on that strap alone. The macro grids of the SRAMs and partitions now take
M7 at 5.4 um, where M7 carries no signal, and M8 and M9 have 1.8 um straps
at 7.2 um over the whole die (1.8 um stays under the width from which M8
wants two cuts in a via).

The grid was fed over its M9 block pins in signoff-9. The top's sign-off
configuration now names feed points for a checkerboard of supply bumps,
VDD and VSS alternating, each 16 um pad feeding its rail's straps under it
at points 3 um apart (``scripts/bump_points.py``). The first pitch, 40 um,
left the east SRAMs 50 um from the nearest VSS bump. The sign-off IR check
on top-13 (an ``--only`` run) read:

.. code-block:: text

   fail drop/VSS: 2.2439 % (at most 2), 15.7 mV at u_port3_shadow.u_bank3.u_ram (434.96, 116.112)
   VDD: Percentage drop  : 1.87 %

The solver script of that run was then repeated with other feed points
only, on the same powers:

==========================  ==========  ==========
Bump pitch                  VDD drop    VSS drop
==========================  ==========  ==========
40 um (sign-off check)      1.87 %      2.24 %
35 um                       1.90 %      1.55 %
30 um                       1.02 %      1.00 %
==========================  ==========  ==========

The bumps stand at a 30 um pitch, which leaves half of the top's share.

The partition's own drop rose from 0.86 % (signoff-8) to 1.34 % in
signoff-11, against its 1 % share:

.. code-block:: text

   fail drop/VDD: 1.3354 % (at most 1), 9.35 mV at clkbuf_leaf_24__07645_ (98.253, 34.83)

The partition's last M5 strap pair stood at 93.4 um, 5.1 um from the east
edge of its core, and the lane-7 tree's leaf buffers at the edge were fed
along the M1 and M2 rails from there. The hold cells of route-7 had put
more switching cells into that column. The M5 straps now start 2.6 um into
the core, so that the outermost pairs stand about 2.8 um from either edge
(route-8).

5. Port buffers and SRAM clock pins
===================================

The functional constraints hold the scan inputs at 0, and the flow's port
buffering skips inputs under case analysis. The wire repair buffered the
long ones, and scan_in[17] and scan_in[18], whose partition pins sit near
the west edge, were left bare. Every scan input that still meets logic
after the wire repair now gets a buffer of its own.

One leaf of the core tree had taken four SRAM clock pins and a trace
register, whose clock pin saw 121.8 ps of slew at TT. No two SRAM clock
pins now share a tree net.

6. Top results
==============

The table below gives the flow's own figures of the routed tops on
extracted wires, at SS and FF.

==============================================  ==========  ==========  ==========
Figure                                          top-9       top-11      top-14
==============================================  ==========  ==========  ==========
core_clk setup, worst (ps)                      +9.0        -33.4       +17.1
core_clk hold, worst (ps)                       +12.1       +17.7       +9.3
router markers                                  0           0           0
cells of the top after layout                   64,713      --          59,001
==============================================  ==========  ==========  ==========

In top-11 the 25 ps hold margin on the global routes put 9,683 hold cells
in at once, among them chains on the partition outputs' paths into the
SRAMs, behind the SRAM write-data mux, whose other input (the shadow
registers) was early. Those paths then missed setup by 33 ps. With a 10 ps
margin and repair rounds on extracted wires, in both modes since route-8,
setup is met. Top-14 took 779 hold cells after the tree, 485 in the first
shift repair, 6,469 on the global routes and 3,633 in the second shift
repair.

The figures of the project's scripts on top-14 and route-8 (figures-4) are
given below.

==============================================  ==========  ==========
Figure                                          figures-2   figures-4
==============================================  ==========  ==========
flat timing, core_clk SS, setup / hold (ps)     +11.8/-9.5  +18.8/+27.0
flat timing, core_clk FF, hold (ps)             +9.6        +9.3
flat timing, shift SS, worst hold (ps)          -526.2      -10.4
flat timing, shift FF, worst hold (ps)          -205.4      -4.6
core_clk skew across the hierarchy (ps)         108.0       96.2
core_clk insertion, worst (ps)                  518.0       522.0
lane clock insertion / skew, worst (ps)         202.8/20.4  214.2/27.1
Gray bus delay / spread, worst (ps)             402.2/89.4  319.9/61.0
cells, whole block                              173,129     184,345
==============================================  ==========  ==========

The flat shift misses are four scan inputs of partition 0 and the removal
of twelve lane resets of partition 0 (``scan_in[8]`` to the first flip-flop
of a lane chain, -10.4 ps at SS, ``p0_rx_rst_n_6``, -4.6 ps at FF). They
come from the port budgets counted from the mean scan_clk arrival over
both levels (section 2). The whole block holds 184,345 cells against the
specification's estimate of about 116,000, for 113,876 at synthesis. The
growth is hold cells (10,245 at the top and 8,018 in each partition) and
wire repair buffers across the band.

7. Rebuild from a clean checkout
================================

``make lmon_port-gds lmon_port-abstract lmon-gds`` on a clean clone of
commit 9722326, with an empty build folder and four threads, took 8 min
45 s. It gave the same final DEF and netlist as the layouts of this
record at both levels, byte for byte. The top's GDS files have the same
size and differ in 1,674 bytes, beginning in the library header's date
record; that was not examined further.

8. Not checked
===============

The whole sign-off runs of the partition on route-8 (signoff-12) and of
the top on top-14 (signoff-13) gave SIGNOFF PASS and are recorded in
``runs/signoff.rst``. Flat timing reads the partitions'
routed netlists and parasitics, but the SRAM model is the kit's
typical-only view, derated by 10 %, so figures at the SRAM pins are
estimates. The shift clock balance rests on placement estimates, which
section 2 shows to be 40 to 80 ps off.

9. RTL freeze
=============

The RTL is frozen at commit 0bea6ad, the last commit that changed
``rtl/`` or ``models/``. Every layout and sign-off run of this record
reads that RTL. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.
