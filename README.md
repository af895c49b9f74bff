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

The final layout of run 023 (release 1.4), 2,256 x 1,444 um, drawn from its
GDS: the north and south SRAM rows, the lattice cluster of eight banks with channels A and B
and a 160 um street between the two banks of each row, and the placed cells
and Metal2 to Metal5 routing of the west zone, the east zone, band S and the
channels, under the TopMetal straps. The block's metal and active fill is in
the GDS but not drawn.

## Status

Release 1.4 (run 023, built at commit 44b0149, record and views at 3e6f409)
is the signed-off release. It adds transition limits and output loads to
every constraint file and builds the clock tree to its own slew limit, and
keeps the rest of release 1.3 (run 022, built at ebe9ef9, record and views
at 69c6acd). Run 023 is `make signoff` in a clean clone, from an empty build
folder, whose stages were built as the changes landed and found up to date
by content at the build commit. Its sign-off run ended in SIGNOFF PASS (28 checks, both power goals), and every own check passed, the clock report at every tree pin in nine mode and corner sessions and fill timing (+0.103 ns with the fill grounded) included. On the record commit
3e6f409 `make views` wrote the hand-off views with their checks passing, and
`signoff run --release` ended in SIGNOFF PASS (30 checks, the lock and the
record included). A repeat of `make signoff` in another clean clone of 3e6f409, with a copy of the build folder and the locked limits beside it, found every stage up to date and ended in SIGNOFF PASS (29 checks, the lock included) with the same figures, and every own check passed. `runs/signoff.csv` holds run 023's
figures. `signoff/pending` is empty.

Since release 1.4 the ring node's read path has been repaired, so that a
fetch never shows an earlier request's result as ready and results no longer
wait while this node's fetches follow each other closely, `mbist_en` is
timed in `func` and `mbist`, and the sign-off power is taken over the
workload's 20 lines with the line-store banks read on every cycle (design
review, section 7). Release 1.5 (run 025) is being built
with these changes and has no figures yet, so the figures below are release
1.4's, whose ring node and constraints differ from the checkout's.

Every constraint file now sets a data transition limit of 1.2 ns, a
clock-path limit of 0.23 ns and 0.05 pF on each output interface
(specification, section 13.2). Run 022's final layout had 456 data nets over
1.2 ns at the slow corner and 34 clock tree pins over 0.23 ns; run 023 has
none over 1.2 ns (worst 1.065 ns) and no tree pin over 0.23 ns in any mode or corner (worst 0.210 ns). A drive 16 buffer stands at each clock port,
repeaters go on slow tree nets at the tree stage, and the first ECO round
gives a repeater to any tree net that the router took round a lattice bank.
The repair after placement uses the fitted wire values of the later stages,
and every port buffer stands at its port. The eight branches held early
since release 1.1 are no longer held, and the 0.45 ns spread bound covers
every register. The `clk` insertion rose from 2.321 to 2.714 ns at the slow
corner, so a chip built to release 1.3 must be balanced again (integration
notes, section 3.1).

RTL freeze stands: the RTL is that of commit 11d2a13 with the ring node's
read path repaired at d082ebc, and the outline is fixed with it (die 2,256.00
x 1,443.96 um, core 2,175.36 x 1,360.80 um). Later RTL changes need a reason
from a report, a review or a failing test.

Closed:

- specification, interface, design review table (with the findings on the
  first routed layout, the review of the row order, the findings on the
  hand-off views of release 1.1, on the clock network power job and on
  release 1.3), Python reference model and golden case
- RTL, frozen; testbench of twelve runs with 99.1% line and 97.8% branch
  coverage; mutants 30 of 30 and 20 of 20 in control logic, with
  `mbist_done` checked on its exact edge (5,158); run `ring_read` judges
  every fetch by the interface's rules and fails on release 1.4's ring node
- flow from RTL to GDS with wire parasitics fitted to the extraction, a
  data transition limit and output loads in every constraint file, port
  buffers at their ports, a clock network balanced by its structure (gate
  copies at their registers, drive 16 trunks, drive 4 leaves, ungated
  registers behind a gate's delay, trims only where the spread bound needs
  them) and held to a clock-path slew limit by repeaters, an SRAM clock
  branch built as a small tree of its own, TopMetal1 straps every 31.3 um
  of each net, a post-route ECO stage in five rounds (tree repeaters and
  clock trim on the extraction, repair in func, shift and mbist with each
  mode's constraints, incremental route, then three rounds without pin
  swaps on the extraction with the fill grounded), and metal and active
  fill cut as rectangles to the kit's fill rules
