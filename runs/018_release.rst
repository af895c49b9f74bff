Run 018: hand-off views and metal fill, release 1.2
===================================================

1. Build
--------

Run 018 is ``make signoff`` in a clean clone at commit ab271f0, in a build
folder that started empty. The flow up to the second ECO round ran at commit
0e91c46 (release 1.1), whose stages have the same inputs, and its final
database came out byte for byte that of run 017. The three fill-aware ECO
rounds and the fill ran at commits 66d2d8b, 7b8ecb8 and ab271f0, and the
final ``make signoff`` found every stage up to date by content and ran the
sign-off and the project's own checks. The flow ran on 8 threads, the fill
on 4, the sign-off run on 8. The three fill-aware rounds and the fill were
built once more at commit 46e1507 in a copy of that build folder with them
removed: the databases of every round, the fill list, the final database,
its DEF and its GDS came out byte for byte the same.

The sign-off verdict was SIGNOFF PASS (29 checks, with the locked limits
beside the clone, the kit's main and density rules on the filled GDS, and
the routing check tracing every fill shape). ``make own-checks`` passed
every check of the project, ``fill-timing`` included. The figures were
recorded and committed (commit 14e7cb2), and on that commit ``make views``
and ``signoff run --release`` ran (section 3).

The table gives the figures of run 017 (release 1.1) against run 018.

=========================================== ============== ==============
Figure                                      Run 017        Run 018
=========================================== ============== ==============
setup, slow, worst of all modes (ns)        +0.120         +0.223
the same with the fill grounded (ns)        \              +0.118
hold, worst of all modes and corners (ns)   +0.100         +0.100
the same with the fill grounded (ns)        \              +0.100
``clk`` register spread, slow (ns)          0.525          0.526
SRAM clock lead, slow (ns)                  0.63 to 0.75   0.63 to 0.76
clock pin slew, typical, worst (ps)         114            114
static drop at 1.25 times, VDD and VSS (%)  0.90, 1.16     0.90, 1.16
worst element of any layer, VDD and VSS     0.516, 0.646   0.517, 0.646
power, peak workload (mW)                   135.3          135.3
cells, fill aside                           49,763         49,786
wire (m)                                    4.48           4.49
density markers                             55             0
=========================================== ============== ==============


2. Metal fill
-------------

``scripts/layout_fill.py`` fills Activ and Metal1 to TopMetal2 to the kit's
fill rules in 4 to 5 minutes, on 4 workers, with the same result at any
worker count. ``flow/fill_database.tcl`` puts the metal fill into the
database as fill shapes. The kit's extractor reads none of them: on a
filled copy of run 017's layout, with 484,361 fill shapes in the database,
its SPEF came out the same as without.
``scripts/fill_parasitics.tcl`` therefore extracts a scratch copy with every
fill piece as a ``VSS`` wire, which the extractor takes as ground. That
bounds floating fill from above.

On run 017's layout the grounded fill cost 0.111 ns of setup at the slow
corner in func and mbist (+0.120 to +0.009 ns) and 0.236 ns in shift, left
hold unchanged, raised the wire capacitance of all nets by 5.4% and put the
drive 1 buffer ``place15532`` at 309 fF against its 300 fF limit. The fill
therefore did not ship as it was. ECO rounds three to five repair against the
grounded fill of the layout before them, as rounds one and two repair
against the extraction.

============ ============================ ============================= ================
Round        Before, setup slow and caps  After, estimate                Changes
============ ============================ ============================= ================
3 (eco3)     +0.009 ns, 1 cap miss        +0.101 ns, none               14 cells, 40 nets
4 (eco4)     -0.104 ns, 1 cap miss        +0.121 ns, none               4 cells, 12 nets
5 (eco5)     +0.118 ns, 2 cap misses      +0.118 ns, none               2 cells, 4 nets
============ ============================ ============================= ================

As in the first round, the third round's estimate of the nets that it
rerouted was optimistic. A BIST flag path through two drive 1 gates on nets
of about 480 and 550 um (``_38490_`` and ``_38491_``), the first of which the
round rerouted, went from +0.120 ns in run 017 to +0.023 ns without the fill
and -0.103 ns with it. The fourth round repaired it.
OpenSTA's ``report_check_types -violators`` then left out
``place15501/X`` at 300.89 fF against 300 fF and an SRAM output at 64.05 fF
against 64 fF, although the same report without the flag named the first as
the worst pin, so neither the ECO's drive 8 buffers nor the first version of
``fill-timing`` saw them. The fifth round (``flow/eco_limits.tcl``) lists
every pin itself and put a drive 8 buffer beside each, and ``fill-timing``
now lists every pin too and fails on a negative worst slack with no listed
violator. Each round took 17 to 20 minutes.

The final layout's fill was timed by ``make fill-timing`` with every piece
grounded, against the sign-off run of the same layout without fill. Setup
at the slow corner costs 0.104 ns in func and mbist and 0.236 ns in shift
(the ring reset net, alone along the south margin), and hold is unchanged.
No pin is over its slew, capacitance or fanout limit with the fill; the
least capacitance slack is 0.78 fF at the slow corner.

