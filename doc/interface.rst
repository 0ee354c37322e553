.. ==========================================================================
.. interface.rst : ports, registers and formats of Broomcorn-LMON
.. ==========================================================================

=====================================
Broomcorn-LMON interface datasheet
=====================================

1. Overview
===========

Broomcorn-LMON watches four x8 ports of a scale-up link. Each port
partition (``lmon_port``, instances ``u_port0`` to ``u_port3``) takes eight
deserialized lanes on their own recovered clocks, aligns and deskews them,
destripes them into 64-byte flits on ``core_clk`` and checks each flit's
CRC and sequence number. The top (``lmon``) keeps a replay shadow of the
last 128 flits of each port in SRAM, compares replayed flits against it,
stamps events and merges the records of all four ports onto one 128-bit
trace output. A request/acknowledge register port gives access to
configuration, status and counters.

This document defines what is seen at the ports and registers. It is the
reference for the testbench and the reference model. The elastic-buffer
depth is the parameter ``DEPTH``. The specification accepts 6 to 12 and
asks for the depth that brings the partition nearest 25,000 cells. The
first synthesis gave 18,904 cells at 6, 19,923 at 8, 21,590 at 10 and
22,924 at 12, so ``DEPTH`` is 12 and the deskew range is 7 words.

This datasheet describes release 1.9. The releases differ as listed below.

=======  ================================================================
Release  Change
=======  ================================================================
1.2      baseline
1.3      replay match filter, CONTROL bit 9 (sections 7.4 and 8.2)
1.4      new layout of both levels for power and area, same function;
         lane clock duty-cycle allowance stated (section 2)
1.5      clock gates on idle registers; mends of a lane that has not
         run (section 2), the watchdog, realignment, joining and stale
         markers (5.1 to 5.3), framing (5.4), lead counting and the
         switch check (6.3), and loss records (7.3); cfg_enable acts one
         core cycle later (7.4)
1.6      a clock gate on each SRAM; no change at the ports or registers
1.7      mends of the skew check after a realignment (5.2) and of the
         lead of a change with corrupted copies (6.3); the destriper
         takes marker flags only with a read, with no change at the ports
1.8      mends of the search start and of a marker cut by it (5.2), of
         the read set's wait for a lane that does not trail (5.3), and
         of the lead's carriers, now taken from data headers (6.3)
1.9      mends of a realignment in the cycle of the alignment read
         (5.2), of a late marker copy held by a trailing lane (5.3), and
         of the lead's carriers and start under header errors (6.3)
=======  ================================================================

2. Clocks and resets
====================

The clocks below are asynchronous to each other.

========================  ===========  ===========================================
Clock                     Frequency    Domain
========================  ===========  ===========================================
p\ *N*\ _rx_clk_\ *L*     937.5 MHz    lane *L* of port *N*: aligner and buffer write side
core_clk                  1000 MHz     everything after the elastic-buffer read
reg_clk                   100 MHz      register port
scan_clk                  100 MHz      scan shift only
========================  ===========  ===========================================

A lane clock may have a duty cycle of 45 to 55 %. The lane logic uses its
rising edge alone, so the lane-input timing of section 3 holds over the
whole allowance, and the constraints of both levels carry it for any path
between the two edges.

Each domain has its own active-low reset input, synchronized inside the
block. Assertion is asynchronous and release is synchronous to the domain
clock. The logic of a domain is cleared on the edges of its clock, and a
reset asserted while that clock is stopped takes effect when the clock runs
again. The minimum lengths below are counted in cycles of the named clock
while that clock runs.

=========================  ==========================  ===================================================
Reset                      Minimum length              Effect of this reset alone
=========================  ==========================  ===================================================
p\ *N*\ _rx_rst_n_\ *L*    4 cycles of its lane clock  Clears the aligner of that lane, which loses block
                                                       lock. Writes stop until lock is regained. Neither
                                                       Gray pointer is cleared. The core side empties the
                                                       buffer and the lane rejoins at the first or the next
                                                       marker beat of the read set (section 5.3).
