# Inchworm-CCE

Inchworm-CCE is the color calibration engine of a 2 MP diagnostic-monitor
controller. It takes one 36-bit RGB pixel per clock from the scaler and gives
one 30-bit pixel per clock to the 10-bit panel interface, through per-channel
shaper tables, a 9x9x9 correction lattice with tetrahedral interpolation,
per-channel grayscale tracking tables and error-diffusion dither. A
configuration ring node on its own 50 MHz clock loads the tables, a memory
BIST controller tests the 16 SRAMs at core speed, and the chip's 144-bit
frame-buffer read-return bus crosses the block through two register stages.
The block is flat, in IHP SG13G2 at 137.5 MHz (slow corner, 1.08 V, 125 C).

![Final layout](runs/layout.png)

The final layout of run 026 (release 1.6), 2,256 x 1,444 um, drawn from its
GDS: the north and south SRAM rows, the lattice cluster of eight banks with
channels A and B and a 160 um street between the two banks of each row, and
the placed cells and Metal2 to Metal5 routing of the west zone, the east
zone, band S and the channels, under the TopMetal straps. The block's metal
and active fill is in the GDS but not drawn.

## Status

Release 1.6 (run 026, built at commit 8a617b7, record and views at 3566633)
is the current build, and it is not signed off. Its sign-off run failed on
one item, the power goal, which stands in `signoff/pending` (178.53 mW
against 129 mW), so it ends in SIGNOFF OPEN. Every other sign-off check and
every own check passed, the clock report and `fill-timing` among them.
On the record commit 3566633 `make views` wrote the 39 hand-off views with
their checks passing, and `signoff run --release` ended in SIGNOFF FAIL on
the open power goal alone (29 checks passed, the lock and the record
included), since a release admits no open item.
Release 1.4 (run 023, built at 44b0149, record and views at 3e6f409)
remains the last signed-off release, with release 1.4's ring node and
constraints. Release 1.5 (run 025, built at 1985bba) is superseded: it
failed the own clock report and `fill-timing`. `runs/signoff.csv` holds run
026's figures.

Releases 1.5 and 1.6 repair the ring node's read path, so that a fetch
never shows an earlier request's result as ready and results no longer wait
while this node's fetches follow each other closely. They time `mbist_en` in `func` and
`mbist`, holds every output to the specification's 50 fF in the sign-off,
and takes the sign-off power over the workload's 20 lines with both
line-store banks read on every cycle, as the requirements define the
peak-power run (design review, section 7). On that run the block draws
178.5 mW. The 129 mW goal was set on the whole-run average, which on run
024's layout is 121.7 mW (release 1.4: 116.6 mW), so it is missed, while
the clock network's goal, the IR drop and the electromigration limits hold
at the new power (worst electromigration 0.908 of the allowance, `VSS`
Metal5). The floorplan now keeps the outline of the RTL freeze, which the
first build of the repaired RTL (run 024) had grown. Release 1.6 changes
only the flow against release 1.5: tree repeaters go to one side of a net
at a time, which release 1.5 had stacked on the SRAM clock branch, the SRAM
clock lead is set at 0.7 ns at the placement estimate, and the fill-aware
ECO rounds estimate the nets that they add with the fill's share of wire
capacitance (run 026 record, design review rows R11 to R13).

After release 1.6 the testbench's `mbist` run gained two core resets after
the end of a test, and CI runs the four-state reset check, because a
controller whose reset left `mbist_done` set passed every test of CI (design
review, section 8). Neither changes the RTL or the layout. Release 1.6's
gate-level runs on its netlists were made with the earlier testbench, and
the new cases have run on the RTL only. The coverage and mutant figures in
the list below are from `make bench` at commit e87a3c8, which added the
cases, and equal those before it.

RTL freeze stands: the RTL is that of commit 11d2a13 with the ring node's
read path repaired at d082ebc, and the outline is fixed with it (die 2,256.00
x 1,443.96 um, core 2,175.36 x 1,360.80 um). Later RTL changes need a reason
from a report, a review or a failing test.

Closed:

- specification, interface, design review table (with the findings on the
  first routed layout, the review of the row order, the findings on the
  hand-off views of release 1.1, on the clock network power job, on release
  1.3, on the ring node read path and peak-power run, and on the tests of
  the BIST outputs), Python reference model and golden case