====== ====== ============== ============== ============== ==============
Mode   Corner Setup, no fill Setup, fill    Hold, no fill  Hold, fill
====== ====== ============== ============== ============== ==============
func   slow   +0.223         +0.118         +0.218         +0.224
func   typ    +1.988         +1.957         +0.163         +0.168
func   fast   +2.501         +2.488         +0.100         +0.100
shift  slow   +0.538         +0.302         +0.218         +0.224
shift  typ    +3.358         +3.223         +0.163         +0.168
shift  fast   +4.899         +4.823         +0.100         +0.100
mbist  slow   +0.223         +0.118         +0.218         +0.224
mbist  typ    +1.988         +1.957         +0.163         +0.168
mbist  fast   +2.501         +2.488         +0.100         +0.100
====== ====== ============== ============== ============== ==============

The kit's density deck in the sign-off run gave the densities below. The
unfilled figures are those of run 017's layout.

========== ======== ======== ==========
Layer      Run 017  Run 018  Limits (%)
========== ======== ======== ==========
Activ      28.89    39.25    35 to 55
GatPoly    16.86    16.86    15 or more
Metal1     26.28    36.47    35 to 60
Metal2     17.83    38.06    35 to 60
Metal3     23.63    37.11    35 to 60
Metal4     19.38    39.23    35 to 60
Metal5     17.43    36.68    35 to 60
TopMetal1  14.48    35.84    25 to 70
TopMetal2  13.56    31.93    25 to 70
========== ======== ======== ==========


3. Hand-off views
-----------------

``make views`` ran on commit 14e7cb2, after the recorded figures were
committed, in 757 s, and wrote 39 views with a manifest that names that
commit alone. The constraints, abstract and budget checks passed, and the
power report was written.

- Models: a late and an early model for each of the three modes at each of
  the three corners. Every arc carries the derates of the constraints, and
  each session checked that the raw margins it measured equal the tables
  that ``write_timing_model`` wrote. On run 017's layout, a top-level STA on
  the func models at the slow corner gave the setup and hold slack of
  ``pix_in_data[20]`` and ``ring_in_data[7]`` within 0.1 ps of flat timing,
  and the clock-to-output of ``pix_out_data[1]`` within 2.3 ps, early and
  late. The models of release 1.1 were 0.21 to 0.24 ns optimistic there.
- Budgets: every mode and corner passed, output hold included. The least
  margins are 1.280 ns of setup (``fb_in_*``, slow) and 0.067 ns of output
  hold (``pix_out_*``, fast). The derates took 0.2 to 0.25 ns from the input
  margins of release 1.1 at slow.
- Constraints: each of the nine SDCs, read with only ``cce.v``, the SPEF
  and the kit's Liberty, gave the sign-off run's setup and hold slack within
  0.1 ps, with no unknown command, no empty match and no unconstrained
  endpoint.
- Abstract: 419 signal pins with their antenna areas, recomputed from the
  DEF within 1e-5 um2 (102 inputs with a diode, input gate area 0.1092 to
  3.627 um2, output diffusion 0.7068 to 2.8272 um2), every layer obstructed
  over the die, the ten taps open, and every one of the 466,140 fill shapes
  of the DEF inside the obstruction of its layer.

``signoff run signoff/cce.toml --release --out build/signoff/release`` on
the same commit gave SIGNOFF PASS (30 checks, the locked limits and the
comparison with the recorded figures included).

4. Findings on the hand-off
---------------------------

The findings on the hand-off of release 1.1 (design review, rows V1 to V7)
stand as below in release 1.2.

==== ============================================== ========================
No.  Finding                                        Release 1.2
==== ============================================== ========================
V1   no output hold in the models                   closed, early models
V2   models for ``func`` only                       closed, every mode
V3   no antenna areas in the abstract               closed
V4   SDCs that need the sign-off tool's helper      closed, one per corner
V5   no fill, density rules failing                 closed, block filled
V6   manifest with local changes                    closed, one commit
V7   models without derate, load counted twice      closed
==== ============================================== ========================

Open from these: the fill breaks the kit's extra fill rules (section 5),
and it is timed grounded, an upper bound, because no tool here extracts
floating fill.

5. Not run
----------

``signoff run signoff/cce_decks.toml --only drc`` (main, extra and density
rules, 8 jobs) was started on the final layout after the release runs.
When this record was written, five of the six extra decks had finished.
Four found nothing. The fourth found 1,309 markers of the kit's fill rules:
M2Fil.a1 (702), M2Fil.b (263), M3Fil.a1 (174), M3Fil.b (101), M4Fil.a1
(52), M4Fil.b (16) and M5Fil.b (1). Their edge pairs meet diagonally at
corners of fill pieces, which the fill script cuts from the free room and
which are then not always rectangles. The main, wells and density decks of
that run gave no marker, as in the sign-off run. The sixth extra deck had
not finished. The fill script must cut pieces that keep the fill width
and spacing at corners, which changes the fill-aware ECO rounds' inputs too. Floating fill was not
extracted, since no tool here can. The chip-level antenna check against the
new abstract was not run.