core_rst_n                 16 cycles of core_clk       Clears all core_clk logic of the partitions and the
                                                       top, the shadow valid bits, counters, configuration
                                                       and the timestamp. Both Gray pointers of every lane
                                                       whose clock runs are cleared, the write pointer
                                                       through a synchronized copy of the reset in the
                                                       lane domain. Lane aligners keep their lock.
reg_rst_n                  4 cycles of reg_clk         Clears the register-port state machine. A register
                                                       access in flight may or may not take effect. An
                                                       acknowledge already on reg_ack finishes its cycle.
=========================  ==========================  ===================================================

A lane whose clock is stopped during a core reset, or has not run since
power-up, is shown unlocked (``stat_locked`` and STATUS) and empty until
two cycles of its clock have cleared its write pointer. Its aligner keeps
block lock, and the lane then joins at a marker.

No interface accepts a transfer while the logic behind it is in reset:

* Lane words are discarded while the lane is in reset or not locked.
* ``trace_valid`` is low from the first ``core_clk`` edge after
  ``core_rst_n`` is asserted until the synchronizer delay after its release
  has passed.
* ``reg_req`` is ignored while ``reg_rst_n`` is asserted and for two
  ``reg_clk`` cycles after it is released. A request made
  while the core domain is in reset is held and completes, with its
  ``reg_ack``, only after the core reset has ended.

3. Ports
========

3.1 Top level
-------------

The top-level ports are listed below. *N* is the port (0 to 3) and *L* the
lane (0 to 7).

==============================  ====  =======  =====================================================
Port                            Dir   Width    Description
==============================  ====  =======  =====================================================
p\ *N*\ _rx_clk_\ *L*           in    1        recovered lane clock
p\ *N*\ _rx_rst_n_\ *L*         in    1        lane reset, active low
p\ *N*\ _rx_data_\ *L*          in    32       lane data word
p\ *N*\ _rx_sync_\ *L*          in    2        lane sync header (01 data, 10 control)
core_clk                        in    1        core clock
core_rst_n                      in    1        core reset, active low
trace_valid                     out   1        trace record valid
trace_data                      out   128      trace record (section 7)
trace_ready                     in    1        trace sink ready
reg_clk                         in    1        register clock
reg_rst_n                       in    1        register reset, active low
reg_req                         in    1        request pulse (section 8)
reg_write                       in    1        1 write, 0 read
reg_addr                        in    16       byte address
reg_wdata                       in    32       write data
reg_ack                         out   1        acknowledge pulse
reg_rdata                       out   32       read data, valid with reg_ack
scan_clk                        in    1        scan shift clock
scan_en                         in    1        scan shift enable
test_mode                       in    1        test mode (clock muxes to scan_clk, reset bypass)
scan_in                         in    152      chain inputs: 32*N to 32*N+31 for port N, 128 to 151 for the top
scan_out                        out   152      chain outputs, numbered as scan_in
==============================  ====  =======  =====================================================

Lane data is sampled on the rising edge of its lane clock. ``trace_*`` are
on ``core_clk``. ``reg_*`` are on ``reg_clk``. In functional mode
``test_mode`` and ``scan_en`` are 0.

3.2 Partition
-------------

``lmon_port`` has the lane ports without the ``p``\ *N*\ ``_`` prefix
(``rx_clk_0`` to ``rx_clk_7`` and so on), ``core_clk``, ``core_rst_n``, the
test ports with 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``), and the
ports below towards the top, all on ``core_clk``.