- RTL, frozen; testbench of twelve runs with 99.1% line and 97.8% branch
  coverage; mutants 30 of 30 and 20 of 20 in control logic, with
  `mbist_done` checked on its exact edge (5,158) and through core resets
  after the end of a test; run `ring_read` judges every fetch by the
  interface's rules and fails on release 1.4's ring node; the four-state
  reset check in CI
- flow from RTL to GDS with the outline of the RTL freeze, wire parasitics
  fitted to the extraction, a data transition limit and output loads in
  every constraint file, port buffers at their ports, a clock network
  balanced by its structure (gate copies at their registers, drive 16
  trunks, drive 4 leaves, ungated registers behind a gate's delay, trims
  only where the spread bound needs them) and held to a clock-path slew
  limit by repeaters, an SRAM clock branch built as a small tree of its
  own, TopMetal1 straps every 31.3 um of each net, a post-route ECO stage in
  five rounds (tree repeaters and clock trim on the extraction, repair in
  func, shift and mbist with each mode's constraints, incremental route,
  then three rounds without pin swaps on the extraction with the fill
  grounded), and metal and active fill cut as rectangles to the kit's fill
  rules
- release 1.6 (run 026), apart from the power goal: setup +0.309 ns and
  hold +0.099 ns in every mode and corner, setup +0.151 ns with the fill
  grounded, every port timed in some mode (`make port-timing`), every clock
  tree pin under 0.23 ns in every mode and corner (worst 0.229 ns), SRAM
  clock lead 0.554 ns on average, clock pin slew 94 ps at typical, static
  IR drop 1.13% at run power and 1.41% at 1.25 times, memory BIST on the
  final netlist, scan flush through every chain, four-state reset check,
  TopMetal2 spacing, the ten taps, macro drivers, electromigration

Open:

- the power goal of 129 mW: the peak-power run draws 178.5 mW
  (`signoff/pending`)
- the tree stage's trim and repeaters work at the placement estimate, which
  does not see the routes round the lattice banks, so the first ECO round
  trims branches and adds repeaters on the extraction
- the tree stage names the SRAM group delay nets after their cells; the
  first ECO round renames them
- OpenSTA's limit report lists no clock pin over the clock-path limit, so
  the own clock report is the only check of that limit
- no tool here extracts floating fill, so the fill is timed grounded, an
  upper bound
- the kit's extra DRC decks (`signoff/cce_decks.toml`) were not run on the
  layouts of runs 023 and 025; on run 026's layout they gave no marker
- `STATUS.LOST` can read 0 after a ring reset when `rst_n` falls less than
  three `clk` cycles before `ring_rst_n` rises (design review, row R7); the
  interface document states the window, and the RTL is unchanged
- the result count of the ring node holds at most seven, which fills its
  three bits; the bound is argued, not proven (row R8)
- a core reset that left `mbist_fail` set would show in no testbench run,
  since the runs start from zeros and the macros never fail there; only the
  four-state check shows it (design review, row B2)
- the testbench's BIST checker expects `mbist_done` low one edge early when
  `rst_n` falls while `clk` is high, so its reset cases assert `rst_n` just
  after a falling edge (row B3)
- the static and rounding dither modes reviewed in design review section 6
  are not built

The block is flat, so flat timing is the sign-off run's own, and the own
check `fill-timing` times the layout with its fill.

## Targets and results

Release 1.6 is run 026 (built at commit 8a617b7, record at 3566633), and
release 1.4 is run 023 (built at 44b0149, record at 3e6f409). Runs are
described in [runs/runs.rst](runs/runs.rst), and run 026's sign-off figures
are recorded in [runs/signoff.csv](runs/signoff.csv). Release 1.4's power,
IR drop and electromigration are those of the whole workload run without
the line-store reads.

