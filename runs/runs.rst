=========
Run table
=========

Each run that decided something has a record beside this table. Slack is
setup on ``clk`` at the slow corner with ideal clocks, 5% derate and 0.22 ns
uncertainty, after repair at the placement estimate where a run reached
placement. Hold is at the fast corner. Overflow is the total of global route
before the clock tree. Area is the synthesized cell area with macros. No run
has reached detailed routing, so there is no DRC count yet.

===== ========= ================ ========== ========== ========== ========= ===== ============
Run   Commit    Stage reached    WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC   Area (um2)
===== ========= ================ ========== ========== ========== ========= ===== ============
001   3ff0fa2   synthesis        \          \          \          \         \     1,550,244
002   c74ff65   global route     -1.73      -207       \          8,032     \     1,550,244
003   b97a4a6   placement        0.00       0.00       \          \         \     1,588,851
004   9a3449e   global route     -0.21      -1.2       -0.275     0         \     1,601,838
===== ========= ================ ========== ========== ========== ========= ===== ============

Records:

- ``001_first_synthesis.rst``: cell count and the lattice fraction width.
- ``002_first_placement.rst``: first placement, timing and congestion.
- ``003_pipelining.rst``: pipelining of the slow stages and the fraction
  width chosen again.
- ``004_timing_driven_placement.rst``: placed timing, timing-driven placement
  and the lattice streets.

``layout.png`` is the placed block of run 004, drawn by ``make picture``.
