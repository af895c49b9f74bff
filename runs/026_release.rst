Run 026: release 1.6, the SRAM clock branch and the fill estimate
=================================================================

1. Build
--------

Run 026 is ``make signoff`` in a clean clone of commit 8a617b7 with an
empty build folder and the locked limits beside it, at 8 threads. It took
2 h 13 min from synthesis to the last own check. The RTL and the
constraints are those of release 1.5 (run 025). Three flow changes answer
the two own checks that run 025 failed (sections 2 and 3). The recorded
figures are committed as 3566633, and ``make views`` and ``signoff run
--release`` ran on that commit (section 5).

The sign-off run ended in SIGNOFF OPEN, with the power goal as its only
open item::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 178.53 (at most 129) [open: ...]
    SIGNOFF OPEN cce (not signed off): 28 passed; open: goals

Every other sign-off check passed, and every own check passed, the clock
report and ``fill-timing`` among them.

2. SRAM clock branch
--------------------

Run 025's clock report failed on ``mclk_south_west_buf/A`` at 0.240 ns and
on a mean SRAM lead of 0.432 ns. The branch of the routed layout showed the
cause. Each group buffer of the north and south SRAM rows stands at the
centre of its group, between its west and east pair buffers about 600 um
away on either side. The repeater pass put its repeater half way to the
centroid of the loads over half the reach, and with one load on each side
that centroid is the group buffer itself. Four passes therefore stacked
four drive 16 repeaters within 15 um of the group buffer, each adding about
0.1 ns, while the slew at the far pair buffer stayed over the limit::

    mclk_south_buf        sg13g2_buf_16  (1177.9, 177.7)  in 1.377  out 1.512
    clkbuf_repeat_28      sg13g2_buf_16  (1175.5, 200.3)  in 1.514  out 1.615
    clkbuf_repeat_33      sg13g2_buf_16  (1182.7, 204.1)  in 1.617  out 1.718
    clkbuf_repeat_35      sg13g2_buf_16  (1183.2, 192.8)  in 1.719  out 1.819
    clkbuf_repeat_39      sg13g2_buf_16  (1183.7, 207.9)  in 1.821  out 1.967
    mclk_south_west_buf   sg13g2_buf_16  ( 560.6, 189.0)  in 2.068  out 2.300

The SRAM pins arrived at 2.343 ns at the tree stage's estimate before any
delay cell, only 0.486 ns ahead of the registers, so no cell could set the
lead and the ECO stage had no root delay cell to take out. The ECO repeater
pass leaves the branch alone, since its cells are held.

The repeater passes of the tree stage and of the first ECO round now take
as far loads only those within half the reach of the farthest load, so a
net with loads on two sides gets one repeater for each side in turn. In run
026 the branch reached the SRAM pins at 1.600 ns before its delay cells
(lead 1.228 ns), and the tree report reads 0.189 ns at worst over every tree
pin at the estimate.

The lead was then set at the root. With the target at 0.6 +/- 0.1 ns, the
first delay cell tried brought the lead to 0.517 ns, inside that window, yet
run 025 had shown the routed lead about 0.05 ns under the estimate. The
target is now the specification's 0.7 ns (``MACRO_CLOCK_LEAD``). Two delay
cells set 0.623 ns at the estimate, the first ECO round read 0.533 ns on the
extraction (0.549 after its trim), and the final layout gives 0.554 ns.

3. Fill timing
--------------

Run 025's fill-timing check missed by 0.035 ns on the BIST read enable path
from ``u_mbist.state[0]`` to the ``port_ren`` registers of the macros, which
crosses the die through a chain of buffers. The fifth ECO round had added
two of those buffers, and their nets were timed on the estimate without
fill. On the routed layout the path read +0.143 ns without fill and
-0.035 ns with the fill grounded, and the fill raised those two nets from
211.5 to 221.7 fF and from 358.4 to 382.4 fF. Over the fourth round's
layout, the grounded fill raised the capacitance of 20,630 nets by 6.0% on
average (median 4.6%).

