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

![Placed block](runs/layout.png)

The placed block of run 004 (commit 9a3449e), 2,256 x 1,444 um: the north and
south macro rows, the lattice cluster of eight banks with channels A and B
and a street between the two banks of each row, and the standard cells of the
west zone, the east zone and band S.

## Status

The block is not signed off. The flow reaches global placement with timing
repair at the placement estimate and a trial global route. The clock tree,
detailed routing, GDS and the full sign-off run have not been built yet.

Closed:

- specification, interface, design review table, Python reference model and
  golden case
- RTL of the whole block at full size, lattice fraction width 10
- self-checking testbench of eleven runs, passing with 99% line and 97%
  branch coverage; the mutant draw catches 30 of 30 and 19 of 20
- constraints for the three modes, floorplan, pin placement, power grid with
  five TopMetal2 taps per rail, scan replacement and eight stitched chains
- placed setup slack on `clk` of -0.21 ns, within 5% of the period, with
  scan flip-flops, clock gates, 5% derate and the uncertainties in.

Open:

- clock tree with the early macro clock (finding R7), detailed routing,
  antenna repair, fill and GDS
- hold (-0.275 ns at the fast corner with ideal clocks, before the tree)
- `make signoff` and every check that needs the layout: gate-level
  simulation, equivalence, crossings, timing in all modes and corners, IR
  drop and electromigration, DRC and LVS, power
- the project's own electromigration and clock reports, and the hand-off
  views. The scan flush, the four-state reset check, the TopMetal2 spacing
  check, the tap report and the macro driver check exist and pass on the
  placed design and the RTL, and have not run on a final layout. The
  spacing check finds no TopMetal2 pair under the rule, because every strap
  and the ring are exactly 5.0 um wide and the 8 um taps run under 50 um
- one mutant survivor: the `DRAIN` state of the BIST counter stuck on,
  which moves `mbist_done` only within the specification's bound of 5,300
  cycles, so no run can tell it from the design
- RTL freeze is not declared.

The block is flat, so flat timing is the sign-off run's own and needs no
script of the project's.

## Targets and results

Figures come from commit 9a3449e unless a row names another run. Runs are
described in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 7.27 ns, setup at the slow corner | WNS -0.205 ns, TNS -1.2 ns, ideal clocks, placement estimate | run 004 |
| Ring clock | 20 ns | WNS +8.85 ns, placement estimate | run 004 |
| Throughput | 137.5 Mpixel/s | 1.0000 pixel per clock in the workload run, so 137.5 Mpixel/s | bench, RTL |
| Cells | about 31,000, without buffers | 31,011 at synthesis (buffers, ties and macros aside) | run 003 |
| Outline | about 1.6:1 at 52% utilization | core 2,175.36 x 1,360.80 um (1.60:1), 51.95% at synthesis, 57.8% placed | run 004 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, none above | run 004, floorplan check |
| Supply taps | five TopMetal2 taps per rail, 3 north, 2 south | five per rail at 0.16 to 0.84 of the width | run 004, floorplan check |
| Scan | eight chains within one flip-flop | eight chains of 642 and 643 cells | run 004, floorplan check |
| Routing | no overflow | global route overflow 0 (before the clock tree) | run 004 |
| Hold | met at slow and fast corners | -0.275 ns at the fast corner, ideal clocks | run 004 |
| Modes | func, shift, mbist signed off | SDCs written; only func timed at placement; early sign-off PARTIAL | commit 9a3449e |
| Static IR drop | under 2% at 1.25 x peak power (1.6% at peak) | not measured | |
| Electromigration | under 70% of the LEF limit | not measured | |
| Memory BIST | passes on the final netlist | passes on RTL (`test=mbist`), final netlist not built | bench, RTL |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not run | commit 9a3449e |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: function, arithmetic, pipeline, reset, BIST, floorplan, grid, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, ring packets, registers, outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: pins, taps, clocks, constraints |
| [runs/runs.rst](runs/runs.rst) | table of runs and a record of each run that decided something |
| [model/README.rst](model/README.rst) | the Python reference model and the golden case |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with pytest, GNU make and coreutils. Only a run of
`signoff` that ends in SIGNOFF PASS signs the block off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/cce.toml --only
lock,design,bench,coverage,mutants`, synthesis, floorplan and global
placement, the flow's log check, the floorplan and scan check, and
`signoff run --early` on the placed database.

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, with databases under `build/flow` |
| `make place-timing` | timing repair at the placement estimate and its report |
| `make grt` | global route of the placed design and its congestion report |
| `make picture` | layout picture of the placed design |
| `make bench` | testbench, coverage and mutants through `signoff` |
| `make scan-flush` | shift mode simulation of every scan chain of the placed netlist (Icarus, cells from the kit's Liberty) |
| `make xcheck` | four-state simulation (Icarus) of the RTL: no control output unknown after both resets |
| `make check-tm2` | TopMetal2 spacing of the supply grid (5 um beside lines wider than 5 um over 50 um) |
| `make taps` | the five TopMetal2 taps of each rail, with positions for the top level |
| `make check-macro-drivers` | every macro input driven by a register without asynchronous reset, or a tie cell |
| `make signoff` | not built yet: the flow stops at placement |

`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`), so that a clean checkout starts with an empty build.
