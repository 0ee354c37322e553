.. ==========================================================================
.. closure.rst : shift clocking, hold cells and clock margins
.. ==========================================================================

=========================================================
Closure record: shift clocking, hold cells, clock margins
=========================================================

This record follows the layouts from route-8 and top-14 (signoff-12,
signoff-13, figures-4) through the trials route-9 to route-16 and top-15
to top-19, to the release run (release-1.0), which rebuilt both levels
from a clean checkout with the RTL fixes of the realign and join cases
(review rows M2 and M6). Section 6 follows release 1.0 through the
trials top-21 to top-25 and route-18 to the closing run (release-1.1),
section 7 release 1.1 through route-19 and top-26 to top-28 to the
closing run (release-1.2). Every trial was built by ``make`` into a build
folder of its own, at four threads. The class tables come from
``scripts/repair_classes.tcl``, the clock figures from
``scripts/core_clock.tcl`` (SS, late, extracted wires) and flat timing
from ``scripts/flat_timing.tcl``.

The runs are summarized below. Hold cells are those of the routed level,
with fillers and taps left out; flat shift timing is the worst hold slack
of SS and FF.

========  =========  ===========  ========  ==========  =============  ==========
Run       Level      Cells        Hold      Hold share  Flat shift     core_clk
                                  cells                 hold           skew
========  =========  ===========  ========  ==========  =============  ==========
route-8   lmon_port  31,336       8,079     25.8 %      --             --
route-11  lmon_port  29,658       4,772     16 %        --             --
route-12  lmon_port  28,968       4,082     14 %        --             --
route-14  lmon_port  26,456       2,724     10.3 %      --             --
route-15  lmon_port  26,735       2,769     10.4 %      --             --
release   lmon_port  26,079       2,539     9.7 %       --             --
top-14    lmon       59,021       11,650    19.7 %      -10.4 ps       96.2 ps
top-15    lmon       --           18,990    --          not run        62.9 ps
top-16    lmon       56,393       11,087    19.7 %      met            95.3 ps
top-17    lmon       53,306       8,270     15.5 %      met            91.7 ps
top-18    lmon       51,491       5,849     11.4 %      missed         90.4 ps
top-19    lmon       54,705       9,749     17.8 %      met            80.8 ps
release   lmon       55,243       10,152    18.4 %      -15.0 ps (FF)  85.0 ps
========  =========  ===========  ========  ==========  =============  ==========

top-18 missed setup by 18.4 ps and flat timing in both modes, and is not
kept (section 4). Flat functional timing of top-17 missed the reset bound
by 7.5 ps (section 4). route-16 is the partition of the chain fix and the
routed-stage placement fix (section 4). The top's cell counts include its
20 macros.

1. Shift clocking across the levels
===================================

1.1 Cause
---------

The partition's timing views carried its functional clock pins only, so
``lmon_shift.sdc`` created scan_clk on core_clk and on every lane clock
port as well as on scan_clk. The top's shift repair and its shift sign-off
therefore timed the partitions through their functional clock pins, a
clocking that the chip does not have in shift, and saw nothing of the
partitions' own scan_clk pins. Flat timing (figures-4) saw the real
clocking and missed hold by 10.4 ps at SS on ``scan_in[8]`` into a lane
chain of ``u_port0`` and by 4.6 ps at FF on the removal of
``p0_rx_rst_n_6``. The shift balance of the scan_clk branches was also set
on placement estimates, which read the long branches to the partition pins
40 to 90 ps slower than extraction.

1.2 Fix
-------

* Each partition view session now runs once in each mode
  (``flow/abstract.tcl``), and ``flow/merge_views.py`` joins the functional
  and shift views of a corner into the one Liberty file that the top reads.
  The shift view carries the arcs of every pin against the partition's own
  scan_clk pin, written with scan_en and test_mode at 1. Each session also
  writes the mean clock insertion behind each clock pin.
* ``lmon_shift.sdc`` clocks scan_clk at its own port only. The exception
  that this removes is the scan_clk definition on the functional clock
  ports, whose reason no longer holds.
* The scan_clk branches are balanced to the latest one three times: on
  placement estimates (7_shift), on the global routes (8_shift) and on
  extracted wires after detailed routing, before the repair rounds
  (9_route). The partitions are counted with the insertion that their own
  views give, at FF, because shift timing is a matter of hold.
* The ECO stage (``flow/eco.tcl``) balances once more on the extracted
  routed database and reports what is left.

1.3 Result
----------

Flat shift timing passed at SS and FF on top-16, top-17 and top-19. On
the release layout it passes at SS (+18.7 ps) and misses at FF by
15.0 ps on 34 trace_data outputs, which the top's own shift timing meets
by 20 ps. The comparison of the top's own shift timing with flat timing on
the flat list's twenty worst hold endpoints (``figure-shift-compare``)
gave, on top-19:

