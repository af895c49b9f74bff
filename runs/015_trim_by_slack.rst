Run 015: clock trim held to the launching slack
================================================

1. Cause
--------

In run 014 the clock trim of the ECO stage took the stage 9 gate branch of
lattice channel 0 0.36 ns later (two cells ahead of the gate) to bring it to
the common target. Its paths into stage 10 then read -0.158 ns at the slow
corner in func and mbist:

::

    Startpoint: u_engine.u_lattice.g_channel[0].difference[30]$_DFF_P_
    Endpoint: u_engine.u_lattice.g_channel[0].vectors10[17]$_DFF_P_
      1  104.5181    1.3526    1.0745    9.0073 ^ _49516_/Y (sg13g2_xnor2_1)
                                         -0.1585   slack (VIOLATED)

The path holds 6.7 ns of logic with three long nets behind drive 1 and
drive 2 cells, and the library has no stronger two-input XNOR. Repair in the
two ECO rounds stopped at -0.132 ns on its estimate (RSZ-0062) and left the
routed layout at -0.158 ns.

2. Fix
------

Before the trim, ``flow/eco_clock.tcl`` now reads the worst setup slack of
the paths that each branch launches, at the outputs of its registers, on the
extraction at the slow corner. A branch is trimmed by at most that slack less
0.1 ns, and not at all where less than one buffer's delay (0.12 ns) is left.
A branch held short stays early, which costs hold only, and the hold repair
of the ECO sessions follows. The report ``6_eco_clock.rpt`` lists each branch
held short with the trim it wanted and its slack. The skew that this leaves
is deliberate and is stated in the specification.

3. Result
---------

Run 015 repeated both ECO rounds with the new trim on the routed base of run
014, then ran the sign-off at 6 jobs without recording. The table compares
it with run 014.

=========================================== ============ ============
Figure                                      Run 014      Run 015
=========================================== ============ ============
branches trimmed on the extraction          312 of 318   305 of 318
branches held short by their slack          none         15
cells added by the ECO trim                 661          645
setup, slow, func and mbist (ns)            -0.158       +0.032
hold, worst (ns)                            +0.061       +0.061
``clk`` register spread at slow (ns)        0.41         0.855
SRAM clock lead at slow (ns)                0.82         0.79
clock pin slew at typical (ps)              131          133
power (mW)                                  138.7        138.7
Metal1 electromigration, VDD and VSS        1.745, 1.163 1.757, 1.161
=========================================== ============ ============

Every sign-off check passed except ``slack``, which failed only because the
two pending setup rows had nothing left to cover, and ``record``, whose
figures differ from those recorded for run 014. Setup is met at every corner
and mode. The own IR and electromigration check still fails on Metal1 (run
016 takes that up). The other own checks were not run on this layout.

Run 015 was built on a copy of the run 014 build folder, so that only the
ECO stages were redone. It is not a release build.
