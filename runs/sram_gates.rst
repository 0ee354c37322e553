.. ==========================================================================
.. sram_gates.rst : SRAM clock gates of release 1.6 and their layouts
.. ==========================================================================

==========================================
SRAM clock gates (release 1.6)
==========================================

1. Cause
========

Release 1.5 met every target of the top but its power goal of release 1.4
(192.76 mW against 188.2 mW on signoff-32). Its power breakdown (power-8)
puts 125.42 mW in the SRAMs, of which 80 mW are the fixed 5 mW for each
SRAM and 43.07 mW the internal power of the SRAM model. The model draws
1.345 pJ on each rising and each falling clock edge, with or without
``ce_in``, so 16 free-running SRAMs take 43.04 mW at 1 GHz whatever they
do. In the activity of signoff-32 each SRAM's ``ce_in`` is high for
61.8 % of the workload run (4,328 of 7,007 cycles).

The review table's row P4 had kept the SRAM clocks free-running on two
grounds: the SRAMs are enabled in about 94 % of the cycles in the
measuring window, and the sign-off counts a fixed 5 mW for each SRAM. The
first holds for the window only, and the second is wrong, since the
sign-off counts the model's power as well (rows P4 and G1).

2. Change
=========

Each ``shadow_ram`` now holds a ``clock_gate`` in front of its SRAM,
enabled by the shadow's SRAM enable and opened by ``scan_en``. The RTL
bench passes at the top (49 of 49, 240.07 Gb/s) with the gates.

The gates have to clock the SRAMs where the ungated SRAM pins were
clocked, near the port's mean register arrival, since the SRAM inputs
need 50 ps of hold and the SRAM clock pins count in the skew across the
hierarchy. The layout trials below led to the flow of the release: before
the tree, each gate is placed in the pin channel beside its SRAM's clock
pin and sized to ICGx5 in SLVT; after the tree, the two gates of each pin
channel take a tap buffer beside the buffer behind their port's mux,
with a repeater where they are over 80 um from it.

=======  ===============================================  ================  ===============================
Run      Gates' clock                                     SRAM clock at     Result at global route
                                                          CTS, SS (ps)
=======  ===============================================  ================  ===============================
top-59   ICGx1 where placed, on the tree net nearest the  599 to 774        SRAM clock pins 290 to 477 ps
         port's mean, one gate a net                                        of slew at SS
top-60   ICGx5 beside the pin, one gate a net within      454 to 555        no miss; clocks up to 88 ps
         80 um                                                              after the port's mean
top-61   as top-60, gates sharing nets                    454 to 553        two gates on leaves; setup
                                                                            -1.5 ps on register-port paths
top-62   as top-61, within 160 um                         454 to 495        every gate on its port's tree
                                                                            root; four gate clock pins at
                                                                            102.5 to 104.3 ps of slew
top-63   as top-62, with repeaters beyond 80 um           461 to 506        no miss; routed, a level-3
                                                                            buffer on port 2's root net at
                                                                            100.55 ps of slew
top-64   a tap for each pin channel beside the port's     436 to 468        no miss; routed with none
         drive buffer
top-65   as top-64, each tap delayed to 45 ps after the   487 to 514        no miss; routed with none
         port's mean
=======  ===============================================  ================  ===============================

The port means were 451 to 467 ps on top-60 to top-64. On top-63 the
root net of port 2, which the tree builder had made to reach a buffer
80 um south of its driver, also carried the wires of two gates and a
repeater to the north, and that buffer's input reached 100.55 ps at SS
in the flow's routed report. The taps leave the tree's nets as the
builder made them.

The first release run (release-1.6-1, commit 3460385) laid out top-64
again and gave SIGNOFF PASS at both levels, but the project's core clock
figure failed (figures-13)::

    SRAM clock pins                        16    390.8    412.9    407.6    432.1
    top registers                        5350    406.2    466.2    458.0    479.5
    FAIL core_clk_skew: 103.3 ps above the limit of 100 ps

On the extracted wires the SRAM clocks came 43 ps earlier against the
registers than the placement estimates had put them, and the earliest
SRAM pin set the skew across the hierarchy. Each tap now takes delay cells
at its input until its SRAMs come 45 ps after the port's mean on the
estimates, two to four cells a tap. On top-65 the SRAM clock pins come at
438.6 to 480.4 ps in flat timing at SS, the earliest sink is a top
register, and the skew is 92.1 ps.

3. Result
=========

The sign-off of top-64 with route-39 in the development build
(signoff-33) passed every check that it could judge. The gates draw
0.16 mW, and the top's own cells and the SRAM models draw 46.42 mW, which
puts the top's figure at 176.15 mW with the partitions at 12.43 mW each.
Its levels check failed because that build holds no sign-off run of the
partition's GDS, and its goals check because the power row was still in
the pending list. The release run gives the figures of the release
(release record of release 1.6).

=====================================  ==============  ==============
Figure                                 release 1.5     top-64
                                       (signoff-32)    (signoff-33)
=====================================  ==============  ==============
SRAM model power, 16 SRAMs             45.42 mW        28.96 mW
top's own cells and SRAM models        63.03 mW        46.42 mW
power_mw of the top                    192.76 mW       176.15 mW
cell area of the top                   6,549.7 um2     6,360.3 um2
=====================================  ==============  ==============

At a sustained 240 Gb/s the SRAMs are enabled in about 94 % of the
cycles, and the gates save about 2.7 mW. Most of the saving on the
workload run lies in its cycles outside the measuring window, where the
ports carry few or no flits.

The top's cell area fell by 189 um2, although the gates add 5.1 um2. The
top's layout stages repair on their own estimates, and top-58 and top-64
differ in their repair cells from the tree onwards. The cause was not
traced further.
