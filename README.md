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

![Routed top level of release 1.6](runs/lmon_routed.png)

## Release 1.6

Release 1.6 is commit a3b6859 (later commits change documents and records
only), built from a clean checkout by the closing
run (release-1.6-2, recorded in [runs/release_1_6.rst](runs/release_1_6.rst)):
`make -j 2 -k signoff SIGNOFF_ARGS=--record`, 89 min 3 s, exit 2,
because the figures step failed on the partition's hold-cell share, a
listed miss. It has the function of release 1.5 and gates the clock of
each SRAM ([runs/sram_gates.rst](runs/sram_gates.rst)); the partition's
layout is that of release 1.5. The sign-off command gives **SIGNOFF PASS**
for the partition (signoff-36) and for the top (signoff-37). The checks
give at the partition and the top: setup +37.1 and +15.9 ps, hold +3.8
and +5.4 ps, IR drop 0.74 % and 0.89 % of their shares, 0 DRC markers,
the bench 23 of 23 and 49 of 49, mutants 29 of 30 (18 of 20 in control
logic) and 28 of 30 (19 of 20), and the ten match filter faults all
caught at the top. Both levels meet the goals of release 1.4: 12.43 mW
and 4,641.2 um2 at the partition, 176.28 mW and 6,374.3 um2 at the top.

What release 1.6 changes:

- Each SRAM's clock passes through a clock gate in its wrapper, open in
  the cycles that access the SRAM and whenever `scan_en` is high. The SRAM
  model draws its clock power on every edge, enabled or not, so the top's
  own cells and SRAM models fall from 63.03 to 46.55 mW on the workload
  run. Most of that lies in the run's cycles outside the measuring window,
  where the ports carry few or no flits. At a sustained 240 Gb/s the
  SRAMs are enabled in about 94 % of the cycles and the gates save about
  2.7 mW, less than the 4.6 mW by which release 1.5 missed the goal
  (implementation plan, section 14.4; review rows G1 to G3).
- The layout places each gate beside its SRAM's clock pin and feeds the
  two gates of each pin channel from a tap beside their port's drive
  buffer, delayed until the SRAM clocks come among the port's registers.
  The first release run (release-1.6-1), with the taps aimed at the port's
  mean on placement estimates, gave SIGNOFF PASS at both levels but a
  core_clk skew of 103.3 ps across the hierarchy, set by the earliest SRAM
  clock pin; the delayed taps give 92.1 ps.
- Release 1.5's thirteen mends of the partition and the trace merge
  ([runs/mends.rst](runs/mends.rst)) are unchanged; with the top now
  signed off, they are signed off at both levels.

## Earlier releases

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
was run again for release 1.4, 1.5 or 1.6.

## Targets and results

The specification's targets are given below against the measured results
of the closing run (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-36 and signoff-37 are
the whole sign-off runs of the partition and the top, and figures-14 the
project's scripts (`make figures`) on the release layouts. A figure marked
(est.) rests on the SRAM's typical-only model, derated 10 % each way, or on
the partition's timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +37.1 / +3.8 ps | signoff-36 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +15.9 / +5.4 ps (est.) | signoff-37 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +5.2 / +13.6 ps (est.) | figures-14 | yes |
| flat timing, functional hold at FF | 0 ps | +5.1 ps (est.) | figures-14 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +17.9 / +5.1 ps (est.) | figures-14 | yes |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 492.5 ps (est.) | figures-14 | yes |
| core_clk skew across the hierarchy | 100 ps | 92.1 ps (est.) | figures-14 | yes |
| clock-path slew, every clock pin, SS (function / shift) | 100 ps (constraints) | 72.9 / 82.0 ps | figures-14 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 219.7 ps | figures-14 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 22.8 ps | figures-14 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 163.4 ps | figures-14 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 30.7 ps | figures-14 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-14 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 2.3 / 1.4 / 2.0 % | figures-14 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.74 % | signoff-36 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 0.89 % | signoff-37 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 6,918 / 62,285 um2 | signoff-36, signoff-37 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-36, signoff-37 (bench) | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-14 | yes |
| control outputs known after reset | all | 50 of 50 | figures-14 | yes |
| power, partition / top (release 1.4 goals) | 13.12 / 188.2 mW | 12.43 / 176.28 mW | signoff-36, signoff-37 | yes |
| cell area, partition / top (release 1.4 goals) | 4,650 / 6,550 um2 | 4,641.2 / 6,374.3 um2 | signoff-36, signoff-37 | yes |
| hold cells, share of each level's cells | 5 % (project) | 5.6 / 3.4 % | figures-14 | partition no, top yes |

The clock-path slew limit is the constraints' own (a tenth of the core
clock's period), not a limit of the specification. The sign-off's own
clock slew figure is 33.9 ps at the top.

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 20,774 cells and holds 25,034 after layout, the top's own
logic 29,935 and 45,494, and the whole block 113,031 and 145,630, against
the specification's estimate of about 116,000.

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace) with the
  match filter, the partition's clock gates, the mends of release 1.5 and
  the SRAM clock gates of release 1.6, and the interface datasheet, plan, integration datasheet and review
  table in [doc/](doc/), which state the mended behaviour.
