UPWIND-XCT interface
====================

UPWIND-XCT has three interfaces on one core clock and one APB clock. The mode-decision stage sends you coding trees on
``ct_``, the block returns one 1,024-bit record per target macroblock on ``mb_``, and you load the per-picture tables and
read status over APB. Every port is registered at the block edge. Bit 0 is the least significant bit of every field,
and signed fields are two's complement.

Ports
-----

===============  =====  =====  ========  ===============================================================
Port             Dir    Width  Clock     Use
===============  =====  =====  ========  ===============================================================
core_clk         in     1      .         core clock, 1.4 GHz
core_rst_n       in     1      async     core reset, active low
apb_clk          in     1      .         APB clock, 100 MHz, asynchronous to core_clk
apb_rst_n        in     1      async     APB reset, active low
ct_tdata         in     128    core_clk  coding-tree beat
ct_tvalid        in     1      core_clk  beat valid
ct_tlast         in     1      core_clk  last beat of a source picture
ct_tready        out    1      core_clk  beat accepted when high with ``ct_tvalid``
mb_tdata         out    256    core_clk  record beat
mb_tvalid        out    1      core_clk  beat valid
mb_tlast         out    1      core_clk  last (fourth) beat of a record
mb_tuser         out    3      core_clk  [1:0] rung, [2] first beat of a record
mb_tready        in     1      core_clk  beat accepted when high with ``mb_tvalid``
apb_psel         in     1      apb_clk   APB3 select
apb_penable      in     1      apb_clk   APB3 enable
apb_pwrite       in     1      apb_clk   APB3 write
apb_paddr        in     12     apb_clk   byte address, word aligned
apb_pwdata       in     32     apb_clk   write data
apb_prdata       out    32     apb_clk   read data
apb_pready       out    1      apb_clk   transfer done
apb_pslverr      out    1      apb_clk   transfer refused
irq              out    1      apb_clk   level interrupt, high while any enabled status bit is set
scan_en          in     1      .         scan shift enable, 0 in functional use
scan_mode        in     1      .         test mode, 0 in functional use
scan_in          in     16     .         scan chain inputs
scan_out         out    16     .         scan chain outputs
===============  =====  =====  ========  ===============================================================

Hold ``scan_en`` and ``scan_mode`` at 0 in functional use.

Coding-tree input
-----------------

A source picture is a sequence of beats in coding order. Bits [127:126] give the beat kind.

====  =========  =============================================================================
Kind  Name       Meaning
====  =========  =============================================================================
0     picture    starts a picture; must be the first beat of every picture
1     CTU        starts the next 64x64 coding tree unit in raster order
2     PU         one prediction unit of the current CTU
3     .          reserved
====  =========  =============================================================================

Picture beat (kind 0): [31:0] picture order count, which the block does not use. Other bits are zero.

CTU beat (kind 1): [5:0] CTU column, [13:8] CTU row. CTUs arrive in raster order, so the position is known from the
order. A position that differs from the expected one is counted as a malformed beat and the expected position is used.

PU beat (kind 2):

=========  ======  ==========================================================================
Bits       Field   Meaning
=========  ======  ==========================================================================
[125:122]  x       left edge inside the CTU, in 4-sample units (0 to 15)
[121:118]  y       top edge inside the CTU, in 4-sample units (0 to 15)
[117:114]  w       width in 4-sample units, minus one (0 to 15, so 4 to 64 samples)
[113:110]  h       height in 4-sample units, minus one
[109]      use0    list 0 is used
[108:105]  ref0    list 0 reference index
[104]      use1    list 1 is used
[103:100]  ref1    list 1 reference index
[95:80]    mvx0    list 0 horizontal vector, quarter samples, signed
[79:64]    mvy0    list 0 vertical vector, quarter samples, signed
[63:48]    mvx1    list 1 horizontal vector
[47:32]    mvy1    list 1 vertical vector
=========  ======  ==========================================================================

Other bits are zero. An intra coding unit is sent as a PU with both use bits clear. CU splits and asymmetric shapes need
no beat of their own, because every PU states its rectangle.

A picture is open from its picture beat to the beat with ``ct_tlast``. These beats are malformed, counted, and set
status bit ``malformed``:

- a kind 3 beat, dropped;
- a PU that reaches beyond its CTU (x + w + 1 > 16 or y + h + 1 > 16), dropped;
- a CTU or PU beat while no picture is open, or a PU before the picture's first CTU beat, dropped;
- a picture beat while a picture is open, dropped;
- a CTU beat whose position differs from the expected one, taken at the expected position;
- a CTU beat beyond the picture's last CTU, whose PUs then write nothing but still count saturation.

