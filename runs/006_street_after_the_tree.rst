==================================================
Run 006: global route after the tree, wider street
==================================================

1. Cause
========

Global route of the first database with a clock tree did not converge. After
30 extra iterations the router took the non-default rules off four clock nets
and started again, and its congestion reports kept about 7,000 overflows.
The overflow sat in gcells over ``LAT_0`` and ``LAT_1`` with no vertical
capacity, and at the east end of channel A.

About 420 nets have pins both above and below the top lattice row, 49 of them
clock nets. The banks block Metal2 and Metal4, so these nets can cross only in
the 80 um street or around the cluster. Before the tree, with the clock nets
left out, the same street had been enough (run 004).

2. Fix
======

The street between the two banks of each lattice row is 160 um wide. The
cluster grows from about 1,273 um to 1,353 um, and the outline stays.

3. Results
==========

Total overflow at the end of global route on the database after the tree.
The rows are trial runs on commit 37e3fd2 with its working changes.

======================================================= ============ ============
Street, layer adjustments (Metal2, 3, 4, 5), clock rules Iterations   Overflow
======================================================= ============ ============
80 um, 0.65 0.5 0.15 0.15, with rules                    30 + 30      about 7,000
80 um, 0.5 0.35 0.1 0.1, without rules                   15           3,070
160 um, 0.5 0.35 0.1 0.1, without rules                  11           0
160 um, 0.65 0.5 0.15 0.15, with rules                   16           0
======================================================= ============ ============

The last row is the setting of the flow. Its layer usage was 50% on Metal2,
61% on Metal3, 24% on Metal4 and 41% on Metal5.