- The self-checking testbench and reference model, with a case for each
  mend in the existing runs ([runs/mends.rst](runs/mends.rst), section 1),
  the elastic buffers' pointer-distance check (`make check-bench-bad`
  shows it refusing a fault) and the message copies' gate-enable
  assertion (which fired on the RTL before its mend) in every run, resets
  from a random start and in each cycle of every crossing, and the ten
  match filter faults in the top's sign-off. Mutants: 29 of 30 and 18 of
  20 at the partition, 28 of 30 and 19 of 20 at the top (signoff-36,
  signoff-37).
- The layout flow of both levels from synthesis through an ECO stage to
  routed DEF and GDS, with the partition's outline sized from the netlist
  of release 1.5 at the specification's 56 % starting utilization.
- Whole sign-off runs of release 1.6: SIGNOFF PASS at the partition
  (signoff-36) and at the top (signoff-37), the goals of release 1.4
  included. Their figures are in [runs/signoff.csv](runs/signoff.csv).
- The project's scripts on the release layouts (figures-14): flat timing
  in both modes at SS and FF, core_clk insertion and skew, clock-path
  slew, lane clocks, Gray buses, latency, SLVT share, scan shift through
  every chain, the four-state check, the top's shift hold against flat
  timing and the power breakdown by cell group all pass; the hold-cell
  share fails at the partition. Each refuses its bad input
  (`make figures-bad`).
- Hand-off views of both levels (`make views`), with the partition's
  Liberty held to flat timing of its layout at SS, TT and FF and every
  LEF's pins to the GDS labels (`make check-views`, views-9), and both
  levels' stitched netlists proved equal to the RTL.
- CI (`make check`) on a clean checkout passed at a3b6859 in 14 min 42 s
  and at 3460385 in 18 min 28 s, each beside a release run, within the
  20-minute aim ([runs/ci_times.rst](runs/ci_times.rst), section 15).

Open ([signoff/pending](signoff/pending), the run records and the review
table):

- The top's power goal is met through the SRAM clock gates, and most of
  their saving lies in the workload run's cycles outside its measuring
  window. At a sustained 240 Gb/s the gates save about 2.7 mW, less than
  the 4.6 mW by which release 1.5 missed the goal; the power at sustained
  load alone was not measured. The top's own register clock gates stay
  out ([runs/recovery.rst](runs/recovery.rst), section 10).
- The partition's hold cells are 5.6 % of its cells (route-39), above the
  project's limit of 5 %: the lane inputs keep about four delay cells
  each, which their hold at FF needs, since falling-edge capture fails the
  bench's lane drivers (review row P1;
  [runs/recovery.rst](runs/recovery.rst), sections 2 and 8).
- The top's sign-off setup slack fell from +40.6 to +15.9 ps and its
  flat functional setup at SS from +34.2 to +5.2 ps with the new layout;
  the cause was not traced. Hold at the top is +5.4 ps and core_clk skew
  92.1 ps. The SRAM taps are aimed 45 ps late on placement estimates, a
  margin taken from one layout (top-64).
- Limits of the mends found in trial runs or by reasoning, none of them
  outside what the datasheet defines at the ports: a false skew error
  after a skew change while aligned, stops shorter than about five lane
  cycles, loss records written only when the load falls, the lead count's
  rounding with two failed carriers, and a marker with a corrupted header
  ([runs/mends.rst](runs/mends.rst), section 3). The case of fault 5 fails
  on the RTL before the mends only once the failover run's stop after
  eight errors is raised, since that run stops earlier on fault 4.
- Margins stand in for three differences between the flow's timing and
  the sign-off's at the top (the lanes' resets in shift, trace_ready's
  setup, the scan hops into the top's core registers), which the flow
  does not remove at their cause, the reference register of the port
  budgets that it picks before extraction (recovery record, section 8).
- The flow does not balance the gated branches of a partition's clock
  tree against each other: on route-38 the flit checker's output registers
  were clocked 42 ps after its stage-1 registers at SS, which took 360
  hold cells (route-39 has no such padding).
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
| `make signoff` | release 1.6: both levels to GDS, the whole sign-off command on the partition and then the top, then the project's figures, the hand-off views and their checks, the elastic-buffer lap case and both levels' equivalence |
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
| [runs/release_1_6.rst](runs/release_1_6.rst) | the closing run (release 1.6) and its first run |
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