========================================  =========  =========  ========
Endpoint (SS)                             Flat (ps)  Top (ps)   Diff
========================================  =========  =========  ========
u_trace.trace_record[86] D                 13.7       31.2       17.5
u_trace.trace_record[99] D                 14.5       32.0       17.5
u_trace.trace_valid D                      16.9       34.4       17.5
u_port1_shadow.result_crc_word[27] SI      26.3       26.3        0.0
16 endpoints inside the partitions        21 to 27   --         --
========================================  =========  =========  ========

At FF the same three trace paths differ by 9.1 ps and the other 17
endpoints are inside the partitions. The partitions' own views agree with
flat timing within 2 ps at every corner (``make check-views``), and the
partitions' pins agree exactly. The three paths start at the trace_ready
port, whose budget counts from the mean scan_clk arrival: the top takes it
over its own registers, flat timing over both levels, whose partitions
sit about 20 ps earlier at SS. The comparison therefore fails its 5 ps
tolerance, with the top the more optimistic, and stays open as
figure-shift-compare. On the release layout the same paths differ by
25.1 ps at FF (trace_data outputs, flat -5.0 ps against +20.1 ps at the
top) and by up to 37.2 ps at SS, while every endpoint on a partition pin
or in the top's own chains agrees within 0.1 ps. Flat timing is the
reference, so flat shift timing at FF stays open as figure-flat-timing.
The fix that remains is a hold margin on the top's shift outputs and
trace inputs in its shift repairs, as the scan inputs have, or port
budgets that count from the mean over both levels. Section 6 traces the
difference to the budgets' reference register and gives the fix and its
result on release 1.1, where flat shift timing passes at SS and FF.

2. Hold and repair cells by cause
=================================

2.1 Classes before
------------------

The partition held 8,018 hold cells in 31,336 cells (route-8), the top
11,650 in 59,021 (top-14). The classes were:

========================================  ==========  ========
Class (cells added in all stages)         lmon_port   lmon
========================================  ==========  ========
Lane inputs against 0 ps at the pin            1,778         0
Scan chain hops                                5,034     1,602
D inputs of scan flip-flops                      365       274
Scan inputs                                       14        31
Shift outputs                                    267        58
Resets, removal                                   23         6
SRAM inputs                                        0     1,862
Crossings between the levels                       0     7,721
Wire and slew repair, band under SRAMs             0     4,052
========================================  ==========  ========

2.2 Causes and fixes
--------------------

* Scan chain hops. The shift repair kept 20 ps in hand on every endpoint,
  because the scan inputs' paths to the lane chains had read 15 ps faster
  on extracted wires than on the global routes (signoff-10). Most hops
  met hold by 5 to 25 ps on estimates and took a cell each. The margin is
  now kept on the scan inputs alone (``scan_input_margin``, by lowering
  their minimum input delay for the repair), and the chains are regrouped
  by clock leaf once the tree is built (``flow/scan_reorder.tcl``), so that
  a hop rarely joins two leaves. 7,119 of 7,653 partition registers moved
  within their chains, which keep their ends and lengths.
* Hops timed twice. The functional stages timed the SI inputs against the
  functional clocks, which the library does through an unconditional check
  beside the SE-conditioned ones. The functional constraints hold scan_en
  at 0 in the flow too, and the functional repair leaves the SI checks to
  the shift stages, where the same hops are timed against scan_clk below
  the same clock muxes. Sign-off still times them in both modes.
* Shift outputs. In shift the partition's core registers sat 23 ps ahead of
  its lane registers at FF, and the outputs that they launch missed hold
  against the mean scan_clk arrival. The core mux's scan input is delayed
  up to the lane branches.
* Crossings between the levels and SRAM inputs. At the top most hold cells
  were padded on paths that met hold by 100 ps once extracted: placement
  estimates read the long clock branches slow, and the shift repair ran
  against a balance of the scan_clk branches that extraction moved. The
  top's estimates now foretell extraction from the kit's rules (the hook
  ``tools/wire_estimates.tcl``), its scan_clk balance counts the gated
  shadow registers, and the branches are balanced on extracted wires
  before the repair rounds. The partitions' core_clk branches are aimed
  45 ps after the top's mean, which is what the estimates still read the
  trunk slow by.
* Lane inputs. The specification gives the lane inputs a minimum delay of
  0 ps at the pin, and the lane registers sit about 180 ps behind the lane
  clock pin at SS, so every lane input bit needs that much delay. This
  class is set by the constraint and the lane tree, and is not reduced.

2.3 Classes after
-----------------

The same classes on the release layouts:

