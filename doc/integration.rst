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

Figures come from run 026, the build of release 1.6: ``make signoff`` at
commit 8a617b7, its sign-off run and own checks, the sign-off figures as
recorded at commit 3566633, and the views written from its final database on
that commit. Release 1.6 is not signed off (section 10). It has the RTL and
constraints of release 1.5 and a new layout, so its clock insertion, model
arrivals, port margins and supply currents differ. Figures of release 1.5
(run 025, commit 1985bba) and release 1.4 (run 023, commit 44b0149) are named
as such where a chip built to that release must change.

2. Pins
=======

Every signal pin is 0.2 um wide and reaches 1 um into the block from its
edge. On the west and east edges the pins alternate between Metal3 and
Metal5, and on the south edge between Metal2 and Metal4. The frame-buffer bus enters and leaves
at the same heights, so the chip-level bus runs straight through the block
between the DRAM controller on the east and the scaler on the west. The table
below gives each group with its clock and its budget outside the block
(section 3.2). Positions are pin centres in um from the lower left corner of
the die, run 026 (the same in every release since run 014).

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
the rising-edge arrival midway between early and late, with the drive 8
buffer of the constraints at the port (run 026, the same in every mode). The
SRAM clock pins are fed 0.492 to 0.689 ns ahead of the registers at the slow
corner (0.312 to 0.506 ns in release 1.5 and 0.57 to 0.72 ns in release 1.4)
and are not in the table.

======== ====== ========= ========= =========
Clock    Corner Min (ns)  Mean (ns) Max (ns)
======== ====== ========= ========= =========
clk      slow   2.544     2.658     2.970
clk      typ    1.637     1.719     1.932
clk      fast   1.129     1.196     1.346
ring_clk slow   3.059     3.133     3.309
ring_clk typ    1.892     1.939     2.056
ring_clk fast   1.247     1.278     1.360
======== ====== ========= ========= =========

Port budgets count from the mean register arrival that the timing models
carry, without a driver at the port and with the derates, the same in every
mode. The arrivals of release 1.6 (run 026) are listed below with those of
releases 1.5 and 1.4.

======== ======= ========= ========= =========
Clock    Release Slow (ns) Typ (ns)  Fast (ns)
======== ======= ========= ========= =========
clk      1.4     2.667     1.732     1.209
clk      1.5     2.619     1.694     1.178
clk      1.6     2.613     1.693     1.180
ring_clk 1.4     2.567     1.627     1.111
ring_clk 1.5     3.047     1.892     1.251
ring_clk 1.6     3.088     1.914     1.265
======== ======= ========= ========= =========

The ``clk`` tree starts at a drive 16 buffer beside its port. The
``ring_clk`` port drives the first of four delay cells that hold the
``ring_clk`` registers level with those of ``clk``, and the last of them
reaches the tree's drive 16 root through a drive 2 repeater. A tree net
that reads slow at the tree stage or on the first ECO round's extraction gets
a repeater half way to its far loads (40 buffers in run 026, the one at the
``clk`` port included), to hold every pin of both trees within the 0.23 ns
clock-path limit. The far loads are those beyond half the distance to the
farthest load and near that load, so a net with loads on two opposite sides
of its driver gets its repeater towards one side. In release 1.5 the
repeaters of the north and south SRAM group nets were stacked at their
driver, and the input of the SRAM clock branch buffer
``mclk_south_west_buf`` was over the limit at the slow corner. In run 026
every pin is within it, the worst at 0.229 ns at the slow corner (section
8). No branch is held early. The eight ``clk`` branches that release 1.1
held early (Inchworm-CCE specification, section 10) are trimmed like every
other, and the ECO raises a branch only where it lies more than 0.30 ns
ahead of the latest register.
At the slow corner the clock report holds the mean ``clk`` register
insertion under 3.2 ns and the spread over every register under 0.45 ns.
Run 026 is within both, with a spread of 0.426 ns. The top-level clock tree
must deliver its own registers that talk to the block at the models' mean
arrival, within the port skew that the budgets leave.

