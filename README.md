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

## Release 1.1

Release 1.1 is commit de63515, built from a clean checkout and signed off
by the closing run (release-1.1, recorded in
[runs/release_1_1.rst](runs/release_1_1.rst)): **SIGNOFF PASS at both
levels**, the partition in signoff-16 and the top in signoff-17. It adds
to release 1.0 (commit 9af3e62, [runs/release.rst](runs/release.rst)) the
overrun fix of review row M8, and in the top's layout flow the shift
repairs held past the port budgets' reference register, the partitions
aimed 20 ps after the trace registers in shift, and faster clock gates on
the core tree ([runs/closure.rst](runs/closure.rst), section 6). Its
layouts are those of the trials route-18 and top-25 (the same routed
netlists). Later commits change the bad case of the shift comparison, the
CI check's sign-off steps (job counts, and the mutant checks in runs of
their own), and the documents and records only.

Every one of the project's scripts passes on the release layouts but one:
the top's own shift hold and flat shift timing differ by 6.9 ps at SS on
the D inputs of 13 trace registers behind the `trace_ready` input, beyond
the comparison's 5 ps, because the input budget counts from a reference
register that the top's timing finds among its own registers and flat
timing among all of them. The paths' own delays agree, and flat shift
timing itself passes at SS and FF. The block is therefore **not signed off as a
whole**; the item is in [signoff/pending](signoff/pending).

## Targets and results

The specification's targets are given below against the measured results
of the closing run (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-16 and signoff-17 are
the whole sign-off runs of the partition and the top, and figures-6 the
project's scripts (`make figures`) on the release layouts. A figure marked
(est.) rests on the SRAM's typical-only model, derated 10 % each way, or on
the partition's timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +28.4 / +5.2 ps | signoff-16 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +37.5 / +8.7 ps (est.) | signoff-17 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +23.3 / +24.2 ps (est.) | figures-6 | yes |
| flat timing, functional hold at FF | 0 ps | +5.8 ps (est.) | figures-6 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +14.4 / +5.8 ps (est.) | figures-6 | yes |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 501.9 ps (est.) | figures-6 | yes |
| core_clk skew across the hierarchy | 100 ps | 70.6 ps (est.) | figures-6 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 215.0 ps | figures-6 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 14.6 ps | figures-6 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 203.8 ps | figures-6 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 44.6 ps | figures-6 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-6 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 3.6 / 4.7 / 4.0 % | figures-6 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.83 % | signoff-16 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 1.02 % | signoff-17 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 7,032 / 62,529 um2 | signoff-16, signoff-17 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-16 (bench) | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-6 | yes |
| control outputs known after reset | all | 50 of 50 | figures-6 | yes |

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 20,889 cells and holds 26,275 after layout, the top's own
logic 29,425 and 53,616, and the whole block 112,981 and 158,716,
against the specification's estimate of about 116,000. Hold cells are
10.4 % of the partition's cells and 14.3 % of the top's (9.7 % and 18.4 %
on release 1.0), against an aim of 5 %; their classes and what limits
each are in [runs/closure.rst](runs/closure.rst), sections 2 and 6.

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace), with the
  interface datasheet, plan, integration datasheet and review table in
  [doc/](doc/). The realign, join and overrun cases of the review (M2, M6,
  M8) were fixed in the RTL after the first freeze, each with its directed
  case; the overrun compare now reports a reader lapped by one word
  (`make check-overrun-lap`, which failed on release 1.0).
- The self-checking testbench and reference model with the elastic
  buffers' pointer-distance check in every run (refused once on a pointer
  fault, `make check-bench-bad`), resets from a random start and in each
  cycle of every crossing, mutants and coverage at both levels in CI.
- The layout flow of both levels from synthesis through an ECO stage to
  routed DEF and GDS, with the partition's timing views carrying its shift
  clocking, scan chains regrouped by clock leaf, the scan_clk branches
  balanced on extracted wires, and the top's shift outputs repaired past
  the reference register of their budgets.
- Whole sign-off runs with SIGNOFF PASS at both levels on the release
  layouts: the partition in signoff-16 (setup +28.4 ps, hold +5.2 ps, IR
  drop 0.83 % of its 1 % share) and the top in signoff-17 (setup +37.5 ps,
  hold +8.7 ps, IR drop 1.02 % of its 2 % share at supply bumps of a 30 um
  pitch, 0 DRC markers),
  both within the die-area goals set at RTL freeze. Their figures are in
  [runs/signoff.csv](runs/signoff.csv).
- The project's own scripts: flat timing in both modes at SS and FF,
  core_clk insertion and skew (70.6 ps, 29.4 ps in hand), lane clocks,
  Gray buses, latency, SLVT share, scan shift through every chain, the
  four-state check and the elastic-buffer lap case all pass on the release
  layouts (figures-6), and each refuses its bad input (`make
  figures-bad`). Clock-path slew is skipped, as the constraints set no
  clock-path limit; sign-off's clock-pin slew check passes. The ECO stage
  placed one scan_clk delay cell at each level and left no miss.
- Hand-off views of both levels (`make views`), with the partition's
  Liberty held to flat timing of its layout at SS, TT and FF and every
  LEF's pins to the GDS labels (`make check-views`, each with a bad input
  that is refused). The sign-off command does not judge a block's Liberty
  against its layout, so that check is the project's own.
- CI (`make check`) on a clean checkout: passed in 14 min 54 s with each
  level's mutant check as a sign-off run of its own (commit 626dd45), from
  an idle start, within the 20-minute aim (21 min 34 s at f0dee85, 32 min
  17 s at 27a7c71; [runs/ci_times.rst](runs/ci_times.rst)).

Open (each in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst)):

- The top's own shift hold differs from flat shift timing by 6.9 ps at SS
  on 13 trace register inputs behind `trace_ready` (figure-shift-compare),
  beyond the comparison's 5 ps. The port budgets count from the register
  nearest the mean scan_clk arrival, which each session finds among the
  registers that it sees. The whole difference lies in the input's
  arrival, which counts from that register; the required times agree,
  and every other endpoint agrees within 0.1 ps (review row L9).
  The trace and register port outputs are repaired past the difference,
  so flat shift timing passes; the comparison itself stays a listed miss.
- Hold cells are 10.4 % of the partition's cells and 14.3 % of the top's,
  against an aim of 5 %. The lane inputs (0 ps at the pin) and the
  partitions' flit_data outputs into the shadow registers' D inputs in
  shift, which the library's unconditional check times, hold most of them
  ([runs/closure.rst](runs/closure.rst)).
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
| [runs/release_1_1.rst](runs/release_1_1.rst) | the closing run (release 1.1) |
| [runs/release.rst](runs/release.rst) | the release 1.0 run |
| [runs/closure.rst](runs/closure.rst) | shift clocking, hold cells by cause, clock margins, ECO stage, shift port budgets and clock gates (section 6) |
| [runs/](runs/) | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
