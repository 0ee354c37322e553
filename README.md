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

![Routed top level of release 1.4](runs/lmon_routed.png)

## Release 1.4

Release 1.4 is commit a94c852, built from a clean checkout by the closing
run (release-1.4-2, recorded in [runs/release_1_4.rst](runs/release_1_4.rst)):
`make -j 2 -k signoff SIGNOFF_ARGS=--record`, 125 min 23 s, exit 2,
because the figures step failed on the partition's hold-cell share and on
the shift comparison, whose script could not read a path point (it passed
when run again after commit 6c81549, in the same build). It has the
function of release 1.3, the replay match filter included, in a new
layout of both levels that recovers power and area
([runs/recovery.rst](runs/recovery.rst)). The sign-off command gives
**SIGNOFF OPEN** for the partition (signoff-28) and the top (signoff-29):
every check passes but the goals of release 1.4 listed in
[signoff/pending](signoff/pending) and, at the top, the levels check that
the partition's open run leaves open. The checks give at the partition
and the top: setup +35.2 and +9.1 ps, hold +3.7 and +2.6 ps, IR drop
0.81 % and 1.02 % of their shares, 0 DRC markers, the bench 23 of 23 and
49 of 49, mutants 28 of 30 (17 of 20 in control logic) and 27 of 30
(19 of 20), and the ten match filter faults all caught at the top. The
commits after 61e53e1 change the RTL and the flow (section "Since
release 1.4" below), and no release run has been made of them.

What release 1.4 changes:

- The match filter is part of `rtl/`, and both levels' benches read the
  frozen bench with its patch (`eco/match_filter/bench.patch`) from a copy
  under `build/bench/src`. The ten filter faults of the ECO record are
  the top's sign-off faults.
- Every hold repair of the layout pads only the ends that miss its margin.
  The router's repair had kept slack in hand at ends that met it, which
  gave the lane inputs about 2.4 delay cells each beyond their need. The
  partition's hold cells fell from 2,525 on release 1.3 to 1,451 and the
  top's from 5,711 to 1,307.
- Each port's shadow logic, clock gate and SRAMs take the core clock
  through a mux of their own, fed by core_clk and scan_clk branch buffers
  over that partition's pins, with a buffer behind each mux, and each
  partition's pin is delayed until its registers come just after the
  gated shadow registers that capture its outputs. A core_clk repeater
  for each half of the band keeps the clock-path slew at 89.4 ps.
- The lane clocks' duty-cycle allowance (45 to 55 %) is stated in the
  interface datasheet and carried in both levels' constraints. The planned
  falling-edge capture of the lane inputs fails the frozen bench, whose
  lane drivers put an invalid block on the pins from the falling edge, so
  the lane inputs stay on the rising edge with the delay cells that their
  hold needs.
- The partition bounds every path from core_rst_n to its synchronizers at
  300 ps, so that its timing view's arcs stay within the top's share.

Release 1.4 against release 1.3 (the recovery figures of section 14 of the
implementation plan; power at TT on the sign-off's workload):

| Figure | lmon_port 1.3 | lmon_port 1.4 | Goal | lmon 1.3 | lmon 1.4 | Goal |
|---|---|---|---|---|---|---|
| power_mw | 13.81 | 13.21 | 13.12 | 198.13 | 195.84 | 188.2 |
| cell_area_um2 | 4,776.4 | 4,714.4 | 4,650 | 6,802.7 | 6,384.3 | 6,550 |
| hold cells, share of the level's cells | 2,525 (9.6 %) | 1,451 (5.7 %) | 5 % | 5,711 (11.2 %) | 1,307 (2.9 %) | 5 % |
| SLVT share of cells | 4.0 % | 4.8 % | 35 % | 4.0 % | 0.7 % | 35 % |

The top meets its cell area and hold-share goals. The partition misses
its power goal by 0.7 % and its area goal by 1.4 %: its lane inputs keep
the delay cells that their hold at FF needs, and power recovery found no
setup slack to give. The partitions' power counts four times in the top's,
and the top's own cells are 17.5 mW of its 195.8 mW (breakdown power-6),
so the top's goal asks for about 40 % of its own cells' power.

## Since release 1.4

The commits after release 1.4 put clock gates on the registers that hold
still on the sign-off workload, and keep both levels' outlines at release
1.3's ([runs/recovery.rst](runs/recovery.rst), section 10). They have not
had a release run. The figures below come from trial layouts built in a
development build at commit b64b8e3 (the partition route-35, the top
top-54) and from the sign-off runs on them named in each row.

- The partition gates the fields and map of each lane's message copy, the
  width tracker's active and pending map and the lane remap's select. Its
  sign-off power falls from 13.21 to 12.62 mW and its cell area from
  4,714.4 to 4,641.4 um2, within both goals of release 1.4 (13.12 mW and
  4,650 um2).
- Gates on the top's event counters, trace FIFOs and stamps took its own
  cells' power down by about 5.8 mW, enough for its goal (about 187.7 mW
  against 188.2 on top-51), but the clock tree could not clock their
  registers near the mean: core_clk skew across the hierarchy reached
  130.8 ps against the specification's 100 ps, and 27 gate clock pins saw
  107 ps of slew. The top's gates were taken back. With the partition's
  gates alone the top has 72.8 ps of skew and 87.7 ps of clock-path slew
  at SS, and its power goal stays open (see below).
- The frozen bench passes at both levels with line coverage at 100 %, and
  the mutants pass (28/30 and 16/20 at the partition, 27/30 and 18/20 at
  the top). One control survivor lies in the new code: the message copy's
  load stuck at 1 in the fields gate's enable, which the frozen bench
  cannot be given a test for.

Sign-off on the development build: the whole sign-off run of the
partition on route-35 (signoff-30, 116 min on a loaded machine) passes 26
checks, among them equivalence, LVS, DRC, setup and hold (+23.8 and
+4.1 ps), clocks, IR drop (0.80 %), power (12.622 mW), the bench,
coverage, mutants (28 of 30, 17 of 20 in control logic) and the netlist
simulations. It ends in SIGNOFF FAIL on two checks only: goals, because
the run read the pending rows of the partition's goals that these records
then removed (both goals pass, and the check asks for the rows to go), and
record, because its figures moved from those recorded for release 1.4
(power 12.622 against 13.213 mW, 2,258 excepted endpoints against 2,226);
a release run with `--record` records the new ones. The top has had
sign-off trials on top-54 only (slack and electrical checks pass, power
without the partitions 142.91 mW), and no whole sign-off run. The
project's scripts on these layouts (figures-11) pass but for the
partition's hold-cell share (5.03 %), the shift comparison at FF, and the
power breakdown, which was not run.

## Earlier releases

Release 1.3 is commit 50f7d4a ([runs/release_1_3.rst](runs/release_1_3.rst)):
the partition, release 1.2's top and the match filter ECO on it, each with
SIGNOFF PASS. It is rebuilt from a checkout of that commit with
`make signoff` (the ECO flow and its configuration are not in later
commits), and `make signoff RELEASE=1.2` there gives release 1.2
(commit b06a55d, [runs/release_1_2.rst](runs/release_1_2.rst)). Neither
was run again for release 1.4.

## Targets and results

The specification's targets are given below against the measured results
of the closing run (SS, 0.63 V, 100 C, 5 % OCV; hold also at FF). The runs
are those of [runs/runs.csv](runs/runs.csv): signoff-28 and signoff-29 are
the whole sign-off runs of the partition and the top, and figures-10 the
project's scripts (`make figures`) on the release layouts. A figure marked
(est.) rests on the SRAM's typical-only model, derated 10 % each way, or on
the partition's timing view.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk at 1.0 GHz, partition (setup / hold) | 0 ps | +35.2 / +3.7 ps | signoff-28 | yes |
| core_clk at 1.0 GHz, top (setup / hold) | 0 ps | +9.1 / +2.6 ps (est.) | signoff-29 | yes |
| flat timing, functional at SS (setup / hold) | 0 ps | +35.9 / +17.6 ps (est.) | figures-10 | yes |
| flat timing, functional hold at FF | 0 ps | +5.0 ps (est.) | figures-10 | yes |
| flat timing, shift hold at SS / FF | 0 ps | +17.6 / +5.0 ps (est.) | figures-10 | yes |
| core_clk insertion, corner pin to any flop or SRAM | 600 ps | 492.1 ps (est.) | figures-10 | yes |
| core_clk skew across the hierarchy | 100 ps | 97.5 ps (est.) | figures-10 | yes |
| clock-path slew, every clock pin, SS (function and shift) | 100 ps (constraints) | 89.4 ps | figures-10 | yes |
| lane clock insertion, worst of 32 domains | 350 ps | 209.5 ps | figures-10 | yes |
| lane clock skew, worst of 32 domains | 80 ps | 21.5 ps | figures-10 | yes |
| Gray pointer bus delay, worst of 64 | 600 ps | 178.9 ps | figures-10 | yes |
| Gray pointer bus arrival spread, worst of 64 | 120 ps | 64.2 ps | figures-10 | yes |
| elastic-buffer read to partition flit output | 5 cycles | 4 cycles | figures-10 | yes |
| SLVT share of cells (partition / top / whole) | 35 % | 4.8 / 0.7 / 3.5 % | figures-10 | yes |
| static IR drop, partition share of 3 % | 1 % | 0.81 % | signoff-28 | yes |
| static IR drop, top share (bumps at 30 um) | 2 % | 1.02 % | signoff-29 | yes |
| die area at RTL freeze (partition / top) | 7,050 / 62,600 um2 | 7,032 / 62,529 um2 | signoff-28, signoff-29 | yes |
| sustained throughput of the slowest port at x8 | 240 Gb/s | 240.07 Gb/s | signoff-28 (bench) | yes |
| scan shift through every chain (partition / top) | all | 32 of 32 / 152 of 152 | figures-10 | yes |
| control outputs known after reset | all | 50 of 50 | figures-10 | yes |
| power, partition / top (release 1.4 goals) | 13.12 / 188.2 mW | 13.21 / 195.84 mW | signoff-28, signoff-29 | no |
| cell area, partition / top (release 1.4 goals) | 4,650 / 6,550 um2 | 4,714.4 / 6,384.3 um2 | signoff-28, signoff-29 | partition no, top yes |
| hold cells, share of each level's cells | 5 % (project) | 5.7 / 2.9 % | figures-10 | partition no, top yes |

The clock-path slew limit is the constraints' own (a tenth of the core
clock's period), not a limit of the specification. The sign-off's own
clock slew figure is 37.9 ps at the top.

Sizes (standard cells, macros, fillers and taps left out): the partition
synthesizes to 20,947 cells and holds 25,279 after layout, the top's own
logic 29,683 and 45,206, and the whole block 113,471 and 146,322, against
the specification's estimate of about 116,000.

## Closed and open

Closed:

- RTL of both levels at full size (four partitions of eight lanes, 16
  SRAMs, 128-flit shadows, 48-bit timestamps, 128-bit trace) with the
  match filter, and the interface datasheet, plan, integration datasheet
  and review table in [doc/](doc/). The realign, join and overrun cases of
  the review (M2, M6, M8) were fixed in the RTL after the first freeze,
  each with its directed case (`make check-overrun-lap`).
- The self-checking testbench and reference model, frozen for release 1.4
  with the match filter's patch, with the elastic buffers' pointer-distance
  check in every run (`make check-bench-bad`), resets from a random start
  and in each cycle of every crossing, mutants and coverage at both levels
  in CI, and the ten match filter faults in the top's sign-off.
- The layout flow of both levels from synthesis through an ECO stage to
  routed DEF and GDS, with the partition's timing views carrying its shift
  clocking, scan chains regrouped by clock leaf, the scan_clk branches
  balanced on extracted wires, a clock mux for each port's shadow logic on
  branch buffers over the partitions' pins, hold repair of the ends that
  miss its margin only, and power recovery on the top's global routes.
- Whole sign-off runs of release 1.4 (signoff-28, signoff-29) in which
  every check passes but the goals listed below and the top's levels
  check, which the partition's open goals leave open. Their figures are in
  [runs/signoff.csv](runs/signoff.csv).
- The power breakdown by cell group on each level's sign-off run
  (`make figure-power`) and the hold-cell share (`make figure-hold-share`),
  with the hold classes of release 1.3 and 1.4 in
  [runs/recovery.rst](runs/recovery.rst). Every other project script
  passes on the release layouts (figures-10): flat timing in both modes at
  SS and FF, core_clk insertion and skew, clock-path slew, lane clocks,
  Gray buses, latency, SLVT share, scan shift through every chain, the
  four-state check and the top's shift hold against flat timing (after
  its script was changed, see above); each refuses its bad input
  (`make figures-bad`).