====================  ====  =====  =========================================================
Port                  Dir   Width  Description
====================  ====  =====  =========================================================
cfg_enable            in    1      port enabled; while 0 the port stays unaligned
cfg_realign           in    1      pulse: realign the port at the next marker
cfg_stall_limit       in    8      watchdog limit in core cycles, 0 disables the watchdog
flit_valid            out   1      pulse: a new flit is on flit_data
flit_data             out   512    flit, word *w* in bits [32w+31:32w]
flit_kind             out   2      0 new, 1 new after a gap, 2 replay, 3 CRC error
flit_age              out   5      core cycles from the read of the first beat to flit_valid, saturating at 31
flit_width            out   2      width of the map the flit was destriped with (0 x8, 1 x4, 2 x2)
evt_lock_lost         out   8      pulse per lane: block lock lost
evt_lane_failed       out   8      pulse per lane: watchdog marked the lane failed
evt_overrun           out   8      pulse per lane: elastic buffer overrun
evt_suspect           out   8      pulse per lane: its copy of an accepted message was bad
evt_skew              out   1      pulse: skew beyond the deskew range at alignment
evt_realign           out   1      pulse: the port started realignment
evt_aligned           out   1      pulse: the port is aligned and reading in lockstep
evt_width_change      out   1      pulse: a new map was applied
evt_protocol          out   1      pulse: width-change message rejected or unexpected
evt_switch_mismatch   out   1      pulse: first flit under a new map carried another sequence number
stat_aligned          out   1      port aligned
stat_width            out   2      active width
stat_map              out   24     active map, slot *s* in bits [3s+2:3s]
stat_locked           out   8      lanes in block lock
stat_failed           out   8      lanes out of the read set (failed, overrun, unlocked or waiting to join)
====================  ====  =====  =========================================================

``flit_data``, ``flit_kind``, ``flit_age`` and ``flit_width`` are held from
one ``flit_valid`` until the next, and ``flit_valid`` is never high in two
consecutive cycles. The flit's sequence number is ``flit_data[11:0]``.

4. Lane format
==============

Each lane delivers one 34-bit block per lane clock: a 2-bit sync header on
``rx_sync`` and a 32-bit word on ``rx_data``. Header 01 marks a data word
and 10 a control word. Headers 00 and 11 are invalid. The top byte of a
control word gives its type.

==========  ===============================================================
Type        Control word
==========  ===============================================================
8'hA5       alignment marker, bits [23:0] ignored
8'hE1       width-change message, word 0 (section 6)
8'hE2       width-change message, word 1
8'hE3       width-change message, word 2
other       idle, ignored
==========  ===============================================================

The transmitter sends markers on all eight lanes in the same block
position, at flit boundaries, at least once every 4,096 blocks. Markers are
at least 2 x ``DEPTH`` - 7 blocks apart (17 blocks). Lanes
outside the map carry idle control words between markers. Control words are
sent only at flit boundaries and in the same block position on every lane
that carries them.

4.1 Block lock
--------------

A lane gains block lock after 16 consecutive blocks with a valid header. A
locked lane loses lock when 8 or more of the headers in a window of 64
blocks are invalid. The window restarts every 64 blocks, and the first
window starts with the first block after lock is gained. A locked lane
writes every block, valid or not, into its elastic buffer.

5. Partition operation
======================

5.1 Elastic buffers and read set
--------------------------------

Each lane has an elastic buffer of ``DEPTH`` entries with Gray-coded write
and read pointers. The core side reads in lockstep: one beat is one word
from every lane of the *read set*, taken in the same cycle. A beat is read
when every lane of the read set holds a word. The read set is every lane
that is locked, has joined at a marker and is not failed. Lanes outside
the map (spares) are in the read set too, so they stay aligned.

A lane leaves the read set when it loses lock, when its buffer overruns, or
when the watchdog fails it. The watchdog counts the core cycles in which a
lane's synchronized write pointer has not moved while another lane's has.
When the count reaches ``cfg_stall_limit`` the lane is failed. The count
clears whenever the pointer moves. A running lane never misses two cycles
in a row, so a limit of 2 or more never fails it. A stopped lane must be
failed before the other lanes fill their buffers. Without skew they fill
in about ``DEPTH`` - 5 core cycles, so the limit resets to 4, but a lane
that leads by *s* words fills *s* cycles sooner. With a limit of
``DEPTH`` - 5 or less, a lane of the read set that has no word while
another lane of the read set holds ``DEPTH`` - 3 words is therefore failed
at once. A running lane inside the deskew range never meets that
condition. A failed lane stays failed until its write pointer moves again.
With a larger limit a stopped lane of the active map makes the port
overrun and realign. The
overrun compare sees the write pointer two synchronizer stages late, up to
two words behind, so it raises ``evt_overrun`` when it sees ``DEPTH`` - 1
words: a writer that laps its reader by one word is always reported, and a
buffer that holds ``DEPTH`` - 1 or ``DEPTH`` words is reported before it
loses one. No beat is read in a cycle in which the compare of a lane of
the read set is set. A lane outside the read set has its
buffer emptied by taking its synchronized write pointer as its read
pointer.