- release 1.4 (run 023): every sign-off check (setup +0.235 ns and hold
  +0.101 ns in every mode and corner, clock pin slew 105 ps at typical,
  static IR drop 0.77% at run power, power 116.6 mW with the clock network
  at 30.2 mW, both under their goals), every own check (scan flush through
  every chain, four-state reset check of the RTL, TopMetal2 spacing, the ten
  taps, macro drivers, the clock report with the slew at every tree pin in
  every mode and corner, IR drop and electromigration, fill timing at
  +0.103 ns)

Open:

- the tree stage's trim and repeaters work at the placement estimate, which
  does not see the routes round the lattice banks, so the first ECO round
  trims 452 branches (541 cells) and adds five repeaters on the extraction
- the tree stage names the SRAM group delay nets after their cells; the
  first ECO round renames them
- OpenSTA's limit report lists no clock pin over the clock-path limit, so
  the own clock report is the only check of that limit
- no tool here extracts floating fill, so the fill is timed grounded, an
  upper bound
- the kit's extra DRC decks (`signoff/cce_decks.toml`) were not run on run
  023's layout; release 1.3's layout gave no marker
- release 1.5 (run 025): the layout with the repaired ring node, its
  sign-off with the peak-power window and the line-store reads, views and
  release run
- `STATUS.LOST` can read 0 after a ring reset when `rst_n` falls less than
  three `clk` cycles before `ring_rst_n` rises (design review, row R7); the
  interface document states the window, and the RTL is unchanged
- the result count of the ring node holds at most seven, which fills its
  three bits; the bound is argued, not proven (row R8)
- the static and rounding dither modes reviewed in design review section 6
  are not built

The block is flat, so flat timing is the sign-off run's own, and the own
check `fill-timing` times the layout with its fill.

## Targets and results