- Hand-off views of both levels (`make views`), with the partition's
  Liberty held to flat timing of its layout at SS, TT and FF and every
  LEF's pins to the GDS labels (`make check-views`, views-6), and both
  levels' stitched netlists proved equal to the RTL.
- CI (`make check`) on a clean checkout passed at a94c852 in 20 min 6 s
  on a machine that the release run loaded, and at 55226bd in 17 min 56 s
  on an otherwise idle machine, within the 20-minute aim
  ([runs/ci_times.rst](runs/ci_times.rst), section 12). At b64b8e3, with
  the clock gates, it passed in 29 min 11 s on a machine that sign-off
  runs loaded, and at e0fbd0c in 33 min 55 s on an idle one (section 13):
  over the aim, since the benches' runs now take 50 and 61 s against 28.9
  and 34.2 s, with the gated clocks of the partition's new gates.

Open ([signoff/pending](signoff/pending), the recovery record and the
review table):

- Release 1.4 itself misses the partition's power and area goals and the
  top's power goal. The partition's clock gates meet its two goals on
  route-35, without a release run. The top's power goal stays open: the
  top's own gates would meet it, but were taken back because the clock
  tree did not clock their registers within the skew and slew limits
  ([runs/recovery.rst](runs/recovery.rst), section 10).