The mean ``clk`` insertion of release 1.6 (run 026, commit 8a617b7) differs
from that of release 1.5 (run 025, commit 1985bba) by -0.008, -0.003 and
+0.002 ns at the slow, typical and fast corners (2.658 against 2.666 ns at
slow), and the ``ring_clk`` insertion is higher by 0.046, 0.025 and 0.015 ns
(3.133 against 3.087 ns at slow). Against release 1.4 (run 023, commit
44b0149) the ``clk`` insertion is lower by 0.056, 0.040 and 0.029 ns (2.658
against 2.714 ns at slow) and the ``ring_clk`` insertion higher by 0.532,
0.293 and 0.157 ns (3.133 against 2.601 ns at slow). Release 1.3 had a
``clk`` mean of 2.321 ns at the slow corner (run 022, commit ebe9ef9), and
releases 1.1 and 1.2 had 3.65 ns (run 017, commit 108601c) and 3.647 ns
(run 018).

A chip built to an earlier release must be balanced again to the model
arrivals of release 1.6, because every port budget counts from them.
Balanced to release 1.5, the block's ``clk`` registers would be clocked
between 0.006 ns earlier and 0.002 ns later, and its ``ring_clk`` registers
up to 0.041 ns later, than the chip expects. Balanced to release 1.4, the
``clk`` registers would be clocked up to 0.054 ns earlier and the
``ring_clk`` registers up to 0.521 ns later.

3.2 Port budgets
----------------

A budget is the time that the chip may spend outside the block, counted from
the mean register arrival of the port's clock (Inchworm-CCE specification,
section 13). The minimum outside delay is 0 ns on every port. With period
*P*, setup uncertainty *U*, hold uncertainty 0.05 ns and mean arrival *L*,
the timing models meet the budget *B* when:

- input setup + *L* + *B* + *U* <= *P*,
- input hold + 0.05 ns <= *L*,
- late clock-to-output delay + *B* + *U* <= *P* + *L*,
- early clock-to-output delay >= *L* + 0.05 ns,

with the output delays read at the pin's own capacitance plus the load of
the constraints. Release 1.6, like releases 1.4 and 1.5, sets 0.05 pF on
each output interface (``pix_out_*``, ``fb_out_*``, ``ring_out_*``, and
``scan_out*`` with ``mbist_done`` and ``mbist_fail``), where release 1.3 set
10 fF on every output. The load index of the models' output tables follows the output
driver. It runs from 0.001 pF to 0.3 pF on ``pix_out_*`` and every
``ring_out_*`` port, to 0.6 pF on ``fb_out_*``, three of the eight
``scan_out`` ports and the two BIST outputs, and to 1.2 pF on the other five
``scan_out`` ports, so a chip load beyond that is extrapolated. The check
reads *P*, *U*, *B*, the load of each output port and the case analysis of
each mode from that mode's constraints. ``func`` and ``mbist`` share their budgets, and ``shift`` gives
the scan ports 10 ns at a 40 ns period. The margins below, in ns, are those
of the worst port of each group in ``func`` (run 026). The hold columns give
the room left for the chip's own hold, on inputs the allowed hold less the
model's, on outputs the early clock-to-output less the bound.

========= ===== ====== ====== ====== ====== ====== ====== ======
Group     Ports Budget Setup  Setup  Setup  Hold   Hold   Hold
                       slow   typ    fast   slow   typ    fast
========= ===== ====== ====== ====== ====== ====== ====== ======
pixel in  39    2.9    2.600  3.211  3.535  0.670  0.401  0.256
pixel out 33    3.3    2.494  2.986  3.266  0.581  0.323  0.187
bus in    144   3.6    1.440  2.268  2.702  0.550  0.294  0.150
bus out   144   3.6    1.895  2.517  2.863  0.679  0.385  0.225
ring in   17    9.0    8.829  9.467  9.805  0.736  0.444  0.285
ring out  17    9.0    8.875  9.481  9.825  0.538  0.293  0.164
scan in   8     3.6    14.067 14.768 15.128 0.479  0.279  0.166
scan out  8     3.6    1.493  2.206  2.612  0.662  0.380  0.223
BIST in   1     3.6    1.981  2.551  2.862  0.972  0.571  0.346
BIST out  2     3.6    2.196  2.704  2.986  0.665  0.359  0.203
========= ===== ====== ====== ====== ====== ====== ====== ======