========================================  ==========  ========
Class (cells added in all stages)         lmon_port   lmon
========================================  ==========  ========
Lane inputs against 0 ps at the pin            1,689         0
Scan chain hops                                  205       360
D inputs of scan flip-flops                      276       487
Scan inputs                                       62        86
Shift outputs                                      0        18
Resets, removal                                   33        96
SRAM inputs                                        0     2,649
Crossings between the levels                       0     6,345
Scan clock balance                                 9        68
Wire and slew repair, band under SRAMs             0     3,324
========================================  ==========  ========

Hold cells are 9.7 % of the partition's cells and 18.4 % of the top's,
against the aim of 5 %, which is not met. What limits each large class:

* Lane inputs (1,689 in each partition) are set by the specification's
  0 ps minimum at the lane pins against a lane tree of about 180 ps at SS.
  Only a lane tree with less insertion, or useful skew on the input
  registers, which moves the padding to the next stage, would lower them.
* Crossings between the levels (6,345) are mostly shift-mode hold into the
  D inputs of the top's shadow registers from the partitions' outputs
  (2,774 in the first shift repair, 1,746 in the repair rounds). Sign-off
  times those D inputs in shift through the library's unconditional
  check, and the shadow registers sit behind their clock gates about 35 ps
  after the top's median. Balancing the scan_clk branches on the shadow
  registers instead made the trace registers early and broke flat shift
  timing (top-18).
* SRAM inputs (2,649) carry the SRAM model's 50 ps hold, derated to 55 ps.
  Taking the SRAM clock pins 20 ps early halved them but spread the pins
  over 84 ps and cost the clock margin (top-17).
* The wire and slew repair in the band between the partitions and the
  SRAM row is the partitions' outputs on their way to the shadows and
  SRAMs, over 20 to 30 um each, and was not reduced.

3. Clock margins
================

The table gives the insertion of each class of core_clk sinks at SS, late,
on extracted wires, before (top-14), on top-19 and on the release layout,
in ps.

=====================  ======  ======================  ======================  ======================
Class                  Sinks   top-14 min/median/max   top-19 min/median/max   release min/median/max
=====================  ======  ======================  ======================  ======================
top registers          5,348   428.6 / 453.7 / 471.3   454.2 / 477.2 / 504.8   444.8 / 488.4 / 526.3
gated top registers    2,048   494.1 / 515.5 / 522.0   495.8 / 512.9 / 534.9   485.0 / 504.9 / 529.8
SRAM clock pins        16      452.4 / 457.1 / 481.6   477.0 / 481.9 / 514.3   465.9 / 496.2 / 517.0
u_port0 registers      3,192   431.5 / 436.2 / 447.5   478.4 / 483.2 / 494.6   465.3 / 473.9 / 481.1
u_port1 registers      3,192   431.8 / 436.5 / 447.8   481.8 / 486.6 / 498.0   468.3 / 476.9 / 484.0
u_port2 registers      3,192   426.2 / 430.9 / 442.2   475.0 / 479.8 / 491.2   476.8 / 485.4 / 492.6
u_port3 registers      3,192   425.8 / 430.5 / 441.8   474.7 / 479.5 / 490.9   476.5 / 485.1 / 492.2
skew across all        20,180  96.2                    80.8                    85.0
=====================  ======  ======================  ======================  ======================

On the release layout the skew keeps exactly 15.0 ps of the 100 ps limit
in hand, set by the top's own tree (444.8 to 529.8 ps), and the insertion
of 529.8 ps keeps 70.2 ps of the 600 ps limit. On top-19 the skew kept
19.2 ps. The partitions had 3,187 core_clk sinks each before the RTL fixes
of the release and 3,192 after.

Two changes made the margin. The clock gates hang one buffer below the
core mux instead of two, which brought the gated registers from 62 ps
after the top's median to 36 ps (top-19) and 17 ps (release). The
partitions' branches are aimed at the top's mean with the 45 ps by which
the estimates read the trunk slow, which brought the partitions from 23 ps
before the median to 2 to 9 ps after it (top-19) and 3 to 15 ps before it
(release).

4. Trials not kept
==================

========================================  =========  =============================================
Trial                                     Run        Result
========================================  =========  =============================================
A shift hold margin of 5 ps on every      route-11   1,835 hold cells in the first shift repair,
endpoint                                             against 1,177 with none (route-12). Only the
                                                     scan inputs keep a margin.
SE-conditioned checks only, by turning    route-9    The router kept the arcs, but the sign-off
off the library's unconditional arcs                 timer drops every unconditional arc of a cell
                                                     that has conditional ones (AO21 lost all its
                                                     arcs in a three-gate case), so the setting
                                                     would hide paths at sign-off. Not kept.