- The partition's hold cells are 5.03 % of its cells on route-35 (5.7 % on
  release 1.4), above the project's limit of 5 %: the lane inputs keep
  about four delay cells each, which their hold at FF needs, since
  falling-edge capture fails the frozen bench (review row P1;
  [runs/recovery.rst](runs/recovery.rst), sections 2 and 8).
- A control mutant in the new gate logic (the message copy's load stuck
  at 1 in the fields gate's enable) survives the frozen bench.
- The shift comparison failed in the release run itself, on a path point
  that the flat session could not read; it passed at SS and FF when run
  again in the same build with the script of commit 6c81549.
- Margins stand in for three differences between the flow's timing and
  the sign-off's at the top (the lanes' resets in shift, trace_ready's
  setup, the scan hops into the top's core registers), which the flow
  does not remove at their cause, the reference register of the port
  budgets that it picks before extraction (recovery record, section 8).
  The top's sign-off hold slack is +2.6 ps and core_clk skew 97.5 ps,
  with one SRAM clock pin 56 ps after its port's mean.
- The one sized delay cell for each SRAM input (P3) and the partition's
  flit_data pins under their loads were not carried into the release.
- The two levels' shift port budgets count from different registers (review
  row L9); surviving mutants without a better test are listed in the review
  table (M6, M7).
