.. ==========================================================================
.. integration.rst : integration datasheet for the chip team
.. ==========================================================================

=======================================
Broomcorn-LMON integration datasheet
=======================================

1. Block
========

Broomcorn-LMON is delivered as one hard block (``lmon``) in ASAP7 at
1.0 GHz. Its four port partitions (``u_port0`` to ``u_port3``, one hardened
``lmon_port`` placed four times) stand in a row on the south edge, each over
its PHY quad, and its 16 SRAMs (``fakeram_256x64``) stand in a row on the
north edge. What is seen at the ports and registers is defined in the
Broomcorn-LMON interface datasheet. This datasheet gives what the chip
around the block must provide and can expect.

The measured tables are written by ``scripts/integration_tables.py`` from
a routed build into ``doc/integration_tables.rst`` and included here, so
that they can be taken again from the release run (section 11). Every
measured table names its run. A figure that rests on the partition's
timing view or on the SRAM model is marked as an estimate. Figures that
the generator does not measure (IR drop, power) name the sign-off run that
gave them.

1.1 Release 1.4
---------------

Release 1.4 has the function of release 1.3, the replay match filter
included (CONTROL bit 9, interface datasheet, sections 7.4 and 8.2), in a
new layout of both levels for power and area (record "Power and area
recovery (release 1.4)"). The chip sees the changes below against release
1.3.

=============================  ================================================
Item                           Release 1.4 against release 1.3
=============================  ================================================
lane clocks                    a duty-cycle allowance of 45 to 55 % is stated
                               and carried in both levels' constraints; the
                               lane logic uses the rising edge alone
partition                      new layout, abstract and timing views; the
                               core reset's paths to its synchronizers are
                               held to 300 ps, so that its arcs stay within
                               the top's share
top's clock structure          one core clock mux for each port's shadow
                               logic and SRAMs, fed by core_clk and scan_clk
                               branch buffers over that partition's pins,
                               with a buffer behind each mux; a core_clk
                               repeater for each half of the band
ports, outline, pin order      unchanged
top's views                    GDS, LEF, Liberty, netlist, SPEF and SDC
                               written anew
=============================  ================================================

Release 1.3 added the match filter as an ECO on release 1.2's top, with
127 cells added, 9 removed and none moved, and the partition of release
1.2.

1.2 Release 1.5
---------------

Release 1.5 puts clock gates on the partition's idle registers and mends
faults of the partition's realignment, joining, watchdog, width tracking
and framing and of the top's loss records (record "Partition and trace
merge mends (release 1.5)"), in new layouts of both levels. The chip sees
the changes below against release 1.4.

=============================  ================================================
Item                           Release 1.5 against release 1.4
=============================  ================================================
function                       as the interface datasheet's revision table
                               lists; no port, register or field is added
port enable                    each partition registers ``cfg_enable``, so a
                               CONTROL write's port enable acts one core
                               cycle after it reaches the partition
lanes at power-up              a lane whose clock has not run since power-up
                               is shown unlocked and empty; lanes still need
                               no reset for alignment
partition                      new layout, abstract and timing views; the
                               core reset's paths to its synchronizers are
                               held to 200 ps
ports, outline, pin order      unchanged
top's views                    GDS, LEF, Liberty, netlist, SPEF and SDC
                               written anew
=============================  ================================================

1.3 Release 1.6
---------------

Release 1.6 gates the clock of each SRAM, which cuts the top's power on
the sign-off's workload (record "SRAM clock gates (release 1.6)"). The
partition's layout is that of release 1.5. The chip sees the changes
below against release 1.5.

=============================  ================================================
Item                           Release 1.6 against release 1.5
=============================  ================================================
function                       unchanged; a disabled SRAM receives no clock
                               edge, and every SRAM clock runs while
                               ``scan_en`` is high
top's clock structure          a clock gate beside each SRAM's clock pin, fed
                               from a tap buffer beside the buffer behind its
                               port's mux
partition                      the layout, abstract and timing views of
                               release 1.5
ports, outline, pin order      unchanged
top's views                    GDS, LEF, Liberty, netlist, SPEF and SDC
                               written anew
=============================  ================================================

1.4 Release 1.7
---------------

Release 1.7 mends three faults of the partition, in the skew check after
a realignment, the lead count of a width change with corrupted copies and
the destriper's marker flags (record "Release 1.7 of the block"), and
lays out both levels again. The chip sees the changes below against
release 1.6.

=============================  ================================================
Item                           Release 1.7 against release 1.6
=============================  ================================================
function                       a realignment absorbs the whole deskew range,
                               and a width change with corrupted copies of
                               word 2 moves the map at its boundary
                               (interface datasheet, sections 5.2 and 6.3)
partition                      new layout, abstract and timing views
top                            new layout; its shift ECO stage keeps 25 ps of
                               hold on the scan inputs
ports, outline, pin order      unchanged
views of both levels           GDS, LEF, Liberty, netlist, SPEF and SDC
                               written anew
=============================  ================================================

2. Outline and pins
===================

2.1 Outline
-----------

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The partitions are separated by plain channels that hold no rows and carry
only the top's supply straps. Every pin of a partition is on its north or
south edge.

2.2 Pin map
-----------

The top has pins on three sides. The lane pins of each port are on the
south edge directly below the matching pins of its partition, the trace
port and ``core_clk`` are on the north edge, and the register and test
ports are on the west edge. No pin is on the east edge.

.. include:: integration_tables.rst
   :start-after: .. begin pin-sides
   :end-before: .. end pin-sides

.. include:: integration_tables.rst
   :start-after: .. begin pins-top
   :end-before: .. end pins-top

The partition's pins are listed for the top's own integration. The chip
never connects to them.

.. include:: integration_tables.rst
   :start-after: .. begin pins-partition
   :end-before: .. end pins-partition

3. Clocks
=========

3.1 Clock pins
--------------

The block takes the clocks below, all asynchronous to each other. Setup
uncertainty is 3 % of each period and hold uncertainty is 10 ps, with a
5 % OCV derate each way. ``scan_clk`` is defined in shift mode only, and
the others in functional mode only. The constraints limit the slew on
every pin of every clock network to 100 ps; on release 1.5 the worst
clock pin inside the block is 81.8 ps in function and 83.8 ps in shift at
SS (figures-12).
The chip's clock at each clock port should reach the block with a slew
well under 100 ps. A lane clock may have a duty cycle of 45 to
55 %.

==============  ===========  ===========  ====================================
Clock           Frequency    Period       Source
==============  ===========  ===========  ====================================
core_clk        1000 MHz     1000 ps      chip clock generator
pN_rx_clk_L     937.5 MHz    1066.7 ps    PHY, one recovered clock per lane
reg_clk         100 MHz      10 ns        control processor
scan_clk        100 MHz      10 ns        tester, shift only
==============  ===========  ===========  ====================================

The clock pins are placed as follows.

.. include:: integration_tables.rst
   :start-after: .. begin clock-pins
   :end-before: .. end clock-pins

3.2 Insertion and balance
-------------------------

The trace, register and shift budgets (section 4) count from the mean
arrival of their clock at the block's own registers, as the sign-off
command times them. The chip must therefore balance its own tree to the
block's mean insertion, not to the pin. The lane inputs count from the
lane clock at the pin and need no balance. The figures to balance against
are listed below.

==============  =====  ===================================================
Clock           Mode   The chip balances against
==============  =====  ===================================================
core_clk        func   the mean at the top's registers, from the
                       northeast corner pin
pN_rx_clk_L     func   nothing, since lane data is timed at the pin
reg_clk         func   the mean at the top's registers
scan_clk        shift  the mean at the top's registers
==============  =====  ===================================================

The means and ranges are measured at SS, TT and FF in the table below. The
partitions and SRAMs are macros to the sign-off command, so their
registers do not enter the mean. Their arrivals are given as well, because
a path between the chip and a partition register sees them.

.. include:: integration_tables.rst
   :start-after: .. begin clock-insertion
   :end-before: .. end clock-insertion

The partition's own insertion behind its pins is given below. The
partition rows of the table above add it to the top's arrival at each
partition pin.

.. include:: integration_tables.rst
   :start-after: .. begin clock-partition
   :end-before: .. end clock-partition

Lane data is timed against its lane clock at the pin. The block adds the
hold delay that its own lane-clock insertion needs, so the PHY needs no
delay of its own.

4. Port budgets
===============

The budgets below are those of the block's constraints for each mode and
of the top's sign-off limits. A budget is the share of the period that
lies outside the block. One counted from the mean register arrival is
taken against the register whose arrival is nearest the mean of its
clock's registers (section 3.2). One counted from the pin is taken against
the clock edge at the block's pin.

=====  ======================================  ===========  =========================================  ===============
Mode   Ports                                   Clock        Outside the block                          Counted from
=====  ======================================  ===========  =========================================  ===============
func   ``pN_rx_data_L``, ``pN_rx_sync_L``      pN_rx_clk_L  valid at most 430 ps after the edge, may   the pin
                                                            change from 0 ps after it
func   ``trace_valid``, ``trace_data``         core_clk     required 500 ps before the next edge,      mean arrival
                                                            hold 0 ps
func   ``trace_ready``                         core_clk     valid at most 500 ps after the edge, may   mean arrival
                                                            change from 0 ps after it
func   ``reg_req``, ``reg_write``,             reg_clk      valid at most 5.5 ns after the edge, may   mean arrival
       ``reg_addr``, ``reg_wdata``                          change from 0 ns after it
func   ``reg_ack``, ``reg_rdata``              reg_clk      required 5.5 ns before the next edge,      mean arrival
                                                            hold 0 ns
func   ``core_rst_n``, ``reg_rst_n``,          none         asynchronous (section 5)                   the pin
       ``pN_rx_rst_n_L``
func   ``scan_in``, ``scan_en``,               none         held at 0                                  --
       ``test_mode``
func   ``scan_out``                            none         not timed to a clock                       --
shift  every input but the clocks,             scan_clk     valid at most 4 ns after the edge, may     mean arrival
       ``scan_en`` and ``test_mode``                        change from 0 ns after it
shift  every output                            scan_clk     required 4 ns before the next edge,        mean arrival
                                                            hold 0 ns
shift  ``scan_en``, ``test_mode``              none         held at 1                                  --
=====  ======================================  ===========  =========================================  ===============

Inside the block the trace output keeps 1000 - 500 - 30 = 470 ps and the
register port 10 - 5.5 - 0.3 = 4.2 ns for each direction. A reset pin is
bounded at one core_clk period from the pin to every synchronizer it
reaches, with no hold check, so that a release reaches every synchronizer
of a domain within one core_clk period. The synchronizers may still
release a cycle apart.

The register port answers a one-cycle ``reg_req`` with a one-cycle
``reg_ack`` about 7 ``reg_clk`` cycles later, and at most 10, and the
requester must wait for the acknowledge before its next request. The trace
output moves one record in each cycle where ``trace_valid`` and
``trace_ready`` are both high. A slow sink loses records, counted in loss
records, but never stalls the block. Both protocols are defined in the
interface datasheet, sections 7.3 and 8.

5. Resets
=========

Each clock domain has its own active-low reset input, synchronized inside
the block. Assertion is asynchronous and release is synchronous to the
domain clock. The logic of a domain is cleared on the edges of its clock,
and a reset asserted while that clock is stopped takes effect when the
clock runs again. A reset is counted only while its clock runs, and must be
held for at least the length below.

=========================  ============================  ==================================================
Reset                      Minimum length                Effect of this reset alone
=========================  ============================  ==================================================
``pN_rx_rst_n_L``          4 cycles of its lane clock    Clears the aligner of that lane, which loses block
                                                         lock and stops writing until lock returns. Neither
                                                         Gray pointer is cleared. The core side empties the
                                                         lane's buffer, and the lane rejoins the read set at
                                                         the first or the next marker beat (interface
                                                         datasheet, section 5.3).
``core_rst_n``             16 cycles of core_clk         Clears all core_clk logic of the partitions and the
                                                         top (shadow valid bits, counters, configuration and
                                                         the timestamp included) and both Gray pointers of
                                                         every lane whose clock runs. Lane aligners keep
                                                         their lock. A register request made during the
                                                         reset completes after it ends.
``reg_rst_n``              4 cycles of reg_clk           Clears the register port's state machine. An access
                                                         in flight may or may not take effect, and a request
                                                         is ignored for two reg_clk cycles after the release.
=========================  ============================  ==================================================

No order between the resets is required, and each may be asserted alone,
in traffic too. At power-up the chip asserts every reset, starts core_clk
and reg_clk, holds each reset for its minimum length and releases them in
any order. Lanes need no reset for alignment, because a lane gains block
lock on its own data. A lane whose clock has not run since power-up, or
stops during a core reset, is shown unlocked and empty until two cycles of
its clock have cleared its write pointer. Its aligner keeps block lock, and
the lane then joins at a marker. ``trace_valid`` is low from the first
core_clk edge after ``core_rst_n`` is asserted until the synchronizer delay
after its release has passed.

6. Supply
=========

The block's supply pins are on the top's M9 straps, which with the M8
straps form a mesh over the whole die. The partitions and SRAMs are joined
to that mesh through their own grids, the partitions at their M6 pins. M8
and M9 carry power only.

.. include:: integration_tables.rst
   :start-after: .. begin grid
   :end-before: .. end grid

The top is fed at supply bumps whose feed points are named in its sign-off
configuration. The chip's own drop up to the bumps is not part of the
block's budget. The specification allows 3 % of static IR drop per rail
from the bumps to any cell (Broomcorn-LMON block implementation
specification, Targets), counting 5 mW for each SRAM, and the drops of
the two levels add.

.. include:: integration_tables.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

The drop and power of the release run's whole sign-off runs are given
below. They were taken on the partition of route-42 and the top top-70
(release 1.7), and are not measured by the generator.

===================================  ====================  ============
Figure                               Value                 Run
===================================  ====================  ============
worst static IR drop, top            0.89 % (share 2 %)    signoff-39
worst static IR drop, partition      0.74 % (share 1 %)    signoff-38
total power, workload activity       175.9 mW              signoff-39
partition power, workload activity   12.4 mW               signoff-38
===================================  ====================  ============

7. SRAM
=======

Each port's replay shadow uses four ``fakeram_256x64`` macros
(``u_portN_shadow.u_bankB.u_ram``, bank B from 0 to 3). The kit gives the
macro a typical timing view only. The constraints read that view at every
corner and derate its delays by 10 % each way, so every figure on a path
through an SRAM is an estimate. Each SRAM's clock passes through its own
clock gate (``u_portN_shadow.u_bankB.u_gate``), which is open in the
cycles that access the SRAM and whenever ``scan_en`` is high. The gate
stands beside the SRAM's clock pin and adds about 40 ps at SS, which the
top's tree takes up, so the SRAM clocks arrive with the port's registers.

.. include:: integration_tables.rst
   :start-after: .. begin sram
   :end-before: .. end sram

The kit's simulation model of the macro ORs each write into the old word.
Chip-level simulation must use the project's model
(``models/fakeram_256x64.v``), in which a write replaces the word and a
read returns the old contents.

8. Scan
=======

Scan shift runs on scan_clk at 100 MHz with ``test_mode`` and ``scan_en``
held at 1. Every clock domain is then clocked by scan_clk through its own
clock mux, and every reset synchronizer is bypassed. The chains are read
from the chain reports of the routed levels.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Every chain lies in one clock domain, so no chain has a lockup point. Each
chain is at most 400 flip-flops long. The ASAP7 scan flip-flop has only an
inverting output, so a chain inverts once for each flip-flop, and a chain
of odd length is inverting. Pattern generation must take the polarity
from the table above or from the netlist.

9. Release figures
==================

The project's figure scripts measure the clock, Gray-bus and latency
targets of the specification (Broomcorn-LMON block implementation
specification, Targets and Hand-off) on the routed layouts of both levels,
with flat timing across the hierarchy.

.. include:: integration_tables.rst
   :start-after: .. begin figures
   :end-before: .. end figures

Flat shift timing across the hierarchy meets hold at SS (+19.2 ps) and
FF (+4.9 ps) in the release run (figures-15). The block's shift port
budgets count from the register nearest the mean scan_clk arrival, which
the top's own timing finds among the top's registers and flat timing among
all registers of both levels. On the release 1.7 layout the top's
reference is 40.7 ps (SS) and 26.5 ps (FF) earlier than flat timing's
(figures-15), so a chip that times the block from its Liberty view reads
its port paths' shift hold that much pessimistic on inputs and optimistic
on outputs. The layout keeps the trace outputs' shift hold 50 ps and the
register port outputs' 15 ps past the top's budget. The twenty worst
endpoints of the two timings agree within 5 ps at SS. At FF the trace and
register-port outputs read 29.7 ps better in the top's timing than in
flat timing, which still meets them.

10. Hand-off views
==================

The views below are handed over with each release (``make views``).
Netlists and constraints cover both modes.

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 the top, with the partitions merged and the SRAMs as
                    black boxes
LEF                 abstract of the top and of the partition
Liberty             timing views of the top and of the partition at SS, TT
                    and FF
netlist             Verilog of the top and of the partition
SPEF                extracted parasitics of the top and of the partition
SDC                 constraints of the top for func and shift
SRAM model          ``models/fakeram_256x64.v``
==================  ==========================================================

11. Regenerating the tables
===========================

The tables are taken from a routed build, with both levels routed and the
partition's timing views written. Twelve layout sessions (each level, at
SS, TT and FF, in func and shift) load a level with its own parasitics and
write their figures to a work folder. The Python script then joins them
with the routed DEFs, the chain reports, the SRAM view, the sign-off
configuration and the figure logs. The run is named with ``RUN``, and the
figure run with ``FIGURE_RUN``, which defaults to ``RUN``.

.. code-block:: text

   make -f Makefile -f scripts/integration.mk integration-tables BUILD=build RUN=name

``FIGURES`` names the folder of figure logs (``$(BUILD)/figures`` by
default), and ``INTEGRATION_WORK`` the work folder
(``/tmp/lmon_integration/RUN`` by default). A missing input, a session
that fails or a table that would be empty stops the rule with a ``FAIL``
line and a non-zero exit.

12. Not measured
================

The generator does not measure IR drop, power or flat timing, which
sections 6 and 9 take from their own runs. The partition rows of the clock
table add the partition's own insertion to the top's arrival at the
partition pin, which the top times through the partition's view, so they
are estimates and not a flat measurement. The SRAM figures rest on the
typical view, derated. When the figure logs were taken on another layout
than the tables, the figures table says so.
