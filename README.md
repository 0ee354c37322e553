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

![Routed top level of release 1.3](runs/lmon_match_filter_routed.png)

## Release 1.3

Release 1.3 is commit 50f7d4a, built from a clean checkout and signed off
by the closing run (release-1.3, recorded in
[runs/release_1_3.rst](runs/release_1_3.rst)): **SIGNOFF PASS** for the
partition (signoff-23), the released top (signoff-24) and **the ECO top
that is handed off** (`lmon_match_filter`, signoff-25), with **every one of
the project's scripts passing on the ECO top** (figures-8), its hand-off
views and their checks (views-4), the elastic-buffer lap case, and the ECO
netlist proved equal to the patched RTL. The make run
(`make -j 2 -k signoff`) ended with exit 0 in 150 min 30 s. Later commits
change documents and records only.

Release 1.3 is release 1.2 with one added function, the replay match
filter: CONTROL bit 9, which stops replay match records, so that replays
on three or four ports at x8 no longer fill the record FIFOs with matches
(interface datasheet, section 7.4). It is made as an ECO on release 1.2's
routed top ([runs/eco_match_filter.rst](runs/eco_match_filter.rst)). The
fan-in cones of the changed registers are taken from the synthesis of the
patched RTL and copied into the routed database, reusing the 76 of their
157 gates that it already holds: 127 cells are added (81 gates, 3
registers, a port buffer and 42 repair cells), 9 dead gates removed, no
released cell moved and 382 nets routed again, and the partition is
unchanged. The RTL, bench and model changes are patches in
[eco/match_filter/](eco/match_filter/) that make applies to a copy under
the build folder, so `rtl/`, `tb/` and `model/` stay those of release 1.2.

## Release 1.2

Release 1.2 (commit b06a55d, [runs/release_1_2.rst](runs/release_1_2.rst))
stays buildable from this checkout: `make signoff RELEASE=1.2` builds the
partition and the released top, signs both off, and runs the project's
scripts, views and checks on the released top, as its closing run did. The
release 1.3 run built both of release 1.2's layouts again from their
unchanged sources: their DEFs and netlists have the same checksums as those
of the release 1.2 run, and signoff-23 and signoff-24 gave the layout
figures of signoff-18 and signoff-19 (the top's mutant check caught 27 of
30 against 26, with the bench case added after release 1.2). The figures
and views of `RELEASE=1.2` were not run again since release 1.2's own run.

## Targets and results

The specification's targets are given below against the measured results
of the closing run (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-23 and signoff-25 are
the whole sign-off runs of the partition and the ECO top, and figures-8 the
project's scripts (`make figures`) on the release layouts. A figure marked
(est.) rests on the SRAM's typical-only model, derated 10 % each way, or on
the partition's timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +23.9 / +4.4 ps | signoff-23 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +40.6 / +9.7 ps (est.) | signoff-25 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +28.0 / +21.4 ps (est.) | figures-8 | yes |
| flat timing, functional hold at FF | 0 ps | +5.1 ps (est.) | figures-8 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +21.5 / +5.1 ps (est.) | figures-8 | yes |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 490.4 ps (est.) | figures-8 | yes |
| core_clk skew across the hierarchy | 100 ps | 76.0 ps (est.) | figures-8 | yes |
| clock-path slew, every clock pin, SS (function / shift) | 100 ps (constraints) | 84.8 / 91.6 ps | figures-8 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 206.5 ps | figures-8 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 15.8 ps | figures-8 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 226.9 ps | figures-8 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 45.1 ps | figures-8 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-8 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 4.0 / 4.0 / 4.0 % | figures-8 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.84 % | signoff-23 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 1.02 % | signoff-25 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 7,032 / 62,529 um2 | signoff-23, signoff-25 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-23 (bench) | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-8 | yes |
| control outputs known after reset | all | 50 of 50 | figures-8 | yes |
| ECO: released cells moved | 0 (goal) | 0 | signoff-25 | yes |
| ECO: cells added / removed / nets rerouted | 144 / 9 / 450 (goals) | 127 / 9 / 382 | signoff-25 | yes |

The clock-path slew limit is the constraints' own (a tenth of the core
clock's period), not a limit of the specification.

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 20,889 cells and holds 26,310 after layout, the ECO top's
own logic 29,451 and 50,893 (release 1.2's top 29,419 and 50,775), and
the whole block 113,007 and 156,133, against the specification's estimate
of about 116,000. Hold cells are 9.6 % of the partition's cells and 11.2 %
of the top's, the released top's 5,711 and two of the ECO (10.4 % and
14.3 % on release 1.1, 9.7 % and 18.4 % on release 1.0), against an aim
of 5 %; their classes and what limits each are in
[runs/closure.rst](runs/closure.rst), sections 2, 6 and 7.

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace), with the
  interface datasheet, plan, integration datasheet and review table in
  [doc/](doc/). The realign, join and overrun cases of the review (M2, M6,
  M8) were fixed in the RTL after the first freeze, each with its directed
  case; the overrun compare reports a reader lapped by one word
  (`make check-overrun-lap`, which failed on release 1.0).
- The self-checking testbench and reference model with the elastic
  buffers' pointer-distance check in every run (refused once on a pointer
  fault, `make check-bench-bad`), resets from a random start and in each
  cycle of every crossing, mutants and coverage at both levels in CI.