Estimates from the extraction rules at    route-10   4,441 hold cells against 4,772 on the
the partition                                        platform's values (route-11). Not taken up,
                                                     for lack of a clean run to judge it on.
Clock gates one buffer below the mux      top-15     Skew 62.9 ps, but the top's tree moved and
with the old views and balance                       hold cells rose to 18,990. Kept with the
                                                     other fixes.
SRAM clock pins 20 ps ahead of the mean   top-17     SRAM pins spread 432 to 516 ps and set the
                                                     skew at 91.7 ps. Not kept.
Balance after the repair rounds           top-17     2,118 hold cells padded for a skew that the
                                                     balance then removed. Moved ahead of them.
scan_clk balance measured on the gated    top-18     Trace registers left early, flat shift hold
shadow registers as well                             missed, setup -18.4 ps. Not kept.
Reset bound of 400 ps to the partition    top-18     The top's reset path to u_port0 missed it by
pins                                                 47 ps. 500 ps at each level instead.
Chains regrouped with a new last          route-15   The repeaters in front of a scan output moved
register                                             to the new last register, and one also drove
                                                     flit_data[314]: the sign-off equivalence check
                                                     failed. The last register now stays last.
Routed-stage balance with a full          route-16   The legalizer moved routed cells and left 353
legalization                                         opens and shorts. Only new cells move now, and
                                                     their nets are routed incrementally.
========================================  =========  =============================================

5. ECO stage
============

``flow/eco.tcl`` is the last layout stage of each level (10_eco). It
extracts the routed database, times both modes at SS and FF, balances the
scan_clk branches once more and runs the router's repair rounds only when
something misses. On route-15 and top-19 it found nothing to fix::

    step     mode   setup_ps  failing  hold_ps  failing   slew    cap
    before   func       38.7        0     12.4        0      0      0
    before   shift    4683.2        0      9.9        0      0      0
    eco: 0 delay cells on the scan_clk branches
    eco: nothing to fix

The lines above are the top's (top-19). On top-17 it placed six delay
cells on the scan_clk branches and routed them with the repair rounds,
with 0 misses after.

6. Shift port budgets, the partitions' shift aim and the clock gates
====================================================================

This section follows release 1.0 (top-20) through the trials top-21 to
top-25 to the closing run (release-1.1). top-21 to top-23 were built on
the release partition (route-17) from its 7_cts or 7_shift database;
route-18 is the partition of the overrun fix (commit 5b6a1e2, review row
M8), and top-24 and top-25 were built on it.

6.1 Cause of the flat shift miss
--------------------------------

On the release layouts the worst trace output, ``trace_data[79]``, was
timed in the top's own session (the partitions by their FF view) and in
flat timing, at FF in shift:

==========================================  ==================  ==================
Item (ps)                                   Top                 Flat
==========================================  ==================  ==================
Data arrival                                436.5               436.5
Reference register (nearest the mean)       u_port2_shadow      a lane register
                                            .flit_hold[103]     of u_port1
Its scan_clk arrival                        455.2               445.1
Clock reconvergence pessimism credited      38.9                3.7
Required time                               426.3               451.5
Slack                                       +10.1               -15.0
==========================================  ==================  ==================

Both sessions read the same constraints, whose shift port budgets count
from the register nearest the mean scan_clk arrival (the sign-off
command's ``at_mean_arrival``). The top finds it among its own 7,476
registers, whose mean is 425.8 ps, on the core mux's branch that the trace
registers share, so the shared clock path earns the trace outputs 38.9 ps
of reconvergence pessimism. Flat timing finds it among all 37,588
registers (mean 415.7 ps), inside a partition, where the trace registers
share only the first buffers of the trunk. The flow's sessions, which
load SS and FF together, took ``u_port0_stamp.flit_record[78]`` and
credited 46.0 ps. The data paths agree to the picosecond. The mean
scan_clk arrival of each group of registers at FF, flat, on the release
layouts, against core_clk in function:

====================  ========  ===============  ===============
Group                 Sinks     shift, scan_clk  func, core_clk
====================  ========  ===============  ===============
u_trace               1,897     408.8            253.7
u_port0 to u_port3    7,528     411.2 to 416.4   270.1 to 276.4
                      (3,192)
u_port0_shadow to     819       421.8 to 452.3   266.7 to 297.2
u_port3_shadow
u_counters            1,024     434.4            279.3
====================  ========  ===============  ===============

In function the partitions' registers sit about 20 ps after the trace
registers; in shift the balance aimed them level with them, so the
shadow registers, which sit behind their clock gates, were further
behind the partitions' outputs that they capture in shift than in
function.

6.2 Fixes
---------

* The top's shift repairs (7_shift, 8_shift, the repair rounds on
  extracted wires and the ECO stage) lower the minimum output delay of
  the trace outputs by 50 ps and of the register port's outputs by 15 ps
  (``shift_output_margins`` in ``flow/lmon.tcl``), so that their hold
  holds against the reference that flat timing takes. The figures are the
  differences measured on top-22, 42.6 ps and 6.1 ps, with a few ps in
  hand. The hand-off constraints and the sign-off runs are unchanged, and
  so is the top's Liberty view: its FF shift view, written again from the
  release 1.1 layout without the margins, was the same file.