5.2 Alignment
-------------

After reset, after ``cfg_realign``, after a skew error, and when a lane of
the active map leaves the read set, the port realigns. While it realigns,
no lane is in the read set. Each locked lane that is not failed discards
words until a marker is at its head and then holds. The lanes search on
from their read pointers, which stand at one beat in the read set, and
start in the cycle in which the realignment takes effect. A realignment
that takes effect in the cycle in which the alignment's marker beat would
be read drops the held markers instead of reading them, so the lanes
still search on from one beat and align at the next marker. After a skew
error or an overrun every buffer is emptied in that cycle. A lane that
becomes eligible (locked, not failed, with ``cfg_enable`` at 1) searches
from its first eligible cycle, from the word after the last one its
buffer had followed to. When every such lane holds a marker, the markers
are read as one beat and lockstep reads begin (``evt_aligned``). The first data beat after that marker starts a
flit. A partly assembled flit is discarded at realignment.

A lane clock that stops for eight or more of its cycles leaves the last
two words taken before the stop in the lane, and they are written when the
clock returns. Neither of them counts as a marker, so the port never
aligns, and the lane never joins (section 5.3), on a marker taken before
the stop.

A skew of up to ``DEPTH`` - 5 words between the first and the last marker
is always absorbed. A skew of ``DEPTH`` - 3 words or more is reported as
``evt_skew`` and starts a new realignment. The skew is judged
from the words that each lane holds behind its marker. A lane that holds
``DEPTH`` - 3 words is at the limit while another lane holds one word or
none. A search that starts from the read set's pointers can leave every
lane holding two words or more, and the limit is then ``DEPTH`` - 2 words,
the most a lane may hold when its marker beat is read. Because the
synchronized pointers are sampled with an uncertainty of one word, a skew
of ``DEPTH`` - 4 words is either absorbed or reported, and never delivers
misaligned words.

A search from emptied buffers (after ``cfg_enable`` is set, after a skew
error or an overrun, or by a lane that locks while the port realigns)
starts at one instant on every lane, not at one beat. A marker that
reached some lanes just before that instant has been passed there, and
only the other lanes hold it. Therefore, when the first marker held in a
realignment reaches its lane within ``DEPTH`` - 3 core cycles of a lane's
start, the held markers are dropped on every lane as soon as one of them
reaches the skew limit. No ``evt_skew`` is raised, and the port aligns on
the next marker. A skew of ``DEPTH`` - 3 words or more whose first marker
falls in that window is reported at the next marker instead.

5.3 Joining and leaving
-----------------------

While the port is aligned, a lane that is locked but outside the read set
(after a lane reset, a returning clock, an overrun or a failure) discards
words until a marker is at its head and holds it. When the read set next
reads a marker beat, a lane holding a marker is read with it and joins the
read set. While a trailing lane has no marker at its head yet, the read
set holds its own marker beat until a lane of the read set holds
``DEPTH`` - 3 words. A lane trails when neither its start of the search
nor the arrival of a marker that it holds falls within the last
``DEPTH`` - 1 core cycles. The lanes share one count of those cycles,
which restarts at such an event of any lane that is not already recent,
so a lane can stay recent for longer.

A lane whose marker leads the read set's has met it less than ``DEPTH`` - 1
cycles before the read set's marker beat, and a lane that regained lock
shortly before that beat has started too recently, so the read set does
not wait for either of them. A marker that reaches a searching lane's head
within ``DEPTH`` - 3 core cycles after the read set read its marker beat is
a late copy of that beat, because markers are at least 2 x ``DEPTH`` - 7
blocks apart (section 4). The lane drops it at once and does not count as
recent for it.

A lane whose marker leads or trails the first marker of the read set by
up to ``DEPTH`` - 5 words therefore rejoins at the first marker beat of the
read set after it regained lock, or, when it counts as recent at that beat
and has no marker at its head, at the next one. At the next one it holds
its marker or trails, unless another lane has started its search or met
a leading marker in the ``DEPTH`` - 1 cycles before.