The BIST in row is ``mbist_en``, which release 1.4 did not time. The least
output hold margin of run 026 is 0.164 ns (``ring_out_*`` at the fast
corner), so a chip register that captures those outputs may be clocked at
most 0.164 ns after the mean ``ring_clk`` arrival, its own hold time
included. For ``pix_out_*`` the bound is 0.187 ns after the mean ``clk``
arrival. Release 1.5 had 0.163 and 0.188 ns there, and release 1.4 had its
least output hold margin on ``pix_out_*``, at 0.155 ns. Against release 1.5
(run 025) every setup margin moved by less than 0.08 ns and every hold
margin by less than 0.1 ns. The hold margins of scan in fell most, from
0.575, 0.356 and 0.225 ns to 0.479, 0.279 and 0.166 ns, and those of
scan out fell from 0.723, 0.428 and 0.257 ns to 0.662, 0.380 and 0.223 ns.
Against release 1.4 (run 023) the hold margins of bus in fell most, from
0.886, 0.501 and 0.291 ns to 0.550, 0.294 and 0.150 ns, and those of ring out
fell from 0.626, 0.351 and 0.201 ns to 0.538, 0.293 and 0.164 ns. Every
setup margin moved by less than 0.25 ns.

3.3 Test and reset ports
------------------------

``test_mode`` and ``scan_en`` are static within a mode and held by case
analysis, so no model carries an arc for them. ``mbist_en`` is a synchronous
input of ``clk``, sampled by the BIST enable register, with 3.6 ns outside in
``func`` and ``mbist``, whose models carry its setup and hold arcs. ``shift``
holds it low. In every mode the scan
inputs count from ``ring_clk`` and the scan outputs from ``clk``, with 3.6 ns
outside in ``func`` and ``mbist`` and 10 ns in ``shift``, and each mode's
models carry their arcs. ``rst_n`` and ``ring_rst_n``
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
reset port rises. After ``ring_rst_n`` the node discards words until it has
sampled ``ring_in_valid`` low. After ``rst_n`` rises, a word for the core is
dropped and sets ``STATUS.LOST`` until the release has crossed to
``ring_clk`` (at the nominal periods, a word sampled at the first or second
``ring_clk`` edge after the rise). A pixel sampled within 3 ``clk`` edges of
the release of ``rst_n`` may be dropped, and no pixel is delivered until one
with ``pix_in_sof`` has been sampled. The frame-buffer bus is unaffected by
both resets.

5. Supply
=========

5.1 Taps
--------

Each rail is fed at exactly five TopMetal2 taps from the chip trunks, three on
the north edge at 1/6, 1/2 and 5/6 of the width and two on the south edge at
1/4 and 3/4. Each tap sits on the 3 um TopMetal1 strap of its net nearest
that fraction, runs from the die edge to the core ring, and is the block's only
``VDD`` or ``VSS`` pin. The taps are listed below with the current that each
carries at 1.25 times the peak-power run's power, in run 026 and in run 023
(release 1.4). The tap positions are those of release 1.4. Centres are in um
from the lower left corner of the die, and the width is measured along the
edge.

====== ====== =========== =========== ====== ========= ============ ============
Rail   Edge   x           y           Width  Layer     Run 026 (mA) Run 023 (mA)
====== ====== =========== =========== ====== ========= ============ ============
VDD    north  399.500     1,428.670   8.000  TopMetal2 32.76        21.91
VDD    north  1,151.500   1,428.670   8.000  TopMetal2 34.83        21.70
VDD    north  1,903.500   1,428.670   8.000  TopMetal2 32.31        20.39
VDD    south  587.500     15.290      8.000  TopMetal2 44.53        29.37
VDD    south  1,715.500   15.290      8.000  TopMetal2 41.52        28.05
VSS    north  352.500     1,432.670   8.000  TopMetal2 32.85        21.89
VSS    north  1,104.500   1,432.670   8.000  TopMetal2 36.02        22.61
VSS    north  1,856.500   1,432.670   8.000  TopMetal2 31.91        20.42
VSS    south  540.500     11.290      8.000  TopMetal2 44.06        28.90
VSS    south  1,668.500   11.290      8.000  TopMetal2 41.11        27.57
====== ====== =========== =========== ====== ========= ============ ============