- The layout flow of both levels from synthesis through an ECO stage to
  routed DEF and GDS, with the partition's timing views carrying its shift
  clocking, scan chains regrouped by clock leaf, the scan_clk branches
  balanced on extracted wires, the top's shift outputs repaired past the
  reference register of their budgets, and the clock gates' wires
  repeated.
- Whole sign-off runs with SIGNOFF PASS in the release 1.3 run: the
  partition in signoff-23 (setup +23.9 ps, hold +4.4 ps, IR drop 0.84 % of
  its 1 % share), the released top in signoff-24 (the figures of
  release 1.2), and the ECO top in signoff-25 (setup +40.6 ps, hold
  +9.7 ps, IR drop 1.02 % of its 2 % share at supply bumps of a 30 um
  pitch, 0 DRC markers, the frozen check against the released top's DEF
  and its goals met), all within the die-area goals set at RTL freeze.
  Their figures are in [runs/signoff.csv](runs/signoff.csv).
- The match filter ECO (release 1.3) as a scripted stage on the released
  top's routed database (`make eco-route`), with its own sign-off
  configuration ([signoff/lmon_match_filter.toml](signoff/lmon_match_filter.toml)),
  the ECO netlist proved equal to the patched RTL (`make eco-equivalence`),
  and the patched copy's bench, coverage and mutants in CI. The review of
  the change (rows E1 to E5) has its tests and runs.
- The project's own scripts, all passing on the ECO top (figures-8): flat
  timing in both modes at SS and FF, core_clk insertion and skew, the
  clock leaves of the ECO's new registers (none behind a clock gate),
  clock-path slew on every clock pin at SS, TT and FF in both modes, lane
  clocks, Gray buses, latency, SLVT share, scan shift through every chain
  with the ECO's chain report, the four-state check, the top's shift hold
  against flat timing and the elastic-buffer lap case; each refuses its
  bad input (`make figures-bad`).
- Hand-off views of the partition and the ECO top (`make views`), with the
  partition's Liberty held to flat timing of its layout at SS, TT and FF
  and every LEF's pins to the GDS labels (`make check-views`, each with a
  bad input that is refused). The sign-off command does not judge a
  block's Liberty against its layout, so that check is the project's own.
- CI (`make check`) on a clean checkout passed in 24 min 24 s at 21b6080
  on an idle machine, with the ECO's bench and mutants
  ([runs/ci_times.rst](runs/ci_times.rst), section 10).

Open (each in [doc/design_review.rst](doc/design_review.rst) or the
closure record; [signoff/pending](signoff/pending) is empty):