A lane of the active map that leaves the read set makes the port realign
only if it is not failed by the watchdog or by lost lock. A failed lane of
the active map has its slots filled with zeros until a map without it
lands. A spare lane that leaves never realigns the port.

5.4 Beats, destriping and flits
-------------------------------

A beat is a control beat when, among the lanes of the active map that are
in the read set, at least half carry a control header. When no lane of the
active map is in the read set, every beat is a control beat. Control beats
carry markers, messages and idles, and never count as flit beats. Every
other beat is a data beat. A beat in which every lane read carries a marker
is a marker beat. While the port is aligned, a marker beat discards a
partly assembled flit and the first data beat after it starts a flit, as
after an alignment. A header misread on a lane of the map can move the
port's flit boundary against the link's, and the flits assembled across it
then fail their CRC up to the next marker.

A flit is 16 words. At width *W* (8, 4 or 2) its word *w* is carried by
beat *w* / *W* (integer division) of the flit, in logical slot *w* mod
*W*. Logical slot *s* is carried by physical lane ``map[s]``. A flit
therefore takes 2 beats at x8, 4 at x4 and 8 at x2. After reset the map is
x8 with slot *s* on lane *s*.

========  ==========  ====================================================
Word      Bits        Field
========  ==========  ====================================================
0         [31]        flit type, 0 data, 1 control
0         [30:12]     payload
0         [11:0]      sequence number
1 to 14   [31:0]      payload
15        [31:0]      CRC-32 of words 0 to 14
========  ==========  ====================================================

The CRC uses the IEEE 802.3 polynomial 04C11DB7, initial value FFFFFFFF,
no reflection, and a final inversion (the CRC-32/BZIP2 parameters; the CRC
of the ASCII string "123456789" is FC891918). The 480 message bits are
taken from bit 31 of word 0 down to bit 0 of word 14.

5.5 Sequence check
------------------

The checker keeps ``expected``, the sequence number of the next new flit,
which is unset after core reset. For a flit whose CRC passes, with
*d* = (sequence - ``expected``) mod 4096:

============================  ===========  =================================
Condition                     flit_kind    expected becomes
============================  ===========  =================================
expected unset, or *d* = 0    0 new        sequence + 1
1 <= *d* <= 2047              1 gap        sequence + 1
2048 <= *d* <= 4095           2 replay     unchanged
============================  ===========  =================================

A flit whose CRC fails has ``flit_kind`` 3 and leaves ``expected``
unchanged. Every flit is delivered on ``flit_valid``, whatever its kind.

5.6 Latency
-----------

From the core edge that loads a flit's last beat into the elastic-buffer
read register, the flit appears at the partition outputs four core edges
later: destripe register, CRC stage 1, CRC stage 2 with the sequence check,
and the flit output register. ``flit_age`` counts from the edge that read
the flit's first beat.

6. Width change
===============

6.1 Message
-----------

A width-change message is three consecutive control words sent in the same
block positions on every lane of the active map.

======  ========  ==========================================================
Word    Bits      Field
======  ========  ==========================================================
0       [31:24]   8'hE1
0       [23:22]   new width: 0 x8, 1 x4, 2 x2 (3 is invalid)
0       [21:18]   lead: the number of whole flits after the message that still use the old map (0 to 15)
0       [17:12]   zero
0       [11:0]    sequence number of the first flit under the new map
1       [31:24]   8'hE2
1       [23:0]    new map, logical slot *s* on physical lane bits [3s+2:3s]
2       [31:24]   8'hE3
2       [23:8]    zero
2       [7:0]     CRC-8 of word 0 bits [23:0] and word 1 bits [23:0]
======  ========  ==========================================================

At x4 and x2 the slots *W* to 7 are not used, and MAP shows them as
received.

The CRC-8 uses polynomial 07 (x^8 + x^2 + x + 1), initial value 00, no
reflection and no final inversion, over the 48 bits from word 0 bit 23 down
to word 0 bit 0 and then word 1 bit 23 down to word 1 bit 0.

6.2 Acceptance
--------------

