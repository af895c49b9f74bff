=====================================
Inchworm-CCE design review findings
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added cases S1 to S3. Findings P1 and later are the
project's own, found while the specification was written. The table gives each
failing case, its severity, the fix and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - ``mbist_en`` high with no valid pixels. The capture registers are
       clock-gated by the stage valid bit, so March C- compares stale
       registers and a good macro fails.
     - Capture clock gates open on stage valid or on the BIST read strobe
       delayed to the capture cycle, the dither capture included.
     - ``test=mbist`` on RTL, with the pixel input idle, and on the
       synthesized and final netlists from four starting states (sign-off
       check gatesim, runs 008 and 009).
   * - R2
     - high
     - ``rst_n`` pulsed 40 words into a 125-word lattice burst. The tail is
       written from address 0 or parsed as a header. A ring reset mid-packet
       makes payload look like a header.
     - First-word flag in each FIFO entry. After a reset of either domain the
       core discards entries until a first word, and the ring node waits for
       ``ring_in_valid`` low before decoding.
     - ``test=core_reset`` and ``test=ring_reset``: reset in mid-burst, then a
       full read-back of every table.
   * - R3
     - high
     - Core reset while read returns cross the block. ``fb_out`` drops and
       returns are lost.
     - The two bus stages have no reset and no clock gate.
     - Every run checks ``fb_out`` against ``fb_in`` two edges earlier, in
       every cycle, through every reset.
   * - R4
     - medium
     - ``rst_n`` falls just before a ``clk`` edge during a BIST or table
       write, and asynchronously cleared drivers change macro inputs inside
       the setup and hold window.
     - No asynchronous reset at all. Each domain is reset synchronously from
       a two-stage synchronizer, ``A_MEN`` and ``A_BIST_MEN`` are cleared at
       the first reset edge and ``A_BIST_EN`` one edge later.
     - ``test=mbist`` (reset during BIST, then table reload and read-back),
       ``test=core_reset``, and ``make check-macro-drivers`` on the placed
       netlist: 1,768 macro data pins driven by 547 registers, none with a
       reset or set pin in use. On the final netlist of run 008: 3,200 data
       pins from 547 registers and 1,432 tie cells, none with a reset or set
       pin in use.
   * - R5
     - medium
     - Zero vertical blanking. The first ``sof`` that finds the pipeline empty
       never comes, so bypass is never entered.
     - Bypass data rides in the sideband with the same latency, and the
       switch is taken at any ``sof``.
     - ``test=bypass``: switching both ways with back-to-back frames, every
       output pixel checked.
   * - R6
     - medium
     - Lines of 8 pixels or fewer with no blanking read previous-line words
       before they are written back.
     - A previous line shorter than 32 pixels contributes zero error, and
       every word is written within 22 cycles of its last pixel.
     - ``test=lines`` (lines of 1, 4, 8, 31 to 33 and 2,047 to 2,049 pixels
       with zero blanking) and ``test=golden`` (lines of 1, 4, 8, 31, 32 and
       33 pixels against the Python model).
   * - R7
     - high
     - SRAM input hold of 0.3 to 1.1 ns at the slow corner is missed by 0.5
       to 0.8 ns on about 1,500 macro pins.
     - Macro clock pins are fed about 0.7 ns ahead of the register leaves.
     - The tree stage's report of the lead (``4_cts.rpt``, run 005),
       ``make clock-report`` on the final layout at each corner, and hold at
       the slow and fast corners in the sign-off run.
   * - R8
     - medium
     - The host writes the bypass request while the engine is active and the
       write is dropped, so bypass can never be requested.
     - Register writes are always accepted. Only table accesses are dropped
       while the engine is active.
     - ``test=bypass``: bypass requested over the ring during video, then the
       tables are loaded.
   * - R9
     - medium
     - Video stops with no further ``sof``, so the bypass request waits
       forever.
     - The switch is also taken once the pipeline is empty and no valid pixel
       has arrived for 1,024 cycles. ``STATUS.BYPASSED`` shows the state.
     - ``test=bypass``: video stopped, bypass requested, tables loaded, video
       resumed.
   * - R10
     - medium
     - Channels of 100 um cannot carry the lattice fan-out beside the capture
       registers and the grid.
     - Channels of about 150 um, bit masks tied high, bank inputs at the west
       mouth and data out at the east mouth.
     - Global route of the first placement (run 002): 8,032 overflows.
       Global route after the street of finding P2 (run 004): no overflow,
       before the clock tree. After the tree, with the street at 160 um
       (run 006): no overflow.
   * - R11
     - medium
     - The south row with a 100 um pin gap leaves 46 um for every gap and
       halo, and a small core is narrower than the row.
     - About 20 um of pins in the widest gap, positions derived from the core,
       rows rearranged if the outline is too narrow.
     - Floorplan run after the first synthesis, and the floorplan check in CI.
   * - S1
     - high
     - An evenly spaced tracking table cannot hold a tone curve near black:
       entry 0 spans linear inputs 0 to 255, so grey level 10 of a gamma 2.2
       panel gets about one seventh of its luminance.
     - The tracking table is spaced by octave: one entry per code below 32,
       then 16 entries per octave, 208 in all.
     - ``test=dark`` (every tracking entry from 0 to 63 used, against the
       testbench's reference model), ``test=golden`` (dark values against the
       Python model) and the model's own tests.
   * - S2
     - high
     - After a ring reset the node forwards the tail of a cut packet, and the
       next node decodes its first word as a header.
     - After reset the node holds ``ring_out_valid`` low and discards its
       input until ``ring_in_valid`` has been sampled low.
     - ``test=ring_reset``: ring reset released while a long packet is still
       arriving; nothing of the tail may leave.
   * - S3
     - high
     - An asynchronous reset assertion during a table burst changes the
       address counter while the macro pin registers sample it, so a table
       entry is written to a wrong address.
     - Reset assertion is synchronized as well as release, in both domains,
       so every register sees reset on the same edge.
     - ``test=core_reset`` and ``test=ring_reset``: reset asserted at each
       phase of a burst, then every table read back.
   * - P1
     - medium
     - A reset of one domain clears its FIFO pointers several cycles before
       the other domain's side, so the reader sees stale entries as new.
     - Both FIFO sides are held in reset until the other side's pointer has
       crossed, which sets the minimum reset length of 8 ``ring_clk`` and 24
       ``clk`` cycles.
     - ``test=both_resets`` and the reset runs at the minimum length at each
       phase of a word's crossing.
   * - P2
     - medium
     - The two banks of each lattice row stood 20 um apart. The banks block
       Metal2 and most of Metal4, and Metal5 runs east and west, so about 700
       nets between channel A, channel B and the bands had one 20 um gap to
       cross the cluster. 85% of the 8,032 overflows of run 002 sat in
       gcells over the banks with no capacity left.
     - The banks of each row stand 160 um apart, and the street holds no
       cells. The cluster grows from about 1,213 um to 1,353 um wide. An
       80 um street served before the clock tree and overflowed after it.
     - Global route in run 004 with an 80 um street, before the tree:
       overflow 0 (``make grt``). Global route after the tree with the 160 um
       street (run 006 and the route stage): overflow 0. The floorplan check
       in CI.

