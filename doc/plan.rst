.. ==========================================================================
.. plan.rst : implementation plan of Broomcorn-LMON
.. ==========================================================================

====================================
Broomcorn-LMON implementation plan
====================================

1. Design
=========

Broomcorn-LMON is the link monitor of a scale-up interconnect analyzer. It
watches four x8 ports of a GPU link. Each port delivers eight deserialized
lanes, each on its own recovered clock, and the block turns them into
checked 64-byte flits on one 1.0 GHz core clock. A width-change tracker
follows the link's in-band handshake, so the port keeps destriping
correctly when the link moves to x4 or x2 or around a failed lane. The top
keeps a replay shadow of the last 128 flits of each port, compares
replayed flits against it, stamps events and merges the records of all
four ports onto one 128-bit trace output. A request/acknowledge register
port gives access to configuration and counters.

The block is built in ASAP7 as two levels. A port partition is hardened
once and placed four times, and the top holds the partitions, 16 SRAMs and
the shared logic. What is seen at the ports and registers is defined in
the Broomcorn-LMON interface datasheet, and this plan refers to it for
formats and protocol rules.

2. Levels and instances
=======================

The level names below are used by the sign-off configurations, the design
descriptions and the build folders. The estimates are the specification's,
and the measured sizes are standard cells of the closing run (release-1.2),
macros, fillers and taps left out.

=========  ==========  ======================  ============  ==========  ============  ==========================================
Level      Module      Instances               Estimate      Synthesis   After layout  Contents
=========  ==========  ======================  ============  ==========  ============  ==========================================
partition  lmon_port   u_port0 to u_port3      25,000 cells  20,889      26,310        lane alignment, elastic buffers, deskew,
                                                                                       remap, destripe, width tracking, CRC and
                                                                                       sequence check
top        lmon        one                     16,000 cells  29,419      50,775        16 SRAMs, replay shadow, event stamps,
                                               of its own                              trace merge, counters, register port
whole      lmon        one                     116,000       112,975     156,015       four partitions and the top
=========  ==========  ======================  ============  ==========  ============  ==========================================

The partition synthesizes about 16 % under its estimate at the largest
accepted buffer depth (section 4.1). The top's own logic synthesizes near
twice its estimate, because the replay shadows (815 registers per port
beside their SRAMs) and the trace merge hold most of its registers. Layout
adds 26 % to the partition (2,525 hold cells, 1,727 of them on the lane
inputs, and the clock trees) and 73 % to the top (5,711 hold cells and
3,926 wire and slew repair buffers, most of them in the band between the
partitions and the SRAM row). The classes are counted in the closure
record.

Port 0 is the westmost partition and port 3 the eastmost. Inside a
partition each lane is one instance of ``lmon_lane`` (``u_lane0`` to
``u_lane7``). Each SRAM is the macro ``u_portN_shadow.u_bankB.u_ram``
(bank B from 0 to 3) inside the wrapper ``shadow_ram``. Clock gates,
clock muxes, synchronizers and SRAMs are always instantiated through their
wrappers (``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync`` and
``shadow_ram``).

3. Clocks and modes
===================

Every clock below is asynchronous to every other. The SDC names are those
of the first column. At the top the lane clocks are named after their
ports (``p0_rx_clk_0`` to ``p3_rx_clk_7``), and in the partition
``rx_clk_0`` to ``rx_clk_7``.

==============  ==========  ==========  =============  ================================  =====
Clock           Frequency   Period      Uncertainty    Enters at                         Mode
                            (ps)        setup / hold
==============  ==========  ==========  =============  ================================  =====
core_clk        1000 MHz    1000        30 / 10        top, northeast corner             func
lane clocks     937.5 MHz   1066.7      32 / 10        top, south edge, lane pin group   func
reg_clk         100 MHz     10000       300 / 10       top, west edge                    func
scan_clk        100 MHz     10000       300 / 10       top, west edge                    shift
==============  ==========  ==========  =============  ================================  =====

The setup uncertainty is 3 % of each period. There are two modes. In func,
``test_mode`` and ``scan_en`` are held at 0 and scan_clk is not defined.
In shift both are held at 1, and every clock domain is clocked by scan_clk
through its own clock mux. The ASAP7 constraints are written in ps and fF,
with a 5 % OCV derate each way.

The lanes of one port come from one far-end transmitter. Their phases and
jitter differ but their long-term rates are equal, so the elastic buffers
of one port never drift apart. Each lane runs at 937.5 MHz within 300 ppm,
and the core clock is 6.7 % faster, so a buffer cannot overflow while the
reader keeps up.

4. Partition
============

4.1 Data flow
-------------

Each lane has its own clock domain, holding the lane aligner and the write
side of its elastic buffer. Everything after the buffer read runs on
core_clk. The units are listed below in data-flow order.

==================  ===================  ==========================================================
Unit                Clock                Function
==================  ===================  ==========================================================
lane_align (x8)     lane clock           input register, sync-header check, block lock, marker
                                         detection
elastic_buffer      lane clock write,    ``DEPTH`` entries of 35 bits (word, header, marker flag)
(x8)                core_clk read        in flip-flops, Gray write and read pointers, two-stage
                                         synchronizers
deskew_ctrl         core_clk             read set, alignment at markers, lockstep reads, skew
                                         check, stall watchdog, joining and leaving
lane_remap          core_clk             8:1 select of 32-bit words for each logical slot under
                                         the decoded map, in one cycle
