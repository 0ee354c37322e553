.. ==========================================================================
.. eco_match_filter.rst : the match filter ECO on the released top
.. ==========================================================================

=======================================
Match filter ECO on the released top
=======================================

1. Change and stage
===================

Release 1.3 adds the replay match filter (CONTROL bit 9, interface
datasheet, sections 7.4 and 8.2) as an ECO on release 1.2's routed top
(implementation plan, section 13). The released RTL, scripts and
databases stay as they are. make applies the patches of
``eco/match_filter`` to a copy of the sources in
``build/lmon_match_filter/src``, synthesizes the copy with the release's
script, takes the fan-in cones of the changed registers from that netlist
(``flow/eco_cones.py``), and runs two layout sessions on the released top's
routed database: ``flow/eco_match_filter.tcl`` for the edit, placement and
routing, and ``flow/eco_match_filter_repair.tcl`` for repair and the final
files, written to ``build/lmon_match_filter``. The partition is untouched.

The ECO runs below were made on the release 1.2 build (route-19 and
top-28), each with the scripts of its commit. Each fixed what the one
before it showed.

=======  =======  ================================================================
Run      Commit   What it showed
=======  =======  ================================================================
eco-1    15e9f26  edit, placement and repair as in the plan; its sign-off trial
                  (signoff-20) failed only on the bench's register case, which
                  the released bench fails on the patched RTL, and on the port
                  buffer of reg_wdata[9]
eco-2    0a4d70b  input buffer at the newly read port, made by insert_buffer,
                  whose input was left on its own output: the equivalence job
                  refused a combinational loop through it
eco-3    (none)   buffer wired by hand, but its input then took the nearest tap
                  of the port's net, its own output: a loop again
eco-4    89cd98a  no gate its own tap; the equivalence check passes against the
                  patched RTL
=======  =======  ================================================================

2. How the stage came to its form
=================================

The first form of the stage placed each new gate at the mean of every cell
on its nets. The match filter's net runs from reg_core to all four ports,
so gates of port 3's cone were pulled to the middle of the die, and repair
then strung six buffers between two of them: setup was -374.7 ps after
repair. Each gate now starts at the register whose cone it feeds and is
pulled by the driver of each input and the loads of its output, and each
input then takes the nearest tap of its net's repeater tree: 60 inputs
moved to a nearer tap, and setup was -37.8 ps before repair.

Repair first ran in the session that made the edit, so the constraints
had been read before ``access_data[9]`` existed. The crossing's hold
exception did not reach it, and repair put 95 delay cells on that
crossing. Repair now runs in a session of its own on the edited netlist.
The router's repair rounds then still added 80 delay cells, mostly HB1 on
released scan hops whose hold slack was 12 to 19 ps, above the 5 ps
margin. Hold is now mended by the ECO script at each endpoint under the
margin alone, with one delay cell sized to its deficit, and the repair
rounds skip hold, layer moves (which had rerouted a released scan output
and cost it 63 ps) and use exact extraction.

The released top's hold and scan hops are untouched. Released cells are
held in place throughout: the frozen check of eco-1 found 22 cells moved
by a repair that ran without that hold, and none since.

3. Figures of the stage
=======================

The figures of eco-4 are listed below, from the stage's reports
(``eco_edit.rpt``, ``eco_repair.rpt``).

==============================================  ==============
Figure                                          eco-4
==============================================  ==============
cone gates in the patched netlist               157
cone gates reused from the released database    76
new cone gates                                  81
new registers                                   3
input buffer (reg_wdata[9])                     1
dead gates of the old cones removed             9
nets with changed pins, routed again            276
gate inputs moved to a nearer tap               60
repair buffers on long wires                    40
delay cells for hold                            2
==============================================  ==============

Worst slack in the flow's own extraction is listed below (ps).

=====================  ===============  ===============  ===============  ===============
Top                    function setup   function hold    shift setup      shift hold
=====================  ===============  ===============  ===============  ===============
released (top-28)      +51.6            +12.9            +4605.8          +9.4
edited, before repair  -37.7            +12.8            +4597.9          -48.0
after repair           +28.0            +12.8            +4597.7          +9.4
=====================  ===============  ===============  ===============  ===============

Before repair the two setup misses ran from ``trace_enable`` and
``match_filter`` into the ``flit_record_valid`` of ports 3 and 0, and the
two hold misses were the new register port bit in shift: ``reg_wdata[9]``
into ``request_write_data[9]`` (-48.0 ps, an HB4) and
``request_write_data[9]`` into ``access_data[9]`` (-12.7 ps, an HB2).

The new registers, their chains and their clock leaves are listed below.

==================================  =====================  ============================
Register                            Chain                  Clock net (leaf of)
==================================  =====================  ============================
u_reg_block.request_write_data[9]   128 (reg_clk), 32      clknet_leaf_0__10897_
                                                           (request_write_data[8])
u_reg_core.access_data[9]           130 (core_clk), 338    clknet_leaf_113__10898_
                                                           (access_data[8])
u_reg_core.match_filter             134 (core_clk), 338    clknet_leaf_32__10898_
                                                           (trace_enable)
==================================  =====================  ============================
