.. ==========================================================================
.. integration.rst : integration notes for the chip team
.. ==========================================================================

===================================
Broomcorn-LMON integration notes
===================================

1. Block
========

Broomcorn-LMON is delivered as one hard block (``lmon``) in ASAP7, about
3.3:1, with four port partitions on its south edge and 16 SRAMs on its
north edge. Each partition faces its PHY quad. The ports, registers,
formats and reset effects are defined in the Broomcorn-LMON interface
datasheet. These notes cover what the block needs from the chip around
it. Figures name the layout run that gave them.

2. Clocks
=========

The block needs the clocks below. The trace and register-port budgets are
counted from the mean arrival of the clock at the block's port registers,
so the chip must balance its tree to the block's insertion given here.
The means are those of the top's whole sign-off run (signoff-13), and the
range over all core_clk sinks is that of figures-4.

==============  ===================  =============================  ===========================================
Clock           Pin                  Insertion to balance against   Notes
==============  ===================  =============================  ===========================================
core_clk        northeast corner     443 ps mean at SS, 426 to      1.0 GHz, from the chip clock generator
                                     522 ps over all sinks
reg_clk         west edge            176 ps mean at SS              100 MHz, asynchronous to every other clock
lane clocks     south edge, under    none                           937.5 MHz recovered clocks, straight from
                the lane pin group                                  the PHY
scan_clk        west edge            468 ps mean at SS              100 MHz, shift mode only
==============  ===================  =============================  ===========================================

Lane data is timed against its lane clock at the block pin, with no
balancing. The PHY must present each word valid 430 ps after the lane
clock edge at the pin and hold it until that edge, so that the earliest
change is at 0 ps. The block adds the hold delay that its own lane-clock
insertion needs.

3. Resets
=========

Each clock domain has its own active-low reset input, synchronized inside
the block. Assertion may be asynchronous. A reset is counted only while
its clock runs, and each must be held for at least the length below.

=====================  ============================  ==================================================
Reset                  Minimum length                Sequencing
=====================  ============================  ==================================================
``pN_rx_rst_n_L``      4 cycles of its lane clock    free, alone or with the others, in traffic too
``core_rst_n``         16 cycles of core_clk         free. A register request made during it
                                                     completes after it ends.
``reg_rst_n``          4 cycles of reg_clk           free. An access in flight may or may not take
                                                     effect.
=====================  ============================  ==================================================

No order between the resets is required. At power-up the chip should
assert all resets, start core_clk and reg_clk, hold each reset for its
minimum length, and release them in any order. Lanes need no reset for
alignment, since a lane gains block lock on its own data, and a lane whose
clock starts late is emptied and joins at the next marker.

4. Register port
================

The register port is on reg_clk at the west edge. A request is a one-cycle
pulse on ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
valid in that cycle. The block answers with a one-cycle ``reg_ack`` some
8 to 12 reg_clk cycles later, with ``reg_rdata`` valid in that cycle. The
requester must wait for the acknowledge before the next request, and the
block ignores a request sent earlier. The chip has 5.5 ns on each side of
the port.

The reset values enable all four ports and the trace output, so the block
records events without any register write. ``STALL_LIMIT`` sets how many
core cycles a stopped lane may hold up the port before it is failed. Its
reset value of 4 fails a stopped lane before the other lanes of the port
fill their buffers. A larger value makes a stopped lane of the active map
overrun the other lanes and realign the port.

5. Trace sink
=============

The trace output carries one 128-bit record per core_clk cycle at most,
with ``trace_valid`` and ``trace_ready`` on core_clk. A record moves in a
cycle where both are high, and ``trace_data`` is held while
``trace_valid`` is high and ``trace_ready`` low. The block drives
``trace_valid`` and ``trace_data`` valid 500 ps before the next clock
edge, and the sink must drive ``trace_ready`` valid 500 ps after the
edge.

Records are made for events, not for every flit. Each port has a
four-entry FIFO. When a port's FIFO is full its new records are dropped
and counted, and a loss record follows when space returns, so a slow sink
loses records but never stalls the block. A sink that keeps
``trace_ready`` high loses none while the four ports together make no more
than one record per cycle. Replays on every port at once can make up to
two records per cycle, and then some are lost.

6. Scan
=======

Scan shift runs on scan_clk at 100 MHz with ``test_mode`` and ``scan_en``
at 1. Every clock domain is then clocked by scan_clk through its own clock
mux and every reset synchronizer is bypassed. The tester has 4 ns of the
scan_clk period on each side of the scan ports.

The block has 152 chains. Each chain stays in one clock domain, and each
holds at most 400 flip-flops. The chain lengths and output polarities
below are read from the stitched netlists of route-8 and top-14.

=====================  =======================================  ==============  ================
Scan ports             Chains                                   Length          Polarity
=====================  =======================================  ==============  ================
32N to 32N+15          port N, two chains per lane domain       269             inverting
32N+16 to 32N+30       port N, core_clk                         200             non-inverting
32N+31                 port N, core_clk                         185             inverting
128 to 129             top, reg_clk                             31              inverting
130 to 150             top, core_clk                            337             inverting
151                    top, core_clk                            317             inverting
=====================  =======================================  ==============  ================

The ASAP7 scan flip-flop has only an inverting output, so a chain inverts
once per flip-flop and its polarity depends on its length. Pattern
generation must read it from the netlist.

7. Power
========

The block's supply pins are on its M9 straps. It is fed by a checkerboard
of supply bumps at a 30 um pitch, centred on the die, with VDD and VSS
alternating and 16 um pads over the M9 straps. The feed points are named
in the top's sign-off configuration. The specification allows 3 % of
static IR drop per rail from those points to any cell, shared as 2 %
across the top's grid and 1 % inside each partition. The chip's own drop up to the
bump points is not part of that budget.

===================================  ======================================
Figure                               Value
===================================  ======================================
SRAMs (16 at 5 mW)                   80 mW, about 114 mA at 0.70 V
total power, workload activity       197 mW (signoff-13)
worst static IR drop, top            1.02 % (signoff-13)
worst static IR drop, partition      0.70 % (signoff-12)
===================================  ======================================

8. Hand-off
===========

The views below are handed over with each release. Netlists and
constraints cover both modes, func and shift.

==================================  ===============================================================
View                                Content
==================================  ===============================================================
GDS                                 the top, with the partitions and SRAM views merged
LEF                                 abstract of the top, and of the partition
Liberty                             timing views of the top and of the partition at SS, TT and FF
netlist                             Verilog of the top and of the partition
SPEF                                extracted parasitics of the top and of the partition
SDC                                 constraints of the top for func and shift
SRAM model                          the project's simulation model of fakeram_256x64
==================================  ===============================================================

The kit's simulation model of fakeram_256x64 ORs each write into the old
word, so chip-level simulation must use the project's model, in which a
write replaces the word.

The figures below come from the project's own scripts on the routed
layouts (figures-4, at SS with 5 % OCV) and are handed over with the
views.

============================================  ==========  ==============
Figure                                        Target      Value
============================================  ==========  ==============
core_clk insertion, corner pin to any sink    600 ps      522.0 ps
core_clk skew across the hierarchy            100 ps      96.2 ps
lane clock insertion                          350 ps      214.2 ps
lane clock skew in one lane domain            80 ps       27.1 ps
pointer bus delay                             600 ps      319.9 ps
pointer bus arrival spread                    120 ps      61.0 ps
buffer read to partition flit output          5 cycles    4 cycles
============================================  ==========  ==============
