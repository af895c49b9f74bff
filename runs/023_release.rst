Run 023: release 1.4, transition limits, output loads and the tree's own edges
==============================================================================

1. Build
--------

Run 023 is ``make signoff`` in a clean clone of commit 44b0149, whose build
folder started empty. The stages were built one after another as the changes
below went in, each from the committed state of its inputs, and the last
``make signoff`` found synthesis to the first ECO round up to date by
content and ran the rest. Its sign-off run ended in SIGNOFF PASS (28 checks,
both power goals, the 1.2 ns and 0.23 ns limits in every mode's
constraints), and every own check passed, the clock report at every tree pin
in nine mode and corner sessions and fill timing (+0.103 ns with the fill
grounded) included. That clone had no copy of the locked limits beside it,
so the lock check had nothing to compare. The recorded figures are committed
with this record (commit 3e6f409).

On that commit ``make views`` wrote the 39 hand-off views in 905 s with the
constraint, abstract and budget checks passing, and ``signoff run
--release`` ended in SIGNOFF PASS (30 checks, the lock and the record
included). The budget check now reads a load for each output from the
mode's constraints; given ``func`` constraints without the scan and BIST
outputs' load it failed with 60 errors ("no set_load covers scan_out[0]").
A repeat of ``make signoff`` in another clean clone of 3e6f409, with a copy
of this build folder and the locked limits beside it, found every stage up
to date and ended in SIGNOFF PASS (29 checks, the lock included) with the
same recorded figures, and every own check passed.

2. Constraints
--------------

Every constraint file (the flow's and the three modes') now sets a data
transition limit of 1.2 ns, a clock-path transition limit of 0.23 ns and a
load of 0.05 pF on each output interface. The values are derived in the
specification, section 13.2. The repair at every stage aims 20% inside the
data limit.

Before the change, run 022's final layout had 456 data nets over 1.2 ns at
the slow corner on the sign-off extraction (the same nets in every mode),
949 over 0.96 ns and 357 over 1.263 ns. 451 of the 456 were driven by a
drive 1 or 2 cell, and 33 ended at output ports (32 ``fb_out`` ports behind
drive 1 output buffers). Counted the same way (every pin of every data net
against 1.2 ns, checked against ``report_check_types``):

=============================== ============ ============ ============
Database and parasitics          > 0.96 ns    > 1.2 ns     > 1.263 ns
=============================== ============ ============ ============
Run 022, placement (fitted)      749          205          162
Run 022, global route            999          471          363
Run 022, final, extraction       949          456          357
Run 023, placement (fitted)      0            0            0
Run 023, tree stage              0            0            0
Run 023, global route            11           1            1
Run 023, final, extraction       10       0        0
=============================== ============ ============ ============

3. The XNOR on run 022's worst path
-----------------------------------

The drive 1 XNOR ``_49483_`` on run 022's worst path with the fill grounded
stayed an ``sg13g2_xnor2_1`` and did not move after global placement. It
joins two clusters of lattice channel 0 arithmetic 420 um apart: its
output's one load lies 506 um east, one input comes from a NAND 12 um
away, and the other input net, driven by a repair buffer at the east
cluster, also loads a cell beside the XNOR. That net spans both clusters
wherever the XNOR stands, so the three nets total about 1,100 um of half
perimeter anywhere along the way, and global placement left the cell at the
west end. No repair took it up. The kit has no stronger XNOR2, the only
slew limit was the Liberty's 2.507 ns (repair aims at 2.006 ns), and the
path had slack at every estimate. The output net read 1.27 ns after
placement with the platform's wire values, which the repair after placement
used (1.49 ns with the fitted values of every later stage), 1.68 ns at
global route and 1.96 ns routed. The pattern was common: 2,574 drive 1 or 2
cells drove a net over 300 um or 100 fF after placement.