The VDD and VSS taps of one position stand a quarter of the strap pitch to
either side of the nominal fraction, 47 um apart, because the TopMetal1
straps of the two nets alternate. In run 026 the five taps of each rail carry
186.0 mA in all, which is the sign-off run's 178.53 mW at 1.2 V times 1.25.
Release 1.5 gave 185.9 mA from 178.45 mW, within 0.04 mA at every tap, and
release 1.4 gave 121.4 mA from 116.56 mW. The rise comes from the sign-off
power, which is now averaged over the workload's 20 lines only, with 5.12 mW
added to each line-store bank because the peak-power run reads every bank
each cycle (Inchworm-CCE specification, section 12). Trunks sized to the tap currents of
release 1.4 must be checked again against these.

5.2 IR drop and electromigration
--------------------------------

The power report scales the sign-off run's static currents by 1.25 and judges
every grid segment and via against 70% of the technology LEF's
``DCCURRENTDENSITY`` at 125 C, and the static drop of each rail against 2%.
The drop at 1.25 times the run's power is given below (run 026).

====== ============ ======== =========== ======
Rail   Drop (mV)    Drop     Limit       Result
====== ============ ======== =========== ======
VDD    12.69        1.058%   2%          pass
VSS    16.90        1.409%   2%          pass
====== ============ ======== =========== ======

The 2% is the block's own share. The chip's trunks and bumps add their drop
on top, so the top level must hold its share within the chip budget.

The worst element of each layer is given below as its current over the
allowed current, so that 1.000 stands at 70% of the LEF limit (run 026).

========== ======== ========
Layer      VDD      VSS
========== ======== ========
Metal1     0.486    0.643
Via1       0.045    0.067
Metal2     0.007    0.008
Via2       0.045    0.067
Metal3     0.001    0.001
Via3       0.045    0.067
Metal4     0.457    0.680
Via4       0.143    0.154
Metal5     0.552    0.908
TopVia1    0.381    0.670
TopMetal1  0.195    0.525
TopVia2    0.315    0.280
TopMetal2  0.497    0.139
========== ======== ========

Every segment and via of both rails is under its allowance. The worst is
the ``VSS`` Metal5 strap beside the middle north tap (0.908, as in release
1.5, and 0.550 in release 1.4), which leaves a factor of 1.10 in current. The Metal1 rails
reached 1.745 of the allowance in run 014 with a TopMetal1 strap of each net
every 94 um. With one every 31.3 um they read 0.486 (``VDD``) and 0.643
(``VSS``) in run 026, both on elements 0.26 um wide. Each supply tap lands on
an 8 um TopMetal1 run 40 um past the core ring, with full via arrays where it
crosses its own net, which brought the TopVia1 arrays beside the ``VSS`` taps
from 1.21 (run 009) to 0.40 in release 1.4. At the power of run 026 they read
0.670. The report is delivered with the block.

6. Abstract
===========

The LEF abstract holds the outline, every signal pin on its layer and edge as
placed, with its antenna areas, the ten taps as the ``VDD`` and ``VSS`` pins,
and obstructions by layer. Every layer from Metal1 to TopMetal2 is obstructed
over the whole block, and only the ten tap pins are left open on TopMetal2.

No chip wire may pass over the block. Metal2 to Metal5 carry the block's
signal routing over the whole core, Metal1 the rails, and every layer from
Metal1 to TopMetal2 carries the block's own fill (section 9), which fills the
channels between the straps. Release 1.1 left those TopMetal2 channels to the
chip. OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives one
rectangle a layer over the whole block, and the views cut the tap pins out of
the TopMetal2 rectangle. An unfilled database still gets the TopMetal2
obstruction of release 1.1 (the block's straps, ring and tap bridges, grown
by the 5 um of the kit's TM2.bR rule, which the technology LEF does not
carry).

