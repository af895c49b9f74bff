Run 017: closure build and release 1.1
======================================

1. Build
--------

Run 017 is ``make signoff`` in a clean clone at commit 108601c, which holds
the TopMetal1 straps every third of the pitch (run 016), the ECO clock trim
held to the launching slack (run 015), and the fixes of the two defects that
run 016 showed. The build folder started as a copy of that of run 016, whose
floorplan and placement stages have the same inputs by content and were
reported up to date. The clock tree stage and everything after it ran again.
Synthesis is that of run 014, with the same inputs. The flow and the ECO ran
on 8 threads, the sign-off run on 8.

The sign-off verdict was SIGNOFF PASS (28 checks passed, lock not
applicable in that clone for want of the locked limits beside it). ``signoff
run --only lock`` in the same clone, with the locked limits beside it,
passed, and ``signoff run --release`` on the same layout gave the verdict in
section 5. ``make own-checks`` passed every check of the project. At commit
108601c the pending list still held the project's own row for the IR and
electromigration check, which that check's pass left with nothing to cover,
and the list was emptied afterwards (commit 67b176c).

2. Closure figures
------------------

The table gives the figures of run 014 (release 1.0) against run 017.

=========================================== ============== ==============
Figure                                      Run 014        Run 017
=========================================== ============== ==============
setup, slow, worst of func and mbist (ns)   -0.158         +0.120
setup endpoints missed                      2              0
hold, worst of all modes and corners (ns)   +0.061         +0.100
``clk`` register spread, slow (ns)          0.41           0.525
``clk`` mean insertion, slow (ns)           4.03           3.65
SRAM clock lead, slow (ns)                  0.76 to 0.87   0.63 to 0.75
clock pin slew, typical, worst (ps)         131            114
static drop at 1.25 times, VDD and VSS (%)  1.56, 1.57     0.90, 1.16
Metal1 electromigration, VDD and VSS        1.745, 1.163   0.516, 0.610
worst element of any layer, VDD and VSS     1.745, 1.163   0.516, 0.646
power, peak workload (mW)                   138.7          135.3
cells, fill aside                           51,251         49,763
of them clock tree                          4,207          3,468
of them hold buffers                        2,651          2,221
wire (m)                                    4.50           4.48
=========================================== ============== ==============

Electromigration is the current at 1.25 times the run's power over 70% of the
LEF limit, so 1.000 stands at the limit of the specification. The worst
element of ``VSS`` is now a Metal5 strap over an SRAM (0.646).

3. ECO stage
------------

The first round trimmed 231 of 327 clock branches with 340 cells and held
eight short by their launching slack, one of them a leaf net whose paths
had -0.585 ns before the trim. Its func session found -0.577 ns on the
extraction and left +0.120 ns at its estimate, with 222 cells added, 20 of
them drive 8 buffers on nets over 400 um. The second round read +0.122 ns
on the first round's extraction, added 16 cells (7 on wide nets) and routed
clean. The sign-off run read +0.120 ns.

The ``clk`` register spread is 0.525 ns at the slow corner, against 0.41 ns
in run 014, because the eight branches held short stay early on purpose.
Hold is met at every corner with 430 fewer hold buffers than run 014.

4. Checks of the project
------------------------

``make own-checks`` on the final layout: scan flush through all eight
chains, the four-state reset check, TopMetal2 spacing, the ten taps, the
macro drivers, the clock report at every corner, and the IR and
electromigration check passed. ``make views`` wrote the hand-off views in
103 s, and their abstract and port budget checks passed.

5. Release run and extra rules
------------------------------

``signoff run signoff/cce.toml --release`` in the same clone, after the
recorded figures and the empty pending list were committed (commit 67b176c),
gave SIGNOFF PASS with 30 checks, the locked limits and the comparison with
the recorded figures included.

The stages were built once more in an empty build folder at commit
67b176c, on 8 threads: the databases of synthesis, floorplan, placement,
placed timing repair, the clock tree stage, global route and detailed
route came out byte for byte the same as those of run 017. The ECO rounds
were not repeated there. The synthesized
netlists differ only in the source paths of their attributes.

``signoff run signoff/cce_decks.toml --only drc`` ran the kit's main,
extra and density rules (862 rules) on the final layout in 76 minutes (6
jobs, beside other runs). Every deck finished. The main and extra rules gave
no marker. The density rules fail as in run 014, since the block has no
metal fill, which is left to the chip: the global density of Activ, Metal1
to Metal5, TopMetal1 and TopMetal2, and 47 windows of 800 um on Metal1 to
Metal5 (55 markers in all).

6. Not run
----------

The ECO rounds were not repeated in an empty build folder. Flat timing
across a hierarchy does not apply to this flat block.