The cause is fixed in two places. The data transition limit makes every
repair buffer such a net (an in-memory repair at 1.2 ns on run 022's placed
database buffered the XNOR's output to 0.44 ns), and the repair after
placement now uses the fitted wire values (``flow/place_timing.tcl``).

4. Port buffers
---------------

With the limit in place, the first placement left two scan outputs at 1.51
and 1.37 ns at the placement estimate. Scan stitching puts each scan output
buffer at its chain's last register, up to 2.5 mm from the port, and no
repair works on a port's own net. Every buffer that alone drives or loads a
port (417 of them) is now moved to its port before the repair after
placement, which then buffers the long net behind it. Setup at the placement
estimate went from +0.041 to +0.124 ns.

5. Clock tree
-------------

Run 022's tree, read at every pin with the new limit, has 34 pins over
0.23 ns at the slow corner (32 trunk buffer inputs), 10 at typical and 6 at
fast. The worst, 0.673 ns, is the ``ring_clk`` tree's root, driven across
the core by the ring chain's last delay cell. The tree builder also joins
trunk levels to leaf buffers across long bare wires.

At the tree stage a drive 16 buffer now stands at each clock port, and every
tree net whose slowest load reads over 0.19 ns at the slow corner estimate
gets a repeater of its driver's kind half way to its far loads, in passes
until none is over (39 repeaters in run 023, two of them at the ports). The
repeaters reached the far SRAM groups of the macro clock branch and not the
near ones, which left the groups 0.8 ns apart, so six delay cells ahead of
the early groups bring them level before the lead is set at the root. From
the tree report of run 023::

    kind          pins     worst   over  worst pin
    buffer        2123     0.201      0  mclk_north_west_buf/A
    delay          273     0.138      0  mclk_lattice_lower_delay_2/A
    sram            32     0.044      0  DTH_0.u_macro/A_BIST_CLK
    register      5299     0.145      0  u_ring_node.in_data\[9\]$_DFF_P_/CLK
    gate           881     0.152      0  u_engine.u_lattice.g_channel\[2\].u_stage9_gate.u_cell_c9/CLK

At global route 8 trunk buffer inputs were still over 0.23 ns (worst
0.530 ns). Metal2 and Metal4 are blocked over the SRAMs and Metal5 runs
across, so a tree net whose loads lie across a lattice bank from its driver
is routed round the bank through a street: ``clknet_5_14_0_clk`` reaches a
load 614 um away over 1,829 um of global route. The placement estimate does
not see that. A candidate that also added repeaters on global routes made
inside the tree stage (three passes before the trims and three at the end,
61 repeaters) met the limit on a fresh global route (worst 0.206 ns), but
its repeaters piled up along the paths over the banks: 322 registers
arrived after 3.1 ns against a mean of 2.76 ns, and setup read -1.58 ns
before repair. It was not built. Instead the first ECO round reads every
tree net above the leaves on the extraction and gives each one over 0.21 ns
a repeater half way to its far loads, standing in the gap beside the banks
where the way up or down crosses one. In run 023 it found five::

    Tree net clknet_4_8_0_clk: 0.227 ns, repeater at 1762 393
    Tree net clknet_5_14_0_clk: 0.465 ns, repeater at 395 864
    Tree net clknet_5_25_0_clk: 0.292 ns, repeater at 1151 739
    Tree net clknet_5_26_0_clk: 0.422 ns, repeater at 1151 881
    Tree net clknet_6_27__leaf_clk: 0.275 ns, repeater at 395 745

After the ECO route every tree pin read at most 0.211 ns at the slow corner
on the flow's extraction. The clock report of the final layout gives
no pin over 0.23 ns in any of its nine mode and corner sessions; the worst is 0.210 ns at a trunk buffer input at the slow corner, and register clock pins reach 0.164 ns at slow and 0.105 ns at typical.

Two defects of the new tree were found on the way. Global route stopped in
antenna repair with GRT-0183 (heap underflow) on one of the ten root nets
that carry the tree builder's double-spaced rule, so those nets now take the
default rule. The SRAM group delay cells' output nets had their cells' names,
so a timer read their SPEF nodes (``NAME:10``) as pins of the cells and lost
those wires (STA-1652). The first ECO round renames the nets before anything
is extracted again. The tree stage itself still gives them those names,
since changing it would rebuild the tree.

6. Held branches
----------------

The list of eight branches held early since release 1.1 is retired from the
tree stage, the ECO trim and the clock report. Every branch is trimmed
alike, and the 0.45 ns spread bound covers every register. The tree stage's trim works at the placement estimate, which does not see
the routes round the banks, so the first ECO round trimmed 452 branches with
541 cells on the extraction (one branch in run 022). With 0.1 ns held back
from a branch's launching slack, one lattice stage 9 copy stayed 0.18 ns
short and alone took the spread to 0.476 ns at that round's estimate, so the
trim now holds back 0.05 ns and the setup repair of the later rounds takes
up the rest. Run 023's spread is 0.423 ns over every register, and setup is
+0.235 ns (+0.103 ns with the fill grounded) with no branch held. This
closes review finding C1.

7. Electromigration on Metal1
-----------------------------

Run 022's own check gave 0.650 of the allowance on Metal1 under ``VDD``,
against 0.517 in release 1.2, while power fell by 17%. The check's figures
are shares of the allowance, which is 70% of the LEF limit, so the bound is
1.0 and 0.650 is 46% of the limit, with 0.350 of the allowance (a factor of
1.54 in current) to spare. The element is at (1743.5, 899.6) on the ``VDD``
rail between rows 226 and 227, 3.2 um from the via stack of a 2 um
TopMetal1 strap and 28 um from that of a 3 um tap strap, where the 0.26 um
``VDD`` pin finger of a tie cell crosses the rail. The sign-off's drop
analysis puts that slice's node 12 nm above the rail's edge, and the check
then judges the element at the finger's width. The rail element beside it
carries the same 0.118 mA (at 1.25 times the run's power) and reads 0.384,
and the highest current on any Metal1 ``VDD`` element of run 022 is
0.130 mA (0.420), against about 0.159 mA in release 1.2. The rail's current
at this spot was split by powering subsets of the instances in the
sign-off's own drop scripts: 81% is drawn by the 63 powered cells on the
same rail within about 250 um, 55% by its 22 clock cells, and 34% by two
drive 16 trunk buffers alone. Gate copies and their leaf buffers give 16%.
It is a line of clock drivers on one rail rather than a cluster of copies,
and spreading the copies would take the figure to about 0.55 at best, so no
placement change was made. Run 023 gives 0.388 on Metal1 under ``VDD`` and 0.405 under ``VSS``, again at 0.26 um pin fingers, since the tree's drivers moved.

8. Before and after
-------------------

Release 1.3 (run 022, commit ebe9ef9) against release 1.4 (run 023, commit
44b0149), from the sign-off runs, the clock reports and the own checks:

=========================================== ================== ==================
Figure                                      Run 022            Run 023
=========================================== ================== ==================
Setup, every mode, slow (ns)                +0.268             +0.235
Setup with the fill grounded (ns)           +0.111             +0.103
Hold, every mode and corner (ns)            +0.101             +0.101
Data nets over 1.2 ns, slow                 456                0
Clock tree pins over 0.23 ns, slow          34                 0
Worst clock tree pin, slow (ns)             0.673              0.210
Clock pin slew, typical (ps)                94                 105
``clk`` mean insertion, slow/typ/fast (ns)  2.321/1.501/1.048  2.714/1.759/1.225
``clk`` register spread, slow (ns)          0.475              0.423
SRAM clock lead, slow (ns)                  0.473 to 0.632     0.566 to 0.718
Power, typical workload (mW)                112.2              116.6
Clock network power (mW)                    27.6               30.2
Clock network drivers                       3,573              3,734
Tree repeaters                              0                  44
Trim cells, tree stage and ECO              658 and 1          224 and 541
Placed cells                                48,970             50,427
Static IR drop at run power (%)             0.77               0.77
Metal1 EM, VDD and VSS (share of allowance) 0.650 and 0.574    0.388 and 0.405
Wire (m) and vias                           4.35, 326,187      4.40, 337,076
=========================================== ================== ==================

Power rose by 4.4 mW, 2.6 mW of it in the clock network (the repeaters, the
port buffers and the ECO trim) and 2.2 mW in combinational logic (the
buffers that the transition limit added). Both stay under their goals of
129 and 43 mW.

9. Not done
-----------

- The tree stage still names the SRAM group delay nets after their cells.
  The first ECO round renames them, since a change at the tree stage would
  build the tree again.
- The tree stage's trim and repeaters work at the placement estimate, which
  does not see the routes round the lattice banks. The first ECO round does
  most of the trimming (541 cells) and adds the repeaters that those routes
  need (five in run 023).
- OpenSTA's limit report lists no clock pin over the clock-path limit, so
  the own clock report is the only check of that limit.
- No placement change was made for Metal1 electromigration.
- The fill is timed grounded, an upper bound, since no tool here extracts
  floating fill.