* The partitions are aimed 20 ps after the trace registers in shift
  (``shift_partition_lag``), as in function.
* ``scripts/shift_compare.tcl`` passes over endpoints whose paths never
  leave a partition and keeps the twenty worst that the top times: on
  top-22 at SS all twenty of the old list lay inside the partitions and
  the check could not run. It prints the data arrival and required time
  of each endpoint that is the same at both levels beside the slack.
* With the partition of the overrun fix, core_clk skew across the
  hierarchy reached 103.3 ps (top-24): the gated shadow registers came at
  507.4 to 538.3 ps, 55 ps after the median of the top's registers,
  behind ICGx1 gates (RVT) of about 103 ps at SS. The same branch was
  timed with each gate in its place: ICGx2, ICGx3, ICGx4, ICGx5 and ICGx8DC
  in LVT gave 513.5, 516.5, 519.8, 524.0 and 515.7 ps at the latest
  register, ICGx2, ICGx3 and ICGx2p67DC in SLVT 502.3, 505.0 and
  505.3 ps, against 538.3 ps. The gates on the core tree now take ICGx2
  in SLVT once the tree is built (``clock_gate_cell``).

6.3 Trials
----------

Flat timing and clock figures come from the project's scripts on each
layout; hold cells from ``scripts/repair_classes.tcl``.

=========  =========  ==============================  ===============  =========  ======  ===============
Run        Partition  Settings                        Flat shift hold  Flat func  Skew    Hold cells
                                                      SS / FF (ps)     hold FF    (ps)    (share)
=========  =========  ==============================  ===============  =========  ======  ===============
top-20     route-17   release 1.0                     +18.7 / -15.0    +1.7       85.0    10,152 (18.4 %)
top-21     route-17   trace outputs 40 ps             +7.2 / +5.9      +6.7       84.5    10,396 (18.8 %)
top-22     route-17   trace outputs 50 ps, lag 20 ps  +23.8 / +3.1     +6.7       76.8    7,169 (13.8 %)
top-23     route-17   trace outputs 60 ps, lag 35 ps  +23.8 / -8.8     +6.7       83.0    8,789 (16.3 %)
top-24     route-18   trace 50, register port 15,     +25.5 / +5.8     +5.8       103.3   7,696 (14.5 %)
                      lag 20 ps
top-25     route-18   as top-24, ICGx2 SLVT gates     +14.4 / +5.8     +5.8       70.6    7,695 (14.3 %)
=========  =========  ==============================  ===============  =========  ======  ===============

The closing run (release-1.1) rebuilt route-18 and top-25 from a clean
checkout with the same netlists, and the whole sign-off gave SIGNOFF PASS
at both levels (signoff-16, signoff-17; ``runs/release_1_1.rst``).

top-23 missed flat shift hold on ``reg_ack`` and ``reg_rdata``, which had
no margin: the later partitions moved the flat reference later. Its
partition-pin hold cells fell in the first shift repair (817 against
2,080 on top-22) and rose in the functional repair on the global routes
(2,259 against 717), so the lag was kept at 20 ps. On top-25 the shift
comparison met its 5 ps at FF on twenty endpoints and missed at SS on 13
of them, all ``u_trace.trace_record`` D inputs behind the ``trace_ready``
input, whose data arrival differs by 6.9 ps between the two sessions
while the required time agrees: the input budget counts from the
reference register too. Every other endpoint agreed within 0.1 ps.

6.4 Classes on release 1.1
--------------------------

The classes of section 2 on the release 1.1 layouts (route-18, top-25),
against release 1.0 (cells added in all stages):

========================================  =================  =================
Class                                     lmon_port          lmon
                                          1.0 / 1.1          1.0 / 1.1
========================================  =================  =================
Lane inputs against 0 ps at the pin       1,689 / 1,702      0 / 0
Scan chain hops                           205 / 211          360 / 386
D inputs of scan flip-flops               276 / 334          487 / 417
Scan inputs                               62 / 32            86 / 71
Shift outputs                             0 / 1              18 / 359
Resets, removal                           33 / 19            96 / 104
SRAM inputs                               0 / 0              2,649 / 1,266
Crossings between the levels              0 / 0              6,345 / 5,003
Scan clock balance                        9 / 9              68 / 71
Wire and slew repair, band under SRAMs    0 / 0              3,324 / 3,180
Hold cells of the routed level (share)    2,539 / 2,722      10,152 / 7,695
                                          (9.7 / 10.4 %)     (18.4 / 14.3 %)
