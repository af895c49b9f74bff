====================================================
Inchworm-CCE color calibration engine: specification
====================================================

1. Design
=========

Inchworm-CCE is the color calibration engine of a 2 MP diagnostic-monitor
controller. It takes one 36-bit RGB pixel per core clock from the scaler
(12 bits a channel) and delivers one 30-bit RGB pixel per core clock to the
10-bit panel interface. Each channel passes a shaper table into 16-bit linear
light, the three channels pass a 9x9x9 correction lattice with tetrahedral
interpolation, each channel passes a grayscale tracking table into 14 bits,
and spatiotemporal error-diffusion dither reduces the result to 10 bits.

A configuration ring node on its own 50 MHz clock writes and reads every table
while the engine is bypassed. A memory BIST controller tests the 16 SRAM macros
at core speed. The chip's 144-bit frame-buffer read-return bus crosses the
block from east to west through exactly two register stages.

The block is one flat level, top module ``cce``, in IHP SG13G2 at 137.5 MHz
(slow corner, 1.08 V, 125 C). The ports and registers are defined in the
interface document (Inchworm-CCE interface, all sections).

1.1 Throughput
--------------

One pixel is accepted and one is delivered every cycle of ``clk`` with no
back-pressure, which is 137.5 Mpixel/s. The 1600x1200 at 60 Hz reduced-blanking
format needs 130.25 MHz, so the engine runs with 5% to spare.

2. Clocks and modes
===================

The table below lists the clocks.

======== ========= ======================== ===============================
Clock    Period    Relation                 Drives
======== ========= ======================== ===============================
clk      7.27 ns   master                   pixel path, bus, registers, BIST
ring_clk 20 ns     asynchronous to ``clk``  ring node
======== ========= ======================== ===============================

The block has three modes. In ``shift`` both clocks run at 40 ns with the same
waveform.

====== ========= ======= ======== ======================================
Mode   test_mode scan_en mbist_en Use
====== ========= ======= ======== ======================================
func   0         0       0        normal operation
shift  1         1       0        scan shift, eight chains
mbist  0         0       1        memory BIST at 7.27 ns
====== ========= ======= ======== ======================================

3. Pixel path
=============

3.1 Latency and markers
-----------------------

A pixel is sampled from the ``pix_in_*`` ports at a rising edge of ``clk``
when ``pix_in_valid`` is high. Its result leaves ``pix_out_*`` exactly 19
rising edges later: a pixel sampled at edge *n* is on the outputs from just
after edge *n* + 19 until edge *n* + 20. The latency is the same in engine and
bypass mode. ``pix_out_valid``, ``pix_out_sof`` and ``pix_out_eol`` are the
input markers of the same pixel. ``pix_in_sof`` and ``pix_in_eol`` are ignored
when ``pix_in_valid`` is low. When no pixel is delivered, ``pix_out_valid``,
``pix_out_sof`` and ``pix_out_eol`` are low and ``pix_out_data`` is
unspecified.

Pixel data is packed R, G, B from the most significant end, on both sides.

=============== ================== ====================
Port            Red                Green / Blue
=============== ================== ====================
pix_in_data     [35:24]            [23:12] / [11:0]
pix_out_data    [29:20]            [19:10] / [9:0]
=============== ================== ====================

3.2 Pipeline stages
-------------------

The stage plan below gives the register at the end of each stage, counted in
edges after the input edge. Each SRAM read takes three edges: the address
register, the macro's own sampling edge and the capture register at the macro
output.

===== ============ ===============================================================
Edge  Unit         Register contents
===== ============ ===============================================================
0     input        pixel and markers
1     shaper       table address ``c[11:4]`` at the macro pins
2     shaper       macro samples the address
3     shaper       value and slope captured at ``A_DOUT``
4     shaper       interpolated value, clamped to 16 bits at the start of edge 5
5     lattice      eight bank addresses, sorted fractions and tetrahedron code,
                   with one copy of fractions and code for each output channel
6     lattice      macros sample the addresses
7     lattice      384 bits captured at ``A_DOUT``
8     lattice      vertices c000, v1, v2 and c111 selected for each channel
9     lattice      three differences per channel, radix-4 digits of the fractions
10    lattice      products and c000 reduced to four carry-save vectors
11    lattice      carry-propagate add and shift, clamped at the start of edge 12
12    tracking     table address and 11-bit fraction
13    tracking     macro samples the address
14    tracking     value and slope captured at ``A_DOUT``
15    tracking     product of slope and fraction in carry-save form
16    tracking     sum and clamp to 14 bits
17    dither       input plus frame offset plus previous-line term
18    dither       in-line recursion, 10-bit result and new error
19    output       output register, bypass select
===== ============ ===============================================================

