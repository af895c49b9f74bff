================================
Inchworm-CCE integration notes
================================

1. Block
========

The block is a flat hard macro, cell ``cce``, with signals on Metal1 to Metal5
and its supply grid up to TopMetal2. Its outline follows from 52% utilization
of cells and macros at an aspect ratio of 1.6, and is fixed with the RTL
freeze. The main figures are listed below.

=================== =======================================
Item                Value
=================== =======================================
Die                 2,256.00 x 1,443.96 um
Core                2,175.36 x 1,360.80 um
Signal layers       Metal1 to Metal5
Supply layers       Metal1, Metal5, TopMetal1, TopMetal2
Macros              16 single-port SRAMs, all inside
Clocks              ``clk`` 7.27 ns, ``ring_clk`` 20 ns
Supply              1.2 V, one domain (``VDD``, ``VSS``)
=================== =======================================

Figures come from run 017, the release build: its sign-off run at commit
108601c and the views written from its final database.

2. Pins
=======

Every signal pin is 0.2 um wide and reaches 1 um into the block from its
edge. On the west and east edges the pins alternate between Metal3 and
Metal5, and on the south edge between Metal2 and Metal4. The frame-buffer bus enters and leaves
at the same heights, so the chip-level bus runs straight through the block
between the DRAM controller on the east and the scaler on the west. The table
below gives each group with its clock and its budget outside the block
(section 3.2). Positions are pin centres in um from the lower left corner of
the die, run 017 (the same as in run 014).

=========================================== ===== ===== ================= ========= ==========
Ports                                       Pins  Edge  Position          Clock     Budget
=========================================== ===== ===== ================= ========= ==========
``pix_in_*``                                39    west  y 734.6 to 766.5  clk       2.9 ns
``clk``, ``rst_n``                          2     west  y 732.9 to 733.7  \         \
``test_mode``, ``scan_*``, ``mbist_*``      21    west  y 715.3 to 732.1  see 3.3   3.6 ns
``fb_out_*``                                144   west  y 195.7 to 315.8  clk       3.6 ns
``pix_out_*``                               33    east  y 727.4 to 754.3  clk       3.3 ns
``fb_in_*``                                 144   east  y 195.7 to 315.8  clk       3.6 ns
``ring_*``, ``ring_clk``, ``ring_rst_n``    36    south x 1,303.2 to      ring_clk  9 ns
                                                        1,320.0
``VDD``, ``VSS``                            10    north TopMetal2 taps    \         \
                                                  south (section 5)
=========================================== ===== ===== ================= ========= ==========

The pixel and control pins are centred on the lattice cluster height, the bus
pins on band S, and the ring pins sit in the widest gap of the south macro
row. The floorplan places every group by query, so these positions can move
with the floorplan, but never change edge.

3. Clocks and port timing
=========================

3.1 Clocks
----------

``clk`` and ``ring_clk`` are asynchronous. The top level must treat every path
between them as asynchronous; inside the block each crossing lands on a
two-flop synchronizer or on FIFO data held until its Gray pointer has been
synchronized. In ``shift`` mode both clocks run at 40 ns on one waveform.

The insertion delay from the clock port to the registers is given below, from
the clock report of the final layout with the sign-off run's parasitics, as
the rising-edge arrival midway between early and late, without a driver at
the port. The SRAM clock pins are fed 0.63 to 0.75 ns ahead of the registers
at the slow corner and are not in the table.

======== ====== ========= ========= =========
Clock    Corner Min (ns)  Mean (ns) Max (ns)
======== ====== ========= ========= =========
clk      slow   3.354     3.646     3.880
clk      typ    2.174     2.333     2.546
clk      fast   1.519     1.614     1.810
ring_clk slow   3.912     3.945     4.005
ring_clk typ    2.436     2.458     2.502
ring_clk fast   1.631     1.648     1.681
======== ====== ========= ========= =========

Port budgets count from the mean register arrival that the timing models
carry, with the late derate: 3.470, 2.243 and 1.568 ns for ``clk`` and
3.913, 2.441 and 1.638 ns for ``ring_clk`` at the slow, typical and fast
corners (run 017). Eight ``clk`` branches are early on purpose
(Inchworm-CCE specification, section 10), so the ``clk`` arrivals spread by
0.525 ns at the slow corner. The top-level clock tree must deliver its own registers
that talk to the block at that arrival, within the port skew that the
budgets leave.

3.2 Port budgets
----------------

A budget is the time that the chip may spend outside the block, counted from
the mean register arrival of the port's clock (Inchworm-CCE specification,
section 13). The minimum outside delay is 0 ns on every port. With period
*P*, setup uncertainty *U* (0.22 ns on ``clk``, 0.6 ns on ``ring_clk``), hold
uncertainty 0.05 ns and mean arrival *L*, the timing models meet the budget
*B* when:

- input setup + *L* + *B* + *U* <= *P*,
- input hold + 0.05 ns <= *L*,
- clock-to-output delay + *B* + *U* <= *P* + *L*, read at the 10 fF load of
  the constraints.

The models carry 5% late and early derating on cells and nets, as sign-off
does. The check of section 7.2 gives the margins below, in ns, for the worst
port of each group (run 017).

========= ===== ====== ======= ======= ====== ====== ====== ======
Group     Ports Budget Margin  Margin  Margin Hold   Hold   Hold
                       slow    typ     fast   slow   typ    fast
========= ===== ====== ======= ======= ====== ====== ====== ======
pixel in  39    2.9    2.706   3.283   3.608  0.902  0.536  0.328
pixel out 33    3.3    2.980   3.271   3.443  \      \      \
bus in    144   3.6    1.521   2.278   2.724  1.129  0.647  0.363
bus out   144   3.6    2.322   2.783   3.026  \      \      \
ring in   17    9.0    9.188   9.653   9.914  0.835  0.502  0.323
ring out  17    9.0    9.757   10.003  10.144 \      \      \
BIST out  2     3.6    2.594   2.949   3.128  \      \      \
========= ===== ====== ======= ======= ====== ====== ====== ======

The hold columns are the room left for the chip's own hold, the allowed hold
less the model's. Output hold is not in the models, because they hold one
clock-to-output delay, the late one.

3.3 Test and reset ports
------------------------

``test_mode``, ``scan_en`` and ``mbist_en`` are static within a mode and held
by case analysis, so the functional models carry no arc for them, nor for
``scan_in`` and ``scan_out``. In every mode the scan inputs count from
``ring_clk`` and the scan outputs from ``clk``, with 3.6 ns outside in
``func`` and ``mbist`` and 10 ns in ``shift``. ``rst_n`` and ``ring_rst_n``
land only on the first stage of their synchronizers, under a bound of one core
period, and the models show that path as a setup arc.

4. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous and active low, and each is taken through a two-stage
synchronizer in its own domain for assertion and release alike. Each reset
must be held low for at least 8 cycles of ``ring_clk`` and 24 cycles of
``clk`` (174.5 ns at the nominal periods), with both clocks running. The
resets may be asserted alone or together, in any order, and released in any
order.

A reset of either domain empties both clock-crossing FIFOs and cuts a table
burst in progress. The first access may come in the first cycle after the
reset port rises. A ring word that arrives before the node has left reset is
dropped, and after ``ring_rst_n`` the node discards words until it has
sampled ``ring_in_valid`` low. A pixel sampled within 3 ``clk`` edges of the
release of ``rst_n`` may be dropped, and no pixel is delivered until one with
``pix_in_sof`` has been sampled. The frame-buffer bus is unaffected by both
resets.

5. Supply
=========

5.1 Taps
--------

Each rail is fed at exactly five TopMetal2 taps from the chip trunks, three on
the north edge at 1/6, 1/2 and 5/6 of the width and two on the south edge at
1/4 and 3/4. Each tap sits on the 3 um TopMetal1 strap of its net nearest
that fraction, runs from the die edge to the core ring, and is the block's only
``VDD`` or ``VSS`` pin. The taps are listed below with the current that each
carries at 1.25 times the peak-power workload (run 017). Centres are in um
from the lower left corner of the die, and the width is measured along the
edge.

====== ====== =========== =========== ====== ========= ============
Rail   Edge   x           y           Width  Layer     Current (mA)
====== ====== =========== =========== ====== ========= ============
VDD    north  399.500     1,428.670   8.000  TopMetal2 25.71
VDD    north  1,151.500   1,428.670   8.000  TopMetal2 25.71
VDD    north  1,903.500   1,428.670   8.000  TopMetal2 23.76
VDD    south  587.500     15.290      8.000  TopMetal2 34.03
VDD    south  1,715.500   15.290      8.000  TopMetal2 31.71
VSS    north  352.500     1,432.670   8.000  TopMetal2 25.59
VSS    north  1,104.500   1,432.670   8.000  TopMetal2 26.65
VSS    north  1,856.500   1,432.670   8.000  TopMetal2 23.77
VSS    south  540.500     11.290      8.000  TopMetal2 33.48
VSS    south  1,668.500   11.290      8.000  TopMetal2 31.44
====== ====== =========== =========== ====== ========= ============

The VDD and VSS taps of one position stand a quarter of the strap pitch to
either side of the nominal fraction, 47 um apart, because the TopMetal1
straps of the two nets alternate. The five taps of each rail carry about
140.9 mA in all, which is the run's 135.3 mW at 1.2 V times 1.25.