destripe            core_clk             assembly of 16 words into a 512-bit flit
width_tracker       core_clk             message copies, acceptance, lead count, map switch
flit_check          core_clk             CRC-32 in two stages, sequence check, output register
==================  ===================  ==========================================================

A port takes 8 x 32 bits x 937.5 MHz = 240 Gb/s at x8. One flit is 512
bits, so at x8 a flit arrives every 2.13 core cycles on average, and the
partition emits at most one flit every two core cycles. A flit takes 2
beats at x8, 4 at x4 and 8 at x2.

The elastic-buffer depth ``DEPTH`` was planned at 8 and may be set from 6
to 12 after the first synthesis. It is set to 12, which brings the
partition nearest 25,000 cells (22,924 at the first synthesis, against
19,923 at 8). Five of its words are not available for
deskew. They cover the two synchronizer stages of the write pointer, the
read register, one word of pointer sampling uncertainty, and one word that
keeps the writer off the entry under read. The deskew range is therefore
``DEPTH`` - 5 words, 7 words (7.5 ns) at depth 12.

The skew check counts the words that a lane holds behind its marker, which
is the skew plus the one word that the last lane holds when its marker
arrives. A realignment keeps the read pointers, so that no buffer drops a
marker that a later lane has still to write, and the last lane may then
hold two words. While every lane holds two or more, the limit rises by one
word to ``DEPTH`` - 2, the most a lane may hold when the alignment is
decided and its marker beat is still read before the writer reaches it.
A realignment that suppresses that read drops the held markers, since
the lanes would otherwise hold one word more in the next cycle.

A search from emptied buffers starts at one instant rather than at one
beat, so a marker that reached some lanes just before it is held by the
others only. The first marker of such a search that arrives within
``DEPTH`` - 3 cycles of a lane's start is therefore dropped on every lane
at the skew limit, and the port aligns on the next one. While the port is
aligned, the read set waits at its marker beat only for a lane that has
neither started nor met a marker in the last ``DEPTH`` - 1 cycles. A lane
that leads, or that regained lock just before the marker beat, would
otherwise hold the read set until it holds ``DEPTH`` - 3 words, a backlog
that drains by one word in sixteen cycles and outlasts a marker interval.
For the same reason a searching lane drops a marker that reaches its head
within ``DEPTH`` - 3 cycles after the read set read its marker beat. Such
a marker is a late copy of that beat, since markers are at least
2 x ``DEPTH`` - 7 blocks apart, and the lane joins at the next marker.

4.2 Latency
-----------

The latency from the core edge that loads the last beat of a flit into the
elastic-buffer read register to the partition's flit output is fixed. The
specification allows five core cycles, and the plan uses four.

====  ===============================================================
Edge  Register loaded
====  ===============================================================
0     elastic-buffer read register, last beat of the flit
1     destripe register, through lane_remap
2     CRC stage 1 (four partial CRCs over 128 bits each)
3     CRC stage 2 and the sequence check
4     flit output register
====  ===============================================================

The remap must take one cycle from the read register to the destripe
register, so that a new map lands on the flit boundary that the handshake
names. It is an 8:1 select of 32-bit words whose inputs span the whole
lane edge of the partition, about 100 um. The read registers therefore
sit at the north end of their lane columns, and lane_remap and destripe
at the centre of the core-clock half. The earlier beats of a flit are read
1, 3 or 7 cycles before the last, plus any cycles with an empty lane, so
the partition sends ``flit_age`` with each flit for the timestamp.

4.3 Width changes and failed lanes
----------------------------------

The handshake arrives as three control words in the same block positions
on every lane of the active map. Each copy carries a CRC-8, and one good
copy suffices when every good copy agrees. The message names the new width
and map, and a lead, the number of flits after it that still use the old
map. The tracker counts the lead flits by their data beats on the lanes
that carried the message, judged as destripe judges beats, and adds the
lanes with a data header in the first lead beat. A line error can change
the types of a copy's words or the header of a lane in one beat, but a
lane is lost only when both are hit. The tracker therefore also finds the
boundary when the port's map differs from the link's. It
never reads word 0 to find the switch point, because word 0 may sit on a
failed lane.
The message's sequence number is only checked against the first flit under
the new map.

A lane leaves the read set when it loses lock, when its buffer overruns or
when the stall watchdog fails it. Failed lanes are left out of the read
condition and of the marker condition, and their slots read zero until a
map without them lands. Spare lanes stay in the read set and are aligned
at markers, and a returning lane joins at a marker before a map may use
it. A lane whose write pointer stands still for two core cycles is taken
as stopped, and a core_clk flip-flop clears that lane's stop synchronizer
at once, so that the two words its aligner took before the stop never
count as a marker. The rules are given in the interface datasheet,
sections 5 and 6.

5. Top units and memories
=========================

The top takes each partition's flit on its north edge and records it in
that port's shadow. Records go through a per-port FIFO to the trace merge.

==================  ==========  ==============================================================
Unit                Clock       Function
==================  ==========  ==============================================================
shadow_ctrl (x4)    core_clk    window and slot lookup, slot valid bits, ``head``, flit
                                register, two SRAM accesses per flit, word compare
shadow_ram (x16)    core_clk    wrapper of fakeram_256x64 and the clock gate of its clock
event_stamp (x4)    core_clk    48-bit timestamp of the first beat's read, record building
trace_merge         core_clk    four-entry record FIFO per port, round robin onto the trace
                                output, loss counting