Release 1.4 is run 023 (built at commit 44b0149, record at 3e6f409), and
release 1.3 is run 022 (built at ebe9ef9, record at 69c6acd). Runs are
described in [runs/runs.rst](runs/runs.rst), and run 023's sign-off figures
are recorded in [runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Release 1.3 (run 022) | Release 1.4 (run 023) | Source |
|---|---|---|---|---|
| Core clock | 7.27 ns, setup at the slow corner in func and mbist | met, +0.268 ns without the fill, +0.111 ns with it grounded | met, +0.235 ns without the fill, +0.103 ns with it grounded | sign-off, `make fill-timing` |
| Ring clock | 20 ns | met in every mode | met in every mode | sign-off |
| Hold | met at every corner and mode | met, +0.101 ns | met, +0.101 ns | sign-off, `make fill-timing` |
| Throughput | 137.5 Mpixel/s | 137.55 Mpixel/s | 137.55 Mpixel/s | sign-off goal |
| Cells | about 31,000, without buffers | 31,006 at synthesis; 48,970 placed | 31,006 at synthesis; 50,427 placed | sign-off size, `make cells` |
| Outline | about 1.6:1 at 52% utilization | die 2,256.00 x 1,443.96 um, core 2,175.36 x 1,360.80 um; 61.3% final | the same outline; 62.0% final | sign-off placement, clock report |
| Signal layers | Metal1 to Metal5 | 4.35 m of wire, 326,187 vias | 4.40 m, 337,076 vias | sign-off routing |
| Routing | no overflow, no violation | overflow 0, violations 0 | overflow 0, violations 0 | flow, sign-off |
| DRC, LVS | clean | main and density rules clean, LVS clean; extra rules: no marker | main and density rules clean, LVS clean; extra rules not run | sign-off, `signoff/cce_decks.toml` |
| Supply taps | five TopMetal2 taps per rail | five per rail | five per rail | `make taps` |
| Scan | eight chains within one flip-flop | flushed on the final netlist | flushed on the final netlist | `make scan-flush` |
| Power | at most 129 mW in the peak-power workload, typical | 112.2 mW | 116.6 mW | sign-off goal |
| Clock network power | at most 43 mW, same run | 27.6 mW | 30.2 mW | sign-off goal |
| Data transition | at most 1.2 ns (section 13.2) | not constrained; 456 data nets over 1.2 ns at slow | 0 over, worst 1.065 ns at slow | sign-off electrical, run 023 record |
| Clock tree transition | at most 0.23 ns at every tree pin, every mode and corner | not constrained; 34 pins over at slow (worst 0.673 ns) | 0 over, worst 0.210 ns | `make clock-report` |
| Output load | 0.05 pF on each output interface | 10 fF on every output | 0.05 pF, budgets met | sign-off budgets, views |
| `clk` mean insertion, slow | at most 3.2 ns | 2.321 ns (typ 1.501, fast 1.048) | 2.714 ns (typ 1.759, fast 1.225) | `make clock-report` |
| `clk` register spread, slow | at most 0.45 ns over every register | 0.475 ns; 0.416 ns outside eight held branches | 0.423 ns, no branch held | `make clock-report` |
| Clock tree cells | reported by kind | 3,573 drivers: 104 gates and 784 copies, 888 gate leaf buffers, 266 delay cells and 266 leaf buffers for ungated registers, 559 tree buffers (144 drive 16), 12 leaf split buffers, 658 trim cells at the tree stage and 1 in the ECO | 3,734 drivers: 104 gates and 777 copies, 881 gate leaf buffers, 266 delay cells and 266 leaf buffers for ungated registers, 582 tree buffers (168 drive 16), 9 leaf split buffers, 44 tree repeaters, 224 trim cells at the tree stage and 541 in the ECO | `make clock-report` |
| SRAM clock | about 0.7 ns ahead of the register leaves | 0.57 ns at slow (0.47 to 0.63) | 0.65 ns at slow (0.57 to 0.72) | `make clock-report` |
| Clock pin slew | 150 ps at typical | 94 ps | 105 ps | sign-off |
| Static IR drop | under 2% at 1.25 x peak power (1.6% at peak) | 0.77% at run power; 0.68% (VDD) and 0.96% (VSS) at 1.25 times | 0.77% at run power; 0.74% (VDD) and 0.96% (VSS) at 1.25 times | sign-off, `make ir-em` |
| Electromigration | under the allowance (70% of the LEF limit) at 1.25 x peak | worst 0.650 (VDD, Metal1), 0.574 (VSS, Metal1) | worst 0.550 (VSS, Metal5); Metal1 0.388 (VDD), 0.405 (VSS) | `make ir-em` |
| Memory BIST | passes on the final netlist | passes | passes | sign-off gatesim |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% and 97.4%; 30 of 30 and 20 of 20 | unchanged | sign-off, CI |
| Sign-off | SIGNOFF PASS | PASS, `--release` PASS, every own check | PASS, `--release` PASS, every own check | sign-off |

The transition limits, output loads and tree slew of release 1.4 were set
against release 1.3. Its findings, from the sign-off runs and the clock
reports, are compared below (design review, section 5).

| Figure | Release 1.3 (run 022, ebe9ef9) | Target | Release 1.4 (run 023, 44b0149) |
|---|---|---|---|
| data nets over 1.2 ns, slow, final layout | 456 | none | 0 |
| clock tree pins over 0.23 ns, every mode and corner | 34 at slow, 10 at typ, 6 at fast | none | 0 |
| output load in the constraints | 10 fF | 0.05 pF each interface | 0.05 pF each interface |
| branches held early | 8 | none, or a lead built by design | none |
| `clk` spread, every register, slow | 0.475 ns | at most 0.45 ns | 0.423 ns |
| setup, every mode, slow | +0.268 ns (+0.111 ns with fill) | met | +0.235 ns (+0.103 ns with fill) |
| Metal1 VDD electromigration | 0.650 of the allowance | located, cause found | 0.388 (run 022's figure is a pin finger, run 023 record) |
| power; clock network | 112.2 mW; 27.6 mW | at most 129 mW; 43 mW | 116.6 mW; 30.2 mW |
| `clk` mean insertion, slow | 2.321 ns | at most 3.2 ns | 2.714 ns |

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
lock,design,bench,coverage,mutants`, synthesis, floorplan and global
placement, the flow's log check, the floorplan and scan check, timing repair
at placement, and `signoff run --early` on the placed database.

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
| `make xcheck` | four-state simulation (Icarus) of the RTL: no control output unknown after both resets |
| `make check-tm2` | TopMetal2 spacing of the supply grid (5 um beside lines wider than 5 um over 50 um) |
| `make taps` | the five TopMetal2 taps of each rail, with positions for the top level |
| `make check-macro-drivers` | every macro input driven by a register without asynchronous reset, or a tie cell |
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
