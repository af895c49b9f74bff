Run 016: Metal1 rail current and TopMetal1 straps every third of the pitch
==========================================================================

1. Cause
--------

The electromigration check of run 014 failed on Metal1 at eight elements of
the sign-off IR run. The worst, at 1.745 of the allowance, is an element from
the ``VDD`` rail at y = 876.96 um into the 0.26 um pin finger of a tie cell
(``LAT_3.u_macro_592``), beside the stage 7 clock buffers of lattice channel
1. The rail element next to it carries the same 0.254 mA, which is 1.03 of
the allowance of the 0.44 um rail at 1.25 times the run's power:

::

    Metal1,1611.5800,876.9600,Metal1,1611.9750,876.9600,2.541e-04
    Metal1,1611.9750,876.9600,Metal1,1612.1000,877.1920,2.541e-04

The tie cell draws 58 pW, so the current is the rail's own and not the
cell's. The current listing of the IR run does not balance at that node,
because it leaves out the connections of cell pins to the grid, so the
element's width says where the current was drawn, not where it flows.
The rail itself is what carries it.

The IR script of the sign-off run was then run again on the same layout
with the instance power limited to subsets. The current through the element
came to the values below.

=================================================== ==============
Instances with their power, all others at zero      Current (uA)
=================================================== ==============
every instance (the sign-off run)                   254
the four drive 16 stage 7 clock buffers beside it   6
every cell within 60 um of it                       52
the cells of the row band from x 1,410 to 1,550 um  156
the 16 SRAMs                                        6
=================================================== ==============

A second TopMetal2 strap between each pair, added by script to the same
layout, moved it from 254 to 251 uA. So the current is the load of the rows
beside it, carried along Metal1 to the nearest stacks of vias, and not
current shared with the upper grid. The clock buffers that run 014 blamed
give little of it. The rail meets a TopMetal1 strap of its net every 94 um,
and the 94 um segment from x = 1,527.5 to 1,621.5 um feeds 322 uW of cells
(BIST port registers of the lattice banks and lattice clock buffers), the
segment to its west 386 uW.

2. Fix
------

``flow/pdn.tcl`` adds two 2 um TopMetal1 pairs between the 3 um pairs, at a
third and two thirds of the 94 um pitch, so each rail meets a strap of its
net every 31.3 um and the straps of the two nets alternate every 15.7 um.
Each has its via stacks to Metal1 and its TopVia2 arrays to TopMetal2. Over
the SRAMs the 2 um straps get no TopVia1 to the Metal5 straps (PDN-0110),
which the 3 um straps still carry. The taps stay on the 3 um straps
(``flow/taps.tcl``), at the positions fixed at RTL freeze.

Run 016 built the whole flow from the floorplan with the new grid in a
clean clone, with synthesis taken over from run 014, whose inputs are the
same. The floorplan and placement ran at commit c0cb968, the tree stage and
everything after it at 7cc97b5 (after the two stops described below), and
``make signoff`` at cad6c38, which changed only the pending list. Global
route had no overflow (Metal2 44.0% against 42.7%).

3. Result and what it left
--------------------------

Setup at global route after repair was +0.034 ns, and -0.577 ns on the
extraction before the ECO, +0.126 ns after both rounds at their estimate.
Two defects showed in its sign-off, and run 017 carries the fixes:

- ``grid`` failed on two supply pins on no net, ``mclk_delay_2/VDD`` and
  ``mclk_delay_2/VSS``. The SRAM clock lead after repair came out at
  0.454 ns, below the window for the first time, and the lead adjustment
  took a delay cell out and put a shorter one back. That cell was already
  dont-touch when ``global_connect`` ran, which skips such cells. The same
  adjustment had stopped the tree stage twice before (ODB-0370 on the branch
  root and on the remaining delay cell), mended in commits b9de05b and
  7cc97b5.
- Setup missed by 0.314 ns at 3 endpoints in func and mbist, on the BIST
  port enable of lattice bank 6:

  ::

      9  598.8709    1.8872    1.3352    8.8769 ^ fanout20435/X (sg13g2_buf_2)
      9  274.3481    0.8763    1.4135   10.2903 ^ fanout20433/X (sg13g2_buf_2)
                                        -0.3141   slack (VIOLATED)

  Both buffers were added by the fanout repair of the second ECO round on
  nets that no router had seen, read at their Steiner estimate, and routed
  round the banks. No later round could see them. New buffers on nets that
  span over 400 um (half perimeter) are now drive 8 cells
  (``flow/eco.tcl``).

With the two supply pins joined by script on a copy of the layout, the IR
script of the sign-off run, with the instance power of the run's own power
check, gave a drop of 0.72% on ``VDD`` and 0.93% on ``VSS`` at the run's
power (1.25% and 1.26% in run 014), and at most 0.127 mA on any Metal1
element of either rail (0.254 mA in run 014). At 1.25 times that is 0.52 of
the rail's allowance, and 0.87 even if judged on a 0.26 um pin finger. This
is not a sign-off figure; run 017 gives the one that counts.