3.3 Shaper
----------

Each channel has its own 256-entry shaper table (``SHP_R``, ``SHP_G``,
``SHP_B``). An entry holds a 16-bit unsigned value in bits [31:16] and a
16-bit two's-complement slope in bits [15:0]. The slope is the increase of
the output across the 16 input codes of the entry. For an input code *c*
(12 bits)::

    e     = table[c >> 4]
    f     = c & 15
    x     = e.value + ((e.slope * f + 8) >>> 4)
    x     = clamp(x, 0, 65535)

``>>>`` is an arithmetic shift right (floor division by a power of two).

3.4 Correction lattice
----------------------

The lattice has 9 x 9 x 9 nodes. Node (*r*, *g*, *b*), each index 0 to 8,
holds three 16-bit unsigned outputs: red in bits [47:32], green in [31:16] and
blue in [15:0]. The nodes are spread over eight banks by index parity. Node
(*r*, *g*, *b*) is in bank ``LAT_n`` with *n* = 4 (*r* mod 2) + 2 (*g* mod 2)
+ (*b* mod 2), at address 25 (*r* >> 1) + 5 (*g* >> 1) + (*b* >> 1). At most
125 of the 256 words of a bank are used.

The fraction width *F* is ``LATTICE_FRAC_BITS`` in package ``cce_pkg``, 10 in
this design, chosen at the first synthesis as the width whose cell count comes
nearest the estimate (section 14). For the three shaper outputs *x_r*, *x_g*, *x_b*::

    i_c   = x_c >> 13                            (0 to 7, lower corner)
    f_c   = (x_c >> (13 - F)) & (2^F - 1)        (fraction, F bits)

The eight corners of the cell (*i_r* + *d_r*, *i_g* + *d_g*, *i_b* + *d_b*),
with each *d* 0 or 1, always lie in eight different banks. Corner ``cDRDGDB``
below names the node at offset (*d_r*, *d_g*, *d_b*).

The tetrahedron is chosen from three comparisons,
``ge_rg = f_r >= f_g``, ``ge_gb = f_g >= f_b`` and ``ge_rb = f_r >= f_b``.

======================================= ======= ======= ===== ===== =====
Condition                               v1      v2      f1    f2    f3
======================================= ======= ======= ===== ===== =====
ge_rg and ge_gb                         c100    c110    f_r   f_g   f_b
ge_rg and not ge_gb and ge_rb           c100    c101    f_r   f_b   f_g
ge_rg and not ge_gb and not ge_rb       c001    c101    f_b   f_r   f_g
not ge_rg and ge_gb and ge_rb           c010    c110    f_g   f_r   f_b
not ge_rg and ge_gb and not ge_rb       c010    c011    f_g   f_b   f_r
not ge_rg and not ge_gb                 c001    c011    f_b   f_g   f_r
======================================= ======= ======= ===== ===== =====

Each output channel *k* (red, green, blue) of the lattice is then::

    s     = f1 * (v1.k - c000.k) + f2 * (v2.k - v1.k) + f3 * (c111.k - v2.k)
    y_k   = clamp(c000.k + ((s + 2^(F-1)) >>> F), 0, 65535)

The differences are 17-bit signed values and the products are exact.

3.5 Grayscale tracking
----------------------

Each channel has its own tracking table (``TRK_R``, ``TRK_G``, ``TRK_B``) with
208 used entries. The entries are spaced by octave, so that the dark end of
the tone curve, where a DICOM-style calibration bends most, has one entry per
input code. Codes 0 to 31 have one entry each. Each octave from 32 up to
65,535 has 16 entries. For a lattice output *y* (16 bits)::

    if y < 32:
        index = y
        t     = 0
    else:
        p     = position of the leading one of y     (5 to 15)
        index = 32 + 16 (p - 5) + ((y >> (p - 4)) & 15)
        t     = (y & (2^(p-4) - 1)) << (15 - p)      (11-bit fraction)

An entry holds a 16-bit unsigned value in bits [31:16] and a 16-bit
two's-complement slope in bits [15:0], which is the increase of the output
across the entry. The output is::

    z     = clamp(e.value + ((e.slope * t + 1024) >>> 11), 0, 16383)

Entries 208 to 255 are never read by the pixel path.

3.6 Dither
----------

The dither reduces each 14-bit channel value *z* to 10 bits by error
diffusion with Floyd-Steinberg weights (7/16 to the right, 3/16 down and to
the left, 5/16 down, 1/16 down and to the right) and a frame-rotating offset.
The arithmetic is the same on each channel. Errors are 5-bit two's-complement
values in units of the 14-bit input.

