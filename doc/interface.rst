===================================
Inchworm-CCE interface
===================================

1. Ports
========

Every input lands on a register and every output leaves a register, with no
logic between the port and the flip-flop, apart from the clocks, the two
reset ports and the scan ports. The table below lists all ports.

================== ===== ====== ========= ===== ===============================================
Port               Dir   Bits   Clock     Edge  Function
================== ===== ====== ========= ===== ===============================================
clk                in    1      \         west  core clock, 7.27 ns
rst_n              in    1      async     west  core reset, active low
pix_in_valid       in    1      clk       west  input pixel valid
pix_in_sof         in    1      clk       west  first pixel of a frame
pix_in_eol         in    1      clk       west  last pixel of a line
pix_in_data        in    36     clk       west  R [35:24], G [23:12], B [11:0]
pix_out_valid      out   1      clk       east  output pixel valid
pix_out_sof        out   1      clk       east  first pixel of a frame
pix_out_eol        out   1      clk       east  last pixel of a line
pix_out_data       out   30     clk       east  R [29:20], G [19:10], B [9:0]
fb_in_data         in    128    clk       east  frame-buffer read data
fb_in_tag          in    16     clk       east  frame-buffer read tag
fb_out_data        out   128    clk       west  ``fb_in_data`` two cycles later
fb_out_tag         out   16     clk       west  ``fb_in_tag`` two cycles later
ring_clk           in    1      \         south ring clock, 20 ns
ring_rst_n         in    1      async     south ring reset, active low
ring_in_valid      in    1      ring_clk  south ring word valid
ring_in_data       in    16     ring_clk  south ring word
ring_out_valid     out   1      ring_clk  south ring word valid
ring_out_data      out   16     ring_clk  south ring word
test_mode          in    1      static    west  test mode, bypasses reset synchronizers
scan_en            in    1      clk       west  scan shift enable
scan_in            in    8      clk       west  scan chain inputs
scan_out           out   8      clk       west  scan chain outputs
mbist_en           in    1      clk       west  run memory BIST
mbist_done         out   1      clk       west  BIST finished
mbist_fail         out   1      clk       west  BIST found a fault, valid with ``mbist_done``
================== ===== ====== ========= ===== ===============================================

The top module has one parameter, ``NODE_ID`` (4 bits, default 1), the ring
address of this node.

2. Pixel interface
==================

The pixel interface has no back-pressure. A pixel is transferred in every
cycle in which ``pix_in_valid`` is high, and its result leaves 19 cycles later
(specification, section 3.1). Any pattern of valid cycles, lines and frames is
accepted, including lines of one pixel, zero blanking, a missing ``eol`` and a
missing ``sof``. The markers define the position counters (specification,
section 3.7).

After ``rst_n`` or ``mbist_en`` falls, no pixel is delivered until a pixel
with ``pix_in_sof`` has been sampled. Pixels sampled while ``mbist_en`` is
high are dropped. Pixels sampled within 3 edges of the release of ``rst_n``
may be dropped, and from the fourth edge on they are accepted.

3. Configuration ring
=====================

3.1 Words and packets
---------------------

The ring carries 16-bit words, one per ``ring_clk`` cycle in which
``ring_in_valid`` is high. A packet is a header word followed by ``LEN``
payload words, all in consecutive valid cycles. Packets may follow each other
with no gap. A valid word that follows a gap always starts a new packet.

The header word has the fields below.

======= ======== ===============================================================
Bits    Field    Meaning
======= ======== ===============================================================
15:12   NODE     node address; this node answers to ``NODE_ID``
11:10   OP       0 register write, 1 table write, 2 read request, 3 read fetch
9:0     LEN      number of payload words after the header
======= ======== ===============================================================

Packets for other nodes are forwarded unchanged. A forwarded word sampled at
``ring_clk`` edge *n* leaves ``ring_out_*`` after edge *n* + 2. Packets of
operations 0, 1 and 2 for this node are consumed: ``ring_out_valid`` is low in
the cycles in which their words would have left. Operation 3 is forwarded with
its payload replaced.

3.2 Operations
--------------

The payload of each operation is given below.

======================= ============================================================================
Operation               Payload
======================= ============================================================================
0 register write        word 1: register address in [7:0], [15:8] zero; word 2: data. Words after
                        the second are consumed and ignored. With fewer than two, nothing is written.
1 table write           word 1: table number in [11:8], first entry in [7:0]; then the entries, high
                        word first: two words each for 32-bit tables, three for the lattice (bits
                        [47:32], [31:16], [15:0]). The entry number increments after each entry and
                        wraps from 255 to 0. An incomplete last entry is dropped.
2 read request          word 1: [15] space (0 register, 1 table), table number in [11:8], entry or
                        register address in [7:0]. In a register read, bits [14:8] are ignored.
                        The result replaces any earlier result.
3 read fetch            four words, replaced on the way through by: word 1 ``READY`` in [15], [14:0]
                        zero; words 2 to 4 the data bits [47:32], [31:16], [15:0]. With ``READY`` 0
                        the data words are zero. With ``LEN`` below 4 only those words are replaced,
                        and words after the fourth leave as zero.
======================= ============================================================================

A register read returns the register in data bits [15:0]. A read of a 32-bit
table returns the entry in bits [31:0]. All other data bits are zero.
``READY`` is 1 once the result of the latest read request has arrived and
has not yet been fetched, and a fetch with ``READY`` 1 marks the result as
fetched. A fetch of ``LEN`` 0 leaves the result unfetched. A read request that
the ring node drops (section 4, ``STATUS.LOST``) also replaces the earlier
result, so ``READY`` stays 0 until the result of a later request has arrived.
A read request of ``LEN`` 0 replaces it too and yields no result.

