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

The final layout of run 018, 2,256 x 1,444 um, drawn from its GDS: the north
and south SRAM rows, the lattice cluster of eight banks with channels A and B
and a 160 um street between the two banks of each row, and the placed cells
and Metal2 to Metal5 routing of the west zone, the east zone, band S and the
channels, under the TopMetal straps. The block's metal and active fill is in
the GDS but not drawn.

## Status

The block is signed off. Release 1.2 is the layout of run 018: `make
signoff` in a clean clone at commit ab271f0 ended in SIGNOFF PASS (29 checks, the locked limits and the kit's density rules
included), and every one of the project's own checks passed (`make
own-checks`). `signoff/pending` is empty. The recorded figures were committed
(commit 14e7cb2), and on that commit `make views` wrote the hand-off views,
whose constraint, abstract and budget checks passed, and `signoff run
--release` gave SIGNOFF PASS (30 checks, the comparison with the recorded
figures included). The clone's build folder started empty at commit
0e91c46, the later stages ran as they were added, and the final `make
signoff` found every stage up to date by content (run 018 record). Figures
below come from run 018 unless a row says otherwise. Later commits change
documents, records and one Makefile comment only.

Release 1.2 differs from release 1.1 (run 017, commit 108601c) in its
hand-off and its last steps. The block now carries its own metal and active
fill, which three more ECO rounds made room for, and its timing models,
constraints and abstract can be used at the top as delivered. The flow up to
the second ECO round is unchanged, and its final database is byte for byte
that of run 017.

RTL freeze stands: the RTL is that of commit 11d2a13, and the outline is
fixed with it (die 2,256.00 x 1,443.96 um, core 2,175.36 x 1,360.80 um).
Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- specification, interface, design review table (with the findings on the
  first routed layout, the review of the row order and the findings on the
  hand-off views of release 1.1), Python reference model and golden case
- RTL, frozen; testbench of eleven runs with 99.1% line and 97.4% branch
  coverage; mutants 30 of 30 and 20 of 20 in control logic, with
  `mbist_done` checked on its exact edge (5,158)
- flow from RTL to GDS with wire parasitics fitted to the extraction, clock
  trees trimmed over every branch, an SRAM clock branch built as a small tree
  of its own, TopMetal1 straps every 31.3 um of each net, a post-route ECO
  stage in five rounds (clock trim on the extraction held to each branch's
  launching slack, repair in func, shift and mbist with each mode's
  constraints, incremental route, then three rounds on the extraction with
  the fill grounded), and metal and active fill to the kit's fill rules
- every sign-off check on the final layout: setup (+0.223 ns without the
  fill) and hold (+0.100 ns) in every mode and corner, clocks (clock pin
  slew 114 ps at typical), electrical (slew, capacitance, fanout), DRC main
  rules and density rules, LVS, routing, antennas, grid, static IR drop
  (0.93% at run power against 1.6%), power (135.3 mW), crossings,
  equivalence, gate simulation of all eleven runs on both netlists (memory
  BIST included), constraints, exceptions, macros, placement, coverage,
  mutants, goals
- own checks on the final layout: scan flush through every chain, four-state
  reset check of the RTL, TopMetal2 spacing, the ten taps, macro drivers,
  the clock report at every corner (SRAM clock lead 0.69 ns at slow), IR
  drop and electromigration (every segment and via under 70% of the LEF
  limit at 1.25 times the run's power, worst 0.646), and timing with the
  fill grounded in every mode and corner (setup +0.118 ns, hold +0.100 ns,
  no slew, capacitance or fanout miss)
- hand-off views from the final database and the sign-off run's parasitics
  and constraints: late and early timing models for every mode and corner
  with the derates of the constraints, constraints per mode and corner that
  stand alone, the abstract with antenna areas, the power integrity report
  with the tap table, a manifest naming one commit, and the integration
  notes

Open:

- the clock network draws 49.6 mW of the 135.3 mW, much of it in the delay
  chains that balance its branches; recovering that power by the tree's
  structure is the next job
- the kit's extra DRC rules (`signoff/cce_decks.toml`, left out of the
  sign-off run as at a release) find 1,309 markers of the fill rules on the
  filled layout: M2Fil.a1 and M2Fil.b and the same rules on Metal3 to
  Metal5, where a fill piece cut from the free room is narrower than 1 um or
  closer than 0.42 um to another at a corner. Five of the six extra decks
  finished before this release was recorded, and four of them gave no
  marker. `scripts/layout_fill.py` must cut pieces that keep those rules.
  The main and density rules pass.
- no tool here extracts floating fill, so the fill is timed grounded, an
  upper bound

Skew is deliberate at eight clock branches, which the ECO trim leaves early
because their launching paths lack the setup slack (specification, section
10). The block is flat, so flat timing is the sign-off run's own, and the
own check `fill-timing` times the layout with its fill.

## Targets and results

Figures come from run 018, the sign-off run of commit ab271f0, unless a row
names another source. Runs are described in [runs/runs.rst](runs/runs.rst),
and the sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 7.27 ns, setup at the slow corner in func and mbist | met, worst +0.223 ns without the fill, +0.118 ns with it grounded | sign-off, `make fill-timing` |
| Ring clock | 20 ns | met in every mode | sign-off |
| Hold | met at every corner and mode | met, worst +0.100 ns, with and without the fill | sign-off, `make fill-timing` |
| Throughput | 137.5 Mpixel/s | 137.55 Mpixel/s (1 pixel per clock in the workload run) | sign-off goal |
| Cells | about 31,000, without buffers | 31,006 at synthesis (buffers and ties aside); 49,786 placed at the end | sign-off size |
| Outline | about 1.6:1 at 52% utilization | die 2,256.00 x 1,443.96 um, core 2,175.36 x 1,360.80 um (1.60:1); 51.95% at synthesis, 63.2% final | sign-off placement, goal |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, 4.49 m of wire, 333,118 vias | sign-off routing |
| Routing | no overflow, no violation | overflow 0, router violations 0, antennas 0, opens and shorts 0 | flow, sign-off |
| DRC, LVS | clean | main and density rules clean with the block's own fill, LVS clean; extra rules: 1,309 fill-rule markers on Metal2 to Metal5 fill (open), clean on run 017's unfilled layout | sign-off, `signoff/cce_decks.toml` |
| Supply taps | five TopMetal2 taps per rail, 3 north, 2 south | five per rail at 0.16 to 0.84 of the width | `make taps` |
| Scan | eight chains within one flip-flop | chains of 642 and 643 cells, each starting on a ring clock cell, flushed on the final netlist | `make scan-flush` |
| SRAM clock | about 0.7 ns ahead of the register leaves | 0.69 ns at slow (0.63 to 0.76), 0.43 ns at typical, 0.31 ns at fast | `make clock-report` |
| Clock tree | fanout 8; clock pin slew 150 ps at typical | fanout met; 114 ps worst at typical; `clk` register spread 0.526 ns at slow (0.76 in run 009), eight branches early on purpose, mean insertion 3.65 ns | sign-off, `make clock-report` |
| Slew, capacitance | Liberty limits | met | sign-off |
| Static IR drop | under 2% at 1.25 x peak power (1.6% at peak) | 0.93% at run power; 0.90% (VDD) and 1.16% (VSS) at 1.25 times | sign-off, `make ir-em` |
| Electromigration | under 70% of the LEF limit at 1.25 x peak | met: worst 0.517 (VDD, Metal1) and 0.646 (VSS, Metal5) of the allowed; Metal1 0.610 on VSS | `make ir-em` |
| Power | about 140 to 180 mW at peak (estimate) | 135.3 mW in the peak-power workload, typical corner (clock 49.6 mW) | sign-off |
| Memory BIST | passes on the final netlist | passes on RTL and on the synthesized and final netlists from four starts; `mbist_done` on edge 5,158 | sign-off gatesim |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% and 97.4%; 30 of 30 and 20 of 20 | sign-off, CI |
| Sign-off | SIGNOFF PASS | PASS, `signoff/pending` empty; `--release` PASS | sign-off |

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
| `make cts` | clock trees, clock gate trim, ring clock chain, SRAM clock branch, repair, and the report `4_cts.rpt` |
| `make route` | global route with repair and antenna repair, detailed route, fill cells |
| `make finish` | final database, netlist and GDS of the flow |
| `make eco`, `make eco2` | the first two rounds of the post-route ECO stage, on the extraction |
| `make eco3`, `make eco4`, `make eco5` | three more rounds, each on the extraction of its layout with the fill grounded |
| `make fill` | metal and active fill of the fifth round's layout, in the database and the GDS: the final layout |
| `make signoff` | the whole build with the ECO and the fill, `signoff run signoff/cce.toml --record`, then `make own-checks` |
| `make own-checks` | the project's own checks on the final layout, each failing unless it stands in `signoff/pending` |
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
| `make clock-report` | clock skew, insertion delay, SRAM clock lead and clock pin slew at each corner |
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