``ct_tlast`` closes the picture on any beat, a dropped one too. A picture that ends before its last CTU is not
malformed. Its records over the missing CTUs are undefined, and later pictures are not affected. Saturation is counted
per PU beat and component, for the used lists of PUs that are taken.

The input unit turns PUs into 64-bit records on the 8x8 grid. The record of an 8x8 block takes the last PU of the CTU
that covers the block's centre sample (4, 4). Blocks that no PU covers are intra. Vectors saturate to the record's
fields (horizontal -8192 to 8191, vertical -4096 to 4095) and each saturated component of a used list is counted.
Reference indices are kept as sent.

``ct_tready`` follows ``ct_tvalid``: after a cycle without a beat it rises in the second cycle after ``ct_tvalid``
rises, and then stays high for back-to-back beats. It is also low while the input unit writes a finished CTU into
the window, while the window still holds source
rows that lanes need, during a core reset, and after a picture beat until that picture's tables are in place
(see Tables). A picture whose tables never arrive therefore stalls the input.

Record output
-------------

Each target macroblock leaves as one record of four beats. Beat k carries record bits [256k+255:256k]. ``mb_tuser[2]``
is set on beat 0 and ``mb_tlast`` on beat 3. ``mb_tuser[1:0]`` is the rung on every beat. A core reset can cut a record
short, so drop a record that has not ended when a beat with ``mb_tuser[2]`` set arrives.

Record layout:

===================  ==========  ======================================================================================
Bits                 Field       Meaning
===================  ==========  ======================================================================================
[6:0]                mb_x        macroblock column
[14:8]               mb_y        macroblock row
[17:16]              rung        0 = 1080p, 1 = 720p, 2 = 540p, 3 = 360p (the rung's table slot)
[18]                 parity      picture parity (0 for the first picture beat taken after reset, then alternating)
[19]                 intra       every 8x8 block is intra; all vector and reference fields are zero
[21:20]              mb_type     0 = 16x16, 1 = 16x8, 2 = 8x16, 3 = 8x8
[29:22]              sub_type    2 bits for each 8x8 block k at [23+2k:22+2k]: 0 = 8x8, 1 = 8x4, 2 = 4x8, 3 = 4x4
[37:30]              use         2 bits for each 8x8 block k at [31+2k:30+2k]: bit 0 list 0, bit 1 list 1
[69:38]              ref         4 bits for each list and 8x8 block at [41+4i:38+4i], i = 2k + list
[87:70]              cost        chosen cost, saturated at 262,143
[127:88]             .           zero
[181+54b:128+54b]    mv          4x4 block b (raster order in the macroblock, 0 to 15): [13:0] list 0 x,
                                 [26:14] list 0 y, [40:27] list 1 x, [53:41] list 1 y
[1023:992]           .           zero
===================  ==========  ======================================================================================

Bits that the table does not list, [7] and [15] among them, are zero.

8x8 block k covers 4x4 blocks in raster order: k = 0 top left, 1 top right, 2 bottom left, 3 bottom right. Vectors are in
quarter samples of the rung's picture. A list that an 8x8 block does not use has zero vectors and reference there.

Records of one macroblock row of one rung leave in column order. The order between rows, rungs and pictures is free,
so match records by (parity, rung, mb_y, mb_x).

Registers
---------

Registers are 32 bits wide. Unlisted addresses read zero and ignore writes. Bits outside the listed fields read zero
and ignore writes. COMMIT and SNAPSHOT read zero, writes to RO registers are ignored, and ``apb_pslverr`` is set only
for the refusals under Requests that meet. Any access completes in one wait state,
except in the first 3 apb_clk cycles after ``apb_rst_n`` rises, while the block's synchronized APB reset is still
asserted, when ``apb_pready`` stays low until it ends.

===========  =================  ====  ===============================================================
Address      Name               Type  Fields
===========  =================  ====  ===============================================================
0x000        CTRL               RW    [0] enable (the input unit takes beats only while set); a write
                                      takes effect at ``ct_tready`` before the write completes
0x004        STATUS             RO    [0] commit pending, [1] core in reset, [2] table check busy
0x008        IRQ_STATUS         W1C   [0] picture done (see COUNT_PICTURES), [1] malformed,
                                      [2] saturated, [3] commit check failed
0x00C        IRQ_ENABLE         RW    same bits as IRQ_STATUS
0x010        COMMIT             WO    write 1 to check the shadow tables and queue them
0x014        SNAPSHOT           WO    write 1 to copy the counters below from the core; read them
                                      at least 4 apb_clk cycles later
0x020        COUNT_RECORDS      RO    records whose last beat has been taken on ``mb_`` since reset,
                                      from the last snapshot
0x024        COUNT_PICTURES     RO    pictures finished since reset. A picture is done, and counted as
                                      finished, when its last beat has been taken and its last CTU
                                      written into the window. Its records can still be on their way.
0x028        COUNT_SATURATED    RO    saturated vector components
0x02C        COUNT_MALFORMED    RO    malformed beats
0x030        SOURCE_SIZE        RW    [11:0] width, [27:16] height, in luma samples, multiples of 8
0x100+0x80r  RUNG_GEOMETRY      RW    [6:0] MB columns, [14:8] MB rows, [15] rung enable,
                                      [22:16] horizontal inverse ratio, [30:24] vertical inverse ratio
0x104+0x80r  RUNG_SCALE         RW    [8:0] horizontal scale, [24:16] vertical scale
0x108+0x80r  RUNG_COST          RW    [7:0] lambda, [19:8] vertical vector limit
0x140+0x80r  RUNG_REF0 (8)      RW    list 0 entries, two per word, 0x140 + 4n holds indices 2n and 2n+1
0x160+0x80r  RUNG_REF1 (8)      RW    list 1 entries, same layout
===========  =================  ====  ===============================================================

The input unit counts a beat's malformed and saturated events, and sets their IRQ_STATUS bits, when it processes
the beat, which can be well after the beat's handshake while the previous CTU waits to be written into the window. An
event reaches IRQ_STATUS within 9 apb_clk cycles of that, and one that has not reached it when ``core_rst_n`` falls is
lost.

r is the rung, 0 to 3. A reference entry is 16 bits: [7:0] POC factor, signed, 64 = 1.0, and [11:8] the rung's
reference index. In a word, index 2n is in [15:0] and index 2n+1 in [31:16].

Table fields:

- Inverse ratio: source samples per target macroblock, one of 32, 48, 64, 80 and 96 (2 to 6 times the target size).
  It also gives the source footprint of every target sample, in sixteenths. COMMIT refuses any other value on an
  enabled rung.
- Scale: the vector scale, in 1/256 (256 = 1.0). Software writes 4096 divided by the inverse ratio, rounded.
- Lambda: the weight of one vector bit in the cost.
- Vertical vector limit: the largest vertical vector magnitude of the rung's level, in quarter samples.

An enabled rung with 0 MB columns or 0 MB rows gives no records.

Tables
------

SOURCE_SIZE and the RUNG_* registers are the tables. They are written into a shadow set on apb_clk. Writing 1 to COMMIT
first checks that every enabled rung's inverse ratios are whole ratios from 2 to 6, which keeps every macroblock row
within two CTU rows. The check takes one apb_clk cycle for each rung in rung order, from the cycle in which the COMMIT
write completes, and stops at the first enabled rung that fails, so it takes at most 4 cycles. STATUS[2] is set
meanwhile. A failing commit sets IRQ_STATUS[3] and is dropped. A COMMIT refused with ``apb_pslverr`` sets no status bit.
A passing commit sets STATUS[0] until the core has copied the shadow set. While STATUS[0] or STATUS[2] is set, writes to
tables and to COMMIT complete with ``apb_pslverr`` = 1 and change nothing.

Every picture takes exactly one commit. The input unit takes a picture beat and then holds ``ct_tready`` low until a
commit is pending and the table set of the new picture's parity is no longer used by any macroblock. The shadow set is
then copied into that table set, the pending commit is cleared, and the picture's next beat is taken. Rows of two
pictures can therefore be in the lanes at once, each with its own tables.

Requests that meet
------------------

=================================================  ===============================================================
Case                                               Outcome
=================================================  ===============================================================
window bank: lane read and input write, one cycle  the read goes ahead and the write waits for a free cycle
staging bank: record write and drain, one cycle    the write goes ahead and the drain waits one cycle
neighbor line: write and read of one entry         cannot happen: each lane has its own cycles of the slot, and the
                                                   wavefront rule orders a row's write before the read below it
APB write to a table during a commit               refused with ``apb_pslverr`` = 1, table unchanged
APB write to COMMIT while a commit is pending      refused with ``apb_pslverr`` = 1
APB access during a core reset                     SNAPSHOT and COMMIT writes are refused with ``apb_pslverr`` = 1
                                                   until 4 apb_clk cycles after ``core_rst_n`` rises; all other
                                                   accesses complete normally, and COUNT_* reads return the
                                                   last snapshot
=================================================  ===============================================================

Resets
------

Each reset is synchronized to its own clock, on assertion and release, through two flip-flops. Logic, handshake outputs
and clock-gate enables all use that one registered reset, so all of them change on a clock edge. Hold each reset low for
at least 8 cycles of apb_clk (80 ns), and assert both at power-up.

During a core reset, ``ct_tready`` and ``mb_tvalid`` are low, every record in flight is lost, the table sets and the
counters are cleared, and a commit that is pending or in its check is dropped. The next picture must start with a
picture beat and a fresh commit, so write COMMIT again after the reset. A core reset leaves CTRL, IRQ_STATUS,
IRQ_ENABLE and the shadow tables as they are. It does not change the counter snapshot either, so COUNT_* return the
last snapshot during and after it. Write SNAPSHOT once STATUS[1] has cleared to read the cleared counters.

During an APB reset CTRL, IRQ_STATUS, IRQ_ENABLE and the interrupt clear, the shadow tables, the counters and their
snapshot keep their values, and the core goes on with the tables it already has. An APB reset neither drops nor
stops a commit whose COMMIT write has completed. A check in progress pauses during the reset and goes on after it, and
a commit that passes stays pending (STATUS[0]) until the core copies it, as without the reset. After an APB reset,
write CTRL and IRQ_ENABLE again, and do not write COMMIT again for a commit written before it. The snapshot clears
only while both resets are asserted.

Pin placement
-------------

The block is 398.04 x 265.36 um, and every signal pin lies on its edge near the unit that it serves. ``ct_`` is on
the west edge at the input corridor and ``mb_`` on the east edge at the output unit. APB and ``irq`` are on the north
edge and the clocks, resets and scan ports on the south edge, both near the middle. The supply pins VDD and VSS are
the M9 straps over the whole block and are not listed here.

=====  ==========  =====  ==================  ====
Side   Edge        Layer  Span (um)           Pins
=====  ==========  =====  ==================  ====
west   x = 0       M4     136.524 to 149.004   131
east   x = 398.04  M4     143.532 to 168.588  262
north  y = 265.36  M5     248.652 to 256.428  82
south  y = 0       M5     247.404 to 250.956  38
=====  ==========  =====  ==================  ====

The span runs from the centre of the first pin to the centre of the last, measured along the edge from the block's
lower left corner. The layout flow places each side's pins as one group in the order below, from the south end of
the west and east edges and from the west end of the north and south edges, with every bus in ascending bit order. A
range such as ``ct_tdata[0:127]`` stands for those bits in the order written. ``make handoff`` checks the abstract
against this section.

West side, ``ct_``::

    ct_tvalid ct_tlast ct_tready ct_tdata[0:127]

East side, ``mb_``::

    mb_tvalid mb_tlast mb_tready mb_tuser[0:2] mb_tdata[0:255]

North side, APB and ``irq``::

    apb_psel apb_penable apb_pwrite apb_paddr[0:11] apb_pwdata[0:31] apb_prdata[0:31] apb_pready apb_pslverr irq

South side, clocks, resets and scan::

    core_clk core_rst_n apb_clk apb_rst_n scan_en scan_mode scan_in[0:15] scan_out[0:15]

Scan
----

Every flip-flop except the two synchronizer flops of each reset is a scan flop, 41,379 in all at LANES = 2, on 16
chains from ``scan_in[i]`` to ``scan_out[i]``. To shift, hold ``scan_mode`` and ``scan_en`` at 1 and drive
``core_clk`` and ``apb_clk`` from one tester clock at 10 ns (100 MHz), so that both ports rise on the same edge. A bit
on ``scan_in[i]`` at a rising edge reaches ``scan_out[i]`` after as many rising edges as chain i has flops. Each scan
flop passes on the complement of its scan input, because the kit's scan flop has an inverted output only, so a chain
with an odd number of flops returns its input inverted.

========  =====  =================================================  ========
Chain     Flops  Clocks along the chain                             Output
========  =====  =================================================  ========
0         2,586  1,895 on apb_clk, a lockup latch, 691 on core_clk  true
1 to 4    2,586  core_clk                                           true
5         2,587  core_clk                                           inverted
6 to 9    2,586  core_clk                                           true
10        2,587  core_clk                                           inverted
11 to 14  2,586  core_clk                                           true
15        2,587  core_clk                                           inverted
========  =====  =================================================  ========

Chain 0 is the only chain that changes clock. Its lockup latch is transparent while apb_clk is low, so it holds the
last apb_clk flop's bit through the high half of the cycle and the first core_clk flop samples the previous bit at
the rising edge, although core_clk reaches its flops later than apb_clk inside the block. The latch adds no cycle to
the chain. It relies on both clock ports rising together, which is why both must come from the tester clock.
