=========
Run table
=========

Each run that decided something has a record beside this table. For runs
001 to 006, slack is setup on ``  clk`` at the slow corner from the flow's own
timer after repair, with ideal clocks up to run 004 and with the clock tree
and placement parasitics in runs 005 and 006. From run 007, slack is the
sign-off run's worst setup over all modes at the slow corner, and hold its
worst over all modes and corners. Overflow is the total of global route. DRC
is the count of the sign-off run's markers. Area is the synthesized cell
area with macros.

===== ========= =================== ========== ========== ========== ========= ===== ============
Run   Commit    Stage reached       WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC   Area (um2)
===== ========= =================== ========== ========== ========== ========= ===== ============
001   3ff0fa2   synthesis           \          \          \          \         \     1,550,244
002   c74ff65   global route        -1.73      -207       \          8,032     \     1,550,244
003   b97a4a6   placement           0.00       0.00       \          \         \     1,588,851
004   9a3449e   global route        -0.21      -1.2       -0.275     0         \     1,601,838
005   37e3fd2   clock tree          -0.34      -3.4       +0.030     \         \     1,601,838
006   37e3fd2   global route        -0.28      -3.3       +0.027     0         \     1,601,838
007   37e3fd2   GDS, sign-off       -3.55      -184.5     -1.54      0         2,371 1,601,838
008   5ac4715   GDS, sign-off       -1.46      -22.4      -0.39      0         0     1,601,838
009   b17acb2   GDS, sign-off       -1.84      -18.7      -0.28      0         0     1,601,838
010   52e62d1   global route        -1.39 (1)  -55.2 (1)  \          0         \     1,601,838
011   52e62d1   global route        -1.45 (1)  -80.5 (1)  \          0         \     1,601,838
012   2d9971b   GDS, timing (2)     -0.168     -0.24      -0.113     0         \     1,601,838
013   f910076   GDS, timing (2)     +0.008     0          -0.106     0         \     1,601,838
014   34a1f4f   ECO, sign-off       -0.158     -0.27      +0.061     0         0     1,601,838
015   c0cb968   ECO, sign-off (3)   +0.032     0          +0.061     0         0     1,601,838
016   cad6c38   ECO, sign-off       -0.314     -0.69      +0.099     0         0     1,601,838
017   108601c   ECO, sign-off       +0.120     0          +0.100     0         0     1,601,838
018   ab271f0   fill, sign-off      +0.223 (4) 0          +0.100     0         0     1,601,838
019   a978496   global route (5)    -0.227     -0.23      \          0         \     1,601,838
020   73ad3e9   fill, sign-off      +0.092 (4) 0          +0.101     0         0     1,601,838
021   a7fe8f1   fill, sign-off (6)  +0.052 (4) 0          +0.101     0         0     1,601,838
022   ebe9ef9   fill, sign-off (7)  +0.268 (4) 0          +0.101     0         0     1,601,838
023   44b0149   fill, sign-off      +0.235 (4) 0          +0.101     0         0     1,601,838
024   08afe69   fill, sign-off (8)  +0.305 (4) 0          +0.092     0         0     1,605,999
025   1985bba   fill, sign-off (9)  +0.143 (4) 0          +0.095     0         0     1,605,999
026   8a617b7   fill, sign-off (10) +0.309 (4) 0          +0.099     0         0     1,605,999
===== ========= =================== ========== ========== ========== ========= ===== ============

(1) The global route database measured again with the fitted wire values of
run 012. Run 011 is commit 52e62d1 with the row order of run 009, built from
a working copy. Both were stopped in detailed routing.

(2) Sign-off checks slack, clocks and electrical only, on the routed layout
without the ECO stage.

(3) Both ECO rounds again on the routed base of run 014, whose stages were
built at commit 464c306.

(4) Without the fill, which the kit's extractor does not read. With every
fill piece grounded, the project's own timing of the layout gives +0.118 ns
in run 018, -0.087 ns in run 020, -0.117 ns in run 021, +0.111 ns in run
022, +0.103 ns in run 023, -0.035 ns in run 025 and +0.151 ns in run 026.

(5) Candidate J of the clock network candidates, the one built as run 020,
measured at global route. The other candidates are in its record.