- Hold cells are 9.6 % of the partition's cells and 11.2 % of the top's,
  against an aim of 5 %. The lane inputs (0 ps at the pin) hold 6.6 % of
  the partition; the partitions' flit_data outputs into the shadow
  registers' D inputs, whose launching and capturing registers share only
  the clock trunk, hold 3,601 of the top's 5,711
  ([runs/closure.rst](runs/closure.rst), section 7.5).
- The two levels' shift port budgets count from different registers: the
  register nearest the mean scan_clk arrival among the top's own
  registers is 33.5 ps (SS) and 18.4 ps (FF) earlier (figures-8) than the one among
  all registers that flat timing finds, so the top's own shift timing of
  port paths is that much pessimistic on inputs and optimistic on
  outputs. Flat shift timing passes at both corners, and the shift
  comparison's twenty worst endpoints lie inside the top (review row L9).
- Surviving mutants without a better test, and the limits of the realign
  and join fixes, are listed in the review table (M6, M7). The patched
  copy leaves the same four top survivors.
- CI misses its 20-minute aim by 4 min 24 s with the ECO's checks: the
  ECO's bench and coverage run (1,458 s) sets the length.
- The patched bench's reset cases assert each reset at one point of a
  CONTROL write's handshake only, and its twelve runs took 39.6 s together
  on a loaded machine, against the 40 s that the sign-off command asks for.

## Building and checking

The test command is `make check`, which CI runs through `.ci/run`. It runs
the sign-off command's lock, design, bench, mutant and coverage checks at
both levels and on the ECO's patched copy (the mutants in sign-off runs of
their own), takes the partition through global placement and scan stitching
and proves the stitched netlist equal to the RTL, holds both placed levels
to the floorplan and scan targets (and shows that a bad case is refused),
shows the pointer check refusing a fault, and runs the early constraint
check of each level, with the independent steps side by side. Its step
times are recorded in [runs/ci_times.rst](runs/ci_times.rst).

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (above) |
| `make lmon_port-gds lmon-gds` | both levels from synthesis through the ECO stage to routed DEF and GDS |
| `make signoff` | release 1.3: both levels and the ECO top to GDS, the whole sign-off command on the partition, the released top and the ECO top, then the project's figures, the hand-off views and their checks, the elastic-buffer lap case and the ECO netlist's equivalence, all on the ECO top |
| `make signoff RELEASE=1.2` | release 1.2: the partition and the released top, their sign-off, and the figures, views and checks on the released top |
| `make eco-source` | the copy of `rtl/`, `tb/` and `model/` with the patches of `eco/match_filter/` applied, under `build/lmon_match_filter/src` |
| `make eco-route eco-gds` | the match filter ECO on the released top's routed database, to DEF, netlist, SPEF, chain report and GDS in `build/lmon_match_filter` |
| `make eco-equivalence` | the ECO netlist proved equal to the patched RTL |
| `make views` | hand-off views of both levels into `build/views/` (GDS, LEF, Liberty of three corners with both modes, netlist, SPEF, SDC of both modes) |
| `make check-views` | the partition's Liberty against flat timing, and LEF pins against GDS labels; `check-liberty-bad` and `check-lef-bad` show them refusing a bad input |
| `make figures` | flat timing in both modes, clock insertion and skew by sink class, lane clocks, Gray buses, latency, SLVT share, clock slew, scan shift, unknown outputs, and the top's shift hold against flat timing; `make figures-bad` shows each refusing a bad input |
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
| [runs/release_1_3.rst](runs/release_1_3.rst) | the closing run (release 1.3) |
| [runs/eco_match_filter.rst](runs/eco_match_filter.rst) | the match filter ECO: its stage, runs, figures and the patched copy's bench |
| [runs/release_1_2.rst](runs/release_1_2.rst) | the release 1.2 run |
| [runs/release_1_1.rst](runs/release_1_1.rst) | the release 1.1 run |
| [runs/release.rst](runs/release.rst) | the release 1.0 run |
| [runs/closure.rst](runs/closure.rst) | shift clocking, hold cells by cause, clock margins, ECO stage, shift port budgets and clock gates (section 6), clock-path slew and the gates' wires (section 7) |
| [runs/](runs/) | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