A copy is one lane's three words. A copy is good when its three headers are
10, its types are E1, E2 and E3 in order, its zero fields are zero and its
CRC-8 passes. The copies considered are those of the lanes of the active
map that are in the read set. A lane that leaves the read set during a
message is no longer considered. The tracker accepts the message when at
least one copy is good and every good copy has the same width, lead,
sequence number and map. The new map must name distinct lanes in slots 0
to *W* - 1 and the width must not be 3. Each considered lane whose copy is
not good, or differs from the accepted one, gets an ``evt_suspect`` pulse.

A message that is not accepted raises ``evt_protocol`` and changes nothing.
A message that arrives while an accepted change is still pending also
raises ``evt_protocol`` and changes nothing. Words E2 or E3 that do not
follow E1 and E2 are protocol errors too. The order is taken over the
considered lanes as a whole. A beat in which a considered lane carries the
word that an open message expects continues that message. Otherwise a beat
in which any considered lane carries E1 starts a message. A lane that
carries another word in that beat only has a bad copy.

6.3 Switching
-------------

After an accepted message the tracker counts ``lead`` complete flits of the
map that the message was sent under. Its lanes, the carriers, are at
first the lanes of the read set that carry a message type (E1, E2 or E3
with header 10) in any of the message's three beats. Lanes outside the
link's map carry idles there. The first lead beat is the first beat after
word 2 in which fewer than half of the carriers read with it carry a
control header. In that beat the lanes of the read set that carry a data
header join the carriers, so a copy whose three words all arrived
mistyped keeps its lane. A header hit (00 or 11) therefore removes no
carrier, never delays the first lead beat, and starts the count early
only when it hits more than half of the carriers in a control beat. A
beat is counted when fewer than half of the carriers carry a control
header, and a flit is 16 / *W* counted beats. *W* is the active width when
the carriers are exactly the considered lanes (section 6.2). Otherwise the
port's map differs from the link's, as after a core reset or a cancelled
change, or a considered lane failed or lost both its message types and its
data header, and *W* is the number of carriers rounded up to 2, 4 or 8, so
that one lane missing does not shorten the flit. Counting starts with the
first lead beat, so a flit that is partly assembled when the message ends
is not counted. The new map
applies from the boundary where the last of these flits ends, or right
after word 2 of the message when ``lead`` is 0 (``evt_width_change``). From
that boundary the change is no longer pending, and every later beat,
control beats included, is read under the new map. A flit partly assembled
when a map applies is discarded, and the first data beat under the new map
starts a flit. The tracker does not read sequence numbers to find the
switch point, so a failed lane that corrupts word 0 does not delay the
change. When the first flit under the new map passes its CRC and its
sequence number differs from the message's, ``evt_switch_mismatch`` is
raised. A realignment before that flit ends drops the check. A map may name
a failed lane, whose slots then read zero.

A ``cfg_realign`` request (register REALIGN) takes effect one core cycle
after its pulse. One that arrives while a message is being received or a
change is pending is held until the message is rejected or the new map has
applied, and the port then realigns. The map therefore moves at the named
boundary.

A realignment caused by an overrun of a lane of the active map cancels a
pending change and keeps the old map, because words were lost and the lead
can no longer be counted. Setting ``cfg_enable`` to 0 also cancels a
pending change and keeps the old map. If the link switched meanwhile, the
port destripes under the old map and the map is corrected only by the next
accepted message. Until then every flit fails its CRC, or, under a map
wider than the link's, no flit ends. Markers carry no map, so this case
cannot be recovered sooner.

7. Top operation
================

7.1 Replay shadow
-----------------

Each port has a shadow of 128 slots. Slot *s* holds a flit whose sequence
number is congruent to *s* mod 128, in the four 256x64 SRAMs of the port
(address {*s*, half}, half 0 holds words 0 to 7). Each slot has a valid
bit, cleared by core reset. The top keeps ``head``, the sequence number of
the newest stored new flit, unset after reset. A flit is *in the window*
when (``head`` - sequence) mod 4096 is below 128.

=========================  ====================================================================
Flit                       Action
=========================  ====================================================================
kind new                   written to its slot, slot valid, ``head`` = sequence
kind gap                   slots of the skipped numbers made invalid (all slots when 128 or more
                           were skipped), then written as new; a gap record
kind replay, in window,    both halves read and compared; match or mismatch record (mismatch
slot valid                 gives the 16-bit mask of differing words). A stored sequence field
                           that differs gives an outside record instead