(6) Run 020 with a sixth fill-aware ECO round, on a copy of its build
folder. With every fill piece grounded it gives -0.117 ns, against -0.087 ns
in run 020; the round was taken out of the flow again (run 020 record).

(7) Release 1.3: run 020's tree and routed layout, and the three fill-aware
ECO rounds again without pin swaps, on a copy of run 020's build folder
whose stages up to the second ECO round were up to date (run 022 record).

(8) Sign-off failed: two lattice bank data pins over their slew limit, and
the die area goal, since the floorplan had grown the outline with the
repaired RTL (run 024 record).

(9) Release 1.5. Sign-off failed on the power goal alone, which stands in
``signoff/pending``; the own clock report and fill timing fail (run 025
record).

(10) Release 1.6. Sign-off failed on the power goal alone, which stands in
``signoff/pending``; every own check passes (run 026 record).

Records:

- ``001_first_synthesis.rst``: cell count and the lattice fraction width.
- ``002_first_placement.rst``: first placement, timing and congestion.
- ``003_pipelining.rst``: pipelining of the slow stages and the fraction
  width chosen again.
- ``004_timing_driven_placement.rst``: placed timing, timing-driven placement
  and the lattice streets.
- ``005_clock_tree.rst``: clock trees, clock gate trim and the SRAM clock
  lead.
- ``006_street_after_the_tree.rst``: global route after the tree and the
  160 um street.
- ``007_first_routed_layout.rst``: the first routed layout and its sign-off.
- ``008_first_release_build.rst``: the first build from a clean checkout.
- ``009_rtl_freeze.rst``: the build of the frozen RTL and its sign-off.
- ``010_row_order.rst``: runs 010 and 011, the order of the edge SRAM rows.
- ``012_fitted_parasitics.rst``: estimated against extracted parasitics by
  net class, and the fitted wire values.
- ``013_clock_branches.rst``: clock branch trim, skew at the estimate and
  routed, the SRAM clock branch and its lead, clock pin slew.
- ``014_release.rst``: the closure build with the ECO stage, release 1.0,
  its figures against run 009, the cells by kind and the extra DRC rules.
- ``015_trim_by_slack.rst``: the ECO clock trim held to each branch's
  launching setup slack.
- ``016_rail_straps.rst``: Metal1 rail current, TopMetal1 straps every third
  of the pitch, and the two defects that run 016 showed.
- ``017_release.rst``: the closure build, release 1.1, SIGNOFF PASS, its
  figures against run 014 and the extra DRC rules.
- ``018_release.rst``: release 1.2, the block's metal and active fill, the
  three ECO rounds with the fill grounded, and the hand-off views.
- ``019_clock_structure.rst``: where release 1.2's clock power goes, and
  the clock network candidates at the tree stage and global route.
- ``020_release_candidate.rst``: the release 1.3 candidate with the clock
  network balanced by its structure, its figures against run 018, and the
  fill timing that keeps it from release.
- ``022_release.rst``: release 1.3, the cause and fix of run 020's fill
  timing miss, and its figures against releases 1.1 and 1.2.
- ``023_release.rst``: release 1.4, the transition limits and output loads,
  the clock tree held to its own slew limit, the retired held branches, and
  its figures against release 1.3.
- ``024_first_build.rst``: the first build of the repaired ring node, its
  grown outline, two lattice bank pins over their slew limit, and the power
  of the peak-power run against the whole-run average.
- ``025_release.rst``: release 1.5, the repaired ring node in the frozen
  outline, and its figures against release 1.4.
- ``026_release.rst``: release 1.6, the repeaters stacked on the SRAM
  clock branch, the lead set at the estimate, the estimate of the nets that
  the fill-aware rounds add, and its figures against release 1.5.

``signoff.csv`` holds the figures of the sign-off run of run 026, written by
``signoff run --record`` in ``make signoff`` and committed with its record.
Run 025's are in commit 3266512, run 023's in 3e6f409, run 022's in 69c6acd,
and run 018's in 14e7cb2.

``layout.png`` is the final layout of run 026, drawn from its GDS by
``scripts/layout_picture.py``, as ``make picture`` does.