5.2 IR drop and electromigration
--------------------------------

The power report scales the sign-off run's static currents by 1.25 and judges
every grid segment and via against 70% of the technology LEF's
``DCCURRENTDENSITY`` at 125 C, and the static drop of each rail against 2%.
The drop at 1.25 times the run's power is given below (run 017).

====== ============ ======== =========== ======
Rail   Drop (mV)    Drop     Limit       Result
====== ============ ======== =========== ======
VDD    10.80        0.900%   2%          pass
VSS    13.93        1.160%   2%          pass
====== ============ ======== =========== ======

The 2% is the block's own share. The chip's trunks and bumps add their drop
on top, so the top level must hold its share within the chip budget.

The worst element of each layer is given below as its current over the
allowed current, so that 1.000 stands at 70% of the LEF limit (run 017).

========== ======== ========
Layer      VDD      VSS
========== ======== ========
Metal1     0.516    0.610
Via1       0.068    0.055
Metal2     0.006    0.006
Via2       0.068    0.055
Metal3     0.001    0.001
Via3       0.068    0.055
Metal4     0.328    0.478
Via4       0.104    0.110
Metal5     0.401    0.646
TopVia1    0.277    0.472
TopMetal1  0.150    0.399
TopVia2    0.234    0.213
TopMetal2  0.380    0.106
========== ======== ========

Every segment and via of both rails is under its allowance, the worst a
Metal5 strap of ``VSS`` over an SRAM. The Metal1 rails, which reached 1.745
of the allowance in run 014 with a TopMetal1 strap of each net every 94 um,
stay under 0.61 with one every 31.3 um. Each supply tap lands on an 8 um
TopMetal1 run 40 um past the core ring, with full via arrays where it
crosses its own net, which brought the TopVia1 arrays beside the ``VSS``
taps from 1.21 (run 009) to 0.47. The report is delivered with the block.

6. Abstract
===========

The LEF abstract holds the outline, every signal pin on its layer and edge as
placed, the ten taps as the ``VDD`` and ``VSS`` pins, and obstructions by
layer. Metal1 to Metal5 and TopMetal1 are obstructed over the whole block.
TopMetal2 is obstructed over the block's straps, core ring and tap bridges,
each grown by 5 um, with the tap pins left open.

The chip may route over the block on TopMetal2 only, in the channels between
the block's horizontal straps (about 22.8 um wide at a strap pitch of
37.8 um). Such wires run east to west and enter and leave at the block's
edges, since no via may land on TopMetal1 over the block. The reasons are
these:

- Metal2 to Metal5 carry the block's signal routing over the whole core,
  Metal5 also the straps over the macros, and Metal1 the rails, so no chip
  wire can pass on them.
- TopMetal1 holds only the vertical straps, but lies 0.83 um above Metal5,
  where the lattice fan-out and the bus run. A chip wire there would couple
  into nets that were signed off without it.
- TopMetal2 lies 5.83 um above Metal5. Its coupling to the block's nets is
  small but not zero, and the views do not contain it. Clock nets and nets
  that switch every cycle should stay off the block, or the chip should be
  timed flat with the block's SPEF.
- The technology LEF carries only the 2 um minimum spacing of TopMetal2,
  not the kit's TM2.bR rule (5 um beside lines wider than 5 um over more than
  50 um). The 5 um growth keeps a chip wire of any width clear of the block's
  straps, which are 5 um wide and run the whole width.

OpenROAD's ``write_abstract_lef`` offers either one rectangle a layer over the
whole block (``-bloat_occupied_layers``) or every shape grown by a number of
pitches (``-bloat_factor``). The first closes TopMetal2 and covers the tap
pins. The second, with one factor for every layer, leaves gaps between the
block's own wires on Metal1 to Metal5 and also covers the taps. The views
therefore take the first and replace its TopMetal2 rectangle by the grown
strap shapes.

7. Views
========

7.1 Files
---------

``make views`` writes the hand-off views from the final database, using the
parasitics and constraints of the sign-off run that judged that database. It
fails when the run's record names another database, GDS or constraint file.
The files are listed below.