kind replay, in window,    written to its slot, slot valid, a stored record
slot not valid
kind replay, outside       an outside record, no SRAM access
kind CRC error             a CRC record, no SRAM access
=========================  ====================================================================

A port takes two SRAM cycles per flit and delivers at most one flit every
two cycles, so the shadow never stalls. The register port cannot reach the
SRAMs.

7.2 Trace records
-----------------

Records are made for events, not for every new flit. The timestamp is a
48-bit count of core cycles from the end of core reset. A flit record is
stamped with the cycle of the read of the flit's first beat (the
``flit_valid`` cycle minus ``flit_age``). A lane record is stamped with the
cycle of its event pulses.

==========  ======================================================
Bits        Field
==========  ======================================================
[127:126]   port
[125:120]   code
[119:72]    timestamp
[71:60]     sequence number (flit records), zero otherwise
[59:0]      detail
==========  ======================================================

The codes and their detail fields are given below. Detail bits above the
listed fields are zero.

======  =================  =============================================================
Code    Record             Detail
======  =================  =============================================================
01      replay match       [1:0] flit width
02      replay mismatch    [15:0] mask of differing words, [17:16] flit width
03      replay outside     [11:0] head, [12] head set
04      replay stored      [1:0] flit width
05      gap                [11:0] number of skipped sequence numbers
06      CRC error          [31:0] received word 15, [33:32] flit width
10      lane event         [7:0] lock lost, [15:8] failed, [23:16] overrun, [31:24] suspect,
                           [32] skew, [33] realign, [34] aligned, [35] width change,
                           [36] protocol, [37] switch mismatch, [39:38] active width
3F      loss               [15:0] number of records lost, saturating
======  =================  =============================================================

While the match filter is set, a replay match makes no record (section
7.4). Lane-event pulses of one port that arrive in one cycle give one
record. Pulses that arrive while the port's record path is busy are merged
(ORed) into the next lane record, which takes the stamp of the first of
them.

7.3 Trace merge
---------------

Each port has a record FIFO of four entries. The merge takes the ports in
round-robin order onto ``trace_data``. A record is transferred in a cycle
where ``trace_valid`` and ``trace_ready`` are both high. ``trace_data`` is
held while ``trace_valid`` is high and ``trace_ready`` low. When a port's
FIFO is full, a new flit record of that port is dropped and counted. A lane
record is never dropped. While the FIFO is full it waits and merges further
pulses. The count goes into the FIFO as a loss record in a cycle where at
least two entries are free and no flit record enters, so a loss record
never takes the entry of a record that would otherwise be kept. A loss
record counts the records of its port dropped since its previous loss
record, and kept records made after the first of those drops can leave
ahead of it. While a port makes records faster than the output takes them,
its loss record waits until the load falls. Records of one port leave in
the order they were made. Records of different ports that are ready in the
same cycle leave in round-robin order, starting after the port served last.

7.4 Match filter
----------------

The match filter is bit 9 of CONTROL (section 8.2), added in release 1.3.
While it is 1, a replayed flit that matches its stored copy makes no
replay match record (code 01), and REPLAYS still counts the flit. Every
other record is made as before: replay mismatch, outside and stored, gap,
CRC error, lane event and loss.

The filter is meant for replays on several ports at once. At x8 a port
delivers a flit every 2.13 core cycles (240 Gb/s in 512-bit flits), and
every replayed flit whose slot is valid makes a match or mismatch record.
The trace output moves at most one record a cycle. The record rate of
replays at x8 is listed below against it.

=================  =================  ==========================================
Ports replaying    Records a cycle    Trace output
=================  =================  ==========================================
1                  0.47               carries them
2                  0.94               carries them
3                  1.41               record FIFOs fill and records are dropped
4                  1.875              record FIFOs fill and records are dropped
=================  =================  ==========================================

Dropped records are counted in LOST and reported by loss records (section
7.3). The filter removes match records only. Mismatch records can still be
lost when three or more ports replay mismatching flits at x8, and
MISMATCHES and LOST still count them. A match record that the filter
removes is never made, so it is not counted in LOST either.