counters            core_clk    per-port event counters
reg_block,          reg_clk,    request/acknowledge decode and a handshake crossing to the
reg_core            core_clk    registers on core_clk
==================  ==========  ==============================================================

A shadow holds 128 flits of 512 bits, which is 64 Kbit, or four
fakeram_256x64 macros of 16 Kbit. A flit is stored as two halves of 256
bits, each spread over the four SRAMs of its port at address {slot, half}.
A flit therefore takes two SRAM cycles, a write of both halves for a new
flit or a read of both for a replay. A port delivers at most one flit
every two cycles, so the shadow never stalls and needs no bypass. The
register port cannot reach the SRAMs.

The kit's behavioural model of fakeram_256x64 ORs a write into the old
word. The project simulates the SRAM with its own model, in which a write
replaces the word and a read returns the old contents, and names it as the
macro's model for sign-off. The SRAM has a typical view only, so its
delays are derated by 10 % each way at every corner, and figures that
depend on it are estimates.

6. Interfaces
=============

6.1 Block ports
---------------

Each interface has its own side of the die and its own budget, as listed
below. The trace and register-port budgets count from the mean arrival of
their clock at the port registers, because the chip balances its clock
tree to the block's insertion.

==============  =========================================  ==================  ==========================================
Interface       Ports                                      Side                Budget
==============  =========================================  ==================  ==========================================
lanes           ``pN_rx_clk_L``, ``pN_rx_rst_n_L``,        south, under        data valid 430 ps after the lane clock at
                ``pN_rx_data_L[31:0]``,                    partition N         the pin, earliest change at 0 ps
                ``pN_rx_sync_L[1:0]``
core clock      ``core_clk``, ``core_rst_n``               northeast corner    reset asynchronous
trace           ``trace_valid``, ``trace_data[127:0]``,    north, centre       output required 500 ps before the next
                ``trace_ready``                                                edge, ready valid 500 ps after it
register port   ``reg_clk``, ``reg_rst_n``, ``reg_req``,   west                5.5 ns outside the block each way
                ``reg_write``, ``reg_addr``,
                ``reg_wdata``, ``reg_ack``, ``reg_rdata``
test            ``scan_clk``, ``scan_en``, ``test_mode``,  west                shift mode only
                ``scan_in[151:0]``, ``scan_out[151:0]``
==============  =========================================  ==================  ==========================================

The trace output leaves 1000 - 500 - 30 = 470 ps inside the block for the
clock-to-output path of the trace registers and the route to the pins.
The trace merge sits at the centre of the band directly under its pins, so
that route is about 65 um. The register port leaves 10 - 5.5 - 0.3 =
4.2 ns inside the block each way.

6.2 Between the levels
----------------------

The partition meets the top on its north edge with the ``flit_*``,
``evt_*``, ``stat_*`` and ``cfg_*`` ports, all on core_clk, and the scan
ports. The outputs leave from registers. The budget below is counted from
the mean core_clk arrival at the partition's port registers.

==================================  =========  ===============================================
Ports                               Direction  Budget
==================================  =========  ===============================================
``flit_*``, ``evt_*``, ``stat_*``   out        400 ps in the partition, 600 ps at the top
``cfg_*``                           in         500 ps at the top, 500 ps in the partition
``scan_out``                        out        bounded at 600 ps, no hold check (last
                                               functional flip-flop of each chain)
==================================  =========  ===============================================

The lane ports of the top reach the partition pins directly below them,
through 2.16 um of south margin.

7. Floorplan
============

7.1 Partition
-------------

The partition outline follows from its cell estimate. An ASAP7 scan
flip-flop (SDFHx1) is 1.35 x 0.27 um, and the other cells average about
0.09 um2. With about 6,000 scan flip-flops among 25,000 cells, the cell
area is 6,000 x 0.365 + 19,000 x 0.09, about 3,900 um2. At the starting
utilization of 56 % the core is 6,960 um2. The lane edge needs eight
columns and the north edge about 680 pins (512 of them ``flit_data``),
which need 65 um at the minimum pin pitch of 0.096 um. A core 0.7 times as
tall as it is wide gives about 100 x 70 um, or 102 x 72 um with its
1.08 um margins.

The lanes sit in order along the south edge. Each lane's pins, aligner,
buffer storage and synchronizers fill a column about 12 um wide above its
own pin group. A lane holds about 400 flip-flops (280 of them buffer
storage), about 170 um2 of cells, which at a density of 62 % takes a
region of about 12 x 23 um. The core-clock logic fills the north half,
with lane_remap and destripe at the centre and the ``flit_*`` pins along
the north edge. The partition routes on M2 to M6. The outline is replaced
by the synthesized area at 56 % once the first synthesis exists.

7.2 Top
-------

The die is a rectangle of about 3:1 with three horizontal bands: the
partition row on the south edge, a band of the top's own logic, and the
SRAM row on the north edge. The partitions sit in port order, each over
its own PHY quad. The SRAMs form facing pairs, four above each partition.
In a pair the left SRAM is mirrored (MY), so that both pin edges face a
shared channel. The band holds each port's shadow_ctrl and event_stamp
above its partition, the trace merge at the centre under the trace pins,
and the register logic at the west end.

The main sizes are derived below.

==========================  ========================================================  ===========
Item                        Derivation                                                Size
==========================  ========================================================  ===========
SRAM pair                   2 x 16.72 um + 14 um pin channel                          47.44 um
SRAM row                    8 pairs + 7 gaps of 5.4 um + trace gap of 23.3 um         440.6 um
                            (130 pins at 0.096 um and two 5.4 um margins)
