Run 025: release 1.5, the repaired ring node in the frozen outline
==================================================================

1. Build
--------

Run 025 is ``make signoff`` in the clean clone of run 024 at commit 1985bba,
with the locked limits beside it. Synthesis was up to date by content, and
the floorplan and every later stage were built again. Against run 024 the
floorplan keeps the outline of the RTL freeze, and the fifth ECO round
places the drive buffer of a net over its limit at the net's loads (run 024
record). The RTL, the constraints and the sign-off configuration are those
of run 024. The recorded figures are committed with this record (commit
3266512). On that commit ``make views`` wrote the 39 hand-off views in 794 s
with the constraint, abstract, budget and power report checks passing, and
``signoff run --release`` ended in SIGNOFF FAIL with 29 checks passed (the
lock and the record included) and the open power goal failed, since a
release admits no open item.

The sign-off run ended in SIGNOFF FAIL with one item failed, the power goal,
which stands in ``signoff/pending`` (SIGNOFF OPEN with that row)::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 178.45 (at most 129)
    SIGNOFF FAIL cce (not signed off): 28 passed; failed: goals

Every other check passed, among them ``electrical`` (the two lattice bank
pins of run 024 included), ``slack`` in every mode and corner, ``gatesim``
with memory BIST on the final netlist, ``drc`` and ``lvs``. Of the own
checks, ``scan-flush``, ``xcheck``, ``check-tm2``, ``taps``,
``check-macro-drivers``, ``ir-em`` and ``port-timing`` passed, and the clock
report and ``fill-timing`` failed (sections 3 and 4).

2. Figures
----------

The table gives release 1.4 (run 023) against release 1.5. Power, IR drop,
electromigration and tap currents of release 1.4 are those of the whole
workload run without the line-store reads; release 1.5 takes the 20 lines
with the reads (specification, section 12, and run 024 record).

=================================== ==================== ====================
Figure                              Release 1.4          Release 1.5
=================================== ==================== ====================
Setup, every mode, slow             +0.235 ns            +0.143 ns
Setup with the fill grounded        +0.103 ns            -0.035 ns
Hold, every mode and corner         +0.101 ns            +0.095 ns
Synthesized cells, buffers aside    31,006               31,471
Placed cells                        50,427               50,766
Final utilization                   62.0%                62.15%
Wire, vias                          4.40 m, 337,076      4.56 m, 342,343
Power (goal 129 mW)                 116.6 mW             178.5 mW
Clock network power (goal 43 mW)    30.2 mW              31.2 mW
Static IR drop at run power         0.77%                1.14%
IR drop at 1.25 times, VDD / VSS    0.74% / 0.96%        1.04% / 1.43%
Worst electromigration              0.550 (VSS Metal5)   0.908 (VSS Metal5)
Metal1 electromigration, VDD / VSS  0.388 / 0.405        0.515 / 0.669
Largest tap current, 1.25 times     43 mA                44.5 mA (VDD south)
``clk`` mean insertion, slow        2.714 ns             2.666 ns
``clk`` register spread, slow       0.423 ns             0.422 ns
SRAM clock lead, slow               0.57 to 0.72 ns      0.31 to 0.50 ns
Worst clock tree pin slew, slow     0.210 ns             0.240 ns
Clock pin slew, typical             105 ps               96 ps
Clock network drivers               3,734                3,360
=================================== ==================== ====================

3. Clock report
---------------

The clock report fails on two counts. One pin of the SRAM clock branch is
over the clock-path limit at the slow corner in every mode, and the SRAMs
lead the register leaves by less than the specification's 0.7 +/- 0.2 ns::

    trunk buffer input        1078       1    0.240  mclk_south_west_buf/A
    FAIL 1 clock network pins over the slew limit of 0.23 ns
    FAIL mean SRAM clock lead 0.432 ns, 0.7 +/- 0.2 expected

The leads are 0.47 and 0.31 ns at ``DTH_0`` and ``DTH_1``, 0.50 ns at
``LAT_0`` to ``LAT_3`` and 0.39 ns at ``LAT_4`` to ``LAT_7``. Hold at every
SRAM pin passes in the sign-off run. Neither miss was examined further in
this run: the tree stage and the first ECO round set the SRAM lead and the
tree repeaters, and a fix needs the tree rebuilt. Both stay open.

4. Fill timing
--------------

With every fill piece grounded, setup misses at the slow corner in ``func``
and ``mbist``::

    FAIL setup -0.035 ns in func at slow; setup -0.035 ns in mbist at slow
    setup WNS               -0.0347
    setup TNS               -0.0687

The fifth ECO round read +0.123 ns at its estimate on the fill of the
fourth round's layout, and the sign-off run gives +0.143 ns without the fill. As in run 020,
nets that the fill-aware rounds reroute come out slower than their estimate.
The miss was not examined further in this run and stays open.

5. Not run
----------

The kit's extra DRC decks were not run on this layout.