| Target | Specification | Release 1.4 (run 023) | Release 1.6 (run 026) | Source |
|---|---|---|---|---|
| Core clock | 7.27 ns, setup at the slow corner in func and mbist | met, +0.235 ns without the fill, +0.103 ns with it grounded | +0.309 ns without the fill, +0.151 ns with it grounded | sign-off, `make fill-timing` |
| Ring clock | 20 ns | met in every mode | met in every mode | sign-off |
| Hold | met at every corner and mode | met, +0.101 ns | met, +0.099 ns | sign-off |
| Port timing | setup and hold at every port in some mode | `mbist_en` timed in no mode | every port; `test_mode` and `scan_en` select the mode, resets asynchronous | `make port-timing` |
| Throughput | 137.5 Mpixel/s | 137.55 Mpixel/s | 137.55 Mpixel/s | sign-off goal |
| Cells | about 31,000, without buffers | 31,006 at synthesis; 50,427 placed | 31,471 at synthesis; 50,506 placed | floorplan, sign-off |
| Outline | about 1.6:1 at 52% utilization, fixed at RTL freeze | die 2,256.00 x 1,443.96 um, core 2,175.36 x 1,360.80 um; 62.0% final | the same outline; 62.02% final | sign-off goal, floorplan check |
| Signal layers | Metal1 to Metal5 | 4.40 m, 337,076 vias | 4.55 m, 342,387 vias | sign-off routing |
| Routing | no overflow, no violation | overflow 0, violations 0 | overflow 0, violations 0 | flow, sign-off |
| DRC, LVS | clean | main and density rules clean, LVS clean; extra rules not run | main and density rules clean, LVS clean; extra rules (862) clean | sign-off, `signoff/cce_decks.toml` |
| Supply taps | five TopMetal2 taps per rail | five per rail | five per rail, at the same positions | `make taps` |
| Scan | eight chains within one flip-flop | flushed on the final netlist | flushed on the final netlist | `make scan-flush` |
| Power | at most 129 mW in the peak-power run, typical | 116.6 mW (whole run) | 178.5 mW (20 lines, bank reads): missed | sign-off goal, `signoff/pending` |
| Clock network power | at most 43 mW, same run | 30.2 mW | 31.4 mW | sign-off goal |
| Data transition | at most 1.2 ns | 0 over, worst 1.065 ns at slow | 0 over, worst 1.083 ns at slow | sign-off electrical (worst read on its slow extraction) |
| Clock tree transition | at most 0.23 ns at every tree pin, every mode and corner | 0 over, worst 0.210 ns | 0 over, worst 0.229 ns | `make clock-report` |
| Output load | 0.05 pF on each output interface | 0.05 pF, held to 10 fF by the sign-off | 0.05 pF, held to 50 fF by the sign-off | sign-off sdc, views |
| `clk` mean insertion, slow | at most 3.2 ns | 2.714 ns (typ 1.759, fast 1.225) | 2.658 ns (typ 1.719, fast 1.196) | `make clock-report` |
| `clk` register spread, slow | at most 0.45 ns over every register | 0.423 ns | 0.426 ns | `make clock-report` |
| SRAM clock | about 0.7 ns ahead of the register leaves (0.5 to 0.9) | 0.65 ns at slow (0.57 to 0.72) | 0.55 ns at slow (0.49 to 0.69) | `make clock-report` |
| Clock tree cells | reported by kind | 3,734 drivers | 3,394 drivers: 104 gates and 737 copies, 841 gate leaf buffers, 259 delay cells and 259 leaf buffers for ungated registers, 575 tree buffers (160 drive 16), 40 tree repeaters, 387 trim cells at the tree stage and 141 in the ECO | `make clock-report` |
| Clock pin slew | 150 ps at typical | 105 ps | 94 ps | sign-off |
| Static IR drop | under 2% at 1.25 x peak power (1.6% at peak) | 0.77% at run power; 0.74% (VDD) and 0.96% (VSS) at 1.25 times | 1.13% at run power; 1.06% (VDD) and 1.41% (VSS) at 1.25 times | sign-off, `make ir-em` |
| Electromigration | under the allowance (70% of the LEF limit) at 1.25 x peak | worst 0.550 (VSS, Metal5) | worst 0.908 (VSS, Metal5); Metal1 0.486 (VDD), 0.643 (VSS) | `make ir-em` |
| Memory BIST | passes on the final netlist | passes | passes | sign-off gatesim |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% and 97.4%; 30 of 30 and 20 of 20 | 99.1% and 97.8%; 30 of 30 and 20 of 20 | sign-off, CI |
| Sign-off | SIGNOFF PASS | PASS, `--release` PASS, every own check | FAIL on the power goal alone (OPEN with `signoff/pending`), `--release` FAIL on that item; every own check passes | sign-off |

The read path, port timing and peak-power findings of release 1.4 are
compared below (design review, section 7).

