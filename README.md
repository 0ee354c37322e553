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

**Status: not signed off.** The partition `lmon_port` gives SIGNOFF PASS in a whole run of the
sign-off command (run signoff-8). The top `lmon` is routed, and its first
whole run (signoff-9) passed timing, equivalence, LVS, DRC, routing,
power, gate-level simulation and mutants, and missed static IR drop
(2.16 % against its 2 % share), two port buffers and the clock-pin slew of
one register (121.8 ps against 60 ps at TT). Two of the project's own figures miss their targets (flat
timing and core_clk skew). Every open item stands in
[signoff/pending](signoff/pending). Figures are from the layouts of commit 82598de and the
runs named in the table; runs are recorded in [runs/](runs/).

## Targets and results

The specification's targets are given below against the measured results
(SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). Run names are those of
[runs/runs.csv](runs/runs.csv): signoff-8 is the partition's whole sign-off
run, top-9 the routed top as the layout flow's own report reads it, and
figures-2 the project's figure scripts (`make figures`) on the routed
layouts of both levels.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +32.7 / +7.8 ps | signoff-8 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +25.8 / +14.1 ps | signoff-9 | yes |
| flat timing, functional SS (setup / hold) | 0 ps | +11.8 / -9.5 ps | figures-2 | no |
| flat timing, shift hold at SS / FF | 0 ps | -526.2 / -205.4 ps | figures-2 | no |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 518.0 ps | figures-2 | yes |
| core_clk skew across the hierarchy | 100 ps | 108.0 ps | figures-2 | no |
| lane clock insertion, worst of 32 domains | 350 ps | 202.8 ps | figures-2 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 20.4 ps | figures-2 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 402.2 ps | figures-2 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 89.4 ps | figures-2 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-2 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 3.5 / 4.1 / 3.7 % | figures-2 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.86 % | signoff-8 | yes |
| static IR drop, top share | 2 % | 2.16 % | signoff-9 | no |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | bench, +test=workload | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-2 | yes |
| control outputs known after reset | all | 50 of 50 | figures-2 | yes |

Sizes: the partition synthesizes to 21,116 cells at DEPTH 12 (27,104 after
layout, utilization 72.1 %), the top's own logic to 29,483 cells (64,713
after layout, most of the growth being hold and repair buffers), and the
whole block holds 173,129 cells against the specification's estimate of
about 116,000 (figures-2). The elastic-buffer depth is 12, the one of the
accepted 6 to 12 that brings the partition nearest 25,000 cells.

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace), with the
  specification's interface datasheet, plan, integration notes and review
  table in [doc/](doc/).
- Two Murphi models of the width-change handshake and the shadow pipeline
  (`make model`, about a minute each, no error).
- The self-checking top-level testbench and reference model: ten runs,
  all passing, with the mutant check passing at both levels (27 of 30 and
  18 of 20 at the partition, 27 of 30 and 19 of 20 at the top).
- The layout flow of both levels from synthesis to routed DEF and GDS with
  designed floorplans, power grids, scan chains and clock trees, and the
  hand-off views (`make views`).
- The partition's whole sign-off run (signoff-8): SIGNOFF PASS, with every
  check passed or not applicable.

Open (each with its figure in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst)):

- The top's whole sign-off run (signoff-9) fails on three items: static
  IR drop is 2.16 % against 2 % (no bump points are named yet, so the grid
  is fed over its block pins), scan_in[17] and scan_in[18] have no port
  buffer, and one clock pin (u_trace.trace_record[101]) sees 121.8 ps of
  slew against 60 ps at TT. Its figures are not yet recorded.
- Flat timing across the hierarchy misses functional hold at SS by 9.5 ps
  on one endpoint and shift-mode hold by up to 526 ps, because the
  partition's timing views carry no scan_clk arcs and the top is repaired
  against other shift clocking than flat timing sees.
- core_clk skew across the hierarchy is 108 ps against 100 ps.
- The top grows from 29,483 synthesized cells to 64,713 after layout, and
  the whole block is well over the specification's estimate of 116,000.
- A realignment during a pending width change keeps the old map until the
  next message (markers carry no map), and a lane one block late can miss
  its join marker; both are stated in the review table.
- RTL freeze is not declared, and coverage is not yet in CI (it passed in
  the partition's whole run).

## Building and checking

The test command is `make check`, which CI runs through `.ci/run`. It runs
the sign-off command's lock, design, bench and mutant checks at both
levels, takes the partition through global placement and scan stitching
and proves the stitched netlist equal to the RTL, holds both placed levels
to the floorplan and scan targets (and shows that a bad case is refused),
and runs the early constraint check of each level.

| Command | What it does |
|---|---|
| `make check` | the checks of every landing (above) |
| `make lmon_port-gds lmon-gds` | both levels from synthesis to routed DEF and GDS |
| `make views` | hand-off views of both levels into `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC of both modes) |
| `make signoff` | the whole sign-off command on the partition, then on the top, then `make figures` |
| `make figures` | the project's own figures on the routed layouts (flat timing, clock insertion and skew, Gray buses, latency, SLVT share, scan shift, unknown outputs); `make figures-bad` shows each check failing on a bad input |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, Verilator, KLayout with its Python module, Yosys, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions and roles are given in [tools/README.rst](tools/README.rst). The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, resets, lane, flit and message formats, records, registers |
| [doc/plan.rst](doc/plan.rst) | implementation plan: levels, clocks, pipeline, floorplan, clock and power budgets |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [tb/README.rst](tb/README.rst) | testbench runs |
| [model/README.rst](model/README.rst) | protocol models |
| [runs/](runs/) | run table (`runs.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
