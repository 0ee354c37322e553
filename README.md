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

## Release 1.0

Release 1.0 is commit 9af3e62, built from a clean checkout and signed off
by the release run (release-1.0, recorded in
[runs/release.rst](runs/release.rst)): **SIGNOFF PASS at both levels**, the
partition in signoff-14 and the top in signoff-15. It contains the RTL of
both levels, the testbench and reference model, the layout flow from
synthesis through an ECO stage to GDS, the constraints of both modes, the
sign-off configurations, and the hand-off views that `make views` builds
from it. The figures below come from that run and its layouts (route-17
and top-20); later commits change the testbench, the make include order of
the figure rules and the documents only.

The block is **not signed off as a whole**: two of the project's own
scripts miss on the release layouts. Flat shift timing misses hold by
15.0 ps at FF on 34 trace_data outputs, and the top's own shift timing
differs from flat timing on the trace port paths. One testbench case, a
reader lapped without overrun after a long stall, fails and is listed.
All three are in [signoff/pending](signoff/pending).

## Targets and results

The specification's targets are given below against the measured results
of the release run (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-14 and signoff-15 are the whole sign-off runs of the partition
and the top, and figures-5 the project's scripts (`make figures`) on the
release layouts. A figure marked
(est.) rests on the SRAM's typical-only model, derated 10 % each way, or on
the partition's timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +8.6 / +5.5 ps | signoff-14 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +11.2 / +9.8 ps (est.) | signoff-15 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +17.1 / +25.0 ps (est.) | figures-5 | yes |
| flat timing, functional hold at FF | 0 ps | +1.7 ps (est.) | figures-5 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +18.7 / -15.0 ps (est.) | figures-5 | no |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 529.8 ps (est.) | figures-5 | yes |
| core_clk skew across the hierarchy | 100 ps | 85.0 ps (est.) | figures-5 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 204.4 ps | figures-5 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 12.0 ps | figures-5 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 205.0 ps | figures-5 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 32.5 ps | figures-5 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-5 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 4.1 / 5.9 / 4.7 % | figures-5 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.73 % | signoff-14 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 1.02 % | signoff-15 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 7,005 / 62,407 um2 | signoff-14, signoff-15 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-14 (bench) | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-5 | yes |
| control outputs known after reset | all | 50 of 50 | figures-5 | yes |

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 20,929 cells and holds 26,079 after layout, the top's own
logic 29,403 and 55,223, and the whole block 113,119 and 159,539,
against the specification's estimate of about 116,000. Hold cells are
9.7 % of the partition's cells and 18.4 % of the top's, against an
aim of 5 %; their classes and what limits each are in
[runs/closure.rst](runs/closure.rst).

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace), with the
  interface datasheet, plan, integration datasheet and review table in
  [doc/](doc/). The realign and join cases of the review (M2, M6) were
  fixed in the RTL after the first freeze, each with its directed case.
- The self-checking testbench and reference model with the elastic
  buffers' pointer-distance check in every run (refused once on a pointer
  fault, `make check-bench-bad`), resets from a random start and in each
  cycle of every crossing, mutants and coverage at both levels in CI.
- The layout flow of both levels from synthesis through an ECO stage to
  routed DEF and GDS, with the partition's timing views carrying its shift
  clocking, scan chains regrouped by clock leaf, and the scan_clk branches
  balanced on extracted wires.
- Whole sign-off runs with SIGNOFF PASS at both levels on the release
  layouts: the partition in signoff-14 (setup +8.6 ps, hold +5.5 ps, IR
  drop 0.73 % of its 1 % share) and the top in signoff-15 (setup +11.2 ps,
  hold +9.8 ps, IR drop 1.02 % of its 2 % share at supply bumps of a 30 um
  pitch, 0 DRC markers), both within the die-area goals set at RTL freeze.
  Their figures are in [runs/signoff.csv](runs/signoff.csv).
- The project's own scripts: flat functional timing at SS and FF, flat shift
  timing at SS, core_clk insertion and skew (85.0 ps, 15.0 ps in hand),
  lane clocks, Gray buses, latency, SLVT share, scan shift through every
  chain and the four-state check all pass on the release layouts
  (figures-5). The ECO stage found nothing left to fix at either level.
- Hand-off views of both levels (`make views`), with the partition's
  Liberty held to flat timing of its layout at SS, TT and FF and every
  LEF's pins to the GDS labels (`make check-views`, each with a bad input
  that is refused). The sign-off command does not judge a block's Liberty
  against its layout, so that check is the project's own.
- CI (`make check`) on a clean checkout: passed in 32 min 17 s at 27a7c71 and in
  35 minutes at 9af3e62, each beside other runs on the machine (25 to 26
  minutes in earlier runs), against an aim of 20 minutes on an idle
  machine, which was not measured. The top's mutant check (about 32
  minutes) sets its length.

Open (each in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst)):

- Flat shift timing at FF misses hold by 15.0 ps on 34 trace_data outputs
  that the top's own shift timing meets by 20 ps (figure-flat-timing). The
  output budget counts from the mean scan_clk arrival, which the top takes
  over its own registers and flat timing over both levels. The same cause
  makes the top's shift hold differ from flat timing by up to 37.2 ps on
  the trace port paths (figure-shift-compare). Every endpoint on a
  partition pin agrees. A hold margin on the top's shift outputs in its
  shift repairs is the fix that remains.
- A reader that waits eight lane blocks for a stalled lane can be lapped by
  one or two words without overrun, because the overrun compare sees the
  write pointer two synchronizer stages late (check-overrun-lap, review row
  M8). It needs STALL_LIMIT raised above its reset value.
- Hold cells are 9.7 % of the partition's cells and 18.4 % of the top's,
  against an aim of 5 %. The lane inputs (0 ps at the pin), the partitions'
  outputs into the shadow registers in shift, and the SRAM's 50 ps hold
  hold most of them ([runs/closure.rst](runs/closure.rst)).
- The core_clk skew keeps exactly 15.0 ps of its limit in hand on the
  release layout, set by the top's own tree.
- Surviving mutants without a better test, and the limits of the realign
  and join fixes, are listed in the review table (M6, M7).

## Building and checking

The test command is `make check`, which CI runs through `.ci/run`. It runs
the sign-off command's lock, design, bench, mutant and coverage checks at
both levels, takes the partition through global placement and scan stitching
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
| [runs/release.rst](runs/release.rst) | the release run |
| [runs/closure.rst](runs/closure.rst) | shift clocking, hold cells by cause, clock margins, ECO stage |
| [runs/](runs/) | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
