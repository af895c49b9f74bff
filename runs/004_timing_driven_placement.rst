===========================================================
Run 004: timing-driven placement and streets in the lattice
===========================================================

1. Cause
========

Run 003 met setup at the placement estimate only at exactly 0.00 ns, and its
global route was not yet repeated. Three things distorted or limited the
placed timing and the routing:

- The flow constraints timed ``test_mode`` as an input that switches 3.6 ns
  into a cycle. Its path runs through the reset bypass multiplexers into the
  whole reset tree and set the worst slack at -2.64 ns, although
  ``test_mode`` is static in every mode.
- ``repair_timing`` stacked up to 36 ``sg13g2_buf_1`` in series on one lattice
  path, which cost 3.6 ns.
- Wirelength-driven placement put logic far from its registers, and 85% of
  the global-route overflow of run 002 sat over the lattice banks, where
  Metal2 and most of Metal4 are blocked and the only vertical route through
  the cluster was a 20 um gap between the two banks of a row.

2. Fix
======

Commit 9a3449e adds a false path from ``test_mode`` in the flow constraints
alone (the sign-off constraints hold it by case analysis), a placed-timing
stage (``make place-timing``) that removes the buffer chains and repairs a
second time without new buffers, timing-driven global placement, and an 80 um
street between the two banks of each lattice row, which holds no cells.

3. Results
==========

Setup on ``clk`` at the slow corner after ``make place-timing`` (ideal clocks,
5% derate, 0.22 ns uncertainty), and total global-route overflow before the
clock tree. The first four rows are on the RTL of run 002 (commit 3ff0fa2),
the last two on the pipelined RTL with fraction width 10 (commit 11d2a13).

============================================ ========== =========== ==========
Placement                                    WNS (ns)   TNS (ns)    Overflow
============================================ ========== =========== ==========
Wirelength driven, one repair pass           -2.13      -622        7,700
Wirelength driven, chains removed            -1.84      -61         \
Timing driven, chains removed                -0.86      -13         \
Timing driven, 80 um street                  -0.58      -5.7        70
Pipelined RTL, wirelength driven, street     -0.64      -1.4        \
Pipelined RTL, timing driven, street         -0.21      -1.2        0
============================================ ========== =========== ==========

The last row is the state of commit 9a3449e, and it is within the target of
5% of the period (-0.36 ns). Its worst path::

    u_engine.u_lattice.g_channel[0].difference[37]/Q   0.142 pF  0.897
    fanout16743/X (sg13g2_buf_1)                       8 loads   1.574
    ...
    u_engine.u_lattice.g_channel[0].vectors10[41]/D              6.836
    data required time                                           6.630
    slack (VIOLATED)                                            -0.205

    group            WNS (ns)     TNS (ns)  violating  endpoints
    clk                -0.205       -1.215         41      16594
    ring_clk            8.851        0.000          0        638

The placer keeps the buffers of its own timing repair: 5,544 buffers among
43,136 standard cells, at 57.8% utilization after repair. Global route took
0.6 minutes with no overflow (98 clock nets left out, as the tree is not
built).

4. Not checked
==============

Hold at the fast corner reads -0.275 ns (TNS -68 ns, 584 endpoints) with ideal
clocks. It is left to the clock tree and the repair after it. The shift and
BIST modes, the clock tree, detailed routing and the early macro clock of
finding R7 were not run.