========================================  =================  =================

The top's hold cells fell by a quarter. Crossings fell by 1,342 with the
partitions 20 ps late in shift. The SRAM inputs fell by 1,383: the SRAM
clock pins are taken at the mean of the top's registers, which came
earlier with the new tree, and sat at 464.8 ps at the median against
496.2 ps on release 1.0 (SS, late). The shift outputs rose by 341 for the
margins of section 6.2.
Of the 5,003 crossing cells, 4,631 stand on the partitions' flit_data
outputs into the D inputs of the shadow registers (``u_port*/flit_data[*]
-> SDFH/D``), 1,569 placed in the first shift repair and 2,881 in the
second: in shift those D inputs are deselected by SE, but the library's
unconditional check times them and sign-off reads it (review row L8), and
the partitions' registers sit 20 ps after the trace registers there.
The partition moved little with the overrun fix. The aim of 5 % is not
met at either level: lane inputs (1,702, set by the specification's 0 ps
minimum at the lane pins) hold 6.5 % of the partition's cells on their
own, and the shift D checks of the flit_data crossings 8.6 % of the top's.

6.5 Clock margins on release 1.1
--------------------------------

Insertion of each class of core_clk sinks at SS, late, on extracted wires
(``scripts/core_clock.tcl``, ps):

=====================  ======  ======================  ======================
Class                  Sinks   top-24 min/median/max   release 1.1 (top-25)
                                                       min/median/max
=====================  ======  ======================  ======================
top registers          5,348   435.0 / 468.3 / 492.2   431.4 / 464.3 / 489.9
gated top registers    2,048   507.4 / 522.9 / 538.3   463.0 / 472.7 / 501.9
SRAM clock pins        16      451.1 / 468.9 / 486.3   449.8 / 464.8 / 483.5
u_port0 registers      3,192   476.6 / 485.6 / 496.6   473.9 / 482.9 / 493.8
u_port1 registers      3,192   476.6 / 485.6 / 496.5   474.2 / 483.2 / 494.1
u_port2 registers      3,192   475.2 / 484.2 / 495.1   473.5 / 482.5 / 493.4
u_port3 registers      3,192   474.8 / 483.8 / 494.7   473.0 / 482.0 / 493.0
=====================  ======  ======================  ======================

Skew across the hierarchy is 70.6 ps against the limit of 100 ps (29.4 ps
in hand) and insertion 501.9 ps against 600 ps (98.1 ps in hand). The
earliest sink is a trace FIFO register at 431.4 ps; the latest are the
partitions' and the gated shadow registers, within 8 ps of each other.

7. Clock-path slew and the shadow clock gates' wires
====================================================

This section follows release 1.1 (route-18, top-25) through the trials
route-19 and top-26 to top-28 to the closing run (release-1.2). route-19
is the partition built with the constraints of section 7.2 (the netlist
is unchanged); top-26 to top-28 were built on it.

7.1 Finding
-----------

The constraints set no clock-path slew limit, so the project's
clock-slew figure had skipped on every release (the requirements ask for
it where the SDC sets one), and sign-off's own clock check reads the
registers' clock pins at TT only (47.1 ps on release 1.1). With a limit of
100 ps, a tenth of the core clock's period, the figure was run on the
release 1.1 layouts at SS in function:

==============================================  =============  ==========
Figure on release 1.1, SS, function             Pins read      Worst
==============================================  =============  ==========
clock pins of cells only (is_clock)             38,112         218.1 ps
every pin that carries a clock                  43,834         218.1 ps
pins above 100 ps, every pin read               195            --
==============================================  =============  ==========

The 195 pins are the core tree's root net below the core mux and the
buffers of its subtree (``clkbuf_0`` output at 105.6 ps, the inputs of
the eight buffers on its net up to 214.2 ps, 161 BUFx4 inputs below
them) and the four shadow clock gates' CLK pins (169.1 to 218.1 ps). The
gates hang on that one net (``gate_depth`` 1), whose driver sits at the
die's centre: 11 loads and 468 um of wire, the gates 99 to 225 um from the
driver, attached after the tree builder had sized the net. The figure's
first form, which took a pin as part of the tree by its ``is_clock``
property, read the cells' clock pins alone and would have missed the
buffers; it now reads every pin at which the timer finds a clock (commit
b06a55d).

7.2 Fixes
---------

