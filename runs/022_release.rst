Run 022: release 1.3, the clock network balanced by its structure
=================================================================

1. Build
--------

Run 022 is ``make signoff`` in a clean clone of commit ebe9ef9. Its build
folder was a copy of run 020's, whose stages up to the second ECO round had
been built from inputs equal to ebe9ef9's, so ``make`` found synthesis to the
second ECO round up to date by content and ran the third, fourth and fifth
ECO rounds, the fill, the sign-off run and the own checks. The recorded
figures are commit 69c6acd. The clock network is run 020's as built
(candidate J of run 019, record of run 020).

The sign-off run ended in SIGNOFF PASS (29 checks, the locked limits, the
kit's density rules and both power goals included), and every own check
passed. On commit 69c6acd ``make views`` wrote 39 views in 694 s with the
constraint, abstract and budget checks passing, and ``signoff run
--release`` ended in SIGNOFF PASS (30 checks, the record included).

2. Cause and fix of run 020's fill timing miss
----------------------------------------------

Run 020 missed the own check ``fill-timing`` by 0.087 ns on the lattice
path from ``g_channel[0].two9[4]`` (stage 9) to ``g_channel[0].vectors10[16]``
(stage 10). Two things made that path slow with the fill. A drive 1 XNOR
(``_49483_``) lies 460 um from its load and 430 um from its driver, and
drives 157 fF at 2.0 ns of slew with the fill grounded (1.65 ns of delay).
The held stage 9 branch also launches 0.26 ns after the stage 10 branch
captures.

Each of run 020's three fill-aware rounds repaired the path at its estimate
by swapping the same three input pins, and each next round found it slow
again. From the rounds' repair logs (WNS at the round's estimate, with the
fill grounded)::

    round   start     after repair   moves
    eco3    -0.054    +0.116         5 pin swaps, 2 resizes
    eco4    -0.058    +0.107         3 pin swaps
    eco5    -0.117    +0.107         3 pin swaps
    final   -0.087 (fill-timing)

A swapped pin's nets are timed on their estimate in place of the filled
extraction, so the gain was in the estimate and not in the layout. The
three fill-aware rounds now swap no pins (``FILL_ROUND_REPAIR`` in the
Makefile), so they size and buffer instead. Run 022's rounds::

    round   start     after repair
    eco3    -0.054    +0.123
    eco4    +0.084    +0.107
    eco5    +0.098    +0.111
    final   +0.111 (fill-timing)

The third round upsized cells and buffered nets; the fourth and fifth
upsized one cell each (the buffer chain that each inserted on the way was
taken out again by the flow's chain removal).

The repair upsized cells on these paths (the XNOR's input driver is now a
drive 8 buffer). The worst path with the fill grounded now runs from
``g_channel[0].difference[7]`` to the same endpoint at +0.111 ns, still
through the XNOR, which drives 157 fF as before.

3. Against release 1.2
----------------------

The table below sets run 022's sign-off run, clock report (slow corner) and
cell breakdown (``scripts/cell_breakdown.tcl`` on the final database)
beside release 1.1 (run 017, commit 108601c, the power job's reference) and
release 1.2 (run 018, commit ab271f0). Run 017's figures are those of its
record, and a backslash marks one that it does not give.

=========================================== ============ ============ ============
Figure                                      Run 017      Run 018      Run 022
=========================================== ============ ============ ============
power, peak-power workload, typical (mW)    135.3        135.3        112.2
clock network (mW)                          49.6         49.6         27.6
sequential (mW)                             \            29.8         29.7
combinational (mW)                          \            20.4         19.4
SRAMs (mW)                                  \            35.5         35.5
``clk`` mean insertion, slow (ns)           3.65         3.647        2.321
``clk`` insertion, min to max, slow (ns)    3.35-3.88    3.355-3.880  2.060-2.536
spread, every register, slow (ns)           0.525        0.526        0.475
spread outside the held branches (ns)       \            0.362        0.416
``ring_clk`` mean insertion, slow (ns)      3.95         3.938        2.979
SRAM clock lead, slow (ns)                  0.69         0.688        0.566
clock pin slew, typical (ps)                114          114          94
setup, worst mode and corner (ns)           +0.120       +0.223       +0.268
setup with the fill grounded (ns)           \            +0.118       +0.111
hold, worst mode and corner (ns)            +0.100       +0.100       +0.101
hold buffers                                2,221        2,222        968
clock tree cells (cell breakdown)           3,468        3,468        2,917
clock gate copies                           0            0            784
placed cells, fill aside                    49,763       49,786       48,970
IR drop at run power (%)                    0.93         0.93         0.77
=========================================== ============ ============ ============

The clock report counts the drivers of the clock network by kind. Run 022's
clock network is run 020's, cell for cell.

============================================ ============ ============
Kind                                         Run 018      Run 022
============================================ ============ ============
clock gates from the RTL                     104          104
gate copies                                  0            784
gate leaf buffers (``buf_4``)                0            888
delay cells and leaf buffers, ungated        0            266 + 266
tree buffers, drive 16                       1,930        144
tree buffers, drive 4                        0            415
leaf split buffers                           43           12
trim cells, tree stage                       850          658
trim cells, ECO                              340          1
SRAM clock branch                            34           32
``ring_clk`` chain                           4            3
all                                          3,305        3,573
============================================ ============ ============

The power falls where release 1.2's tree spent it (run 019 record): 1,930
drive 16 tree buffers became 144, and 1,190 trim cells became 659. The
copies and their leaf buffers add 1,672 cells, whose drive 1 gates and
drive 4 buffers draw less than the drive 16 subtrees that they replace. The
lower insertion also more than halved the hold buffers.

4. What failed or went unchecked
--------------------------------

- The held branches do not lead. The tree stage leaves them as built, and
  they arrive at 2.06 to 2.43 ns against a mean of 2.321 ns, where release
  1.1 held them early by leaving them untrimmed while every other branch
  was raised to the latest. Setup is met without that lead, with
  the fill grounded too, but the lead was not built by design (review
  finding C1).
- The XNOR on the worst fill timing path still drives 157 fF at 2.0 ns of
  slew at slow. No slew limit is broken (the fill timing check and the
  sign-off run list none), and buffering it was left to the repair, which
  chose the cells around it.
- The SRAM clock lead is 0.47 to 0.63 ns at slow (mean 0.566 ns, inside the
  clock report's window of 0.5 to 0.9 ns); ``DTH_1`` and ``SHP_B`` lie under
  0.5 ns. Sign-off hold at the SRAM pins passes.
- Electromigration on Metal1 under ``VDD`` is 0.650 of the allowance
  (0.517 in release 1.2).
- Clock pin slew at slow reaches 155 ps at one reset synchronizer of the
  command FIFO. The limit of 150 ps applies at typical, where it is 94 ps.
- The build folder of run 022 was not started empty. ``make signoff`` on
  commit 69c6acd in another clean clone with an empty build folder (8
  threads) rebuilt every stage, and the final database, GDS, DEF, netlist
  and fill list came out byte for byte the same as run 022's, as did every
  stage's database before them (the GDS of the stages before the fill
  differ only in their time stamps). Its sign-off run gave SIGNOFF PASS with
  the same recorded figures, and every own check passed.
- The kit's extra DRC decks ran on run 022's layout after the sign-off run
  (``signoff run signoff/cce_decks.toml --only drc``, 862 rules with the
  density rules, 5,576 s): no marker, where release 1.2 had 1,309 fill-rule
  markers.
- Repeaters on the longest clock tree wires (review finding R5) are not
  built.
