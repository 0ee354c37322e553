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
                  patched RTL; a partial sign-off (frozen, electrical, equiv,
                  structure, slack) passes, with shift hold at FF of the new
                  register port bit at +0.5 ps
eco-5    6ba94a6  the ECO's own paths mended for hold to 12 ps: the same partial
                  sign-off passes with hold +9.7 ps, a released path's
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

The figures of eco-5 are listed below, from the stage's reports
(``eco_edit.rpt``, ``eco_repair.rpt``) and the frozen check.

==============================================  ==============
Figure                                          eco-5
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
frozen check: cells added (goal at most 144)    127
frozen check: cells removed (at most 9)         9
frozen check: cells moved (0)                   0
frozen check: cells resized                     0
frozen check: nets rerouted (at most 450)       382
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
``request_write_data[9]`` into ``access_data[9]`` (-12.7 ps, an HB3 for
the 12 ps margin of the ECO's own paths). Sign-off reads the latter
5 ps below this flow's extraction: on eco-4, mended there past 5 ps, it
was +0.5 ps at FF in shift.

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

4. Bench on the patched copy
============================

The bench and model patch adds one run, ``+test=match_filter``, in four
parts. It drives the lanes at exactly 15/16 of the core clock with no
skew, so that record cycles can be counted from the pins.

===========  ==================================================================  ========
Part         Covers                                                              Findings
===========  ==================================================================  ========
regs         reset value 0, bit 9 set, cleared and read back with port 0         E2
             disabled and idle (also with the upper bits set and trace enable
             off), then every other record kind made with the filter on
loss         three and four ports replaying at x8, filter off and on, matching,  E4
             mismatching and alternating; per port, records made equal
             records sent plus the loss records' counts, REPLAYS, MISMATCHES
             and LOST against the bench's own count; four ports of matching
             replays with the filter on lose no record
timing       CONTROL written on and off during a replay on port 0 until a
             record has been made in each cycle from S to S + 6 of writes in
             both directions; each record present exactly when the filter of
             its cycle is 0
reset        core reset alone, register reset alone and both, asserted with a
             CONTROL write's handshake up, then an access in the first cycle
             after; CONTROL reads the written or the reset value, and port 0's
             records follow the value read
===========  ==================================================================  ========

The released register case writes all ones to CONTROL and expects bit 9 to
read 0, so on the patched RTL it expects 0x30F and writes the reset value
back. On the patched copy the bench passed 49 of 49 items (12 runs,
39.6 s together on a loaded machine, against the 40 s the sign-off command
asks for), coverage 100 % of lines and 97.8 % of branches, and mutants 27 of
30 and 19 of 20 in control logic. The four survivors are the release's
own (review row M7). None of the fifty drawn mutants fell in the filter's
logic, so ten faults of it were also planted by hand in simulation (filter
a cycle early or late, every code or mismatches filtered, no filter, bit 9
not loaded with port 0 disabled, reset value 1, lost reset, bit 9 lost in
the handshake, no read-back), and the run caught all ten. These planted
faults are not kept in the project.

Not covered: each reset case asserts its reset at one point of the
handshake only (after the core side has loaded CONTROL, before the
acknowledge rises); a core reset after the register side has seen the
acknowledge, which loses the write, is not run.

5. Sign-off trial on eco-1
==========================

The whole sign-off command ran once on eco-1 with the released bench
(signoff-20, not recorded, since the partition had no run of its own in
that build). Every layout check passed (DRC, LVS, routing, frozen, equiv,
rtl, slack, IR, power, clocks, crossings), and it failed where expected:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 272 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_wdata[9]
   FAIL  bench        47 of 48 items passed, 1977 s
           fail run/test=regs: BENCH FAIL at 4758.100 ns in test regs: CONTROL (0004) read 0000030f, expected 0000010f
   FAIL  levels       0 of 1 items passed, 0 s
           fail lmon_port: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed, 0 s

The register case is the released bench on the patched RTL (section 4),
the port buffer was added in eco-2, the partition's own run is part of the
release run, and the record is written by it.

6. Sign-off of release 1.3
==========================

In the release 1.3 run the ECO stage ran on the released top that the run
built (top-29, the same DEF and netlist as top-28) and gave eco-6, whose
DEF and netlist equal those of eco-5. Its sign-off (signoff-25) passed::

    SIGNOFF PASS lmon_match_filter: 30 passed; not applicable: antenna, rebuilt, faults, record

    frozen     ports, pins, pin_order, outline, placement: 0 changes; 0 frozen.except names that match no change
    goals      cells_added 127 (at most 144), cells_removed 9 (at most 9),
               cells_moved 0 (at most 0), nets_rerouted 382 (at most 450)
    equiv      6 of 6 items passed
    structure  unread_input: 0 unlisted unread inputs
    mutants    27 of 30 caught, control 19 of 20
    bench      49 of 49 items passed

The worst slack of each mode and corner in sign-off is listed below for
the released top (signoff-24) and the ECO top (signoff-25), in ps.

======================  ==============  ==============  ==============  ==============
Mode, corner            setup, 1.2      setup, ECO      hold, 1.2       hold, ECO
======================  ==============  ==============  ==============  ==============
function, SS            +48.0           +40.6           +23.5           +23.7
function, TT            +174.1          +174.2          +16.5           +16.4
function, FF            +234.6          +234.7          +9.7            +9.7
shift, SS               +4632.2         +4622.6         +23.5           +23.7
shift, TT               +4982.2         +4976.5         +16.5           +16.4
shift, FF               +5173.0         +5168.6         +9.7            +9.7
======================  ==============  ==============  ==============  ==============

Setup at SS in function is the ECO's own: the trace enable and match
filter paths into port 3's ``flit_record_valid``. Every other figure is
within 10 ps of the released top's, and the worst hold at each corner is a
released path's. The ECO netlist was also proved equal to the patched RTL
by the equivalence check, and every project script passed on the ECO top
(figures-8; release record, section 3).

Nothing failed or went unchecked in that run. The figure scripts' bad
inputs were refused afterwards in the same build (``make figures-bad``).
