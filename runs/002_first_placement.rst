=====================================
Run 002: first placement of the block
=====================================

1. Purpose
==========

The first placement of the full RTL on the designed floorplan shows whether
the pipeline meets 7.27 ns with real distances, and whether the channels
between the lattice banks can be routed.

2. Run
======

RTL of commit 3ff0fa2, flow of commit c74ff65: core 2,139.36 x 1,338.12 um
(die 2,220.00 x 1,421.28 um) from 52% utilization at synthesis, eight scan
chains of 497 and 498 flip-flops with six lockup latches, placement density
0.60, ``GPL_TIMING_DRIVEN = 0``. The flow's placement stage repairs only slew
and fanout, so the design was then repaired by hand at the placement estimate
(``repair_design`` and ``repair_timing -setup``, slow corner, functional
constraints). A global route of the placed design was run once to read the
congestion.

3. Results
==========

The table gives setup slack on ``clk`` at the slow corner with ideal clocks,
5% derate and 0.22 ns uncertainty.

=============================== ========== ============ ==========
Step                            WNS (ns)   TNS (ns)     Overflow
=============================== ========== ============ ==========
Placement, as the flow leaves   -13.93     -10,770      \
After ``repair_design``         -10.00     -3,485       \
After ``repair_timing``         -1.73      -207         \
Global route                    \          \            8,032
=============================== ========== ============ ==========

The worst path before repair ran from the core reset synchronizer through
unbuffered reset fan-out into a tracking macro enable. After repair the worst
paths are the lattice products, the vertex select and differences, the
dither merge and the table read path to the configuration block::

    u_engine.u_lattice.product[179]/D         -1.73
    u_engine.u_lattice.difference[135]/D      -1.41
    u_engine.u_dither.dithered[29]/D          -1.40
    u_engine.g_tracking[1].u_tracking.product14[23]/D  -1.34

    fraction8[2]/Q -> buf_16 -> 8 xnor levels -> about 20 nand levels
    _33043_/X (sg13g2_xor2_1)  0.19 pF  slew 2.47  delay 1.87

The product logic was placed in the west zone beside the one copy of the
fraction registers, while the product registers sit at the east mouth, so the
last gate drives about a millimetre of wire. The product stage has about 6 ns
of logic on its own.

Global route overflowed on every signal layer (Metal2 2,260, Metal3 1,488,
Metal4 3,443, Metal5 841), in channels A and B and over the banks' pin rows.
Many of the crowded tiles carry capture register outputs (``lattice_rdata``,
``dither_rdata``, ``table_rdata``) on their way to the configuration read
multiplexer and the BIST comparators in band S.

4. Fix that followed
====================

The lattice gets one copy of the fractions and the tetrahedron select per
channel, vertex select and differences in two stages, and the products as a
carry-save stage followed by a carry-propagate stage, which adds one edge of
latency. The tracking product and the dither merge are shortened within their
stages. The table read and BIST compare paths are registered near the
macros. Placement is made timing driven if the scan flow allows it, and the
flow gets a placed-timing stage.

5. Not checked
==============

Hold, the fast corner, the shift and BIST modes, and the clock tree were not
looked at in this run.
