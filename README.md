# Broomcorn-LMON

Broomcorn-LMON is the four-port lane-failover link monitor of a scale-up
interconnect analyzer, in ASAP7 at 1.0 GHz. Each of four hardened port
partitions (`lmon_port`) takes eight deserialized lanes on their own
recovered clocks, aligns them, crosses them into the core clock through
Gray-pointer elastic buffers, deskews and destripes them into 64-byte flits
through a one-cycle lane remap, follows in-band width changes (x8, x4, x2
and around a failed lane) and checks each flit's CRC-32 and sequence number.
The top (`lmon`) keeps a replay shadow of the last 128 flits of each port in
16 SRAMs, compares replayed flits against it, stamps events and merges the
records of all four ports onto one 128-bit trace output, with a
request/acknowledge register port for configuration and counters.

![Routed top level of release 1.9](runs/lmon_routed.png)

## Release 1.9

Release 1.9 is commit 8f4349f (later commits change documents and records
only), recorded in [runs/release_1_9.rst](runs/release_1_9.rst). Its
partition was built and signed off by the run release-1.9-1, `make -j 2 -k
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 4abdc28,
which gave **SIGNOFF PASS** for the partition (signoff-43) and failed the
top on its cell-area goal (top-74, 6,665.9 um2 against 6,550). The
release commit adds a second setup pass to the repair on the global routes
and a bench case, which leave the partition's layout byte for byte as it
was. In the same build, release-1.9-2 laid out the top again from its
global routes (top-75) and ran its sign-off (signoff-45). Every check of
signoff-45 passed but one: the faults check found files of signoff-44,
which the system's out-of-memory killer had stopped in that check beside
CI and development runs, in its copies, and gave SIGNOFF ERROR for each
fault, so the top is **not signed off** (SIGNOFF FAIL). A run of the
faults check alone with its own output folder was started after it and
had not ended when these records were written. The run also made
the project's scripts (figures-17). The hand-off views were not made again for this release. The
checks give at the partition and the top: setup +27.0 and +12.5 ps,
hold +4.3 and +4.9 ps, IR drop 0.84 % and 0.89 % of their shares,
0 DRC markers, the bench 23 of 23 and 49 of 49, coverage 100 % of lines
and 97.5 and 98.0 % of branches, mutants 27 of 30 (17 of 20 in control
logic) and 28 of 30 (19 of 20) at the top, and the top's ten match filter faults not judged. Both levels meet the goals of release 1.4:
12.26 mW and 4,649.2 um2 at the partition, 175.92 mW and 6,447.3 um2
at the top.

What release 1.9 changes (interface datasheet, sections 2, 5.2, 5.3 and
6.3):

- A lane within the deskew range that regains lock shortly before the
  read set's marker beat rejoins at the next marker. It met its late copy
  of that marker, held it until it aged out, and kept a backlog that put
  every later marker behind the read set's longest hold, so it never
  rejoined. A marker that reaches a searching lane within DEPTH - 3
  cycles after the read set read its marker beat is now dropped at once
  and does not make the lane recent.
- A width change's lead is counted in flits of the old map when sync
  headers are hit in its first beat. The carriers are the lanes that read
  a message type in the message, joined by the lanes with a data header
  in the first lead beat, which is judged by destripe's majority rule.
- A REALIGN that takes effect in the cycle of the alignment read no
  longer raises a false `evt_skew`: the held markers are dropped with the
  read.
- Each mend has a case that fails on the RTL of release 1.8 and passes
  now: `trailing_lane_rejoin` (reset_lane run), `lead_with_hit_headers`
  (width run) and `realign_at_alignment` (skew run). A fourth case,
  `lead_on_live_half` (width run, commit 1394a71), catches a mutant of
  the new lead logic that survived the partition's sign-off.
- Both levels were laid out again. The partition repairs hold on its
  global routes at the routed repair's margin of 5 ps, which took 350
  hold cells off the flit checker's output registers, and the setup
  repair there makes a second pass at 0 ps when the first leaves an end
  below it, which let the top's power recovery keep its steps.

## Earlier releases

Release 1.8 is commit 2bd68c3 ([runs/release_1_8.rst](runs/release_1_8.rst)):
the mends of a leading lane's rejoin, of the lead's carriers with mistyped
copies and of the search start after `cfg_enable`, in a new layout of both
levels. Its closing run (release-1.8-3) gave SIGNOFF PASS for the
partition (signoff-40) and the top (signoff-41).

Release 1.7 is commit a51f3eb ([runs/release_1_7.rst](runs/release_1_7.rst)):
the mends of the skew check after a realignment and of the lead with
corrupted word-2 copies, and destripe's marker flags taken only with a read,
in a new layout of both levels. Its closing run (release-1.7-1) gave SIGNOFF
PASS for the partition (signoff-38) and the top (signoff-39).

Release 1.6 is commit a3b6859 ([runs/release_1_6.rst](runs/release_1_6.rst)):
the function of release 1.5 with a clock gate in front of each SRAM
([runs/sram_gates.rst](runs/sram_gates.rst)), in a new layout of the top on
the partition of release 1.5. Its closing run (release-1.6-2) gave SIGNOFF
PASS for the partition (signoff-36) and the top (signoff-37). Most of the
gates' power saving lies in the workload run's cycles outside its
measuring window; at a sustained 240 Gb/s they save about 2.7 mW
(implementation plan, section 14.4).

Release 1.5 is commit 7c028e9 ([runs/release_1_5.rst](runs/release_1_5.rst)):
the function of release 1.4 with clock gates on the partition's idle
registers and the mends of thirteen faults of the partition and the trace
merge ([runs/mends.rst](runs/mends.rst)), in a new layout of both levels.
Its closing run (release-1.5-2) gave SIGNOFF PASS for the partition
(signoff-31) and SIGNOFF OPEN for the top (signoff-32), on the power goal
of release 1.4 alone (192.76 mW against 188.2).

Release 1.4 is commit a94c852 ([runs/release_1_4.rst](runs/release_1_4.rst)):
the function of release 1.3, the replay match filter included, in a new
layout of both levels that recovers power and area
([runs/recovery.rst](runs/recovery.rst)). Its closing run (release-1.4-2)
gave SIGNOFF OPEN for the partition (signoff-28) and the top (signoff-29),
with every check passing but the goals of release 1.4: power 13.21 and
195.84 mW against 13.12 and 188.2, and the partition's cell area 4,714.4
against 4,650 um2.

Release 1.4 against release 1.3 (the recovery figures of section 14 of the
implementation plan; power at TT on the sign-off's workload):

| Figure | lmon_port 1.3 | lmon_port 1.4 | Goal | lmon 1.3 | lmon 1.4 | Goal |
|---|---|---|---|---|---|---|
| power_mw | 13.81 | 13.21 | 13.12 | 198.13 | 195.84 | 188.2 |
| cell_area_um2 | 4,776.4 | 4,714.4 | 4,650 | 6,802.7 | 6,384.3 | 6,550 |
| hold cells, share of the level's cells | 2,525 (9.6 %) | 1,451 (5.7 %) | 5 % | 5,711 (11.2 %) | 1,307 (2.9 %) | 5 % |
| SLVT share of cells | 4.0 % | 4.8 % | 35 % | 4.0 % | 0.7 % | 35 % |

Release 1.3 is commit 50f7d4a ([runs/release_1_3.rst](runs/release_1_3.rst)):
the partition, release 1.2's top and the match filter ECO on it, each with
SIGNOFF PASS. It is rebuilt from a checkout of that commit with
`make signoff` (the ECO flow and its configuration are not in later
commits), and `make signoff RELEASE=1.2` there gives release 1.2
(commit b06a55d, [runs/release_1_2.rst](runs/release_1_2.rst)). Neither
was run again for release 1.4, 1.5, 1.6, 1.7 or 1.8.

## Targets and results

The specification's targets are given below against the measured results
of the release runs (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-43 and signoff-45 are
the whole sign-off runs of the partition and the top (signoff-45 with its
faults check not judged), and figures-17 the project's scripts (`make
figures`) on the release layouts. A figure marked (est.) rests on the
SRAM's typical-only model, derated 10 % each way, or on the partition's
timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +27.0 / +4.3 ps | signoff-43 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +12.5 / +4.9 ps (est.) | signoff-45 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +17.8 / +23.0 ps (est.) | figures-17 | yes |
| flat timing, functional hold at FF | 0 ps | +5.1 ps (est.) | figures-17 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +23.0 / +5.1 ps (est.) | figures-17 | yes |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 495.7 ps (est.) | figures-17 | yes |
| core_clk skew across the hierarchy | 100 ps | 92.0 ps (est.) | figures-17 | yes |
| clock-path slew, every clock pin, SS (function / shift) | 100 ps (constraints) | 81.4 / 82.4 ps | figures-17 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 206.0 ps | figures-17 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 18.9 ps | figures-17 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 190.7 ps | figures-17 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 82.3 ps | figures-17 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-17 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 2.1 / 1.2 / 1.8 % | figures-17 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.84 % | signoff-43 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 0.89 % | signoff-45 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 6,918 / 62,285 um2 | signoff-43, signoff-45 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-43, signoff-45 (bench) | yes |
| scan shift through every chain (partition / top) | all | all chains | figures-17 | yes |
| control outputs known after reset | all | all | figures-17 | yes |
| power, partition / top (release 1.4 goals) | 13.12 / 188.2 mW | 12.26 / 175.92 mW | signoff-43, signoff-45 | yes |
| cell area, partition / top (release 1.4 goals) | 4,650 / 6,550 um2 | 4,649.2 / 6,447.3 um2 | signoff-43, signoff-45 | yes |
| hold cells, share of each level's cells | 5 % (project) | 5.2 / 4.2 % | figures-17 | partition no, top yes |
| top's shift hold against flat timing, twenty worst ends at SS / FF | 5 ps (project) | within 5 ps / 10 of 20 ends over | figures-17 | SS yes, FF no |

The clock-path slew limit is the constraints' own (a tenth of the core
clock's period), not a limit of the specification.

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 21,122 cells and holds 24,970 after layout, the top's own
logic 29,961 and 46,265 (figures-17).

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace) with the
  match filter, the partition's clock gates, the mends of releases 1.5,
  1.7, 1.8 and 1.9 and the SRAM clock gates of release 1.6, and the interface
  datasheet, plan, integration datasheet and review table in
  [doc/](doc/), which state the mended behaviour.
- The self-checking testbench and reference model, with a case for each
  mend of release 1.5 ([runs/mends.rst](runs/mends.rst), section 1),
  release 1.7 ([runs/release_1_7.rst](runs/release_1_7.rst), section 1)
  release 1.8 ([runs/release_1_8.rst](runs/release_1_8.rst), section 1)
  and release 1.9 ([runs/release_1_9.rst](runs/release_1_9.rst), section 1),
  each seen to fail on the RTL before its mend, the elastic buffers'
  pointer-distance check (`make check-bench-bad` shows it refusing a
  fault), the message copies' gate-enable assertion and destripe's
  marker-flag assertion in every run, resets from a random start and in
  each cycle of every crossing, and the ten match filter faults in the
  top's sign-off of release 1.8. Mutants: 27 of 30 and 17 of 20 at the
  partition (signoff-43, before the case for its survivor in the lead
  logic) and 28 of 30 and 19 of 20 at the top (signoff-45); CI at 8f4349f
  caught 28 of 30 and 17 of 20 at the partition.
- The layout flow of both levels from synthesis through an ECO stage to
  routed DEF and GDS, with the partition's outline sized from the netlist
  of release 1.5 at the specification's 56 % starting utilization.
- SIGNOFF PASS for the partition of release 1.9 (signoff-43), the goals
  of release 1.4 included. Their figures are in
  [runs/signoff.csv](runs/signoff.csv).
- The project's scripts on the release layouts (figures-17): flat timing
  in both modes at SS and FF, core_clk insertion and skew, clock-path
  slew, lane clocks, Gray buses, latency, SLVT share, scan shift through
  every chain, the four-state check and the power breakdown by cell group
  all pass; the hold-cell share fails at the partition and the top's
  shift hold against flat timing fails at FF. Each refuses its bad input
  (`make figures-bad`).
- Hand-off views of both levels (`make views`), with the partition's
  Liberty held to flat timing of its layout at SS, TT and FF and every
  LEF's pins to the GDS labels (`make check-views`, views-11 on the layouts of release 1.8; not made again for release 1.9), and both
  levels' stitched netlists proved equal to the RTL.
- CI (`make check`) on a clean checkout passed at 4abdc28 in 24 min 27 s
  and at 8f4349f in 39 min 30 s, beside the release runs ([runs/ci_times.rst](runs/ci_times.rst), section 18), and at 2bd68c3 in 39 min 1 s
  and at 4c0bf7f in 44 min 30 s, beside the release run, and at f1c29e7
  on an idle machine in 42 min 17 s, over the 20-minute aim (open: the
  benches and mutant runs set the length;
  [runs/ci_times.rst](runs/ci_times.rst), section 17).

Open ([signoff/pending](signoff/pending), the run records and the review
table):

- The top of release 1.9 is not signed off: its sign-off (signoff-45)
  passed every check but the faults check, which found files of the
  stopped run signoff-44 in its copies and gave SIGNOFF ERROR for each of
  the ten match filter faults. A run of that check alone, with its own
  output folder, had not ended when these records were written. The
  hand-off views and the integration datasheet's measured tables were
  not made again from the release layouts (they give releases 1.8 and
  1.7).
- The partition's hold cells are 5.2 % of its cells (figures-17), above
  the project's limit of 5 %: the lane inputs keep about four delay cells
  each, which their hold at FF needs, since falling-edge capture fails
  the bench's lane drivers (review row P1;
  [runs/recovery.rst](runs/recovery.rst), sections 2 and 8), and 89 sit
  on the flit checker's output registers (review rows D5 and F4).
- The top's shift hold on its outputs reads more than 5 ps better than
  flat timing at FF at 10 of the 20 compared ends (figures-17), against
  the project's 5 ps. Flat timing itself meets shift hold at FF by 5.1 ps.
- The partition's cell area is 0.8 um2 under its goal (4,649.2 against
  4,650), so a later change to it can miss the goal again
  ([runs/release_1_9.rst](runs/release_1_9.rst), section 2).
- Weaknesses of the mends of release 1.9 found while writing the cases or
  by reasoning and not run: the bench sees a lane's return only to one
  STATUS read; an idle word on a lane outside the link's map that a line
  error turns into a message type makes that lane a carrier; and the
  width case for a map with half its lanes failed first failed the
  bench's stamp window with lanes stopped a few flits apart, not traced
  (review rows F1, F2 and F5).
- `realign_sweep` of the skew run fails at seed 4 on releases 1.6 to
  1.8 (and at seed 2 on 1.6 and 1.7): it moves a lane six blocks while the port is
  aligned, the listed limit of a skew change while aligned. The sign-off
  runs seed 1 (review row D6).
- Limits of the mends found by reasoning: after a realignment, a last
  lane holding its marker with three words would still report a skew of
  DEPTH - 5 words (review row D1), which the leading lane case meets in
  the compiled bench when it moves its lane while aligned. A lane can
  stay recent for longer while other lanes start their searches, and then
  joins a marker later. A skew beyond the deskew range whose first marker
  arrives just after a search from emptied buffers is reported a marker
  later (review rows E1 and E3). None of these is run by the bench.
- A mutant in the new deskew logic survives at the partition (lane 0
  counted as searching in the shared count's events); no case catches
  it yet (review row E5).
- The top's power goal is met through the SRAM clock gates, and most of
  their saving lies in the workload run's cycles outside its measuring
  window. At a sustained 240 Gb/s the gates save about 2.7 mW; the power
  at sustained load alone was not measured. The SRAM taps are aimed 45 ps
  late on placement estimates, a margin taken from one layout (top-64).
- Limits of the mends of release 1.5 found in trial runs or by
  reasoning, none of them outside what the datasheet defines at the
  ports: a false skew error after a skew change while aligned, stops
  shorter than about five lane cycles, loss records written only when the
  load falls, the lead count's rounding with two failed carriers, and a
  marker with a corrupted header ([runs/mends.rst](runs/mends.rst),
  section 3). The case of fault 5 fails on the RTL before the mends only
  once the failover run's stop after eight errors is raised.
- Margins stand in for four differences between the flow's timing and
  the sign-off's at the top (the lanes' resets in shift, trace_ready's
  setup, the scan hops into the top's core registers, and since release
  1.7 the scan inputs' shift hold at the ECO stage), which the flow does
  not remove at their cause, the reference register of the port budgets
  that it picks before extraction (recovery record, section 8).
- The flow balances one pair of a partition's gated branches by hand (the
  flit checker's output and stage-1 gates share a tree net); the others
  are balanced only by the tree builder.
- The one sized delay cell for each SRAM input (P3) and the partition's
  flit_data pins under their loads were not carried into a release.
- The two levels' shift port budgets count from different registers (review
  row L9); surviving mutants without a better test are listed in the review
  table (M6, M7).
- The bench's reset cases assert each reset at one point of a CONTROL
  write's handshake only.

## Building and checking

The test command is `make check`, which CI runs through `.ci/run`. It runs
the sign-off command's lock, design, bench, mutant and coverage checks at
both levels (the mutants in sign-off runs of their own), takes the
partition through global placement and scan stitching and proves the
stitched netlist equal to the RTL, holds both placed levels to the
floorplan and scan targets (and shows that a bad case is refused), shows
the pointer check refusing a fault, and runs the early constraint check of
each level, with the independent steps side by side. Its step times are
recorded in [runs/ci_times.rst](runs/ci_times.rst).

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (above) |
| `make lmon_port-gds lmon-gds` | both levels from synthesis through the ECO stage to routed DEF and GDS, at eight threads (`TOOL_THREADS`), at which the release layouts repeat exactly |
| `make signoff` | release 1.8: both levels to GDS, the whole sign-off command on the partition and then the top, then the project's figures, the hand-off views and their checks, the elastic-buffer lap case and both levels' equivalence |
| `make eco-source` | the bench and model with `eco/match_filter/bench.patch` applied, under `build/bench/src`, which both levels' benches read |
| `make views` | hand-off views of both levels into `build/views/` (GDS, LEF, Liberty of three corners with both modes, netlist, SPEF, SDC of both modes) |
| `make check-views` | the partition's Liberty against flat timing, and LEF pins against GDS labels; `check-liberty-bad` and `check-lef-bad` show them refusing a bad input |
| `make figures` | flat timing in both modes, clock insertion and skew by sink class and tree root, lane clocks, Gray buses, latency, SLVT share, clock slew, scan shift, unknown outputs, the top's shift hold against flat timing, each level's hold-cell share against 5 %, and each level's power by cell group from its sign-off run (`POWER_RUNS` for another build's runs); `make figures-bad` shows each refusing a bad input |
| `make integration-tables RUN=name` | the measured tables of the integration datasheet from a routed build |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, Verilator, KLayout with its Python module, Yosys, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions, hooks and roles are given in [tools/README.rst](tools/README.rst).
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, resets, lane, flit and message formats, records, registers |
| [doc/plan.rst](doc/plan.rst) | implementation plan: levels and measured sizes, clocks, pipeline, floorplan, clock and power budgets |
| [doc/integration.rst](doc/integration.rst) | integration datasheet for the chip team, with the release run's tables |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [tb/README.rst](tb/README.rst) | testbench runs |
| [model/README.rst](model/README.rst) | protocol models |
| [runs/release_1_8.rst](runs/release_1_8.rst) | release 1.8: the three mends, their cases and mutants, the layout trials and the closing run |
| [runs/release_1_7.rst](runs/release_1_7.rst) | release 1.7: the three mends, their cases and mutants, the layout trials and the closing run |
| [runs/release_1_6.rst](runs/release_1_6.rst) | the closing run of release 1.6 and its first run |
| [runs/sram_gates.rst](runs/sram_gates.rst) | the SRAM clock gates of release 1.6: cause, layout trials and result |
| [runs/release_1_5.rst](runs/release_1_5.rst) | the closing run of release 1.5 and its first run |
| [runs/mends.rst](runs/mends.rst) | the mends of release 1.5: faults, cases, layout trials and limits |
| [runs/release_1_4.rst](runs/release_1_4.rst) | the release 1.4 run and its first run |
| [runs/recovery.rst](runs/recovery.rst) | power and area recovery of release 1.4: the power breakdown, the hold classes and each run's result |
| [runs/release_1_3.rst](runs/release_1_3.rst) | the release 1.3 run |
| [runs/eco_match_filter.rst](runs/eco_match_filter.rst) | the match filter ECO: its stage, runs, figures and the patched copy's bench |
| [runs/release_1_2.rst](runs/release_1_2.rst) | the release 1.2 run |
| [runs/release_1_1.rst](runs/release_1_1.rst) | the release 1.1 run |
| [runs/release.rst](runs/release.rst) | the release 1.0 run |
| [runs/closure.rst](runs/closure.rst) | shift clocking, hold cells by cause, clock margins, ECO stage, shift port budgets and clock gates (section 6), clock-path slew and the gates' wires (section 7) |
| [runs/](runs/) | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