A fetch whose header is sampled at least 24 ``ring_clk`` cycles after the last
word of its read request finds ``READY`` at 1, unless an earlier fetch has
taken the result, while the core clock runs and neither domain is reset. A table entry or register is written within 24
``ring_clk`` cycles after its last word is sampled. These bounds hold at the
nominal periods. There the core keeps up with writes back to back and with
one read request every four ``ring_clk`` cycles. Read requests that come
closer, or bursts at other clock periods, can fill the command FIFO
(section 5).

3.3 Tables
----------

The table numbers are listed below. The entry formats are in the
specification, section 3.

====== ========= ====== =========================================
Number Table     Bits   Contents
====== ========= ====== =========================================
0      SHP_R     32     red shaper
1      SHP_G     32     green shaper
2      SHP_B     32     blue shaper
3      TRK_R     32     red tracking
4      TRK_G     32     green tracking
5      TRK_B     32     blue tracking
8 - 15 LAT_0 - 7 48     lattice banks, bank *n* at number 8 + *n*
====== ========= ====== =========================================

Numbers 6 and 7 are not mapped. A write or read that names them is dropped,
and such a read returns zero data.

4. Registers
============

All registers are 16 bits wide and lie in the core domain. Unmapped addresses
read as zero and ignore writes. Reserved bits read as zero.

====== ============ ====== ======= =======================================================
Addr   Name         Access Reset   Contents
====== ============ ====== ======= =======================================================
0x00   ID           RO     0xCCE1  block identification
0x01   CTRL         RW     0x0001  [0] BYPASS: 1 requests the bypass
0x02   STATUS       see    0x0003  [0] BYPASSED (RO): bypass in force
                    below          [1] WRITABLE (RO): bypass in force and engine
                                   drained (specification, section 4)
                                   [2] DROPPED (W1C): a table access was dropped
                                   [3] LOST (W1C): a ring command was lost
                                   [4] MBIST_DONE (RO), [5] MBIST_FAIL (RO)
0x03   MBIST_FAILS  RO     0x0000  one bit per macro: [0] SHP_R, [1] SHP_G, [2] SHP_B,
                                   [3] TRK_R, [4] TRK_G, [5] TRK_B, [6] DTH_0, [7] DTH_1,
                                   [15:8] LAT_7 to LAT_0 (LAT_n in bit 8 + n)
====== ============ ====== ======= =======================================================

W1C bits are cleared by writing 1. ``STATUS.DROPPED`` is set when a complete
table entry or a table read is dropped (specification, section 4), and by a
write or read that names table 6 or 7. A write to a mapped table that
completes no entry sets nothing.

``STATUS.LOST`` is set when the ring node drops the words of a command because
the command FIFO was full or in reset. It reads 1 after every ``ring_rst_n``
assertion. This holds also when ``rst_n`` is asserted meanwhile, as long as
``rst_n`` falls at least three ``clk`` cycles before ``ring_rst_n`` rises. A
core reset that starts later can leave it 0.

5. Requests that meet
=====================

The outcome of each case in which two requests can meet on one address or
resource is given below.

============================================ ==================================================================
Case                                         Outcome
============================================ ==================================================================
Table write and pixel read of one table      Cannot meet. Writes are served only while ``WRITABLE`` is 1. A
                                             ``sof`` that ends the bypass clears ``WRITABLE`` at the edge that
                                             samples it, and an entry completed from that edge on is dropped.
Table read and pixel read of one table       As for the table write; a dropped read returns zero data.
Dither read and write on one bank            The write is served first and the read one cycle later.
CTRL write and ``sof`` on one edge           The ``sof`` pixel uses the value of ``CTRL.BYPASS`` from before
                                             that edge.
CTRL write while video has stopped           The new state is taken once no pixel has been sampled for 1,024
                                             cycles and the pipeline is empty.
Setting and clearing a W1C bit on one edge   The bit stays set.
Two read requests before a fetch             The second result replaces the first.
Fetch before the result has arrived          ``READY`` is 0 and the result stays pending.
Command while the command FIFO is full       The rest of that command is dropped and ``STATUS.LOST`` is set.
                                             A read request so dropped leaves ``READY`` at 0 (section 3.2).
Ring reset during a packet                   The packet is cut. Entries completed before the reset are written
                                             or dropped as a whole, and the tail is discarded by the core.
Core reset during a packet                   As for the ring reset; the ring node keeps forwarding.
Both resets on one edge, or in any order     The outcome of each reset alone, combined.
``mbist_en`` rising during video             Pixels from then on are dropped; pixels already inside leave with
                                             unspecified data. The tables are overwritten.
``mbist_en`` falling                         The BIST stops at once and leaves ``A_BIST_EN`` low after one idle
                                             cycle. Pixels are delivered again from the next ``sof``.
``mbist_en`` low for one cycle, or high as   The test runs whole, and its length is counted from a later edge
the core leaves reset                        (specification, section 8.1).
============================================ ==================================================================

6. Memory BIST
==============

``mbist_done`` and ``mbist_fail`` are described in the specification, section
8, and the edge on which ``mbist_done`` rises in section 8.1. ``MBIST_FAILS``
is cleared when a test starts and is valid once ``mbist_done`` is high.