==================== ==============================================================
File                 Contents
==================== ==============================================================
cce.gds              layout, with the kit's SRAM and cell layouts merged
cce.lef              abstract (section 6)
cce.v                netlist without physical-only cells (fill, tap, end cap)
cce_physical.v       netlist with every cell and the supply connections
cce_slow.lib         timing model at slow_1p08V_125C
cce_typ.lib          timing model at typ_1p20V_25C
cce_fast.lib         timing model at fast_1p32V_m40C
cce_slow.spef        parasitics at the slow corner
cce_typ.spef         parasitics at the typical corner
cce_fast.spef        parasitics at the fast corner
cce_func.sdc         functional constraints as signed off
cce_shift.sdc        scan shift constraints as signed off
cce_mbist.sdc        memory BIST constraints as signed off
cce_clocks.txt       mean register arrival of each clock at each corner
cce_power.rpt        IR drop, electromigration and taps (section 5)
abstract.rpt         check of the abstract (section 8)
budgets.rpt          check of the port budgets (section 8)
views.txt            size and SHA-256 of each file, the database and the commits
==================== ==============================================================

The manifest names the commit of the checkout that built the database, the
commit of the scripts that wrote the views, and the sign-off run with its
verdict. A commit with local changes is marked as such.

7.2 Timing models and parasitics
--------------------------------

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's cell and SRAM libraries and the sign-off run's SPEF of that
corner loaded. With several corners in one session the fast model takes the
slow clock-to-output delays and hides hold misses at the top. The models are
written from the functional constraints without ``set_driving_cell``, so that
the port driver is not counted into every arc, and they model ``func`` mode
only.

The kit has one extraction rule set. The sign-off run extracts with it once
and writes the slow and fast SPEF with capacitance scaled by 1.12 and 0.88
(``*C_UNIT``), resistance unscaled. The three SPEF files are those of the
sign-off run. Antenna diodes stay in both netlists, since they load their
nets.

The SDC files source the sign-off tool's helper to find the register nearest
the mean clock arrival, which is read on the layout as each port's reference
pin. Where the top level has no such helper, the reference pin of run 017 is
``u_config.cfg_write$_DFFE_PP_/CLK`` for ``clk`` at the slow corner.

8. Checks
=========

The block's own checks complement the sign-off run, which times every mode at
the slow, typical and fast corners and checks DRC, LVS, antennas, the grid and
static IR drop at run power. The checks and what each covers are listed
below, with the result of run 017.

====================== ============================================================ ===========
Check                  Covers                                                       Run 017
====================== ============================================================ ===========
scan flush             shift through every scan chain on the final netlist          pass
four-state reset       no control output unknown after each reset (RTL)             pass
TopMetal2 spacing      TM2.bR in straps, ring and taps                              pass
taps                   five TopMetal2 taps per rail, three north and two south      pass
macro drivers          every SRAM input driven by a register or a tie cell          pass
clock report           skew, insertion, SRAM clock lead, clock pin slew per corner  pass
IR and EM              section 5.2                                                  pass
abstract               pins against the layout and netlist, edges and layers, ten   pass
                       taps, full obstruction of Metal1 to TopMetal1, TopMetal2
                       straps covered 5 um around and taps left open
port budgets           setup, hold and output delay of every budgeted port at each  pass
                       corner (section 3.2), and no port or arc missing
====================== ============================================================ ===========

The abstract and budget checks fail on a missing report section, an unread
statement or a missing port, never pass on them. Each was seen to fail on a
broken input: the earlier abstract with a full TopMetal2 obstruction (10
taps covered), an abstract with a pin removed, a tap moved off its edge and a
strap left open, and a model with an output delay raised over its budget and
a setup arc renamed.

9. Metal fill and density
=========================

The block contains standard-cell fill only. It has no metal or active fill on
any layer, and the chip must add fill over the whole block. The kit's density
rules and extra rules were run with ``signoff run signoff/cce_decks.toml
--only drc`` on the final layouts of runs 014 and 017 (862 rules, 50 and 76
minutes), with the same result. The extra rules found nothing. The density
rules fail on every layer as expected without fill: the global density of
Activ and of Metal1 to Metal5 is under 35% and of TopMetal1 and TopMetal2
under 25%, and 47 windows of 800 x 800 um on Metal1 to Metal5 are under 25%
coverage (run 017). Fill over the block adds capacitance that the block's SPEF does not contain. Floating fill on
TopMetal2 in the routing channels is the least harmful, and fill on
TopMetal1 and below should keep the density near the minimum.

10. Known limitations
=====================

The block is signed off (run 017). The limitations below remain.

- The density rules fail without fill, which the chip adds (section 9).
- The timing models cover ``func`` mode only. ``shift`` and ``mbist`` at the
  top need flat timing with the block's netlist, SPEF and SDC.
- The models hold no output hold (minimum clock-to-output) arc.
- The abstract carries no antenna values, so nets across the block's edge
  need antenna diodes at the top (one beside each input of the block and each
  gate that the block drives).
- Chip wires on TopMetal2 over the block and fill over the block are not in
  the block's parasitics (sections 6 and 9).
