Run 024: first build of the repaired ring node
==============================================

1. Build
--------

Run 024 is ``make signoff`` in a clean clone of commit 08afe69, from an empty
build folder, the first layout of the ring node with the repaired read path
(design review, section 7). Its sign-off run ended in SIGNOFF FAIL: the
``electrical`` and ``goals`` checks failed, and the other 27 checks passed,
with setup at +0.305 ns and hold at +0.092 ns. Of the own checks only
``make ir-em`` ran on it. The views and the release run were not made. The
power window and the line-store reads of the peak-power run were already in
its sign-off configuration.

2. Outline
----------

The repaired ring node synthesized to 31,471 cells with the buffers aside,
465 more than release 1.4's RTL, and the floorplan sized the core at 52% of
each synthesis, so the die grew::

    Synthesized cells  31471 (buffers aside)
    Core               2179.20 x 1364.58 um
    fail die_area_um2/max: 3.2717e+06 (at most 3.2582e+06)

Every pin and tap moved with it. The outline is fixed at RTL freeze, so the
floorplan now keeps the frozen core of 2,175.36 x 1,360.80 um and reports the
core that 52% would give (52.12% in the frozen core). The floorplan check
compares the die with the frozen outline, and on run 024's layout it fails::

    FAIL outline                die 2259.84 x 1447.74 um, frozen at 2256.00 x 1443.96 um

3. Slew at two lattice bank pins
--------------------------------

Two SRAM data pins on one net were over their Liberty limit in every mode::

    LAT_0.u_macro/A_DIN[17]                 0.595200    0.653971   -0.058771 (VIOLATED)
    LAT_2.u_macro/A_DIN[17]                 0.595200    0.648417   -0.053217 (VIOLATED)

The net carries ``cfg_wdata[17]`` to the two banks and to one buffer further
north. Its driver stood at (567, 584) um and its loads at y = 862 to
1,257 um, 0.33 pF of wire behind a drive 8 buffer. The third, fourth and
fifth ECO rounds each found two slew violators on the filled extraction
before repair, and each put the ECO's drive 8 buffer beside the driver,
which adds drive and leaves the wire as long. Each round's estimate of the
new net then showed no violation, so the same net came back after routing.
The fifth round now places that buffer beside the cell load nearest the
centre of the net's loads, when the centre lies over 100 um from the driver
(``flow/eco_limits.tcl``). In an OpenROAD session on run 024's final
database, the rule put the buffer for this net at (611.7, 995.9) um, beside
the banks.

4. Peak-power run
-----------------

Run 024 was timed with the sign-off power averaged over the workload's 20
lines and 5.12 mW added to each line-store bank (specification, section 12).
The same layout was measured again with the sign-off's power check alone and
the earlier settings, to separate the two:

================================== ============ ============ ============
Power on run 024's layout (mW)      Whole run    20 lines     20 lines and
                                                              bank reads
================================== ============ ============ ============
Total                               121.68       174.43       184.67
Clock network                       35.25        38.16        38.16
Macros                              35.47        66.77        77.01
Static IR drop at run power         0.82%        1.14%        1.18%
================================== ============ ============ ============

The 129 mW goal was set on the whole-run figure (release 1.4: 116.56 mW).
At 184.67 mW it is missed, while the clock network's goal of 43 mW holds.
``make ir-em`` at 1.25 times 184.67 mW passed with an IR drop of 1.476%
(``VSS``) and a worst electromigration of 0.906 of the allowance (``VSS``,
Metal5). The five ``VSS`` taps carried 32.9 to 45.7 mA.

Release 1.5 is run 025, built with the fixed outline and the fifth round's
rule.