Each signal pin carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` (oxide
model ``OXIDE1``, on the pin's layer), summed over the instance pins of the
pin's net inside the block from the kit's cell and SRAM abstracts, 0 where
there is none. The figures below come from the abstract of run 026.

=========================== ================================================
Item                        Value
=========================== ================================================
Inputs with a diode         23 of 215 (``sg13g2_antennanp`` on the net), 15 in
                            release 1.5, 5 in release 1.4 and 111 in release 1.3,
                            before each input buffer stood at its port
Input gate area             0.1092 to 2.1762 um2, the largest on ``clk``
Output diffusion area       0.7068 um2 (``fb_out_data[0]``) to 1.4136 um2 (``scan_out[3]``)
Gate area on outputs        0 on all 204, each output net holds only its driver
=========================== ================================================

The chip's antenna check can judge every net that crosses the block's edge
with these areas. The kit lists some SRAM pins with a gate area per layer,
and the largest one is taken, as OpenROAD's checker reads them. The abstract
carries no partial metal areas of the block's own wiring, so the chip's check
counts only its own wire against the block's gate and diffusion areas.

7. Views
========

7.1 Files
---------

``make views`` writes the hand-off views from the final database, using the
parasitics and constraints of the sign-off run that judged that database. It
fails when the run's record names another database, GDS or constraint file,
and when the checkout has local changes to tracked files, so that the
manifest names one commit. ``VIEWS_TRIAL=1`` writes views from a changed
checkout, and their manifest then says in its first line that they are a
trial and not for hand-off. The files are listed below, with MODE one of
``func``, ``shift`` and ``mbist`` and CORNER one of ``slow``, ``typ`` and
``fast``.

======================= ===========================================================
File                    Contents
======================= ===========================================================
cce.gds                 layout with its metal and active fill, the kit's SRAM and
                        cell layouts merged
cce.lef                 abstract with antenna areas (section 6)
cce.v                   netlist without physical-only cells (fill, tap, end cap)
cce_physical.v          netlist with every cell and the supply connections
cce_MODE_CORNER.lib     late timing model, for ``read_liberty -max``
cce_MODE_CORNER_min.lib early timing model, for ``read_liberty -min``
cce_MODE_CORNER.sdc     constraints of the mode with the reference pins of the
                        corner written out
cce_CORNER.spef         parasitics of the corner, as signed off
cce_clocks.txt          mean register arrival of each clock, mode and corner
cce_power.rpt           IR drop, electromigration and taps (section 5)
constraints.rpt         check of the delivered constraints (section 8)
abstract.rpt            check of the abstract (section 8)
budgets.rpt             check of the port budgets (section 8)
views.txt               size and SHA-256 of each file, the database and the commits
======================= ===========================================================

The manifest names the commit of the checkout that built the database, the
commit of the scripts that wrote the views, and the sign-off run with its
verdict.

7.2 Timing models
-----------------

Each model is written in an OpenROAD session of its own, with that corner's
cell and SRAM libraries, the sign-off run's SPEF of that corner and the
mode's constraints without ``set_driving_cell`` loaded, so that the port
driver is not counted into every arc. With several corners in one session the
fast model takes the slow clock-to-output delays and hides hold misses at the
top. OpenROAD's ``write_timing_model`` sets the constraints' derates aside
while it builds a model, and it counts the constraints' output load twice.
Each session therefore removes the output load before the model is written,
measures every arc again with the derates and with them set to 1, and moves
each table by the difference. The session stops when a raw margin differs
from the written table by more than 1 ps.

The late and the early model of a mode and corner share their setup, hold and
clock tree arcs, which carry the 5% early and late derates. Their
clock-to-output tables hold the late and the early arrival with the derate at
the port's own load, and keep the load slope of the output driver's table.
A top-level STA reads the pair as the minimum and maximum library of one
corner (``read_liberty -corner X -min`` and ``-max``). The arcs already carry
the block's derate, so the top must not derate the ``cce`` instance again
(``set_timing_derate`` of 1.0 on it). On run 017's layout, the setup and hold
slack that a top-level STA read from the func models at the slow corner
agreed with flat timing of the netlist and SPEF within 0.1 ps on
``pix_in_data[20]`` and ``ring_in_data[7]``, and the clock-to-output of
``pix_out_data[1]`` within 2.3 ps, early and late. The models of release 1.1
carried no derate and were up to 0.24 ns optimistic.

The setup arcs of ``rst_n`` and ``ring_rst_n`` keep the form that
``write_timing_model`` gives a port under ``set_max_delay
-ignore_clock_latency``, which counts the capture clock latency. The block
has no combinational path from an input to an output in any mode.

7.3 Constraints and parasitics
------------------------------

The delivered constraints of each mode and corner are the signed-off ones with
the reference pin of each clock written out, the register nearest the mean
clock arrival at that corner with the port drivers of the constraints, and
with ``set_propagated_clock [all_clocks]``, since the netlist holds the built
tree. They need no helper of the sign-off tool. The mean arrivals are given in
a comment. Each corner has its own reference pins, the same in every mode,
as listed below (run 026).

====== ========= ===================================================================
Corner Clock     Reference pin
====== ========= ===================================================================
slow   clk       ``u_mbist.g_macro[14].port_addr[7]$_DFF_P_/CLK``
slow   ring_clk  ``u_ring_node.buffer_data[6]$_DFFE_PP_/CLK``
typ    clk       ``u_engine.u_output.g_stage[17].data_q[28]$_DFF_P_/CLK``
typ    ring_clk  ``u_ring_node.fetch_data[35]$_SDFFCE_PN0P_/CLK``
fast   clk       ``u_engine.u_lattice.g_capture[6].data[5]$_DFF_P_/CLK``
fast   ring_clk  ``scan_lockup_1/GATE_N``
====== ========= ===================================================================

Read with the netlist and SPEF alone, each delivered SDC gives the sign-off
run's setup and hold slack of its mode and corner within 0.1 ps.

Every delivered SDC, like the sign-off constraints of every mode, limits the
transition to 1.2 ns on data and to 0.23 ns on clock paths
(``set_max_transition -clock_path``), and sets the 0.05 pF output loads of
section 3.2 (Inchworm-CCE specification, section 13.2). With its data inputs
driven by the drive 4 buffer and its clock ports by the drive 8 buffer of the
constraints, the block meets the data limit and the clock-path limit at every
pin (section 3.1). Where the chip drives the block,
its own constraints must hold the input transition within 1.2 ns at every
data input port and within 0.23 ns at ``clk`` and ``ring_clk`` at the slow
corner, because the block's timing and its clock tree slew were judged only
with those drivers at its ports.

The kit has one extraction rule set. The sign-off run extracts with it once
and writes the slow and fast SPEF with capacitance scaled by 1.12 and 0.88
(``*C_UNIT``), resistance unscaled. The three SPEF files are those of the
sign-off run. The kit's extractor reads no fill of the database, so the SPEF
files leave the block's fill out (section 9). Antenna diodes stay in both
netlists, since they load their nets.

8. Checks
=========

The block's own checks complement the sign-off run, which times every mode at
the slow, typical and fast corners and checks DRC with the density rules,
LVS, antennas, the grid and static IR drop at run power. The checks and what
each covers are listed below, with the result of run 026. The last three run
in ``make views``.

====================== ============================================================ ===========
Check                  Covers                                                       Run 026
====================== ============================================================ ===========
scan flush             shift through every scan chain on the final netlist          pass
four-state reset       no control output unknown after each reset (RTL)             pass
TopMetal2 spacing      TM2.bR in straps, ring and taps                              pass
taps                   five TopMetal2 taps per rail, three north and two south      pass
macro drivers          every SRAM input driven by a register or a tie cell          pass
clock report           skew, insertion and SRAM clock lead, and the slew at every   pass
                       pin of both clock networks in every mode and corner
IR and EM              section 5.2                                                  pass
fill timing            setup, hold, slew, capacitance and fanout in every mode and  pass
                       corner with the fill grounded (section 9)
port timing            a setup and a hold check of every port in some mode, mode    pass
                       selects and asynchronous resets named
constraints            each delivered SDC read with only the views and the kit's    pass
                       Liberty: no unknown command, no empty match, no
                       unconstrained endpoint, slack equal to sign-off's within
                       5 ps
abstract               pins against the layout and netlist, edges and layers, ten   pass
                       taps, obstruction of every layer, fill inside it, antenna
                       areas recomputed from the DEF and the kit's LEFs
port budgets           setup, hold, output delay and output hold of every budgeted  pass
                       port in every mode and corner (section 3.2), budgets and
                       the load of each output read from the constraints, no
                       port, arc or load missing
====================== ============================================================ ===========

The clock report walks both clock networks from their ports through every
cell, in one session for each mode and corner, and reads the slew at each of
their 12,262 pins. It fails where a pin is over the mode's clock-path limit,
where a pin has no slew or a register clock pin is not reached, where the
mean insertion or the spread breaks its bound (section 3.1), and where the
mean SRAM clock lead in ``func`` at the slow corner lies more than 0.2 ns
from 0.7 ns. In run 026 the worst pin reads 0.229 ns at the slow corner,
0.186 ns at typical and 0.156 ns at fast, the same in every mode, on the
input of a repeater of the SRAM clock branch (``clkbuf_repeat_28/A``). The
register clock pins reach at most 0.151 ns at slow. The mean SRAM clock lead
is 0.554 ns, and the report passes in every mode and corner. Release 1.5 read
0.240 ns at its worst pin (``mclk_south_west_buf/A``) with a mean lead of
0.432 ns, and release 1.4 read 0.210 ns.
OpenSTA's ``report_check_types -max_slew`` lists no clock pin over the
clock-path limit, even where one is, so a top-level check of that limit must
read the pins itself.

Each check fails on a missing report section, an unread statement or a
missing port, never passes on them, and was seen to fail on a broken input.
The clock report failed on run 022's layout, with 34 pins over 0.23 ns at the slow corner (the worst
0.673 ns at the ``ring_clk`` tree's root) and a spread of 0.475 ns, and on
run 025's, with one pin over and the mean SRAM clock lead 0.268 ns short of
0.7 ns. The fill timing check failed on the filled layout of run 017 (309 fF
against 300 fF), on that of the fourth ECO round (300.89 fF) and on that of
run 025 (setup -0.035 ns). The constraints check
failed on a misspelt reference pin and on an unknown command. The abstract
check failed on a missing or changed antenna area, an unread antenna or fill
statement, a fill piece outside the obstruction and, earlier, on a pin
removed, a tap moved off its edge and a strap left open. The budget check
failed on an early model lowered under the hold bound, on a missing mode, on
a constraint that it does not read and, on the views of run 023, on ``func``
constraints in which no ``set_load`` covered the ten scan and BIST outputs
(60 errors, each port early and late at each corner).

9. Metal fill and density
=========================

The block carries its own metal and active fill, and the kit's density rules
pass on it alone. The chip must add no fill inside the block's outline. The
fill is written by ``scripts/layout_fill.py`` to the kit's fill rules: pieces
of 1 to 5 um on Metal1 to Metal5 and of 5 um and more on TopMetal1 and
TopMetal2, on datatype 22, in the block's top cell. Metal fill also lies in
the database as fill shapes, so that sign-off traces it for shorts, and
Activ fill lies in the GDS only. Fill keeps 1.0 um from wires and pins on
Metal1 and Metal4, 0.6 um on Metal2 and Metal3, 1.5 um on Metal5, 3.05 um on
TopMetal1 and TopMetal2, 3 um in the margin between core and die edge, and
1 um inside the die edge. Metal1 to Metal4 fill stays out of the SRAMs. The
densities of run 026, from the sign-off run's density deck, are listed below
with those of run 017's unfilled layout.

========== ========== ======== ==========
Layer      Unfilled   Filled   Limits (%)
========== ========== ======== ==========
Activ      28.89      38.78    35 to 55
GatPoly    16.86      16.70    15 or more
Metal1     26.28      36.36    35 to 60
Metal2     17.83      37.65    35 to 60
Metal3     23.63      37.06    35 to 60
Metal4     19.38      39.17    35 to 60
Metal5     17.43      36.55    35 to 60
TopMetal1  14.48      35.80    25 to 70
TopMetal2  13.56      31.93    25 to 70
========== ========== ======== ==========

The kit's extra rules, which the sign-off run leaves out as at a release,
were run on the filled layout of run 018 afterwards. Five of their six decks
finished: four found nothing, and one found 1,309 markers of the fill rules
on Metal2 to Metal5 (M2Fil.a1 and M2Fil.b, minimum fill width 1 um and fill
spacing 0.42 um, and the same rules on the layers above), where a fill piece
cut from the free room is not a rectangle and narrows, or comes near another
piece, at a corner. The fill is now cut as separate rectangles. On the filled
layout of run 022 every extra deck ran (862 rules with the density rules, in
5,576 s) and none found a marker. They were not run on the layouts of
run 023 or run 025. On the filled layout of run 026 they ran again, with the
same 862 rules in 3,470 s, and none found a marker.

The kit's extractor reads no fill of the database, so the sign-off run's
parasitics and the delivered SPEF leave the fill out. The own check
``fill-timing`` extracts the final layout with every fill piece tied to
``VSS`` and times every mode and corner on it. Grounded fill bounds floating
fill from above, because a floating piece adds to a net at most the
capacitance it would add grounded, while it shields the same. On run 017's
layout the grounded fill cost 0.111 ns of setup at the slow corner (+0.120 to
+0.009 ns), 0.236 ns in ``shift``, and put one drive 1 net at 309 fF against
its 300 fF limit, so the block was not shipped filled then. ECO rounds three
to five now repair against that extraction before the fill is placed, and
they swap no pins. A swapped pin's nets are timed on their Steiner estimate
rather than on the filled extraction. In run 021 the swaps showed a gain at
the estimate that the rerouted layout lost, and the check failed at
-0.117 ns. The nets that a round adds are estimated without fill. In
run 025 a buffer tree that the fifth round built read +0.143 ns without fill
and -0.035 ns with the fill grounded, so since release 1.6 the rounds
estimate those nets with 6% more wire capacitance, the grounded fill's
average share on run 025's layout. The figures of run 026 are given below,
with the fill grounded, against the sign-off run without fill.

====== ====== ============== ============== ============== ==============
Mode   Corner Setup, no fill Setup, fill    Hold, no fill  Hold, fill
====== ====== ============== ============== ============== ==============
func   slow   +0.309         +0.151         +0.171         +0.214
func   typ    +2.136         +2.122         +0.123         +0.150
func   fast   +2.617         +2.610         +0.099         +0.101
shift  slow   +1.621         +1.455         +0.136         +0.153
shift  typ    +3.936         +3.845         +0.113         +0.125
shift  fast   +5.180         +5.128         +0.099         +0.101
mbist  slow   +0.309         +0.151         +0.171         +0.214
mbist  typ    +2.136         +2.122         +0.123         +0.150
mbist  fast   +2.617         +2.610         +0.099         +0.101
====== ====== ============== ============== ============== ==============

With the fill grounded, every mode and corner meets setup and hold, and the
check passes. The least setup slack is +0.151 ns, at the slow corner in
``func`` and ``mbist``. No pin is over its slew, capacitance or fanout limit,
the 1.2 ns data transition limit included. The least capacitance slack is
2.450 fF at the slow corner (``DTH_1.u_macro/A_DOUT[37]``). The chip's timing
of the block with the delivered SPEF and models therefore leaves out up to
0.158 ns of setup at the slow corner in ``func`` and ``mbist`` (0.166 ns in
``shift``), less than the 0.309 ns that the block has at sign-off. Because
grounded fill is an upper bound, the setup slack with the real, floating fill
lies between +0.151 and +0.309 ns there, and it is not measured. Release 1.5
missed setup by 0.035 ns with the fill grounded, and release 1.4 kept
+0.103 ns.

10. Known limitations
=====================

Release 1.6 (run 026) is not signed off. Release 1.4 (run 023) remains the
last release whose sign-off run gave SIGNOFF PASS. Run 026's sign-off run
gives SIGNOFF OPEN. Of the 29 checks that ran, 28 pass, the lock check with
the locked limits included, and the goals check is open on power alone, which
is listed as pending with its figure and cause. The release run on the same
database gives SIGNOFF FAIL on the power goal alone, and its other 29 checks
pass, the check against the recorded sign-off figures included. Every own
check passes, the clock report and fill timing included, which failed on
release 1.5 (section 8). The misses and the limitations that remain are
listed below.

- Power on the peak-power run is 178.53 mW, over its goal of 129 mW, which
  was set on the average of the whole workload run of release 1.4 (section
  5.1). The clock network's goal of 43 mW holds at 31.42 mW.
- The delivered SPEF leaves the fill out, since the kit's extractor reads
  none. The fill is timed with every piece grounded, an upper bound (section
  9). No tool here extracts floating fill.
- OpenSTA's limit report does not judge the 0.23 ns clock-path limit, which
  only the block's own clock report measures (section 8).
- The abstract carries no partial metal areas of the block's own wiring
  (section 6).
- The models' setup arcs of the two reset ports count the capture clock
  latency, although their constraint ignores it (section 7.2).
- A top-level derate on the ``cce`` instance would derate its arcs twice
  (section 7.2).