- The frozen bench's reset cases assert each reset at one point of a
  CONTROL write's handshake only. The top's twelve bench runs took
  34.2 s together in signoff-29 against the 40 s that the sign-off command
  asks for.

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
| `make signoff` | release 1.4: both levels to GDS, the whole sign-off command on the partition and then the top, then the project's figures, the hand-off views and their checks, the elastic-buffer lap case and both levels' equivalence |
| `make eco-source` | the frozen bench and model with `eco/match_filter/bench.patch` applied, under `build/bench/src`, which both levels' benches read |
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
| [runs/release_1_4.rst](runs/release_1_4.rst) | the closing run (release 1.4) and its first run |
| [runs/recovery.rst](runs/recovery.rst) | power and area recovery of release 1.4: the power breakdown, the hold classes and each run's result |
| [runs/release_1_3.rst](runs/release_1_3.rst) | the release 1.3 run |
| [runs/eco_match_filter.rst](runs/eco_match_filter.rst) | the match filter ECO: its stage, runs, figures and the patched copy's bench |
| [runs/release_1_2.rst](runs/release_1_2.rst) | the release 1.2 run |
| [runs/release_1_1.rst](runs/release_1_1.rst) | the release 1.1 run |
| [runs/release.rst](runs/release.rst) | the release 1.0 run |
| [runs/closure.rst](runs/closure.rst) | shift clocking, hold cells by cause, clock margins, ECO stage, shift port budgets and clock gates (section 6), clock-path slew and the gates' wires (section 7) |
| [runs/](runs/) | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, layout pictures |
| [signoff/pending](signoff/pending) | every open item with its figure or cause |