partition row               4 x 102 um + 3 channels of 10.8 um                        440.4 um
die width                   wider row + two side margins of 5.4 um                    451.4 um
band                        larger of 20 um and the top's cell area at 45 %           20 um
                            (about 2,800 um2 over a 449 um core, 14 um)
die height                  2.16 + 72 (partition) + 20 (band) + 42 (SRAM) + 1.08      137.2 um
aspect ratio                451.4 / 137.2                                             3.3:1
==========================  ========================================================  ===========

The channels between partitions are 10.8 um wide, under the
specification's 12 um, and hold no rows. They carry only the top's power
straps, since every partition pin is on its north or south edge. The
14 um pin channel of an SRAM pair carries the 139 signal pins of each of
its two SRAMs (address, write data, read data and controls) to the band,
278 nets on about half of the M5 and M7 tracks. The band's 20 um minimum
carries the record buses of the two ports on each side of the centre
(about 260 nets) east-west on M4 and M6 at about half use. The top routes
signals on M2 to M7 and uses M8 and M9 for power only. The top's pins are
on M5, and the west pins on M4.

8. Clock structure
==================

8.1 Core clock
--------------

The core clock enters at the northeast corner and must reach partitions
most of the die away, so its trunk is designed and not left to the tree
builder. A buffered trunk runs from the corner along the band to the die
centre, about 280 um. From there an H-tree reaches the quarter points and
then the middle of each partition's north edge, about 170 um more, so
every partition pin is about 450 um of repeated wire from the corner. At
about 0.6 ps/um at SS for a repeated upper-metal clock wire, this is the
300 ps planned to the partition pins. The partition's own tree then takes
180 ps to its farthest flip-flop. The top's leaf clusters and the SRAM
clock gates are tapped from the same H-tree at the point that gives them
the same total, so partition pins are tapped earlier than top leaves by
the partition's insertion.

The budget is given below, at SS with OCV.

=============================================  ========  ==========================
Figure                                         Target    Plan
=============================================  ========  ==========================
corner pin to partition pin                               300 ps
partition pin to any flip-flop                            180 ps
corner pin to any flip-flop or SRAM            600 ps    480 ps, 504 ps with late OCV
skew across the hierarchy                      100 ps    70 ps
=============================================  ========  ==========================

The skew budget follows from the part of the tree that is not common. The
trunk up to the die centre, about 170 ps, is shared by every sink. On the
remaining 310 ps, 5 % OCV each way costs 31 ps, and 30 ps of tree
imbalance brings the total to about 60 ps, planned as 70 ps.

8.2 Lane clocks
---------------

A lane clock enters at the partition's south edge under its pin group and
feeds only its own column, about 400 sinks in 12 x 23 um, through a tree
of two buffer levels. Every flip-flop of a lane, the input register
included, is budgeted in one insertion window from the partition pin of
100 to 160 ps at SS with OCV. That keeps the skew in a lane domain at
60 ps, under the specification's 80 ps, and the insertion from the top
pin, which adds under 5 ps, at most 165 ps against 350 ps.

Lane data is timed against the lane clock at the pin and may change 0 ps
after it, so hold at a lane's input register costs the whole insertion to
that register. Counted from the top of the window, an input needs about
160 + 10 (hold uncertainty) + 10 (hold time) = 180 ps of path delay, of
which the wire gives about 10 ps. At about 70 ps for a hold delay cell at
SS, this is two to three cells on each of the 272 lane inputs of a
partition, about 550 to 800 cells, placed in the lane columns. Hold is
checked at SS and at FF.

8.3 Crossings
-------------

Each lane has a Gray write pointer into core_clk and a Gray read pointer
back, 5 bits each at depth 12 (the pointers count modulo 24), which makes
64 pointer buses for the block.
Each bus is launched from one clock leaf and routed as a group to its
synchronizer, which sits next to the buffer that it serves. The core tree
arrives about 350 ps later than a lane tree, so every crossing is bounded
from the launching clock pin with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``, never with clock groups. The buffer entries
are bounded in the same way, because they are read only after the pointer
that covers them has passed both synchronizer stages.

=============================================  ========  ======
Figure (SS, OCV)                               Target    Plan
=============================================  ========  ======
pointer bus delay, launch clock pin to D       600 ps    300 ps
pointer bus bit-to-bit arrival spread          120 ps    60 ps
=============================================  ========  ======

The register handshake crosses between reg_clk and core_clk through
``sync_cell`` in the same way, with every path bounded at one core_clk
period.

8.4 Scan clock
--------------

In shift every domain takes scan_clk through its own clock mux, so the
scan clock must reach the top's muxes and each partition's scan_clk pin
with the same balance as the core clock in function. Inside a partition
the scan_clk pin drives two clock buffers, one beside the core mux and one
among the eight lane muxes, which puts the partition's registers about
230 ps behind the pin at SS, against 190 ps behind core_clk in function.

At the top a repeated trunk runs from the west pin along the band to the
core mux, and a second run of repeaters along the foot of the band reaches
the four partition pins, each from the last repeater west of it. After the
tree is built, each branch (the core mux, the register-port mux and each
partition pin) gets delay cells until its registers' mean arrival meets
the latest branch. The partitions' timing views place their registers
behind core_clk, which the shift constraints also clock by scan_clk, so
that arrival counts as a branch too and sets the aim in practice. The
sign-off command, which reads the timing views, and flat timing, which
reads the partitions' netlists, then see the same shift clocking.