Pixel position *x* counts pixels from the start of a line and *y* counts lines
from the start of a frame (section 3.7). For pixel (*x*, *y*), with *e* the
stored error of a pixel and ``frame`` the 2-bit frame counter::

    o     = 4 ((frame + x + 2 y) & 3) - 6
    p     = 3 e(x+1, y-1) + 5 e(x, y-1) + e(x-1, y-1)
    base  = z + o + (p >>> 4)
    v     = base + ((7 e(x-1, y)) >>> 4)
    q     = clamp((v + 8) >>> 4, 0, 1023)
    e(x, y) = clamp(v - 16 q, -16, 15)

*q* is the 10-bit output. ``e(x-1, y)`` is zero at *x* = 0. A previous-line
error ``e(x', y-1)`` is taken as zero in each of these cases:

- *y* = 0 (first line of a frame);
- the previous line had fewer than 32 pixels (the minimum line length for full
  diffusion);
- *x'* < 0, or *x'* is not less than the previous line's length, or *x'* is
  2,048 or more.

Errors of pixels at *x* of 2,048 or more are not stored. A bypass pixel has
no error. An engine pixel takes the in-line and the previous-line term as zero
when an earlier pixel of its line was a bypass pixel, and the previous-line
term as zero when the previous line held a bypass pixel. This can only happen
when the switch is taken in mid-line after video stopped (section 4). The rule
of the short previous line makes the result independent of blanking. From 32
pixels on, the errors of the previous line are written back before the
current line reads them, even with no blanking (section 3.8).

3.7 Position and frame counters
-------------------------------

A pixel with ``pix_in_sof`` high has *x* = 0 and *y* = 0 and starts a new
frame, whatever came before. The pixel after one with ``pix_in_eol`` high has
*x* = 0 and *y* one more than before. Every other pixel has *x* one more than
the pixel before. *x* stops at 4,095 and *y* at 4,095. The length of a line is
the number of pixels from its first pixel up to and including its ``eol``
pixel. A line that ends in ``sof`` instead has no ``eol``, and its length does
not matter, since the next line has *y* = 0. When ``eol`` is missing the line
simply goes on, and its pixels beyond 2,047 get no stored error.

The frame counter is 2 bits. It is zero after core reset and is incremented at
each ``sof`` pixel, which already uses the new value. A ``sof`` pixel that is
dropped is not counted. The first frame after reset therefore has
``frame`` = 1.

3.8 Line store
--------------

The previous line's errors sit in ``DTH_0`` and ``DTH_1``, 256 x 64 each. A
16-bit slot holds one pixel's errors: red in bits [14:10], green in [9:5],
blue in [4:0], with bit 15 zero. Word *w* holds pixels 4 *w* to 4 *w* + 3,
pixel 4 *w* + *i* in bits [16 *i* + 15 : 16 *i*]. Word *w* lives in bank
``DTH_(w mod 2)`` at address *w* >> 1, which covers 2,048 pixels.

Reads of the previous line are issued from the pixel's position at edge 11
into a two-word read-ahead window that the pixel uses at edge 16. At a pixel
with *x* = 0 the words 0 and 1 are read, one in each bank, and at each pixel
with *x* = 4 *w* (*w* at least 1) word *w* + 1 is read. A word of the current line is written after its fourth pixel,
or its line's last pixel, has left edge 18, and no later than 22 cycles after
that pixel was sampled. A read and a write that meet on one bank in one cycle
are served write first and the read one cycle later. With these rules every
word of a line of 32 pixels or more is written back before the next line reads
it, even with no blanking, so the rule of section 3.6 needs no knowledge of
blanking. Words read for a shorter previous line are not used.

4. Bypass
=========

In bypass, the upper ten bits of each input channel (``c[11:2]``) travel with
the pixel's markers beside the engine and leave with the same 19-cycle
latency, so engine and bypass pixels never overlap at the output. The engine
and its tables are idle for bypass pixels.

Bypass is requested by ``CTRL.BYPASS`` (interface document, section on
registers). The state in force, ``STATUS.BYPASSED``, changes to the requested
state at either of these events, in both directions:

- a pixel with ``pix_in_sof`` high is sampled; that pixel and all after it use
  the new state;
- the pipeline holds no pixel and no valid pixel has been sampled for 1,024
  cycles of ``clk`` (video stopped). A pixel sampled after 1,024 or more
  cycles with no valid pixel uses the new state, one after 1,023 or fewer the
  old one.

After core reset both ``CTRL.BYPASS`` and ``STATUS.BYPASSED`` are 1, the
tables keep their contents, and no pixel is delivered until a pixel with
``pix_in_sof`` arrives. Pixels sampled before that are dropped.

``STATUS.WRITABLE`` is 1 when the bypass is in force and the engine has
drained. Once the bypass is in force, it rises after edge *n* + 14 of the last
engine pixel, sampled at edge *n*, or with the bypass if that edge has passed.
Table writes and table reads from the ring are served while it is 1 and
``mbist_en`` is low. Register writes are always accepted.

5. Frame-buffer bus
===================

``fb_in_data`` and ``fb_in_tag`` pass through two register stages without
reset or clock gate. ``fb_out`` equals ``fb_in`` two ``clk`` edges later
whenever ``clk`` runs, whatever ``rst_n``, ``ring_rst_n``, ``test_mode`` or
``mbist_en`` do. Stage 1 is placed at about two thirds of the width from the
west edge and stage 2 at one third.

6. Configuration ring
=====================

The ring node receives 16-bit words on ``ring_in_*`` and forwards every word
it does not consume to ``ring_out_*`` two ``ring_clk`` edges after the edge
that samples it, through the input register, a decode register and the output
register. Packet formats, the register map and the
table numbers are given in the interface document. Commands for the core
cross to ``clk`` through an asynchronous FIFO with Gray-coded pointers, eight
entries deep, and read data returns through a second FIFO, four entries deep.
Each FIFO entry carries one word and a first-word flag, so a read request
takes two entries and its result three. The node holds the result of the
latest read request, and a fetch takes its data words from a copy made with
its ``READY`` word. All control and status registers are in the core domain.

7. Reset
========

7.1 Behaviour
-------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
an asynchronous active-low input. Its assertion and release are both taken
through a two-stage synchronizer in its own domain, and every register of that
domain that has a reset is reset synchronously from the synchronizer output.
The whole domain therefore enters and leaves reset on one clock edge. This
matters for the tables: the flip-flops that drive macro pins, and all logic
that feeds them, see reset on the same edge, so a write in progress is either
completed whole or not made, and never goes to a wrong address. At the first
reset edge ``A_MEN`` and ``A_BIST_MEN`` of every macro are cleared, and
``A_BIST_EN`` one edge later.

Each side of each clock-crossing FIFO is reset by either reset, through a
two-stage synchronizer of the other domain's reset in its own domain. A reset
of one domain therefore empties both sides of both FIFOs. A command word that
the ring node could not push because the FIFO was full or in reset is dropped
together with the rest of its packet and sets ``STATUS.LOST``. After a reset
of either domain the core discards FIFO entries until it sees a first word, so
the tail of a burst cut by a reset is never written.

In ``test_mode`` the synchronizers are bypassed and the reset ports act on
their domains directly, as synchronous resets.

The table below gives what each reset does. The frame-buffer bus is unaffected
by both.

=========================== ============================== ==============================
Item                        rst_n low                      ring_rst_n low
=========================== ============================== ==============================
Pixel output                no pixel, from 3 edges after   unaffected
                            assertion until the next sof
CTRL, STATUS, MBIST_FAILS   reset values                   STATUS.LOST set
Tables                      keep contents                  keep contents
Table burst in progress     cut; entries not yet written   cut; entries not yet written
                            are lost                       are lost
Ring node                   forwards as before; words for  outputs invalid; after release,
                            the core are dropped and set   waits for ring_in_valid low
                            STATUS.LOST                    (section 7.2)
Pending read data           lost                           lost
Memory BIST                 stopped, restarts after reset  unaffected
                            if mbist_en is high
=========================== ============================== ==============================

7.2 Ring node after reset
-------------------------

The node leaves reset at the second ``ring_clk`` edge after ``ring_rst_n``
rises. It then keeps ``ring_out_valid`` low and discards every incoming word
until it has sampled ``ring_in_valid`` low, and a low ``ring_in_valid``
sampled at that second edge counts. After that it forwards and decodes as
usual, taking the next valid word as a header. The tail of a packet cut by the
reset is therefore neither decoded here nor passed on, where the next node
would take its first word as a header.

7.3 Minimum reset length
------------------------

Each reset must be held low for at least 8 cycles of ``ring_clk`` and 24
cycles of ``clk`` (174.5 ns at the nominal periods), with both clocks running.
That covers the two synchronizer stages of each domain, the other domain's
synchronizer on the FIFO sides, one Gray pointer crossing, and the macro
enables, which are cleared in order. Resets may be asserted alone or together
in any order.

The first access after a reset may come in the first cycle after the reset
port rises. After ``ring_rst_n`` rises, the node discards words as section 7.2
describes. After ``rst_n`` rises, a word for the core is dropped and sets
``STATUS.LOST`` until the release has crossed to ``ring_clk`` (at the nominal
periods, a word sampled at the first or second ``ring_clk`` edge after the
rise). A pixel sampled within 3 ``clk`` edges of the release may be dropped.

8. Memory BIST
==============

The controller ``cce_mbist`` runs March C- (⇕ w0; ⇑ r0 w1; ⇑ r1 w0; ⇓ r0 w1;
⇓ r1 w0; ⇕ r0) with a solid background and then a checkerboard background on
all 16 macros in parallel through their BIST ports, at the functional clock.
The checkerboard writes 0101... at even addresses and 1010... at odd
addresses for "0", and the inverse for "1". The test starts when ``mbist_en``
is high and the core is out of reset. Every macro is idle for one cycle before
and after ``A_BIST_EN`` changes. Read data is compared at the functional
capture registers, whose clock gates are opened by the stage valid bit or by
the BIST read strobe delayed to the capture cycle.

``mbist_done`` rises when the test has ended and stays high while ``mbist_en``
stays high. ``mbist_fail`` is valid with ``mbist_done`` and is high when any
macro failed. ``MBIST_FAILS`` holds one bit per macro. Both outputs are low
from the edge after the one that samples ``mbist_en`` low, and raising
``mbist_en`` again runs the test again. A core reset lowers both outputs
from the third ``clk`` edge that samples ``rst_n`` low, also after the test
has ended, and they rise again only at the end of a test that starts after
the release. The test overwrites every table, so the tables must be loaded
again afterwards. While ``mbist_en`` is high no pixel is delivered and table
accesses from the ring are dropped with ``STATUS.DROPPED`` set.

8.1 Test length
---------------

The test takes a fixed number of ``clk`` edges, whatever the read data.
Counted from edge 0, ``mbist_done`` is low after edges 0 to 5,157 and rises
just after edge 5,158. Edge 0 is the latest of these rising edges of ``clk``:

- the first edge that samples ``mbist_en`` high,
- the second edge that samples ``rst_n`` high after a core reset, on which the
  reset synchronizer releases the core domain,
- the second edge after the edge that samples ``mbist_en`` low, because the
  controller takes two edges to lower ``A_BIST_EN`` and return to idle.

In normal use only the first applies. The second applies when ``mbist_en`` is
already high as the core leaves reset, and the third when ``mbist_en`` is low
for a single cycle. The table below shows how the 5,158 edges are made up.
Every March C- operation takes one edge. The ⇕ w0 and ⇕ r0 elements have
256 operations each and the four other elements 512 each.

=============================================== ======= ============
Step                                            Edges   Last edge
=============================================== ======= ============
``mbist_en`` register                           \       0
Controller leaves idle                          1       1
Engine drain, ``A_BIST_EN`` raised at its end   32      33
Solid background, 2 x 256 + 4 x 512             2,560   2,593
Checkerboard background, 2 x 256 + 4 x 512      2,560   5,153
Last read: macro, capture, compare, fold        4       5,157
``mbist_done`` and ``mbist_fail`` registers     1       5,158
=============================================== ======= ============

The idle cycles around the rise of ``A_BIST_EN`` take no edge of their own.
``A_BIST_EN`` is raised on the last drain edge, and the macros are idle on the
next edge while their port registers take the first operation. ``A_BIST_EN``
stays high until ``mbist_en`` falls, so the idle cycle after it falls is
outside the count.

9. Test
=======

Full scan uses eight chains, balanced to within one flip-flop and stitched by
placement. A lockup latch (``sg13g2_dllrq_1``) is inserted where a chain goes
from ``ring_clk`` flip-flops to ``clk`` flip-flops. No chain ends on the first
stage of a synchronizer. Every clock gate is an ``sg13g2_slgcp_1`` behind
``cce_clock_gate``, whose ``SCE`` is driven by ``scan_en``. In the RTL the
scan ports are present, ``scan_out`` is tied low, and the chains are stitched
in the flow. The RTL holds 104 clock gates. The layout holds a copy of a gate
for each further group of up to eight of its registers (section 10), and
every copy has its gate's ``CLK``, ``GATE`` and ``SCE`` nets, so a copy opens
exactly when its gate does, in shift as well.

10. Memories
============

All 16 macros are single-port IHP SRAMs with BIST ports, behind the wrappers
``cce_sram_256x32``, ``cce_sram_256x48`` and ``cce_sram_256x64``. The wrappers
tie ``A_DLY`` to 1 and the bit masks ``A_BM`` and ``A_BIST_BM`` high, because
every write is a whole word, and join ``A_BIST_CLK`` to ``A_CLK``.

============================ ================================= ========= ===============================
Instances                    Macro                             Unit      Access
============================ ================================= ========= ===============================
SHP_R, SHP_G, SHP_B          RM_IHPSG13_1P_256x32_c2_bm_bist   shaper    one read per engine pixel
LAT_0 to LAT_7               RM_IHPSG13_1P_256x48_c2_bm_bist   lattice   one read per engine pixel
TRK_R, TRK_G, TRK_B          RM_IHPSG13_1P_256x32_c2_bm_bist   tracking  one read per engine pixel
DTH_0, DTH_1                 RM_IHPSG13_1P_256x64_c2_bm_bist   dither    one read and one write per 8 pixels
============================ ================================= ========= ===============================

Every ``A_DOUT`` pin feeds a capture flip-flop directly, placed next to the
pin, because the read takes 5.3 to 5.5 ns at the slow corner. The macros
sample their inputs late (negative setup, 0.3 to 1.1 ns of hold at the slow
corner), so their clock pins are fed about 0.7 ns ahead of the register
leaves. That clears input hold without delay cells and adds 0.7 ns to the read
path.

The SRAM clock pins are taken off the register tree and fed by a branch of
their own, a small tree with no wire much over 600 um: a buffer at the
``clk`` port, a spine buffer half way to the cluster, one buffer for each
group of four SRAMs (north row, south row, upper and lower lattice rows), one
for each pair and one beside each SRAM, which drives its ``A_CLK`` and
``A_BIST_CLK``. Delay cells ahead of each early group's buffer first bring
the four groups level, since the tree's repeaters reach the far groups only.
Delay cells at the root of the branch then set the lead over the
mean register arrival to 0.7 +/- 0.1 ns at the placement estimate, measured
again after repair, and the routed lead is 0.7 +/- 0.2 ns at the slow corner.
The routed lead has come out about 0.05 ns under the estimate.

The register tree is balanced by its structure. Each clock gate is copied
once for each group of at most eight of its registers within 80 um, and the
gate or copy stands at its group and drives it through a drive 4 leaf
buffer. The tree builder then builds one tree from the ``clk`` port, with
drive 16 trunk buffers at most 150 um apart and drive 4 leaf buffers, whose
sinks are the gates, the copies and the ungated registers. The registers of
each leaf net of that tree are driven through a delay cell
(``sg13g2_dlygate4sd1_1``) that stands in for a gate and a drive 4 leaf
buffer, so that every register sits behind the same levels. Leaf nets whose
clock pins would exceed 150 ps of slew at the typical corner are split and
their buffers moved to their sinks.

Every net of the tree is held to the clock-path transition limit of 0.23 ns
at the slow corner (section 13.2). The tree builder joins its last trunk
level to some leaf buffers across more than 1 mm of bare wire, and each
clock port reaches its first tree buffer across the core. A drive 16 buffer
therefore stands at the ``clk`` port, and the ``ring_clk`` port drives the
first of the delay cells that hold its registers level with those of
``clk``, beside the port. Every tree net whose slowest load
reads over 0.19 ns at the slow corner estimate gets a repeater of its
driver's kind half way to its far loads, in passes until none is over. The
far loads are those over half the net's reach from the driver that lie
within half the reach of the farthest load, so a net with loads on two
opposite sides (an SRAM group buffer between its pairs) gets one repeater
for each side in turn, never one at the driver itself. The
router takes a tree net whose loads lie across a lattice bank from its
driver round the bank through a street, since Metal2 and Metal4 are blocked
over the SRAMs and Metal5 runs across, and the estimate does not see that.
The first ECO round therefore reads every tree net above the leaves on the
extraction and gives each one over 0.21 ns at the slow corner a repeater half
way to its far loads, standing in the gap beside the banks where the way up
or down crosses one.

A trim at the tree stage raises only branches whose earliest register lies
more than 0.35 ns ahead of the latest one at the placement estimate, and the
ECO stage trims once more on the extracted layout, raising a branch only
where it lies more than 0.30 ns ahead of the latest register. The ECO trim
of a branch is held to the worst setup slack of the paths that the branch
launches, less 0.05 ns, and a branch with less than 0.12 ns to spare is not
trimmed. Such branches stay early on purpose: the skew costs only hold,
which the ECO repairs, where a full trim had cost a lattice path 0.36 ns of
setup (run 015). No branch is left early by design.

At the slow corner the mean register insertion must stay under 3.2 ns and
the register spread under 0.45 ns, and the clock report fails otherwise. The
same report reads the slew at every pin of the tree in every mode and at
every corner, and fails where one exceeds 0.23 ns.

11. Floorplan
=============

The core is sized at 52% utilization of cells and macros after synthesis, with
an aspect ratio of 1.6 and the long side east to west. The outline is fixed at
RTL freeze. All macros are horizontal, with their pins on the bottom edge in
R0 and on the top edge in MX, always facing a logic channel.

=================== ====================================================================
Area                Contents
=================== ====================================================================
North row           ``SHP_R``, ``SHP_G``, ``DTH_0``, ``TRK_R``, west to east, R0
South row           ``SHP_B``, ``DTH_1``, ``TRK_G``, ``TRK_B``, west to east, MX, with
                    the ring, reset and ring clock pins in the widest gap, after
                    ``DTH_1``
Lattice cluster     ``LAT_0``, ``LAT_1`` (R0) over channel A over ``LAT_2``, ``LAT_3``
                    (MX), then ``LAT_4``, ``LAT_5`` (R0) over channel B over ``LAT_6``,
                    ``LAT_7`` (MX); channels of about 150 um; addresses in at the west
                    mouth, captured data out at the east mouth
West zone           input registers, shaper logic, lattice address generation
East zone           corner select and multipliers, tracking, dither, output registers
Band S              bus stages 1 and 2, ring node, configuration path, BIST controller
=================== ====================================================================

The tracking tables take the east ends of both edge rows, beside the
tracking logic, because they are read every pixel and their pipeline has no
spare stage. The dither banks, each accessed once every eight pixels, stand
west of them. The order with the dither banks at the east ends was built once
(run 010). It moved the tracking tables about 820 um west, and at the clock
tree stage every engine group lost slack against the order above (run 011),
the dither registers included. The two dither banks stand one above the other
in either order, so the nets that serve both banks span the core height
(about 1.1 mm) and are buffered by repair.

The two banks of each lattice row stand 160 um apart. The banks block Metal2
and Metal4, so this street, which holds no cells, carries the vertical nets
between channel A, channel B and the bands. About 420 nets cross the top
lattice row once the clock tree is built, and an 80 um street left global
route overflowing over the banks.

The pins are placed by interface and edge: pixel input, bus output, ``clk``,
``rst_n`` and test ports on the west edge, pixel output and bus input on the
east edge, and the ring ports, ``ring_clk`` and ``ring_rst_n`` on the south
edge.

12. Power grid
==============

The grid has Metal1 rails, Metal5 straps over every macro crossing its Metal4
supply pins (``VDDARRAY!`` joins ``VDD``), TopMetal1 vertical straps,
TopMetal2 horizontal straps, and a TopMetal1 and TopMetal2 core ring. The
TopMetal1 straps of each net stand 31.3 um apart, a 3 um strap every 94 um
(1/24 of the width, the grid of the taps) and two 2 um straps between, so
that a Metal1 rail meets a via stack of its net every 31.3 um. With straps
94 um apart, one rail above the lattice banks carried 1.03 times its
allowance (run 014). Signals use Metal1 to Metal5. Each rail has exactly five TopMetal2 taps from the chip
trunks, three on the north edge at 1/6, 1/2 and 5/6 of the width and two on
the south edge at 1/4 and 3/4. These tap shapes are the only ``VDD`` and
``VSS`` pins, each at least 4 um wide, because a south tap carries about 45 mA
at 1.25 times peak power.

Static drop must stay under 2% per rail at 1.25 times the peak-power workload.
The drop of a resistive grid scales with its current, so the limit at the
workload's own power is 2% / 1.25 = 1.6% (19 mV at 1.2 V). At 1.25 times the
same currents, every grid segment and via must stay under 70% of the
technology LEF's ``DCCURRENTDENSITY``. TopMetal2 wider than 5 um keeps 5 um of
spacing where it runs beside other TopMetal2 for over 50 um.

The peak-power run is 20 lines of random per-pixel color at one pixel per
clock, every bank read each cycle, and random data on the bus. It is the
testbench's workload run, with power averaged from ``workload_start_ns`` to
``workload_end_ns`` (the times of the first and last output pixel of the 20
lines, which the run prints), so the table loading ahead of them is left out. In that run the
shaper, lattice and tracking macros are read on every pixel, while each
line-store bank is read on one cycle in eight and written on another
(section 10). The read energy of the remaining six cycles in eight is
therefore added to each line-store bank, 6/8 x 49.6 pJ x 137.5 MHz = 5.12 mW,
where 49.6 pJ is the read energy of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in
the kit's typical Liberty at 1.2 V. Both banks add 10.2 mW.

13. Timing budgets
==================

The budgets below are at the slow corner with 5% derate. Port delays are
counted from the mean clock arrival at the registers.

=================================== ==============================================================
Path                                Budget
=================================== ==============================================================
Pixel in, pixel out                 2.9 ns and 3.3 ns outside, minimum 0 ns
Bus in, bus out                     3.6 ns outside each, about 3.4 ns for each 730 um hop
Ring in, ring out                   9 ns outside on the 20 ns ring clock
SRAM ``A_CLK`` to capture register  5.6 to 5.8 ns read, 0.22 ns uncertainty, about 0.9 ns for
                                    wire and skew, plus the 0.7 ns of early macro clock
Register to SRAM input              hold of 0.3 to 1.1 ns, met by the early macro clock
Dither recursion                    one cycle, from the error register back to itself
Crossings                           one ``clk`` period, ``set_max_delay -ignore_clock_latency``
=================================== ==============================================================

13.1 Constraints by mode
------------------------

Sign-off times three modes, each with its own constraints: ``func`` (test
mode and scan enable held at 0), ``shift`` (test mode and scan enable at 1,
BIST enable at 0, both clocks at 40 ns on one waveform) and ``mbist`` (test
mode and scan enable at 0). ``mbist_en`` is a synchronous input whose only
load is the BIST enable register, so ``func`` and ``mbist`` time it against
its 3.6 ns budget. Every scan chain starts on a ``ring_clk`` register and ends on a
``clk`` register, which the stitching script enforces, so every scan input is
referred to ``ring_clk`` and every scan output to ``clk`` in all modes.

Placement, the clock tree and routing repair against one set of flow
constraints, and the post-route ECO stage repairs again with each mode's own
constraints in turn. Its third, fourth and fifth rounds repair against the
extraction of the filled layout, with every fill piece grounded, before the
block's metal and active fill is placed. These three rounds swap no pins:
a swap's nets are timed on their estimate in place of the filled
extraction, so the gain that it shows is not there once they are rerouted.
The nets that these rounds add are estimated with 6% more wire capacitance,
the average share of the grounded fill on run 025's routed nets. The flow constraints differ from the sign-off
constraints as listed below, and no difference hides a path that sign-off
times without the ECO stage seeing it.

=============================================== ================================================
Flow constraints                                Reason
=============================================== ================================================
No case analysis                                ``test_mode``, ``scan_en`` and ``mbist_en`` are
                                                free, so functional, scan and BIST arcs are all
                                                timed at the core period
Both clocks at their functional periods         The shift clocks (40 ns) are slower, and hold is
                                                checked at the common edge of both clocks
Hold timed between ``clk`` and ``ring_clk``     ``func`` and ``mbist`` cut it. ``shift`` times it
                                                at the common tester edge, where the
                                                synchronizer inputs keep their hold checks
``set_false_path -from test_mode``              Held by case analysis in every mode, so no mode
                                                times a path from it
``set_false_path -setup -from scan_en``         Held by case analysis in every mode. Its hold is
                                                kept
``set_max_fanout 8``                            The kit's fanout limit, which repair honours only
                                                when the constraints set it. The ECO rounds set
                                                it on top of each mode's constraints
Scan port delays of 3.6 ns                      Tighter than the 10 ns of ``shift``
=============================================== ================================================

13.2 Transition limits and output loads
---------------------------------------

The flow constraints and every mode's constraints set the same transition
limits and output loads.

============================== =========== ===============================================
Limit                          Value       Derivation
============================== =========== ===============================================
Data transition                1.2 ns      About a sixth of the 7.27 ns period. The
                                           Liberty tables step from 1.263 ns to 2.507 ns,
                                           so a slower edge is interpolated over a wide
                                           step, and the timer computes no crosstalk
Clock-path transition          0.23 ns     The 150 ps bar at register clock pins at the
                                           typical corner, times 1.54 (the slow to
                                           typical ratio of ``sg13g2_buf_4`` output
                                           transition at one load), so that a pin that
                                           meets it at the slow corner meets the bar at
                                           the typical corner
Output load, every interface   0.05 pF     About 200 um of Metal3 to Metal5 to the
                                           receiving register (0.16 to 0.21 fF/um,
                                           times 1.12 at the slow corner, 42 fF) and
                                           one drive 4 receiver input (4 fF)
============================== =========== ===============================================

The outputs leave at the east edge (``pix_out_*``, to the panel interface),
the west edge (``fb_out_*`` to the scaler, and the test outputs ``scan_out*``,
``mbist_done`` and ``mbist_fail``) and the south edge (``ring_out_*``). Each
interface carries its own ``set_load``, so that an integrator can change one
without the others. The repair after placement, at the tree stage and in the
ECO rounds aims 20% inside the data limit.

14. Size
========

The estimate is 31,000 cells, counted at synthesis without buffers. The
lattice fraction width ``LATTICE_FRAC_BITS`` may be set from 7 to 11 to come
nearest that count, with the throughput unchanged. Each bit adds about 450 to
1,100 cells, almost all in the nine lattice multipliers. With the pipelined
RTL of run 003, widths 9, 10 and 11 gave 29,904, 31,011 and 31,460 cells, so
the width is 10.