The three fill-aware rounds now estimate the nets that they add with 6%
more wire capacitance (``FILL_WIRE_SCALE`` in their make settings). Their
starting setup with the fill grounded was +0.140, +0.151 and +0.151 ns, and
the final layout reads +0.151 ns with the fill grounded::

    mode   corner    setup       TNS  sign-off  change
    func   slow     0.151     0.000     0.309  -0.158
    mbist  slow     0.151     0.000     0.309  -0.158

4. Figures
----------

The table gives release 1.5 (run 025) against release 1.6 (run 026). Both
take power, IR drop and electromigration on the 20 lines with the
line-store reads.

=================================== ==================== ====================
Figure                              Release 1.5          Release 1.6
=================================== ==================== ====================
Setup, every mode, slow             +0.143 ns            +0.309 ns
Setup with the fill grounded        -0.035 ns            +0.151 ns
Hold, every mode and corner         +0.095 ns            +0.099 ns
Placed cells                        50,766               50,506
Final utilization                   62.15%               62.02%
Wire, vias                          4.56 m, 342,343      4.55 m, 342,387
Power (goal 129 mW)                 178.45 mW            178.53 mW
Clock network power (goal 43 mW)    31.2 mW              31.4 mW
Static IR drop at run power         1.14%                1.13%
IR drop at 1.25 times, VDD / VSS    1.04% / 1.43%        1.06% / 1.41%
Worst electromigration              0.908 (VSS Metal5)   0.908 (VSS Metal5)
Metal1 electromigration, VDD / VSS  0.515 / 0.669        0.486 / 0.643
Largest tap current, 1.25 times     44.5 mA (VDD south)  44.5 mA (VDD south)
``clk`` mean insertion, slow        2.666 ns             2.658 ns
``clk`` mean insertion, typ / fast  1.722 / 1.194 ns     1.719 / 1.196 ns
``clk`` register spread, slow       0.422 ns             0.426 ns
SRAM clock lead, slow, mean         0.432 ns             0.554 ns
SRAM clock lead, slow, range        0.31 to 0.50 ns      0.49 to 0.69 ns
Worst clock tree pin slew, slow     0.240 ns             0.229 ns
Clock pin slew, typical             96 ps                94 ps
Clock network drivers               3,360                3,394
=================================== ==================== ====================

The worst tree pin, ``clkbuf_repeat_28/A`` at 0.229 ns, is 1 ps under the
limit. Hold at the SRAM pins passes in every mode and corner, and the least
hold margin of the block is 0.099 ns at the fast corner.

5. Views and release run
------------------------

On commit 3566633 ``make views`` wrote the 39 hand-off views in 591 s, with
the constraint, abstract, budget and power report checks passing, and its
manifest names 3566633 as the building commit, since every stage was up to
date by content. ``signoff run --release`` on the same commit ended in
SIGNOFF FAIL with 29 checks passed, the lock and the record among them, and
the open power goal failed, since a release admits no open item::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 178.53 (at most 129) [open: ...]
    SIGNOFF FAIL cce (not signed off): 29 passed; failed: goals

6. Not run
----------

The power goal stays missed: the RTL and the workload set the power, and no
change here touched either. The kit's extra DRC decks (``signoff run
signoff/cce_decks.toml --only drc``) ran on this layout, 862 rules and the
density in 3,470 s, and found no marker::

    PASS  drc          3 of 3 items passed, 3470 s

The worst data transition, 1.083 ns at the slow corner, was read on the
sign-off extraction in an OpenROAD session of its own, since the sign-off's
electrical check reports the pin with the least slack against its Liberty
limit (``LAT_5.u_macro/A_DIN[25]``, 0.553 ns against 0.595 ns).

Run 025's layout stays without a run of the extra decks.