9. Power
========

The partitions have M1 and M2 rails and M5 and M6 straps at a 5.4 um
pitch, with their supply pins on M6. The top has the same lower grid in its
band, M5 straps over the SRAMs' M4 supply stripes, M7 straps at 21.6 um
over the band and at 5.4 um over the SRAMs and partitions, where M7 carries
no signal, and an M8 and M9 mesh of 1.8 um straps at 7.2 um over the
whole die that joins the partitions and the SRAMs. M8 and M9 carry only
power, and at 0.4 ohm a square they cover half the die.

The top is fed at supply bumps on its M9 straps. The bumps form a
checkerboard at a 30 um pitch centred on the die, VDD and VSS alternating,
with 16 um pads. Each pad feeds the straps of its rail under it, at points
3 um apart, and these points are named in the top's sign-off
configuration (written by ``scripts/bump_points.py`` from the routed DEF).

The static IR drop of a cell in a partition is the drop across the top's
mesh to the partition's pins plus the drop across the partition's own
grid, so the specification's 3 % per rail is shared out between the
levels. The partition takes 1 % (7 mV at the nominal 0.70 V) over its
small M1 to M6 grid, and the top takes 2 % (14 mV), because its mesh
carries the current of every partition and SRAM across the die. Each SRAM
is counted at 5 mW, so the 16 SRAMs draw 80 mW, about 114 mA. The logic
power of both levels is taken from the activity of the workload run.

10. Test and clock gating
=========================

Every flip-flop outside the reset synchronizers is a scan flip-flop. The
ASAP7 scan flip-flop (SDFH) has only a QN output and no asynchronous
reset, so the design uses synchronous resets and the chains invert.
Flip-flops are swapped for scan flip-flops after the floorplan, and the
chains are stitched by location after global placement. A chain stays in
one clock domain, so no lockup latches are needed, and a chain holds at
most 400 flip-flops.

The chains are allotted as shown below, with the lengths of the stitched
netlists of route-8 and top-14. Partition chains reach top ports
directly, 32 for each port.

=========  =============  ==========  ===============  ======================
Level      Domain         Chains      Flip-flops       Length
=========  =============  ==========  ===============  ======================
partition  each lane      2           538              269
partition  core_clk       16          3,185            200 (one of 185)
top        core_clk       22          7,394            337 (one of 317)
top        reg_clk        2           62               31
=========  =============  ==========  ===============  ======================

Clock gates are the wrapper ``clock_gate`` on an ICG cell, with the test
enable on ``scan_en``. They gate at least each entry of every lane's
buffer storage, the CRC stages, each port's shadow logic and each SRAM. In shift,
``test_mode`` turns every clock mux to scan_clk and bypasses the reset
synchronizers.

11. Resets
==========

Each domain has its own active-low reset input, synchronized within that
domain through ``reset_sync``: ``core_rst_n``, ``reg_rst_n`` and one reset
per lane. Assertion is asynchronous and release is synchronous.

A Gray pointer is never cleared by one side alone, because a multi-bit
jump on a pointer bus breaks the synchronizer. A lane reset alone clears
that lane's aligner and stops its writes until it regains lock. The reader
then empties the buffer by taking the synchronized write pointer as its
read pointer, and the lane joins at the first or the next marker beat of
the read set (interface datasheet, section 5.3). A core reset clears
both pointers of every lane whose clock runs, the write pointer through a
synchronized copy of the reset in the lane domain. The release of that
copy returns to core_clk through a ``sync_cell``, and until it arrives the
core side keeps the lane's lock synchronizer and the read side of its
buffer in reset. A lane whose clock was stopped during a core reset, or
has not run since power-up, is therefore seen as unlocked and empty until
its clock has cleared the write pointer, and then joins in the same way.
No interface accepts a transfer while the logic behind it is in reset.

The minimum lengths are given in the interface datasheet, section 2. The
core reset's 16 cycles cover its own synchronizer (two cycles), the copy
into each lane domain (two lane cycles and the clear), and two passes of
the pointer synchronizers after the clear, with margin. The lane and
register resets need their two-stage synchronizer and one clearing cycle,
and are set at four cycles of their clock.

12. Targets
===========

The specification's targets are listed below with the plan's figure for
each and the place where it is measured. Figures are at SS (0.63 V,
100 C) with OCV, and hold is also checked at FF.

==================================================  ================  ==============  ===================================
Target                                              Limit             Plan            Measured by
==================================================  ================  ==============  ===================================
core_clk frequency                                  1.0 GHz           1.0 GHz         sign-off, both levels
core_clk insertion, corner pin to any flip-flop     600 ps            504 ps          clock script, routed top
core_clk skew across the hierarchy                  100 ps            70 ps           clock script and flat timing
lane clock insertion                                350 ps            165 ps          clock script, routed partition
lane clock skew in one lane domain                  80 ps             60 ps           clock script, routed partition
pointer bus delay                                   600 ps            300 ps          crossing script, routed partition
pointer bus arrival spread                          120 ps            60 ps           crossing script, routed partition
buffer read to flit output                          5 cycles          4 cycles        latency script and testbench
SLVT share of cells                                 35 %              under 10 %      sign-off cell report
static IR drop per rail                             3 %               1 % + 2 %       sign-off, partition and top
port throughput at x8                               240 Gb/s          240.07 Gb/s     testbench workload run
==================================================  ================  ==============  ===================================