The filter is applied on core_clk where the flit record is made, in core
cycle F + 4 for a flit whose ``flit_valid`` cycle at the partition is F. A
CONTROL write reaches it at a fixed core cycle. The core side takes a
register request in core cycle S, the first core cycle in which it sees
the request through its synchronizer with the handshake idle (section
8.1). A CONTROL write then proceeds as listed below.

=========  ====================================================================
Cycle      Core side of a CONTROL write
=========  ====================================================================
S          request taken, access register loaded at the end of the cycle
S + 1      access decoded
S + 2      write pulse, CONTROL loaded at the end of the cycle
S + 3      new CONTROL value holds (port enable, trace enable, match filter)
S + 4      new port enable at the partitions' ``cfg_enable`` inputs
S + 5      new port enable acts in the partitions, which register it
=========  ====================================================================

A flit record made in cycle S + 3 or later, that is for a flit with
F >= S - 1, sees the new trace enable and match filter. A record made in
S + 2 or earlier is unchanged, whether it waits in its FIFO or has left.
A match record that was filtered is not made later when the filter is
cleared. The new value holds well before the ``reg_ack`` of the write.

8. Register port
================

8.1 Protocol
------------

A request is a one-cycle pulse on ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` valid in that cycle. The block answers with
a one-cycle pulse on ``reg_ack``, with ``reg_rdata`` valid in that cycle
for a read (zero for a write). The requester must not send a new request
before the acknowledge of the last one, but may send it in the cycle of the
acknowledge. A request sent earlier is ignored.
Every access is carried out in the core domain through a handshake, so the
acknowledge comes about 7 ``reg_clk`` cycles after the request (at most 10,
depending on the phase of the two clocks).
Accesses to unmapped addresses are acknowledged, read zero and write
nothing. Addresses are byte addresses of 32-bit registers, and
``reg_addr[1:0]`` is ignored.

8.2 Registers
-------------

The global registers are listed below.

=======  ==============  ====  ===========  ======================================================
Offset   Name            Type  Reset        Fields
=======  ==============  ====  ===========  ======================================================
0x0000   ID              RO    0x4C4D4F4E   block identifier
0x0004   CONTROL         RW    0x0000010F   [3:0] port enable (cfg_enable), [8] trace enable,
                                            [9] match filter (cfg_match_filter, release 1.3)
0x0008   STALL_LIMIT     RW    0x00000004   [7:0] watchdog limit (cfg_stall_limit)
0x000C   REALIGN         WO    -            [3:0] write 1 to realign port N (section 6.3); reads 0
0x0010   TIME_LO         RO    -            timestamp [31:0]; the read also captures [47:32]
0x0014   TIME_HI         RO    -            timestamp [47:32] as captured by the last TIME_LO read
=======  ==============  ====  ===========  ======================================================

CONTROL bit 9 was added in release 1.3 and resets to 0, so the reset value
of CONTROL is that of release 1.2. In release 1.2 the bit reads 0 and a
write to it has no effect.

Each port *N* has a block of registers at 0x0100 + 0x40 * *N*.

=======  ==============  ====  ===========================================================
Offset   Name            Type  Fields
=======  ==============  ====  ===========================================================
0x00     STATUS          RO    [0] aligned, [2:1] width, [15:8] locked, [23:16] out of read set
0x04     MAP             RO    [23:0] active map
0x08     SHADOW          RO    [11:0] head, [12] head set
0x10     NEW_FLITS       RC    new and gap flits
0x14     REPLAYS         RC    replayed flits whose CRC passed
0x18     CRC_ERRORS      RC    flits whose CRC failed
0x1C     GAPS            RC    gap flits
0x20     MISMATCHES      RC    replay mismatch records
0x24     OUTSIDE         RC    replay outside records
0x28     LANE_EVENTS     RC    lane event records
0x2C     LOST            RC    records dropped at the trace FIFO
=======  ==============  ====  ===========================================================

Bits outside the listed fields read 0, and writes to them have no effect.
Counters are 32 bits and wrap. RC counters are read normally and cleared by
any write. A write that meets an increment in the same core cycle clears
the counter, and that increment is lost. When trace enable is 0, no records
are made and the counters still count. The match filter then has no effect
on any counter.