* The constraints set ``set_max_transition -clock_path 100`` on every
  clock (``lmon_common.sdc``, both levels and both modes), so sign-off
  judges every clock pin against it and the clock-slew figure runs at SS,
  TT and FF in both modes.
* Each layout stage depends on its level's constraints (``flow.mk``); a
  change of the SDC had rebuilt nothing before. The limit changed the
  timing-driven placement of both levels (the placer's repair read
  it), so route-19 and top-26 differ from route-18 and top-25 from global
  placement on.
* The wire from the tree net to each shadow clock gate is cut by BUFx12f
  repeaters into pieces of 80 um at most (``gate_wire_reach``,
  ``gate_repeater``): one for the gates of ports 1 and 2, two for those of
  ports 0 and 3. In LVT (top-26) the farthest gate's registers came
  12 ps later than with SLVT repeaters (top-27).
* With the gates' registers earlier, the partitions' core_clk branches
  are aimed one delay stage (18 ps) later (``branch_wire_lead`` 63 ps) and
  their scan_clk 35 ps after the trace registers (``shift_partition_lag``),
  so that the partitions' outputs reach the shadow registers later than
  their clock (top-28).

The core_clk arrivals in function at SS, late, on extracted wires, at the
four gates (ps; the repeater inputs as arrival / slew):

======  =====================  ==================================  ======================
Port    release 1.1: gate CLK  top-28: repeater inputs             top-28: gate CLK
        arrival / slew                                             arrival / slew
======  =====================  ==================================  ======================
root    272.5 (clkbuf_0 out)   262.4 (clkbuf_0 out, slew 59.9)     --
0       341.6 / 218.1          282.0 / 80.9, 316.8 / 33.6          345.4 / 28.5
1       323.4 / 178.2          279.3 / 76.1                        312.5 / 30.4
2       319.0 / 169.1          276.7 / 71.8                        306.0 / 22.4
3       328.3 / 188.7          277.0 / 72.3, 306.8 / 23.4          331.1 / 21.6
======  =====================  ==================================  ======================

7.3 Trials
----------

=========  ==============================  =========  ===========  ======  ===============  ===============
Run        Settings                        Setup /    Worst clock  Skew    Flat shift hold  Hold cells
                                           hold ECO   slew, SS     (ps)    SS / FF (ps)     (share)
                                           (ps)       (ps)
=========  ==============================  =========  ===========  ======  ===============  ===============
route-19   partition, clock-path limit     +21.9 /    --           --      --               2,525 (9.6 %)
                                           +10.7
top-26     LVT repeaters                   +68.3 /    70.1 (clock  89.1    +23.9 / +5.1     5,429 (10.8 %)
                                           +13.9      pins only)
top-27     SLVT repeaters                  +37.6 /    69.5 (clock  72.9    +23.9 / +5.1     7,040 (13.4 %)
                                           +12.6      pins only)
top-28     as top-27, branches 18 ps       +51.6 /    84.8 func,   75.9    +21.4 / +5.1     5,711 (11.2 %)
           later, shift lag 35 ps          +12.9      91.6 shift
=========  ==============================  =========  ===========  ======  ===============  ===============

Every trial met flat timing in both modes at SS and FF and passed every
figure script. top-26 left 10.9 ps of skew in hand, under the 15 ps that
the closure asks for; top-27 met it. On top-27 the partitions' outputs
into the shadow registers' D inputs took 4,773 hold cells (3,194 on
top-26); aimed later in both modes (top-28) they took 3,604, at 3 ps more
skew. The flat hold figures at FF (+5.1 ps) are those of a lane domain
inside the partitions. The clock slew of top-26 and top-27 was read by the
figure's first form (clock pins only); top-28 by the corrected one.

7.4 The shift comparison's references
-------------------------------------

The comparison now names the register that each session's port budgets
count from (section 6.1) with its early scan_clk arrival (commit fd2761e):

==========  =====================================================  ====================
Run         Reference registers, early arrival (ps)                Top - flat
==========  =====================================================  ====================
top-25      SS: flat u_port1 lane register 685.4,                  SS +6.9; FF -1.8
(rel. 1.1)  top u_port3_shadow.slot_valid_bits[101] 692.3
top-27      --                                                     SS -21.6; FF -10.0
top-28      --                                                     SS -33.7; FF -18.6
==========  =====================================================  ====================

On release 1.1 the 6.9 ps at SS was the whole of the miss on the 13
``trace_record`` inputs behind ``trace_ready``. On top-27 and top-28 the
twenty worst endpoints at both corners are scan inputs and D inputs inside
the top, which no port budget reaches, and they agree within 0.1 ps, so
the comparison passes there. The references themselves now differ more:
with the partitions later, the mean of all registers (four fifths of them
in the partitions) is later than the top's, so the top's own shift timing
of a port path counts from a register 18.6 to 33.7 ps earlier than flat
timing does. Its input hold is that much pessimistic against flat timing
and its output hold that much optimistic; flat shift timing, which counts
from the mean of all registers, passes at SS and FF (review row L9).