Flip-flops are taken from LVT only, and synthesis mixes LVT, RVT and SLVT
for the logic. SLVT is expected mainly on the remap and CRC paths.

13. Replay match filter
=======================

Release 1.3 is release 1.2 with one added function, the replay match
filter (CONTROL bit 9, interface datasheet, sections 7.4 and 8.2). It is
made as an ECO on the released top's routed database. The partition does
not change, and its layout, abstract and views are those of release 1.2.

13.1 Reason
-----------

At x8 a port delivers a flit every 2.13 core cycles, and every replayed
flit whose slot is valid makes a match or mismatch record. Two ports
replaying at once make 0.94 records a cycle, which the trace output
carries. Three make 1.41 and four make 1.875 against the output's one, so
the four-entry record FIFOs fill and records are dropped. With the filter
set, a replay that matches its stored copy is counted in REPLAYS and makes
no record, which leaves the output to the other records. Mismatch records
can still be lost when three or more ports replay mismatching flits at x8.

13.2 Change
-----------

The RTL change is listed below by module.

===========  ================================================================
Module       Change
===========  ================================================================
reg_block    held write data of the register handshake (``request_write_data``,
             reg_clk) widened from 9 to 10 bits
reg_core     access register (``access_data``, core_clk) widened from 9 to 10
             bits, bit 9 stored in ``match_filter`` (reset 0) by a CONTROL
             write and returned in bit 9 of a CONTROL read
lmon         ``match_filter`` carried from reg_core to the four event_stamp
             instances
event_stamp  set term of ``flit_record_valid`` masked for code 01, beside
             ``trace_enable``
===========  ================================================================

The load of ``flit_record`` stays as released. Masking the shadow's record
valid instead would change the next state of all 97 ``flit_record`` bits of
each port, 388 registers, and pull the stamp and detail logic into the ECO.
The change therefore alters the next state of five released registers and
adds three, as listed below, where N is the port (0 to 3). Each new
register takes the clock leaf of a released neighbour in the same module
on the same clock net.

======================================  ===========  =======================================
Register                                Change       Clock leaf
======================================  ===========  =======================================
``u_portN_stamp.flit_record_valid``     next state   released
``u_reg_core.global_word[9]``           next state   released (CONTROL read word, bit 9)
``u_reg_block.request_write_data[9]``   new          that of ``request_write_data[8]``
``u_reg_core.access_data[9]``           new          that of ``access_data[8]``
``u_reg_core.match_filter``             new          that of ``trace_enable``
======================================  ===========  =======================================

13.3 Procedure
--------------

The released sources stay as they are. The patches of ``eco/match_filter``
are applied by make to a copy of ``rtl/``, ``tb/`` and ``model/`` under the
build folder, and the bench, synthesis and sign-off of release 1.3 read
that copy. The copy is synthesized with the release's synthesis script.
Registers are matched by name between the patched netlist and the released
database, but gates and nets are not, so the fan-in cone of the data input
of each changed or new register is taken whole from the patched netlist,
down to registers, ports and macro pins.

The ECO stage opens the released top's routed database and takes these
steps in order:

* Each new register is placed beside its neighbour as a scan flip-flop, on
  the neighbour's clock leaf and scan enable.
* A cone gate that the database already holds, with the same kind and the
  same source nets, is reused. Repair's sizes, buffers and pin swaps are
  allowed for. Every other cone gate is new.
* The changed registers' data inputs move to their new cones, and gates of
  the old cones that nothing reads any more are removed.
* An input that the release left unread and the change reads
  (``reg_wdata[9]``) gets a port buffer at its pin, as the flow gives every
  read input.
* Each new register joins the scan chain of the nearest scan register of
  its neighbour's domain.
* New gates settle between their drivers and loads, and each input then
  takes the nearest tap of its net's repeater tree. Only new cells are
  legalized, so no released cell moves.
* The wires of every net whose pins changed are removed and routed again.

Repair runs in a second session on the edited netlist. The constraints
must be read there, because read before the edit they do not reach the new
``access_data[9]``, and repair then pads the reg_clk crossing for hold.
Setup and limits are repaired by the router's repair rounds. Hold is
mended by one delay cell at each endpoint under the margin, sized to its
deficit, because the general hold repair was seen to put 82 delay cells on
released scan hops that met hold by 12 ps and more, to mend two endpoints
of the ECO.

The ECO has its own build folder, with the database, DEF, netlist, SPEF,
GDS and scan chain report traced from the patched database. The released
top keeps its folder. Release 1.3's figures, views and integration tables
read the ECO folder, and ``RELEASE=1.2`` gives the released top. The ECO's
sign-off configuration checks the routed top against the released DEF. It
keeps the ports, pins, pin order, outline and place of every released
cell, and allows only the dead gates of the old cones to be removed.

13.4 Counts
-----------

The counts of the ECO are listed below, derived from the change and
measured in the ECO run of the release 1.3 run, eco-6, on the rebuilt
release 1.2 top (record "Match filter ECO on the released top", section
3). The bounds are those of the frozen check, which allows the 85
cells of the edit and up to 59 repair cells for the match filter's
die-wide net and the ECO's hold.