| Figure | Release 1.4 (run 023, 44b0149) | Target | Release 1.6 (run 026, 8a617b7) |
|---|---|---|---|
| fetch after an unfetched result and a new read request | `READY` 1 with the earlier result | `READY` 0, or 1 with the new result | as required (`ring_read`) |
| fetches of this node back to back | `READY` never 1 | `READY` 1 from 24 cycles on | as required (`ring_read`) |
| `mbist_en` to the BIST enable register | timed in no mode | setup and hold in some mode | timed in `func` and `mbist` |
| power window | whole run, tables loaded first | the 20 lines | the 20 lines |
| line-store bank reads | one cycle in eight | every cycle | 5.12 mW added to each bank |
| output load held by the sign-off | 10 fF | 50 fF | 50 fF |
| power, peak-power run | 116.6 mW (whole run) | at most 129 mW | 178.5 mW |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: function, arithmetic, pipeline, reset, BIST, memories and clocks, floorplan, grid, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, ring packets, registers, outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: pins, taps, clocks, constraints, hand-off views |
| [runs/runs.rst](runs/runs.rst) | table of runs and a record of each run that decided something |
| [model/README.rst](model/README.rst) | the Python reference model and the golden case |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2
kit in `$PDK_ROOT`, Python 3 with pytest, GNU make and coreutils. Only a run
of `signoff` that ends in SIGNOFF PASS signs the block off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the synthetic test of the IR and electromigration
script, `signoff run signoff/cce.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis,
floorplan and global placement, the flow's log check, the floorplan and scan
check, timing repair at placement, the port timing check, and `signoff run
--early` on the placed database.

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, with databases under `build/flow` |
| `make place-timing` | timing repair at the placement estimate and its report |
| `make cts` | clock gate copies, clock trees, delay cells for ungated registers, branch trim, ring clock chain, SRAM clock branch, repair, and the report `4_cts.rpt` |
| `make route` | global route with repair and antenna repair, detailed route, fill cells |
| `make finish` | final database, netlist and GDS of the flow |
| `make eco`, `make eco2` | the first two rounds of the post-route ECO stage, on the extraction |
| `make eco3`, `make eco4`, `make eco5` | three more rounds, each on the extraction of its layout with the fill grounded, without pin swaps |
| `make fill` | metal and active fill of the fifth round's layout, in the database and the GDS: the final layout |
| `make signoff` | the whole build with the ECO and the fill, `signoff run signoff/cce.toml --record`, then `make own-checks` |
| `make own-checks` | the project's own checks on the final layout, each failing unless it stands in `signoff/pending` (which, under the locked pending list, can hold rows of sign-off checks only) |
| `make views` | hand-off views in `build/views` from a committed checkout (GDS, LEF, early and late Liberty and SDC per mode and corner, netlist, SPEF) with their checks |
| `make grt` | global route of the placed design and its congestion report |
| `make picture` | picture of the final layout, drawn from its GDS |
| `make cells` | placed cells by the step that added them, at each stage |
| `make bench` | testbench, coverage and mutants through `signoff` |
| `make scan-flush` | shift simulation of every scan chain (Icarus, cells from the kit's Liberty) |
| `make xcheck` | four-state simulation (Icarus) of the RTL: no control output unknown after both resets (in CI) |
| `make check-tm2` | TopMetal2 spacing of the supply grid (5 um beside lines wider than 5 um over 50 um) |
| `make taps` | the five TopMetal2 taps of each rail, with positions for the top level |
| `make check-macro-drivers` | every macro input driven by a register without asynchronous reset, or a tie cell |
| `make port-timing` | a setup and a hold check at every port in some sign-off mode (in CI on the placed design) |
| `make clock-report` | clock skew, insertion delay, SRAM clock lead, the slew at every pin of the clock tree, the clock bounds and clock cells by kind, in every mode at every corner |
| `make ir-em` | IR drop and electromigration of each rail at 1.25 times the sign-off run's power |
| `make fill-timing` | every mode and corner of the final layout on its own extraction with the fill grounded |

`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`), so that a clean checkout starts with an empty build. A
sign-off run on a copy of the results takes `-D base=FOLDER -D results=FOLDER`.
The kit's extra rules run through `signoff run signoff/cce_decks.toml --only
drc`.

A release is built in a clean clone: `make signoff`, then the recorded
figures (`runs/signoff.csv`) are committed, and `make views` and `signoff
run signoff/cce.toml --release --out build/signoff/release` run on that
commit, so that the views' manifest names one commit.
