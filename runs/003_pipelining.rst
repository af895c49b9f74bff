============================================================
Run 003: pipelining for 7.27 ns and the fraction width again
============================================================

1. Cause
========

Run 002 left setup slack at -1.73 ns (TNS -207 ns) after repair at the
placement estimate. The lattice products had about 6 ns of logic in one
stage, and their logic was placed beside the single copy of the fraction
registers in the west zone, a millimetre from the product registers. The
vertex select fanned out from one register to three channels, and the table
read and BIST compare paths crossed the block in one cycle.

2. Fix
======

The RTL of commit b97a4a6 gives each lattice channel its own copy of the
fractions and tetrahedron code from edge 5, selects vertices (edge 8) and forms
differences with radix-4 digits of the fractions (edge 9) in separate stages,
reduces the three products and c000 to four carry-save vectors (edge 10) and
adds them at edge 11. The latency grew from 18 to 19 edges. The tracking
product and the dither merge use carry-save trees within their stages, the
table read is selected per area and then finally, the write-ready flag is
registered, and each macro has its own BIST port and compare registers.

3. Results
==========

Setup slack on ``clk`` at the slow corner, after ``repair_design`` and
``repair_timing`` at the placement estimate, with ideal clocks, 5% derate and
0.22 ns uncertainty, committed flow of commit c74ff65 (``GPL_TIMING_DRIVEN =
0``), ``LATTICE_FRAC_BITS`` 9.

============================================== ========== =========== ========= ========
RTL                                            WNS (ns)   TNS (ns)    Cells     Flops
============================================== ========== =========== ========= ========
Run 002 (commit 3ff0fa2)                       -1.73      -207        29,527    3,979
Per-channel copies, split select, two vectors  -0.83      -50.0       31,333    4,925
Radix-4 digits, registered busy flag           -0.65      -9.9        29,651    4,995
Four vectors at edge 10 (commit b97a4a6)       0.00       0.00        29,922    5,135
============================================== ========== =========== ========= ========

The cells column above leaves out buffers but counts tie cells. Repair stops
at zero slack, so 0.00 ns carries no margin for the clock tree or routing.
Hold, the fast corner and the shift and BIST modes were not timed in this run.

The fraction width was chosen again on this RTL with ``scripts/frac_trial.sh``
(cells without buffers, ties and macros).

======================= ======= ======== ================
``LATTICE_FRAC_BITS``   Cells   All      Area (um2)
======================= ======= ======== ================
9                       29,904  37,502   1,588,851
10                      31,011  38,737   1,601,838
11                      31,460  39,206   1,605,318
======================= ======= ======== ================

Width 10 comes nearest 31,000 cells (11 over) and is used from then on. The
radix-4 digits make widths 9 and 10 need the same five digits, so the
multiplier depth does not change. The reference model, the golden case and
the testbench's model follow the width.

The testbench passed all eleven runs at widths 9 and 10, and the mutant draw
caught 29 of 30 and 19 of 20. The survivors are
``|engine_valid[12:0]`` stuck at 0 in the write-ready flag and the ``DRAIN``
state of the BIST counter. The first shows that no run writes a table in the
cycles right after a switch into bypass while engine pixels are still inside,
which was a missing test. The bypass run has since been given a table burst
swept across a switch into bypass, which catches it (30 of 30 in the next
draw).