==============================================  =============  ==============================
Figure                                          Derived        eco-6
==============================================  =============  ==============================
registers whose next state changes              5              5
new registers                                   3              3
cells after synthesis of the patched copy                      29,471 (release 1.2: 29,419)
cone gates in the patched netlist                              157, down to 192 boundary nets
cone gates reused from the released database                   76
new cone gates                                                 81
input buffer of the newly read reg_wdata[9]     1              1
cells of the edit (gates, registers, buffer)                    85
dead gates of the old cones removed                            9
nets with changed pins, routed again                           276
gate inputs moved to a nearer tap                              60
scan chains grown by one                        3              128, 130 and 134
repair buffers on long wires                                   40
repair delay cells for hold                                    2
repair cells                                    at most 59     42
frozen check, cells added                       at most 144    127
frozen check, cells removed                     at most 9      9
frozen check, cells moved                       0              0
frozen check, cells resized                                    0
frozen check, nets rerouted                     at most 450    382
==============================================  =============  ==============================

The new registers join their chains as follows. ``request_write_data[9]``
follows ``request_write_data[8]`` on chain 128 (reg_clk),
``access_data[9]`` follows ``access_data[8]`` on chain 130 (core_clk), and
``match_filter`` follows ``trace_enable`` on chain 134. The 60 gate inputs
were moved to the nearest tap of a buffered net, such as the tree of trace
enable. The repair buffers are on long wires, such as the match filter's
net, which runs from reg_core to all four ports.

The worst slack of eco-6 in the flow's own extraction is listed below.

======================  ====================  ====================
Top                     Function (ps)         Shift (ps)
                        setup / hold          setup / hold
======================  ====================  ====================
released                +51.6 / +12.9         +4605.8 / +9.4
after the edit          -37.7 / +12.8         +4597.9 / -48.0
after repair            +28.0 / +12.8         +4597.7 / +9.4
======================  ====================  ====================

After the edit two endpoints failed setup in function, from
``trace_enable`` and ``match_filter`` into the ``flit_record_valid`` of
port 3 and of port 0, and two failed hold in shift. Repair put an HB4 on
the ``reg_wdata[9]`` input (-48.0 ps before) and an HB3 on
``access_data[9]`` (-12.7 ps before), both for shift. The ECO's own paths
are mended to 12 ps of hold, because sign-off read the latter path about
5 ps below this flow's extraction.

14. Power and area recovery
===========================

Release 1.4 is a new layout of both levels at release 1.3's function, for
power and area. The match filter is part of ``rtl/`` from this release on,
and the bench, the reference model and the filter's bench patch are frozen
for it, so that no figure is gained by a lighter bench or workload. The
sign-off's workload, window, limits, uncertainty and derate are those of
release 1.3. The record "Power and area recovery (release 1.4)" gives each
run.

14.1 Starting point
-------------------

The power of release 1.3 splits by group as listed below (power-1 and
power-2, TT, mW). The top's figure counts each partition at its own
run's power and each SRAM at its model's power plus 5 mW.

==================================  ==========  ===========
Group                               lmon_port   lmon
==================================  ==========  ===========
lane clock trees                    1.398       --
core clock trees and clock gates    1.942       3.800
register clock pins                 3.749       7.388
other sequential                    2.530       0.790
combinational                       2.394       2.478
hold and delay cells                1.384       0.467
repair buffers                      0.413       2.557
SRAMs (model and 5 mW each)         --          125.415
partitions (4 x 13.810)             --          55.239
total                               13.810      198.133
==================================  ==========  ===========

The top's own cells are 17.5 mW of its 198.1 mW. The plan's removals at
the top (the crossing and SRAM-input hold cells) act on a group of
0.47 mW, and a 5 % lower figure at the top needs 9.9 mW, so the top's
power goal rests on the partition's and cannot be met by the top's own
cells.

14.2 Changes
------------

======================================  =====================================================
Change                                  Result
======================================  =====================================================
lane inputs on the falling edge         fails the frozen bench, whose lane drivers put an
                                        invalid block on the pins from the falling edge;
                                        not kept
rx_clk duty-cycle allowance 45 to 55 %  stated in the interface datasheet and carried in
                                        both levels' constraints
core reset paths in the partition       held to 300 ps, so that the timing view's arcs stay
                                        within the top's share
core clock mux for each port            in the RTL; core_clk and scan_clk branch buffers over
                                        each partition's pins feed the partition and its
                                        port's mux
SRAM inputs, one sized cell each        tried at two stages, not kept
power recovery on the global routes     at the top; the partition's layout grew with it,
                                        and found nothing to give once hold cells were
                                        cut (route-31, route-32)
flit_data pins under their loads        not tried
SRAM clocks                             free-running, as planned; gated from release
                                        1.6 (section 14.4)
hold repair of missed ends only         every hold repair pads only the ends under its
                                        margin: hold cells 2,728 to 1,451 (partition),
                                        3,843 to 1,307 (top)
core_clk repeaters and port drivers     a repeater for each half of the band, a buffer
                                        behind each port mux, and SRAM clock pins kept
                                        on the tree net of nearest arrival at the pin
                                        (their gates from release 1.6)
layout margins at the top               lane resets 15 ps in shift, trace_ready 25 ps
                                        late, routed hold 12 ps with 10 ps of setup kept
======================================  =====================================================

14.3 Measured sizes
-------------------

The sizes and figures of the release run (route-33 and top-47, sign-off
runs signoff-28 and signoff-29, figures-10) are listed below.