7.5 Classes on release 1.2
--------------------------

The classes of section 2 on the release 1.2 layouts (route-19, top-28),
against release 1.1 (cells added in all stages):

========================================  =================  =================
Class                                     lmon_port          lmon
                                          1.1 / 1.2          1.1 / 1.2
========================================  =================  =================
Lane inputs against 0 ps at the pin       1,702 / 1,727      0 / 0
Scan chain hops                           211 / 228          386 / 313
D inputs of scan flip-flops               334 / 257          417 / 179
Scan inputs                               32 / 41            71 / 81
Shift outputs                             1 / 0              359 / 359
Resets, removal                           19 / 25            104 / 76
SRAM inputs                               0 / 0              1,266 / 1,029
Crossings between the levels              0 / 0              5,003 / 3,604
Scan clock balance                        9 / 6              71 / 55
Wire and slew repair, band under SRAMs    0 / 0              3,180 / 2,782
Hold cells of the routed level (share)    2,722 / 2,525      7,695 / 5,711
                                          (10.4 / 9.6 %)     (14.3 / 11.2 %)
========================================  =================  =================

Of the 3,604 crossing cells, 3,601 stand on the partitions' flit_data
outputs into the shadow registers' D inputs (``u_port*/flit_data[*] ->
SDFH/D``): 938 in the first shift repair, 599 in the functional repair on
the global routes, 742 in the second shift repair and 1,322 in the repair
rounds on extracted wires. Another 980 of the SRAM-input cells sit on
flit_data on its way to the SRAMs' write data. What limits the class:

* The launching registers (the partitions') and the capturing ones (the
  gated shadow registers) share only the core_clk trunk up to the branch
  buffers; below it each side has its own 200 ps or so of tree (the root
  net below the core mux is at 262.4 ps at SS, the registers at 440 to
  490 ps). With 5 % OCV each way on those branches, a hold check between
  them carries about 20 ps of pessimism, which a path of one wire and no
  logic does not cover unless the launch comes that much later. This is
  an estimate from those figures, not a per-path report.
* In shift the library's D check of the scan flip-flop is unconditional,
  so the same paths are timed with scan_en at 1 (review row L8). Those
  checks are also the only timing of the capture cycle under scan_clk
  (scan_en at 0), which has no mode of its own, so the cells are kept.
* Aiming the partitions later lowers the class (4,773 on top-27, 3,604 on
  top-28) but moves the latest core_clk sinks later: on top-28 the latest
  is a gated shadow register at 489.4 ps and the partitions' registers
  reach 484.1 ps, against the earliest top register at 413.6 ps, so
  another stage of 18 ps would leave under 15 ps of skew in hand.

The lane inputs (1,727, the specification's 0 ps minimum at the lane
pins) hold 6.6 % of the partition's cells on their own. Neither level
meets the aim of 5 %.

7.6 Clock margins on release 1.2
--------------------------------

Insertion of each class of core_clk sinks at SS, late, on extracted wires
(``scripts/core_clock.tcl``, ps):

=====================  ======  ======================  ======================
Class                  Sinks   release 1.1 (top-25)    release 1.2 (top-28)
                               min/median/max          min/median/max
=====================  ======  ======================  ======================
top registers          5,348   431.4 / 464.3 / 489.9   413.6 / 442.1 / 456.4
gated top registers    2,048   463.0 / 472.7 / 501.9   439.5 / 459.6 / 489.4
SRAM clock pins        16      449.8 / 464.8 / 483.5   427.4 / 449.2 / 461.2
u_port0 registers      3,192   473.9 / 482.9 / 493.8   458.4 / 466.3 / 484.1
u_port1 registers      3,192   474.2 / 483.2 / 494.1   458.2 / 466.0 / 483.8
u_port2 registers      3,192   473.5 / 482.5 / 493.4   456.2 / 464.1 / 481.9
u_port3 registers      3,192   473.0 / 482.0 / 493.0   456.0 / 463.9 / 481.7
=====================  ======  ======================  ======================

Skew across the hierarchy is 75.9 ps against the limit of 100 ps (24.1 ps
in hand) and insertion 489.4 ps against 600 ps (110.6 ps in hand). The
earliest sink is a trace FIFO register at 413.6 ps, the latest a shadow
register of port 0 behind its gate's two repeaters. The whole tree came
about 20 ps earlier than on release 1.1, with the root net relieved of the
gates' wires.
