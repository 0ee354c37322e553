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

**Status: both levels give SIGNOFF PASS** in whole runs of the sign-off
command (signoff-12 for the partition, signoff-13 for the top). The block
is not yet signed off as a whole, because flat shift timing, one of the
project's own figure scripts, still misses by up to 10.4 ps. Figures are
from the layouts built by the flow of commit f19f58c (route-8 for the
partition, top-14 for the top) and the runs named in the table; runs are
recorded in [runs/](runs/). The RTL is frozen at commit 0bea6ad.

## Targets and results

The specification's targets are given below against the measured results
(SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). Run names are those of
[runs/runs.csv](runs/runs.csv): signoff-12 and signoff-13 are the whole
sign-off runs of the partition and the top, and figures-4 the project's
figure scripts (`make figures`) on the routed layouts of both levels.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +27.2 / +7.1 ps | signoff-12 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +26.0 / +9.1 ps | signoff-13 | yes |
| flat timing, functional core_clk at SS (setup / hold) | 0 ps | +18.8 / +27.0 ps | figures-4 | yes |
| flat timing, functional hold at FF | 0 ps | +9.3 ps | figures-4 | yes |
| flat timing, shift hold at SS / FF | 0 ps | -10.4 / -4.6 ps | figures-4 | no |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 522.0 ps | figures-4 | yes |
| core_clk skew across the hierarchy | 100 ps | 96.2 ps | figures-4 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 214.2 ps | figures-4 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 27.1 ps | figures-4 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 319.9 ps | figures-4 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 61.0 ps | figures-4 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-4 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 4.5 / 4.8 / 4.6 % | figures-4 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.70 % | signoff-12 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 1.02 % | signoff-13 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | bench, +test=workload | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-4 | yes |
| control outputs known after reset | all | 50 of 50 | figures-4 | yes |

Sizes: the partition synthesizes to 21,116 cells at DEPTH 12 (31,336
after layout, utilization 76.0 %), the top's own logic to 29,412 cells
(59,001 after layout), and the whole block holds 184,345 cells against
the specification's estimate of about 116,000 (113,876 at synthesis). The
growth is hold cells (8,018 in each partition, 10,245 at the top) and wire
repair buffers across the band. The elastic-buffer depth is 12, the one of
the accepted 6 to 12 that brings the partition nearest 25,000 cells.

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace), with the
  specification's interface datasheet, plan, integration notes and review
  table in [doc/](doc/). RTL freeze is declared at commit 0bea6ad.
- Two Murphi models of the width-change handshake and the shadow pipeline
  (`make model`, about a minute each, no error).
- The self-checking top-level testbench and reference model: ten runs,
  all passing, with the mutant and coverage checks passing at both levels
  and both run in CI.
- The layout flow of both levels from synthesis to routed DEF and GDS with
  designed floorplans, power grids, scan chains, shift and core clock
  distribution across the hierarchy, and the hand-off views (`make views`).
- Whole sign-off runs with SIGNOFF PASS at both levels: the partition on
  route-8 (signoff-12, IR drop 0.70 % of its 1 % share) and the top on
  top-14 (signoff-13, setup +26.0 ps, hold +9.1 ps, IR drop 1.02 % of its
  2 % share with the grid fed at supply bumps at a 30 um pitch, 0 DRC and
  router markers). Both runs' figures are recorded in
  [runs/signoff.csv](runs/signoff.csv).
- The project's figure scripts pass on every target but flat shift timing
  (figures-4), core_clk skew across the hierarchy included (96.2 ps).

Open (each with its figure in [signoff/pending](signoff/pending) or
[doc/design_review.rst](doc/design_review.rst)):

- Flat shift timing misses hold at four scan inputs of partition 0 by up to
  10.4 ps at SS and the removal of twelve of its lane resets by up to
  4.6 ps at FF. The port budgets count from the mean scan_clk arrival,
  which flat timing takes over both levels, and the shift clock balance
  rests on placement estimates that read the partition branches 40 ps
  slower than extraction ([runs/hierarchy.rst](runs/hierarchy.rst)).
- The core_clk skew target is met with 4 ps to spare, with the shadow
  registers behind their clock gates 40 to 65 ps after the median. The
  rule that taps the gates does not hold them to it.
- The block holds 184,345 cells after layout against an estimate of
  about 116,000, most of the growth being hold cells.
- A realignment during a pending width change keeps the old map until the
  next message (markers carry no map), and a lane one block late can miss
  its join marker; both are stated in the review table.

## Building and checking

The test command is `make check`, which CI runs through `.ci/run`. It runs
the sign-off command's lock, design, bench, mutant and coverage checks at
both levels, takes the partition through global placement and scan stitching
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
