.. ==========================================================================
.. release_1_3.rst : release 1.3 of Broomcorn-LMON, the match filter ECO
.. ==========================================================================

==============================
Release 1.3 of the block
==============================

1. Run
======

Release 1.3 was built and signed off by ``make -j 2 -k signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 50f7d4a, with an
empty build folder, at four threads for each layout session and eight jobs
for each sign-off run, from 09:25:47 to 11:56:17 UTC on 26 December,
150 min 30 s of wall time (release-1.3). Two make jobs let the top's layout run beside the
partition's sign-off and the ECO beside the released top's. The figures,
views and their checks then ran one at a time. The make run ended with
exit 0: every step passed.

The run built release 1.2's partition and top again, signed both off, made
the match filter ECO on that top (record "Match filter ECO on the released
top"), signed the ECO top off, and ran the project's scripts, the hand-off
views and their checks, the lap case and the equivalence of the ECO netlist
with the patched RTL on the ECO top. The partition's and the released top's
routed DEFs and netlists have the same checksums as those of the release
1.2 run (route-19 and top-28), and their sign-off figures are the same
but for the top's mutant check (27 of 30 against 26, with the bench case
added after release 1.2), so release 1.2 rebuilds unchanged. The ECO's DEF and netlist equal those of
the trial eco-5.

==============  ===================  ==================================================
Run             Level                What it is
==============  ===================  ==================================================
route-20        lmon_port            partition layout of the release run
top-29          lmon                 released top of the release run
eco-6           lmon_match_filter    the ECO on top-29
signoff-23      lmon_port            whole sign-off of route-20
signoff-24      lmon                 whole sign-off of top-29 with route-20
signoff-25      lmon_match_filter    whole sign-off of eco-6 with route-20
figures-8       both                 the project's scripts on route-20 and eco-6
views-4         both                 hand-off views of route-20 and eco-6, and checks
==============  ===================  ==================================================

Against release 1.2 (commit b06a55d) it carries the match filter ECO and
what it needs (commits c729c32 to 50f7d4a): the RTL, bench and model
patches, the patched copy's synthesis and the ECO stage, the ECO's
sign-off configuration, make rules that hand off the ECO top (figures,
views and integration tables read its folder) and keep ``RELEASE=1.2``,
the core clock figure's list of the new registers' clock leaves, the
equivalence job of the top with the partition's box in each synthesis
stage, and CI's checks of the patched copy.

2. Sign-off
===========

All three gave SIGNOFF PASS::

    SIGNOFF PASS lmon_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lmon: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lmon_match_filter: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the three runs are listed below; ``runs/signoff.csv`` holds
them all (``--record``).

==========================================  ===============  ===============  =================
Figure                                      signoff-23       signoff-24       signoff-25 (ECO)
==========================================  ===============  ===============  =================
setup slack, worst corner and mode          +23.9 ps         +48.0 ps         +40.6 ps
hold slack, worst corner and mode           +4.4 ps          +9.7 ps          +9.7 ps
static IR drop (share)                      0.84 % (1 %)     1.02 % (2 %)     1.02 % (2 %)
power, workload activity                    13.8 mW          198.1 mW         198.1 mW
die area (goal)                             7,032 (7,050)    62,529 (62,600)  62,529 (62,600)
cells after synthesis                       20,889           29,419           29,451
standard cells placed                       26,310           50,775           50,893
mutants, all / control logic                28 of 30 /       27 of 30 /       27 of 30 /
                                            17 of 20         19 of 20         19 of 20
coverage, lines / branches                  100 / 97.0 %     100 / 97.8 %     100 / 97.8 %
DRC markers judged                          0                0                0
==========================================  ===============  ===============  =================

The ECO top's frozen check against the released top's DEF kept ports, pin
shapes, pin order, outline and placement, with its goals met::

    goals   cells_added 127 (at most 144), cells_removed 9 (at most 9),
            cells_moved 0 (at most 0), nets_rerouted 382 (at most 450)
    frozen  ports, pins, pin_order, outline, placement: 0 changes
    structure  unread_input: 0 unlisted unread inputs (reg_wdata[10] to [31] listed)

Its sign-off setup slack (+40.6 ps) is below the released top's
(+48.0 ps): the new paths into the four ``flit_record_valid`` registers
are the ECO's own, and the flow's extraction put them at +28.0 ps. Its
hold slack (+9.7 ps) is that of a released path.

3. Project scripts and views
============================

Every script passed on the partition and the ECO top (figures-8):

=================================================  ==================================
Figure                                             figures-8
=================================================  ==================================
flat timing, function SS setup / hold              +28.0 / +21.4 ps
flat timing, function FF hold                      +5.1 ps
flat timing, shift SS / FF hold                    +21.5 / +5.1 ps
core_clk insertion / skew                          490.4 / 76.0 ps
new registers' clock leaves                        3 of 3 ungated
clock-path slew, SS, function / shift              84.8 / 91.6 ps
lane clocks, worst insertion / skew                206.5 / 15.8 ps
Gray buses, worst delay / spread                   226.9 / 45.1 ps
latency, read to flit output                       4 cycles
SLVT share, partition / top / whole                4.0 / 4.0 / 4.0 %
scan shift, partition / top chains                 32 of 32 / 152 of 152
control outputs known after reset                  50 of 50
shift comparison, twenty endpoints (SS, FF)        within 5 ps
=================================================  ==================================

The core clock figure lists each new register's clock net and driver:

.. code-block:: text

   listed u_reg_block.request_write_data[9]$_DFFE_PP_: clock net clknet_leaf_0__10897_, driven by clkbuf_leaf_0__10897_ (BUFx6f_ASAP7_75t_L), top registers, insertion 142.0 ps
   listed u_reg_core.access_data[9]$_DFFE_PP_: clock net clknet_leaf_113__10898_, driven by clkbuf_leaf_113__10898_ (BUFx4_ASAP7_75t_L), top registers, insertion 455.6 ps
   listed u_reg_core.match_filter$_SDFFE_PP0P_: clock net clknet_leaf_32__10898_, driven by clkbuf_leaf_32__10898_ (BUFx4_ASAP7_75t_L), top registers, insertion 453.6 ps
   PASS core_clk_listed: 3 registers on ungated leaves

The first is a reg_clk register, and its figure is its reg_clk arrival
counted from the core clock's port arrival, not a core_clk insertion.

The hand-off views of the partition and the ECO top were written, the
partition's Liberty met flat timing at SS, TT and FF, and each LEF's pins
matched the GDS labels (views-4). The lap case passed, and the ECO netlist
was proved equal to the patched RTL::

    PASS check-views
    PASS check-overrun-lap
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    PASS lmon equivalence

4. Not run in the release run
=============================

``make figures-bad`` (each script refusing its bad input) and the
integration tables are not part of ``make signoff``; both ran afterwards in
the same build (section 5). CI ran on a clean clone of commit 42a8c02
beside this run (CI record, section 10).