======================================  ==============  =============
Figure                                  lmon_port       lmon
======================================  ==============  =============
cells after synthesis                   20,947          29,683
cells after layout                      25,279          45,206
hold cells (share)                      1,451 (5.7 %)   1,307 (2.9 %)
of them on the lane inputs / crossings  1,086           5
cell area (um2)                         4,714.4         6,384.3
power_mw                                13.21           195.84
SLVT share of cells                     4.8 %           0.7 %
core_clk insertion / skew across the                    492.1 / 97.5
hierarchy (ps)
======================================  ==============  =============

The clock budgets of the top change as follows. The branches are aimed 33
ps after the mean of the top's own registers, on placement estimates, in
place of 63. Each partition's pin is then delayed behind its branch buffer
until its registers come 5 ps after its port's gated shadow registers,
which took one or two stages of 18 ps on top-47. A larger lead (20 ps)
cut the crossings to 333 hold cells, but put the partitions' registers
108 ps after the earliest SRAM clock pin. The partition's own budgets are
those of release 1.3 but for the core reset, whose paths to its
synchronizers are held to 300 ps of the partition's 500.

Every hold repair pads only the ends under its margin. The top's layout
stages keep margins beyond the budgets where its timing and the
sign-off's differ: the lanes' resets keep 15 ps of shift hold on
estimates, trace_ready is timed 25 ps later than its 500 ps budget, and
the repair rounds on extracted wires keep 12 ps of hold and leave 10 ps
of setup. The margins act in the layout stages only, and the views and
the sign-off keep the constraints' figures.

14.4 SRAM clock gates
---------------------

Release 1.6 gates the clock of each SRAM. The SRAM model draws 1.345 pJ
on each clock edge whether or not the SRAM is enabled, which is 2.69 mW
for a free-running SRAM at 1 GHz and 43.0 mW for the 16. The top's power
figure counts that model power in addition to the fixed 5 mW for each
SRAM. The sign-off reads the activity of the whole workload run, not only
its measuring window. Each SRAM is enabled in 4,328 of the run's 7,007
cycles (61.8 %, the activity of signoff-32), about 4,000 of them in the
4,265 cycles in which each port delivers its 2,000 flits. A gate enabled
by the shadow's SRAM enable removes the clock power of the other cycles,
about 16.5 mW, against the 4.6 mW by which release 1.5 missed the top's
goal. About 14.8 mW of the saving lies outside the measuring window, where
the ports carry few or no flits. At a sustained 240 Gb/s the enable is high
in about 94 % of the cycles, and the gates save about 2.7 mW.

The gate is the ``clock_gate`` wrapper inside ``shadow_ram``, with its
test enable on ``scan_en`` as for the shadow's flit gate, so that every
SRAM clock runs in shift. A disabled SRAM neither reads nor writes and
keeps its read data, with or without a clock edge, so the function is
unchanged.

The SRAM inputs need 50 ps of hold, so the gate must not move the SRAM's
clock. Before the tree is built, each gate is placed in the pin channel
beside its SRAM's clock pin and sized to ICGx5 in SLVT, about 41 ps with
52 ps of slew at SS into the pin's 25 fF. Once the tree is built, the two
gates of each pin channel take a tap buffer beside the buffer behind their
port's mux, with a repeater where the gates are more than 80 um away, so
that the tree's own nets keep the loads that the tree builder gave them.
Each tap is delayed until its SRAM clocks come 45 ps after the port's mean
register arrival on the placement estimates, which puts them among the
port's registers on extracted wires. The 16 gates add 5.1 um2 of cell
area, and the taps, repeaters and delay cells 37 cells more (top-65).

15. Verification
================

The interface datasheet and the reference model come before the RTL. Two
Murphi models check the protocol rules first: the width-change handshake
as messages, and one port's shadow pipeline cycle by cycle. They are run
by ``make model``, outside continuous integration.

One self-checking top-level testbench, written from the datasheet
independently of the RTL, drives the 32 lane clocks with
per-lane phase offsets and bounded skew and covers both levels. Its runs
are listed below.

============  ===============================================================================
Run           Content
============  ===============================================================================
workload      four ports at x8 with back-to-back data flits, lanes 300 ppm fast, no markers
              in the window, ``port_gbps`` of the slowest port (at least 240), replays
width         x8 to x4 to x2 and back, corrupt copies, messages during a pending change,
              permuted maps, the longest lead, a wrong sequence number at the switch
failover      a lane clock stopped in traffic and a map around it at x8, x4 and x2, with the
              first replayed flit at the switch
replay        slot reuse, replays inside and outside the window, a flit lost to a CRC error,
              gaps below and above the shadow size
skew          skew at and around the deskew range
stamps        timestamps against the first-beat reads at every width
trace         trace backpressure, full FIFOs and loss records, trace enable off
regs          register reset values, access rules and counters
reset_lane    a lane reset alone in traffic, at every phase of the lane clock and at its
              minimum length, spares included
reset_core    the core and register resets alone and together at their minimum lengths, an
              access in the first cycle after each
============  ===============================================================================

The sign-off command checks the testbench on the RTL and on both
netlists, coverage and mutants, equivalence, clock-domain crossings,
timing in both modes at SS and FF, electrical rules, the power grid, IR
drop, DRC and LVS at each level. The project's own scripts cover a scan
shift simulation through every chain, a short four-state simulation in
which no control output is unknown after reset, flat timing across the
hierarchy, and each target of section 12 that the command does not
measure.

The elastic-buffer depth was set after the first synthesis, within 6 to
12, to bring the partition nearest 25,000 cells, which gave 12.
