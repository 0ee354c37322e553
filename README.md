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

![Routed top level](runs/lmon_routed.png)

## Release 1.2

Release 1.2 is commit b06a55d, built from a clean checkout and signed off
by the closing run (release-1.2, recorded in
[runs/release_1_2.rst](runs/release_1_2.rst)): **SIGNOFF PASS at both
levels**, the partition in signoff-18 and the top in signoff-19, and
**every one of the project's scripts passing** on the same layouts, so
the block is signed off as a whole. The make run (`make -k signoff`)
ended with exit 0 in 109 min 49 s.

Against release 1.1 (commit de63515,
[runs/release_1_1.rst](runs/release_1_1.rst)) the constraints limit
clock-path slew to 100 ps, the top's clock tree has repeaters on the
wires to the four shadow clock gates (on release 1.1, 195 pins of the
core tree's root net, its subtree and those gates were at 105 to 218 ps
at SS), the partitions are clocked one delay stage later in function and
35 ps after the trace registers in shift, the clock-slew figure reads
every pin of the clock networks, and the shift comparison names the
register that each session's port budgets count from
([runs/closure.rst](runs/closure.rst), section 7). Its layouts are those
of the trials route-19 and top-28 (the same routed netlists). Later
commits add one bench case (a gap from a head in slot 80, commit
fe8300a), which catches a mutant that survived signoff-19 (review
row M7), and change the documents and records.

## Targets and results

The specification's targets are given below against the measured results
of the closing run (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-18 and signoff-19 are
the whole sign-off runs of the partition and the top, and figures-7 the
project's scripts (`make figures`) on the release layouts. A figure marked
(est.) rests on the SRAM's typical-only model, derated 10 % each way, or on
the partition's timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +23.9 / +4.4 ps | signoff-18 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +48.0 / +9.7 ps (est.) | signoff-19 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +28.9 / +21.4 ps (est.) | figures-7 | yes |
| flat timing, functional hold at FF | 0 ps | +5.1 ps (est.) | figures-7 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +21.4 / +5.1 ps (est.) | figures-7 | yes |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 489.4 ps (est.) | figures-7 | yes |
| core_clk skew across the hierarchy | 100 ps | 75.9 ps (est.) | figures-7 | yes |
| clock-path slew, every clock pin, SS (function / shift) | 100 ps (constraints) | 84.8 / 91.6 ps | figures-7 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 206.5 ps | figures-7 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 15.8 ps | figures-7 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 226.9 ps | figures-7 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 45.1 ps | figures-7 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-7 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 4.0 / 4.0 / 4.0 % | figures-7 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.84 % | signoff-18 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 1.02 % | signoff-19 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 7,032 / 62,529 um2 | signoff-18, signoff-19 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-18 (bench) | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-7 | yes |
| control outputs known after reset | all | 50 of 50 | figures-7 | yes |

The clock-path slew limit is the constraints' own (a tenth of the core
clock's period), not a limit of the specification.

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 20,889 cells and holds 26,310 after layout, the top's own
logic 29,419 and 50,775, and the whole block 112,975 and 156,015,
against the specification's estimate of about 116,000. Hold cells are
9.6 % of the partition's cells and 11.2 % of the top's (10.4 % and 14.3 %
on release 1.1, 9.7 % and 18.4 % on release 1.0), against an aim of 5 %;
their classes and what limits each are in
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
- Whole sign-off runs with SIGNOFF PASS at both levels on the release
  layouts: the partition in signoff-18 (setup +23.9 ps, hold +4.4 ps, IR
  drop 0.84 % of its 1 % share) and the top in signoff-19 (setup +48.0 ps,
  hold +9.7 ps, IR drop 1.02 % of its 2 % share at supply bumps of a
  30 um pitch, 0 DRC markers), both within the die-area goals set at RTL
  freeze. Their figures are in [runs/signoff.csv](runs/signoff.csv).
- The project's own scripts, all passing on the release layouts
  (figures-7): flat timing in both modes at SS and FF, core_clk insertion
  and skew (75.9 ps, 24.1 ps in hand), clock-path slew on every clock pin
  at SS, TT and FF in both modes, lane clocks, Gray buses, latency, SLVT
  share, scan shift through every chain, the four-state check, the top's
  shift hold against flat timing (twenty endpoints within 5 ps at SS and
  FF) and the elastic-buffer lap case; each refuses its bad input (`make
  figures-bad`). The ECO stage found nothing to fix at either level.
- Hand-off views of both levels (`make views`), with the partition's
  Liberty held to flat timing of its layout at SS, TT and FF and every
  LEF's pins to the GDS labels (`make check-views`, each with a bad input
  that is refused). The sign-off command does not judge a block's Liberty
  against its layout, so that check is the project's own.
- CI (`make check`) on a clean checkout passed in 19 min 4 s at 83026b7
  (with the new bench case) and in 17 min 24 s at the release commit
  b06a55d, within the 20-minute aim ([runs/ci_times.rst](runs/ci_times.rst),
  sections 8 and 9).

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
  registers is 33.7 ps (SS) and 18.6 ps (FF) earlier than the one among
  all registers that flat timing finds, so the top's own shift timing of
  port paths is that much pessimistic on inputs and optimistic on
  outputs. Flat shift timing passes at both corners, and the shift
  comparison's twenty worst endpoints lie inside the top (review row L9).
- Surviving mutants without a better test, and the limits of the realign
  and join fixes, are listed in the review table (M6, M7).

## Building and checking

The test command is `make check`, which CI runs through `.ci/run`. It runs
the sign-off command's lock, design, bench, mutant and coverage checks at
both levels (the mutants in sign-off runs of their own), takes the partition through global placement and scan stitching
and proves the stitched netlist equal to the RTL, holds both placed levels
to the floorplan and scan targets (and shows that a bad case is refused),
shows the pointer check refusing a fault, and runs the early constraint
check of each level, with the independent steps side by side. Its step
times are recorded in [runs/ci_times.rst](runs/ci_times.rst).

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (above) |
| `make lmon_port-gds lmon-gds` | both levels from synthesis through the ECO stage to routed DEF and GDS |
| `make signoff` | both levels to GDS, the whole sign-off command on the partition and then the top, then the project's figures, the hand-off views and their checks, and the elastic-buffer lap case |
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
| [runs/release_1_2.rst](runs/release_1_2.rst) | the closing run (release 1.2) |
| [runs/release_1_1.rst](runs/release_1_1.rst) | the release 1.1 run |
| [runs/release.rst](runs/release.rst) | the release 1.0 run |
| [runs/closure.rst](runs/closure.rst) | shift clocking, hold cells by cause, clock margins, ECO stage, shift port budgets and clock gates (section 6), clock-path slew and the gates' wires (section 7) |
| [runs/](runs/) | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