2. Findings on the first routed layout
======================================

The routed layout of run 009 was read path by path, net by net and via by
via, and the change of the edge rows that followed was reviewed by a reviewer
who had no part in it and had the requirements, the specification and the
change (rows F1 to F4). The table gives each finding, the fix and the run
that covers it. Run 017 is the release build (release 1.1), run 014 the one
before it (release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - ``DTH_1`` in the west half of the south row, 1.1 mm from the dither
       logic, and dither write nets of 198 fF on drive 1 cells set the worst
       setup path (-1.84 ns).
     - Order with the dither banks at the east ends built and measured, then
       dropped for the order of run 009 (F2). The nets are repaired with the
       fitted wire values (C2) and the ECO stage (C5).
     - Runs 010 and 011 at the tree stage and global route. Sign-off of run
       017: setup met (+0.120 ns).
   * - C2
     - high
     - Global route estimated Metal5 at 0.086 fF/um against 0.214 extracted
       and left out sign-off's 1.12 scale, so repair saw the long nets at half
       their load.
     - Wire and via values fitted to the extraction, per corner, in
       ``flow/layer_rc.tcl``.
     - ``scripts/parasitics_compare.tcl`` on run 009 (run 012 record).
       Global route of run 012: +0.02 ns, routed -0.168 ns, against -1.84 ns.
   * - C3
     - high
     - The flow constraints timed ``scan_in`` against ``clk``, cut hold
       between the clocks and cut setup from ``scan_in``, so repair never saw
       the shift hold misses.
     - ``scan_in`` referred to ``ring_clk`` everywhere, hold between the
       clocks kept in the flow, every remaining difference listed with its
       reason in the specification (constraints by mode).
     - Sign-off of run 017: hold met in every mode and corner (worst
       +0.100 ns).
   * - C4
     - medium
     - ``scan_in`` into ring clock scan data pins under the ``clk`` to
       ``ring_clk`` bound in func (-0.53 ns).
     - Every chain starts on a ring clock register (the stitching script
       fails otherwise), so every scan input is referred to ``ring_clk``. No
       exception.
     - Scan stitching of run 014 (every chain from a ring clock cell),
       ``make scan-flush``, sign-off of run 014 (no ``scan_in`` path
       misses).
   * - C5
     - high
     - No repair after routing.
     - ``make eco``: branch trim on the extraction, held to each branch's
       launching setup slack, then repair in func, shift and mbist with each
       mode's constraints, new buffers on nets over 400 um at drive 8,
       incremental route, fill.
     - ``6_eco.rpt`` of both rounds of runs 014 to 017 (runs 015 and 016
       records). Sign-off of run 017: setup +0.120 ns, hold, slew and
       capacitance met.
   * - C6
     - medium
     - 40 slew and 19 capacitance misses, worst a dither slot clock gate
       enable at 3.82 ns against 2.51 ns.
     - Fitted estimate (C2), then ECO repair with a drive 8 buffer beside
       every driver still over its limit.
     - Sign-off of run 012 (no slew miss, one capacitance miss) and of runs
       014 and 017 (none).
   * - C7
     - medium
     - Clock pin slew 323 ps at 7 pins at the typical corner, from leaf nets
       across the banks.
     - Leaf nets across a bank split at the tree stage, and every leaf net
       over 0.15 ns at the slow estimate split with its buffer moved to its
       sinks.
     - Run 013 record. Sign-off of run 017: 114 ps worst at typical.
   * - C8
     - medium
     - ``clk`` register skew 0.76 ns at the slow corner.
     - Trim over every branch, ungated leaves included, at the tree stage,
       and again on the extraction in the ECO stage, where a branch whose
       launching paths lack the slack is trimmed less or not at all.
     - Run 013 record, ``6_eco_clock.rpt`` and ``make clock-report`` of run
       014 (0.41 ns at slow) and run 017 (0.525 ns at slow, eight branches
       held short on purpose, run 015 record).
   * - C9
     - high
     - Four TopVia1 cuts of VSS at 1.21 times 70% of the LEF limit, each at
       the first Metal5 crossing beside a VSS tap.
     - Each tap continues on an 8 um TopMetal1 landing 40 um past its ring,
       with full via arrays wherever it crosses its own net.
     - ``make ir-em`` on run 014: the VSS TopVia1 arrays at 0.52, with Metal1
       rails at 1.745 beside the lattice banks. TopMetal1 straps every
       31.3 um (run 016 record). ``make ir-em`` on run 017: every element
       under its allowance (worst 0.646, Metal1 0.610); ``make check-tm2``
       and ``make taps`` pass.
   * - C10
     - low
     - The BIST mutant with ``DRAIN`` stuck on survived, since only a bound
       of 5,300 cycles was specified.
     - ``mbist_done`` rises exactly on edge 5,158, specified and checked by
       the testbench.
     - ``test=mbist``, mutants 20 of 20 in control logic.
   * - C11
     - low
     - SDC reasons still called reset assertion asynchronous.
     - Reasons of the reset and crossing exceptions rewritten from the RTL as
       built.
     - Sign-off check exceptions.
   * - C12
     - low
     - 48,989 cells against 31,006 at synthesis.
     - Breakdown by the step that added each cell (``make cells``).
     - ``make cells``, release records (runs 014 and 017).
   * - F1
     - high
     - Both dither banks stand one above the other in either row order, so
       ``write_x18``, which serves both, spans 1,123 um whatever the order.
     - Left to repair with the fitted values and the ECO. A register copy per
       bank, loaded from ``write_x17``, stands ready should a dither net still
       head the setup report.
     - Sign-off of run 014: no dither net among the misses. Sign-off of run
       017: no setup miss.
   * - F2
     - high
     - The dither-east order moves the tracking tables, read every pixel, up
       to 830 um west of their logic.
     - The order of run 009 stays.
     - Runs 010 and 011: tracking -0.474 against +0.080 ns at global route.
   * - F3
     - medium
     - ``TRK_G`` under the VSS strap of the south tap in the dither-east
       order adds SRAM current where electromigration already failed.
     - Order of run 009 kept, and the tap landing of C9.
     - ``make ir-em`` on runs 014 and 017: every TopVia1 under its
       allowance.
   * - F4
     - low
     - The integration notes placed the ring pins between ``DTH_1`` and
       ``TRK_G``.
     - Unchanged by the final order, which keeps them there.
     - Integration notes.

3. Findings on the hand-off views of release 1.1
================================================

The hand-off of release 1.1 was read as a chip integration team would take
it: the README, the integration notes, the specification on clocks and
budgets, the run records, the three sign-off SDCs and the views scripts.
Rows V1 to V6 are its findings. Row V7 was found while V1 was fixed, when a
model written with the derates of the constraints came out byte for byte the
same as one written with every derate at 1.0. Run 018 is the release build
(release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - Each model held one clock-to-output delay, the late one, so the chip
       could not check hold on any path that leaves the block.
     - An early model for each mode and corner (``cce_MODE_CORNER_min.lib``,
       read with ``read_liberty -min``) whose clock-to-output tables hold the
       early arrival with the early derate. The budget check judges output
       hold against the 0 ns minimum outside delay.
     - ``budgets.rpt`` of the views of run 018. A top-level STA on the models
       of run 017's layout against flat timing on ``pix_out_data[1]`` (func,
       slow): within 2.3 ps, early and late.
   * - V2
     - medium
     - Models for ``func`` only, so ``shift`` and ``mbist`` needed flat timing
       at the top.
     - A late and an early model for every mode at every corner, each from
       its own mode's constraints in a session that loads one corner. The
       budget check reads each mode's budgets from its SDC.
     - ``budgets.rpt`` of run 018 (every mode and corner, scan ports at 10 ns
       in ``shift``).
   * - V3
     - medium
     - No ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` in the abstract, so the
       chip was asked for a diode beside every input and every gate the block
       drives.
     - Both areas on every signal pin, summed over the instance pins of the
       pin's net from the kit's cell abstracts (``scripts/lef_antenna.py``).
     - ``abstract.rpt`` of run 018, which recomputes both areas from the DEF
       and the kit's LEFs.
   * - V4
     - medium
     - The delivered SDCs sourced the sign-off tool's helper to find the
       reference pin, and the notes gave one corner's pin.
     - One SDC for each mode and corner with its reference pins written out
       and clocks propagated. The project's own SDCs stay as they are.
     - ``constraints.rpt`` of run 018: each views SDC read in a fresh
       session with only the views and the kit's Liberty, no unknown command,
       no empty match, no unconstrained endpoint, and setup and hold equal to
       the sign-off run's within 5 ps.
   * - V5
     - high
     - No metal or active fill, so the kit's density rules failed on every
       layer, and no measure of what fill would cost the +0.120 ns of setup.
     - Fill to the kit's fill rules on every layer (``make fill``), timed with
       every piece grounded, an upper bound. On run 017's layout that cost
       0.111 ns of setup at slow and broke one 300 fF limit, so a third ECO
       round repairs against the grounded fill before the fill is placed.
     - Run 018: density rules in the sign-off run, ``make fill-timing`` in
       every mode and corner, and the run's record with the cost before and
       after the third round. The kit's extra rules on the filled layout
       found 1,309 fill width and spacing markers on Metal2 to Metal5.
       ``scripts/layout_fill.py`` now cuts every piece as a rectangle that
       keeps the fill width and spacing at corners. On run 022's layout
       every extra deck and the density rules give no marker.
   * - V6
     - low
     - The release manifest said "with local changes", since
       ``signoff run --record`` had rewritten the recorded figures before the
       views were written.
     - ``make views`` refuses a checkout with local changes to tracked files
       unless ``VIEWS_TRIAL=1`` is set, and a trial manifest says so in its
       first line. The release commits the record before the views.
     - Manifest of run 018 naming one commit. A checkout with
       ``runs/signoff.csv`` changed: the views refused, naming the file.
   * - V7
     - high
     - ``write_timing_model`` sets the constraints' derates aside and counts
       the constraints' output load twice, so the models of release 1.1 were
       up to 0.24 ns optimistic on input setup and hold and 0.16 ns on the
       late clock-to-output, with no derate on either side.
     - Each session removes the output load, measures every arc with the
       derates and with them at 1, and moves each table by the difference.
       It stops when a raw margin differs from the written table by over
       1 ps.
     - A top-level STA on the models of run 017's layout against flat timing
       (func, slow): within 0.1 ps on ``pix_in_data[20]`` and
       ``ring_in_data[7]`` setup and hold. ``budgets.rpt`` of run 018.

4. Findings on the clock network power job
==========================================

The clock network of release 1.2 was rebuilt for power (run 019 for the
candidates, run 020 for the build, run 022 for release 1.3). Rows C1 to C5
are the findings on the job as it was set, each with the fix that the job
took over, and row P1 a finding of the build. Rows R1 to R8 come
from a review of the changed clock structure, made before the build by a
reviewer who had no part in it, with the requirements, the specification and
the change, on run 019's tree stage.

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A tree whose branches all come out close puts the lattice stage 9
       branch level with stage 10, whose 6.7 ns paths went to -0.158 ns when
       the ECO trim delayed that branch by 0.36 ns (run 014). Judging
       candidates by spread and power alone would pick one that fails setup
       once routed.
     - The eight branches held early in release 1.1 are listed
       (``scripts/clock_held_branches.txt``) and the tree stage leaves them,
       copies included, as the tree builds them. Candidates are judged by
       setup WNS and TNS too, at the estimate and at global route.
     - Run 019's candidate table (setup at the tree stage and at global
       route), and release 1.3's sign-off run (run 022, setup +0.268 ns) and
       fill timing (+0.111 ns with the fill grounded). The held branches did
       not lead in release 1.3, and the list was retired in release 1.4
       (T4), which closes this row.
   * - C2
     - high
     - The ECO trim as it stood raises every branch more than 0.12 ns short
       of the latest, which on the new tree would add cells and raise the
       mean for a trim that the spread bound never needed.
     - The ECO trim raises a branch only where its earliest register lies
       more than 0.30 ns (0.38 ns in a held branch) ahead of the latest
       register, only that far, and still no further than its launching
       setup slack less 0.1 ns.
     - Run 020's ECO clock report (trimmed branches and cells, the same
       layout in run 022) and the power by group in run 022's record.
   * - C3
     - medium
     - A spread bound that leaves out "deliberate skew" is met by holding
       one more branch early.
     - The clock report bounds the spread over every register at 0.525 ns
       and over the registers outside the eight listed branches at 0.45 ns,
       and the mean at 3.2 ns, at the slow corner.
     - ``make clock-report``, which fails when a figure is over (seen failing
       on release 1.2's mean of 3.647 ns).
   * - C4
     - medium
     - A copied gate (``sg13g2_slgcp_1``) driving eight scan flip-flops and
       60 um of wire gives 150 to 185 ps of clock pin slew at typical, and
       the leaf repairs touch only nets driven by buffers.
     - Every gate and copy drives its registers through a drive 4 leaf
       buffer, and the ungated registers sit behind a delay cell in a gate's
       place and the same leaf buffer.
     - Clock pin slew in run 022's sign-off run and clock report at every
       corner.
   * - C5
     - medium
     - A power goal missed after three attempts leaves the verdict open, and
       ``--release`` allows nothing open.
     - A missed bound stays as it is, listed in ``signoff/pending``. The
       candidate is then recorded as open and not released, and release 1.2
       stays the signed-off release.
     - ``signoff/pending`` and the README's status.
   * - P1
     - high
     - Run 020 missed fill timing by 0.087 ns. Each fill-aware ECO round
       repaired the stage 9 to stage 10 lattice path at its estimate by
       swapping three input pins (+0.16 ns), and each next round found it
       slow again, because a swapped pin's nets are timed on their estimate
       in place of the filled extraction. A drive 1 XNOR 460 um from its
       load (157 fF) stayed on the path.
     - The three fill-aware rounds swap no pins, so they size and buffer.
     - Run 022: the rounds start at -0.054, +0.084 and +0.098 ns with the
       fill grounded, and ``fill-timing`` passes at +0.111 ns.
   * - R1
     - high
     - The held list matches the seven gates' copies too, 96 branches and
       397 registers, and the tree stage leaves all of them untrimmed. At the
       estimate they arrive 0.70 ns ahead of the latest register, and their
       copies have 0.41 to 3.4 ns of launching setup slack, so the reason
       for holding them no longer holds for most.
     - The tree stage keeps them as they are (C1). The ECO trim raises a held
       branch that lies more than 0.38 ns ahead as far as its own launching
       slack allows, which for most copies is the whole way.
     - Run 020's ECO clock report (branches held short) and the clock
       report's spread over every register.
   * - R2
     - high
     - The mean register arrival falls from 3.71 to about 2.66 ns at slow
       (1.76 to 1.31 ns at fast). A chip clocked to release 1.2's insertion
       would see every output about 1 ns early at slow and miss output hold.
     - Release 1.3 is a new hand-off: new insertion table, reference pins,
       models and budgets, and the integration notes tell the chip to
       balance to the new insertion.
     - Run 022's views, budget report and integration notes (release 1.3).
   * - R3
     - medium
     - With a trim floor of 0.12 ns, a target spread of 0.40 ns lets an
       untrimmed branch stay 0.52 ns ahead, over the 0.45 ns bound.
     - Targets of 0.30 and 0.38 ns keep the floor inside the bounds, and the
       ECO warns when its spread after the trim is over 0.525 ns.
     - Run 020's ECO clock report and run 022's clock report.
   * - R4
     - medium
     - The candidates' power was a placement estimate beside release 1.2's
       sign-off figure, and the goals had no figure of the same kind behind
       them.
     - The goals are judged on the sign-off run's ``power_mw`` and
       ``clock_power_mw`` of the rebuilt layout. Run 019's table gives the
       placement and global route estimates of both trees side by side.
     - Run 022's sign-off power and goals.
   * - R5
     - medium
     - At the placement estimate, 3 gate clock pins and 112 leaf buffer
       inputs exceed 150 ps at typical (worst 0.595 ns), where a trunk
       buffer reaches a leaf buffer across about 1.2 mm of bare wire.
       Register clock pins stay under 0.143 ns at slow.
     - Not fixed in this build. Repeaters on every clock wire over 400 um
       made the tree 0.17 ns later throughout, while repeaters only where a
       tree load lies over 500 um from its driver took 0.08 ns off the tail
       and 390 cells off the trim (run 019, candidates K and L).
     - Closed by T2 (release 1.4): repeaters at the tree stage and in the
       first ECO round, and the clock report reads every tree pin.
   * - R6
     - low
     - The SRAM clock lead falls to 0.576 ns at the tree stage (0.686 ns in
       release 1.2), which leaves SRAM input hold at fast 0.075 to 0.121 ns
       after repair. The ECO only lowers the lead.
     - The ECO trim raises the register mean, which widens the lead.
     - Run 022's clock report (lead window 0.5 to 0.9 ns) and sign-off hold
       at the SRAM pins.
   * - R7
     - low
     - The specification and integration notes still described the delay
       chains, and the change had no review row or run record.
     - Specification sections 9 and 10, the integration notes, this table
       and the run records 019, 020 and 022.
     - This table and the documents.
   * - R8
     - low
     - A comment credited ``-no_insertion_delay`` with leaving out the tree
       builder's delay buffers.
     - Comment rewritten to what the option does here.
     - ``flow/cts.tcl``.

5. Findings on release 1.3
==========================

Release 1.3 was read as a tapeout hand-off: its constraints, clock tree,
output loads and supply figures. Rows T1 to T5 are those findings, each with
its fix and the run that covers it (run 023 is release 1.4). Rows D2 and D4
come from the review of the job before it was started, and rows U1 to U4
were found while the fixes were built.

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - No constraint set a data transition limit, so every repair held a
       net only to the kit's 2.507 ns. In run 022, 456 data nets exceed
       1.2 ns at the slow corner on the sign-off extraction (949 over
       0.96 ns), 451 of them behind a drive 1 or 2 cell. The worst path
       with the fill grounded ran through a drive 1 XNOR (``_49483_``)
       with a 2.0 ns edge. That XNOR joins two clusters of lattice channel
       0 arithmetic 420 um apart. One of its input nets spans both
       clusters wherever it stands, so wirelength gave its place no
       preference, and global placement left it at the west end. No repair
       took it up: the path had slack at every estimate, and the net stayed
       under the 2.0 ns that the repair aims at, in part because the
       repair after placement used the platform's wire values, which read
       the net at 1.27 ns where the fitted values give 1.49 ns.
     - A data transition limit of 1.2 ns (specification, section 13.2) in
       the flow constraints and in every mode's constraints, so that every
       repair from placement on holds it. The repair after placement uses
       the fitted wire values of the later stages.
     - Data nets over 1.2 ns at the slow corner, run 023: none on the final layout in any mode (10 over 0.96 ns, worst 1.065 ns); none at placement and at the tree stage, one at global route (repaired by the ECO rounds). The
       sign-off run's electrical check with the limit in every mode.
   * - T2
     - high
     - The slew inside the clock tree was not known. Read at every pin of
       run 022's tree with a 0.23 ns limit, 34 pins are over at the slow
       corner (32 trunk buffer inputs, worst 0.673 ns at the ``ring_clk``
       tree's root behind the ring delay chain), 10 at typical and 6 at
       fast. The tree builder joins trunk levels across long wires, the
       ring chain's delay cell drove the root across the core, and the
       router takes trunk nets that cross a lattice bank vertically round
       it through a street (a 614 um reach routed as 1.8 mm).
     - A clock-path limit of 0.23 ns (section 13.2) in every constraint
       file. At the tree stage a drive 16 buffer stands at each clock port,
       and every tree net over 0.19 ns at the slow corner estimate gets a
       repeater half way to its far loads. The first ECO round gives every
       tree net over 0.21 ns on the extraction a repeater too, in the gap
       beside the banks where the way up or down crosses one. The clock
       report reads the slew at every tree pin in every mode and at every
       corner.
     - The tree report's slew table and run 023's clock report: no pin over 0.23 ns in any of the nine mode and corner sessions, worst 0.210 ns (a trunk buffer input at the slow corner).
   * - T3
     - medium
     - Every output was timed at 10 fF, one gate and no wire, so the
       output drivers and budgets were judged as if the chip's wire were
       free.
     - A load of 0.05 pF on each output interface (section 13.2), in every
       constraint file. The views' budget check reads a load for each port
       and fails on an output that no ``set_load`` covers.
     - The sign-off port budgets and the views' budget check at that load
       (run 023), integration notes section 3.2. The budget check fails
       (60 errors) on ``func`` constraints without the scan and BIST
       outputs' load.
   * - T4
     - medium
     - Release 1.3 met setup without the lead of the eight branches held
       early since release 1.1, yet the tree stage, the ECO trim (0.38 ns)
       and the clock report still carried the list.
     - The list is retired. Every branch is trimmed alike (0.35 ns at the
       tree stage, 0.30 ns in the ECO, still held to its launching slack),
       and the 0.45 ns spread bound covers every register. This closes C1.
     - Run 023: setup +0.235 ns (+0.103 ns with the fill grounded) with no held branch, and the clock report's
       spread 0.423 ns over every register.
   * - T5
     - low
     - Metal1 electromigration under ``VDD`` rose from 0.517 to 0.650 of
       the allowance while power fell by 17%.
     - The figure is the share of the allowance, which is 70% of the LEF
       limit, so its bound is 1.0 and run 022's 0.650 is 46% of the limit.
       The element is the 0.26 um ``VDD`` pin finger of a tie cell where
       it crosses the rail (1743.5, 899.6), which the check judges at the
       finger's width. The rail beside it carries the same 0.118 mA and
       reads 0.384, and the highest rail current of the block fell from
       about 0.159 to 0.130 mA. The rail's current is mostly drawn by a
       line of clock cells led by two drive 16 trunk buffers, not by gate
       copies. No placement change was made.
     - Run 022 (element and currents from the sign-off IR scripts with the
       power limited to subsets) and run 023's ``make ir-em`` (0.388 under ``VDD`` and 0.405 under ``VSS`` on Metal1, again at 0.26 um pin fingers, and 0.550 at worst on any layer).
   * - D2
     - high
     - A limit put only in the mode constraints meets its first repair in
       the post-route ECO, and the slew count at placement shows nothing.
     - The limits and loads are in the flow constraints too, and clock
       tree slew is judged from the tree stage on.
     - Run 023's data slew counts at placement and global route and the
       tree slew at the tree stage and global route (run 023 record).
   * - D4
     - low
     - A clock-path limit of 0.25 ns at the slow corner lets a register
       clock pin reach 152 to 162 ps at typical, over the sign-off's
       150 ps.
     - 0.23 ns, derived from the 150 ps bar and the ratio of 1.54
       (section 13.2).
     - The clock report at every pin, corner and mode, and the sign-off's
       clock pin slew (run 023).
   * - U1
     - high
     - Scan stitching puts each scan output buffer at its chain's last
       register, up to 2.5 mm from the port, and no repair works on a
       port's own net, so two scan outputs read 1.4 and 1.5 ns at the
       placement estimate.
     - Every buffer that alone drives or loads a port is moved to the port
       before the repair after placement.
     - Data slew count at placement (run 023): no net over 0.96 ns.
   * - U2
     - medium
     - The repeaters reach the far SRAM groups of the macro clock branch
       and not the near ones, which left the groups 0.8 ns apart.
     - Delay cells ahead of each early group's buffer bring the groups
       level before the lead is set at the root.
     - The tree report's SRAM pin arrivals and the clock report's SRAM
       lead (run 023).
   * - U3
     - medium
     - With the repeaters in, global route stopped in antenna repair with
       GRT-0183 (heap underflow) on a root net of the tree that carried the
       tree builder's double-spaced rule.
     - The ten root nets take the default rule.
     - Run 023's route stage.
   * - U4
     - low
     - With the clock-path limit loaded, OpenSTA's ``report_check_types
       -max_slew`` lists no clock pin over it (run 022's ``ring_clk`` root
       at 0.673 ns against 0.23 ns), so a limit check of that kind does not
       show the tree's edges.
     - The own clock report judges it at every pin, mode and corner, and
       ``make signoff`` fails where a pin is over.
     - The clock report on run 022 (fails) and run 023.

6. Findings on the dither mode change, before its patch
=======================================================

A change considered after release 1.4 (a ``DITHER`` register at 0x06 with
static and rounding dither modes, made as a functional ECO on release 1.4's
layout) was worked through against the requirements, the specification, the
interface document and the RTL of release 1.4, before any patch was written,
by a reviewer who had no part in it. The change was then not built, so the
tests and runs planned below were never made and the findings stand as a
record only. Layout figures come from run 023's sign-off build, read without
running a stage, and nothing was simulated. The patch was estimated at about
185 cells at synthesis (150 to 240): 40 flip-flops, about 90 cells for the
three rounding incrementers and their saturation, 35 for the rounding data
path and about 20 for decode, read and mode logic, with about 52 more in the
layout (a tie cell for each new flip-flop and about 12 buffers).

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - If the dither stage reads one active register, as the input stage keeps
       the bypass state, then for a ``sof`` sampled at edge n with no blanking
       that register changes at edge n+1. The old frame's last 15 pixels then
       reach the offset adder after it and take the new ``STATIC``, and its
       last 17 take the new ``ROUND`` at the output select.
     - Each pixel carries its own two mode bits beside its bypass bit in the
       output pipeline (``STATIC`` to stage 16, ``ROUND`` to stage 18), set
       where the input stage sets the bypass bit.
     - Planned: frames of 1, 2, 17, 18, 19 and 48 pixels with no blanking and
       ``DITHER`` changed before each ``sof``, against the model.
   * - E2
     - high
     - ``CTRL.BYPASS`` reaches the input stage through its port register, so a
       write at edge k applies to a ``sof`` at edge n only if k <= n-1. A
       ``DITHER`` request wired straight from the register into the mode select
       would apply a write at k = n to that ``sof``.
     - A port register for the two requests beside the bypass request's, loaded
       on the same select (a sampled ``sof`` or video stopped), and the two
       active bits beside the bypass state.
     - Planned: a run that writes ``DITHER`` at k = n-1 and at k = n for one
       ``sof``, on the testbench's edge-exact write.
   * - E3
     - high
     - The offset feeds the carry-save tree ahead of edge 17, whose worst
       endpoint has +0.815 ns of setup in run 023 and a fan-in cone of about
       1,400 placed cells. Taking that cone from the patched synthesis would
       replace all of them on the tightest dither path.
     - The ECO changes the database by hand: one gate on each frame counter
       bit, on its branch into the offset adder only, with the carried
       ``STATIC`` bit as the other input. The recursion of edge 18 (+1.049 ns)
       is not touched. The RTL patch is written as ``(static ? 0 : frame) + x +
       2y`` so that equivalence maps it gate for gate.
     - Planned: the ECO's timing (the edge 17 and edge 18 endpoints no more
       than 0.05 ns below run 023) and equivalence.
   * - E4
     - high
     - A multiplexer ahead of the dithered output register needs a 30-bit stage
       17 copy of the rounded value, since the tracked value already holds the
       next pixel by edge 18.
     - ``ROUND`` reuses the bypass data stages: stage 17 loads the rounded
       value where it now loads bypass data, the gate enables of stages 17 and
       18 follow ``bypass or round``, and the output select takes one OR. The
       recursion and the dithered register are unchanged, and the RTL patch
       must have exactly this register structure.
     - Planned: equivalence, and a run with ``ROUND`` at z = 16383, 16376,
       16375, 8 and 7 (q = 1023, 1023, 1023, 1 and 0).
   * - E5
     - medium
     - The patched synthesis gives plain flip-flops, and the scan replacement
       runs only before the supply grid exists. The chains hold 643, 643 and
       six of 642 cells in run 023.
     - The ECO creates the 40 new flip-flops as scan flip-flops and stitches
       exactly five into each chain (648, 648 and six of 647), in the ``clk``
       part after each lockup latch and never at a chain end beside a
       synchronizer.
     - Planned: scan flush on the ECO's layout, the chain balance, and the
       crossings check.
   * - E6
     - medium
     - The leaves of the configuration and input bypass registers already carry
       seven or eight clock pins, against the fanout limit of 8.
     - Each new flip-flop joins an ungated leaf within 80 um that has room (the
       pipeline stages' leaves have three or more). A new leaf, if one is
       needed, repeats the delay cell and drive 4 buffer so that every register
       keeps the same levels.
     - Planned: the clock report (spread, mean, slew at every tree pin) and the
       fanout check of the sign-off's electrical check.
   * - E7
     - medium
     - The final database holds the metal fill, which the fill script refuses,
       and removing the filler cells counts as removed start cells under the
       placement comparison.
     - The ECO starts from the last repair round's database before the metal
       fill, which the frozen table names as its start, and lists the filler
       cells and the new clock sinks under its exceptions with their reasons.
       The fill is made again after the ECO.
     - Planned: the ``frozen`` check of the ECO's sign-off.
   * - E8
     - medium
     - An ECO configuration whose design file names the frozen RTL judges
       ``rtl``, ``bench``, coverage and mutants on the frozen design (the
       review's D3).
     - The ECO's configuration includes the locked limits, names a design file
       for the patched copy that ``make`` writes, and sets ``files.synth`` to
       the patched synthesis. ``make`` applies the patch before those checks
       run.
     - Planned: ``equiv``, ``rtl``, ``design`` and ``bench`` on the ECO's
       configuration from a clean checkout.
   * - E9
     - medium
     - The release 1.4 testbench never writes 0x06, so with reset values every
       new multiplexer is transparent, a stuck-at-0 mutant of a carried mode
       bit survives it, and the model has no ``STATIC`` or ``ROUND``.
     - The reference model gains both modes for each pixel, and the patched
       testbench in the ECO's patch carries the runs of E1, E2, E4, E10 and
       E12, so that the ECO's coverage and mutants judge the new logic.
     - Planned: coverage and mutants of the ECO's configuration.
   * - E10
     - low
     - The configuration decoder reads 0x06 as zero today and ignores writes.
       The testbench probes 0x04, 0x05, 0x0F, 0x10, 0x3C, 0x80, 0xFE and 0xFF,
       so a decode of the low three address bits alone would still pass it.
     - A full 8-bit compare for reads and writes. The interface document gains
       the register, the changed read of 0x06, and rows for a ``DITHER`` write
       that meets a ``sof`` and one that meets video stopped.
     - Planned: a run that writes 0xFFFF to 0x0E, 0x16, 0x46, 0x86 and 0xFE,
       reads ``DITHER`` as 0x0000, and reads back each value written to 0x06.
   * - E11
     - low
     - A read of 0x06 sent during the core reset is dropped and sets
       ``STATUS.LOST``. The specification's reset table has no ``DITHER`` row.
     - A ``DITHER`` row in the reset table (specification, section 7.1): reset
       values on ``rst_n``, unchanged on ``ring_rst_n``. The register is reset
       by the core reset only.
     - Planned: the core and ring reset runs read 0x06 before, during and in
       the first cycle after each reset; the four-state check and gate
       simulation.
   * - E12
     - low
     - Video stopped in mid-line (after x = 801 of a 1,600-pixel line, mid-word
       in the line store) and a mode change before it resumes: the line store
       and the edge 18 error must go on exactly as without the change.
     - Every dither clock gate and the line store write stay independent of
       ``ROUND``. The specification says that a ``DITHER`` change, unlike
       bypass, clears no error term.
     - Planned: a run that stops at x = 801 for 1,100 cycles, toggles ``ROUND``
       and then ``STATIC``, and resumes, against the model for that line and
       the next.

7. Findings on the ring node read path and the peak-power run
=============================================================

Release 1.4's ring node was read against the interface document, its
constraints against the specification's port budgets, and its power run
against the requirements' definition of peak power. Rows R1 to R6 are those
findings, each with its fix and the test or run that covers it (run 025 is
release 1.5). The repair of the read path was then reviewed on its own by
simulation outside the testbench, at the nominal periods and at ring periods
from 6 to 800 ns and core periods from 4 to 40 ns, with resets of either
domain at every point of a request's round trip. That review found no fault
in the RTL. Rows R7 and R8 are weaknesses found on the way that this release
leaves as they are, and rows R9 and R10 were found in the first build of the
repaired RTL (run 024). Rows R11 to R13 were found on run 025's layout and
are covered by run 026 (release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Read request A, its result left unfetched, then read request B and a
       fetch 1 to 7 cycles after it: the fetch returns ``READY`` 1 with A's
       result. The same after eight read requests back to back, whose last
       payload the full command FIFO drops: the fetch returns the seventh's
       result as ready. ``READY`` was cleared only by a fetch or by the
       first word of the next result.
     - A decoded read request of the node clears ``READY``, whether or not
       the command FIFO takes it. The node counts the requests whose header
       and first payload word the FIFO took, and discards the results of
       those still on their way when a later request is decoded.
     - Run ``ring_read`` of the testbench: fetches 1 to 32 cycles after the
       second of two requests 0, 12 and 30 cycles apart, 8 and 12 requests
       back to back, and a request after a dropped one. It fails on
       release 1.4's RTL and passes on release 1.5's.
   * - R2
     - high
     - A read request, then fetches of this node with no gap or one idle
       cycle between them: no result word left the read FIFO while a word
       of this node's fetch was in the node, so every fetch returned
       ``READY`` 0, also 24 cycles and more after the request.
     - Results leave the read FIFO every cycle. A fetch's data words come
       from a copy of the result taken with its ``READY`` word, so the four
       words still come from one result.
     - Run ``ring_read``: trains of fetches 0 and 1 cycle apart after
       register and table reads, a result landing at each phase of a fetch
       train, and trains with read requests in between, each word checked
       against the latest request. It fails on release 1.4's RTL and passes
       on release 1.5's.
   * - R3
     - medium
     - ``mbist_en`` was held by case analysis in every mode, so its path to
       the BIST enable register was timed nowhere, its 3.6 ns budget timed
       nothing and the delivered models had no arc for it.
     - ``func`` and ``mbist`` leave it free (specification, section 13.1).
     - Own check ``port-timing`` (every port has a setup and a hold check in
       some mode): it fails on release 1.4's constraints (``mbist_en`` timed
       in no mode) and passes in CI and on run 025. The views' check wants
       setup and hold arcs of ``mbist_en`` in the ``func`` and ``mbist``
       models. Run 025's sign-off timing.
   * - R4
     - medium
     - The sign-off power averaged the workload run over its whole length,
       a third of which loads the tables with the engine idle, so power, IR
       drop and the tap currents were taken at about two thirds of the
       peak-power run.
     - The power window runs from ``workload_start_ns`` to
       ``workload_end_ns`` (specification, section 12).
     - Run 025's sign-off power, IR drop and ``make ir-em``.
   * - R5
     - medium
     - In the workload each line-store bank is read on one cycle in eight,
       where the requirements' peak-power run reads every bank each cycle.
       That left out about 10 mW in the macro field.
     - The read energy of the six idle cycles in eight is added to each
       line-store bank, 5.12 mW from the kit's typical read energy
       (specification, section 12).
     - Run 025's sign-off power, IR drop and ``make ir-em``.
   * - R6
     - low
     - The sign-off held the constraints' output loads only to 10 fF, so a
       constraint file that fell back to 10 fF would have passed.
     - The sign-off's port load is the specification's 50 fF.
     - Run 025's sign-off ``sdc`` check.
   * - R7
     - low
     - ``ring_rst_n`` low, then ``rst_n`` falling less than three ``clk``
       cycles before ``ring_rst_n`` rises: the ring node takes the core's
       earlier acknowledge, still in its synchronizer, as the answer to the
       request that it raises out of reset, and the core reset has cleared
       ``STATUS.LOST`` meanwhile, so ``LOST`` can read 0 after the ring
       reset.
     - None in this release. The interface document (section 4) states the
       window.
     - Not covered by the testbench.
   * - R8
     - low
     - The node's count of outstanding results is three bits wide. By count
       at most seven can be outstanding (four requests in the command FIFO,
       one in the core, two results in the read FIFO).
     - None needed while the bound holds.
     - The bound is argued, not proven. The review's simulations reached
       six at most.
   * - R9
     - high
     - The floorplan sized the core from each synthesis at 52%, so the
       repaired ring node's 465 more synthesized cells grew the die from
       2,256.00 x 1,443.96 um to 2,259.84 x 1,447.74 um in run 024, which
       moved every pin and tap and missed the frozen die area goal.
     - The floorplan keeps the outline of the RTL freeze and reports the
       core that 52% would give.
     - Run 025's die area goal and the tap positions of ``make taps``.
   * - R10
     - medium
     - In run 024 the net of ``LAT_0`` and ``LAT_2`` ``A_DIN[17]`` ran 670 um
       from its driver, and both pins read 0.654 ns against their 0.595 ns
       limit at the slow corner. The third to fifth ECO rounds each put a
       drive 8 buffer beside the driver, which does not shorten the wire,
       and each round's estimate of the new net showed no violation.
     - In the fifth round the drive 8 buffer of a net over its limit stands
       beside the cell load nearest the centre of the net's loads when that
       centre lies over 100 um from the driver.
     - Run 025's sign-off ``electrical`` check.
   * - R11
     - high
     - A tree net with loads on two opposite sides, such as the group
       buffer of the north or south SRAM row between its pair buffers
       about 600 um away on either side, had its repeater placed half way
       to the centroid of both sides, which is the driver's own place. Four
       passes stacked four drive 16 repeaters at each group buffer, which
       added 0.4 ns to the SRAM branch and left ``mclk_south_west_buf/A``
       at 0.240 ns against the 0.23 ns clock-path limit in run 025.
     - The repeater passes of the tree stage and of the first ECO round
       take as far loads only those within half the reach of the farthest
       load, so each side gets a repeater of its own.
     - Run 026's clock report: worst tree pin 0.229 ns at the slow corner;
       the tree stage's report (0.189 ns at worst at the estimate).
   * - R12
     - medium
     - The SRAM clock lead was set to 0.6 +/- 0.1 ns at the placement
       estimate, and the routed lead comes out about 0.05 ns under the
       estimate, so a lead set near the foot of that window ends under the
       0.5 ns bound of the routed layout (0.432 ns in run 025, where the
       stacked repeaters of row R11 had left no room for a delay cell).
     - The lead is set to 0.7 +/- 0.1 ns at the estimate.
     - Run 026's clock report: mean lead 0.554 ns, 0.49 to 0.69 ns.
   * - R13
     - medium
     - The fill-aware ECO rounds time the nets that they add on the
       estimate without fill. In run 025 the fifth round added two buffers
       on the BIST read enable path, which crosses the die, and the path
       read +0.143 ns without fill and -0.035 ns with the fill grounded.
     - The nets that the fill-aware rounds add are estimated with 6% more
       wire capacitance, the grounded fill's average share on run 025's
       nets (specification, section 13.1).
     - Run 026's ``make fill-timing``: +0.151 ns at the slow corner with
       the fill grounded.

8. Findings on the tests of the BIST outputs
============================================

A controller whose core reset no longer clears its ``mbist_done`` register
passed every test of CI. Row B1 gives that case, the fix in the tests and
the runs that now catch it, and rows B2 and B3 are weaknesses of the tests
found on the way and left as they are. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 7 35 30 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - medium
     - The reset assignment of ``mbist_done`` in ``cce_mbist`` removed. The
       register then keeps its value through a core reset, so a reset after
       the end of a test leaves ``mbist_done`` high, through the restarted
       test or, with ``mbist_en`` low, until a later test ends, and from a
       power-up it is unknown until a test ends. No testbench run asserted
       ``rst_n`` while ``mbist_done`` was high, and the four-state check,
       which sees the unknown value, did not run in CI.
     - Run ``mbist`` asserts the core reset a few cycles after
       ``mbist_done`` has risen, once with ``mbist_en`` held high (the test
       must run again and end on edge 5,158) and once with ``mbist_en``
       lowered during the reset (``mbist_done`` must stay low, and
       ``STATUS`` reads 0x0003). The four-state check runs in CI.
     - Run ``mbist``: each case alone fails on the faulty controller
       ("mbist_done must be low while the core is in reset") and passes on
       the RTL. ``make xcheck`` fails on it (``mbist_done`` unknown from
       the first cycle after the resets) and passes on the RTL.
   * - B2
     - low
     - The same fault on ``mbist_fail``. The testbench's runs start with
       every register at zero and its macros never fail, so ``mbist_fail``
       stays low in every run, with or without the fault.
     - None in the testbench, which has no macro fault to inject.
     - ``make xcheck``, in CI: ``mbist_fail`` unknown after the resets.
   * - B3
     - low
     - The testbench's BIST checker expects ``mbist_done`` low from the
       first falling ``clk`` edge after ``rst_n`` falls. When ``rst_n``
       falls while ``clk`` is high, that edge comes before the first edge
       that samples the reset, so a correct controller with ``mbist_done``
       high fails there.
     - None in the checker. The reset cases of run ``mbist`` assert
       ``rst_n`` just after a falling ``clk`` edge.
     - Not covered. Seen once on the RTL while the cases were written,
       with ``rst_n`` asserted in the high phase.
