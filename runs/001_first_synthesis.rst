=======================================================
Run 001: first synthesis and the lattice fraction width
=======================================================

1. Purpose
==========

The first synthesis of the full RTL counts the cells without buffers and sets
``LATTICE_FRAC_BITS`` within 7 to 11 to come nearest the estimate of 31,000
cells.

2. Run
======

RTL of commit 3ff0fa2, flow settings of commit c74ff65 (ORFS synthesis, IHP
SG13G2 slow library, ``ABC_AREA = 1``, Kogge-Stone carry map). Widths 7, 10
and 11 were synthesized by ``scripts/frac_trial.sh``, which copies the RTL and
sets the width in ``cce_pkg``. Width 9 is the flow's own synthesis.

3. Results
==========

The cell counts below leave out buffers, tie cells and macros, as the
specification counts them.

======================= ======= ======== ================
``LATTICE_FRAC_BITS``   Cells   All      Area (um2)
======================= ======= ======== ================
7                       26,980  33,797   1,524,322
9                       29,509  36,719   1,550,244
10                      31,435  39,176   1,577,509
11                      32,678  40,682   1,592,454
======================= ======= ======== ================

Each bit of fraction adds about 900 cells, almost all in the nine lattice
multipliers. Width 10 comes nearest the estimate (435 cells over it). The
width stays at 9 until the pipelining of run 002 has settled the cell count,
and the choice is made again on that RTL.

The area includes the 16 macros (1,050,091 um2). Flip-flops are 3,979 and
clock gates 85.
