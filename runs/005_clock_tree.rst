============================================
Run 005: clock trees and the SRAM clock lead
============================================

1. Cause
========

Every core register sits behind one of 104 clock gates. With the SRAM clock
pins off the tree, the tree builder put the gates on one tree of eight levels
and built a tree under each gate, then inserted 149 delay buffers to balance
them. The branches still ended 3.16 to 4.08 ns after the ``clk`` port at the
slow corner, and the registers of the dither error path were clocked 0.8 ns
apart::

    u_engine.u_dither.inline_zero17/CLK     clock network delay   4.002
    u_engine.u_dither.error18[5]/CLK        clock network delay   3.206
    slack (VIOLATED)                                             -1.325

The tree builder also joined two levels of one H-tree with 16 branches, over
the kit's fanout limit of 8.

A second problem showed once the gate branches were trimmed. Hold repair put
about 1,800 buffers on top of placed cells, and legalizing them moved cells by
up to 130 um. The report after legalization read -1.39 ns where the repair had
left -0.23 ns.

2. Fix
======

``flow/cts.tcl`` splits every tree net over the fanout limit by position,
then adds a delay chain ahead of each early clock gate, in up to three passes,
until the mean arrival behind every gate is within about 0.2 ns of the latest.
Each chain ends on a ``sg13g2_buf_4``, so that the gate's clock pin keeps a
sharp edge. The SRAM clock branch is built after the trim, and delay cells at
its root set the lead. Setup is repaired once more after the hold buffers are
legalized.

3. Results
==========

Setup on ``clk`` at the slow corner after the tree and repair, propagated
clocks, placement parasitics, from the tree report (``4_cts.rpt``). The rows
are trial runs of ``flow/cts.tcl`` on commit 37e3fd2 and its working changes,
each on the same placed database.

=============================================== ========== ========== ======== ============
Tree                                            WNS (ns)   TNS (ns)   Ends     Lead (ns)
=============================================== ========== ========== ======== ============
Stock tree, SRAM branch only                    -1.33      -29.4      55       0.68
Gate trim, one pass, setup repair before hold   -1.39      -27.2      44       0.80
Gate trim, one pass, setup repaired after hold  -0.66      -10.7      37       0.80
Gate trim, three passes                         -0.34      -3.4       21       0.68
Gate trim, three passes, 160 um street          -0.28      -3.3       28       0.76
=============================================== ========== ========== ======== ============

The spread of mean arrivals behind the gates fell from 0.91 ns to 0.18 ns.
Registers of one gate stay within about 0.1 ns of each other. Hold after the
tree was met at both corners with the 0.05 ns margin of the flow. These are
placement estimates. The routed figures are in the sign-off run.
