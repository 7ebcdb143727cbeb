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
- a CTU beat beyond the picture's last CTU, whose PUs then write nothing.

``ct_tlast`` closes the picture on any beat, a dropped one too. Saturation is counted per PU beat and component, for the
used lists of PUs that are taken.

The input unit turns PUs into 64-bit records on the 8x8 grid. The record of an 8x8 block takes the last PU of the CTU
that covers the block's centre sample (4, 4). Blocks that no PU covers are intra. Vectors saturate to the record's
fields (horizontal -8192 to 8191, vertical -4096 to 4095) and each saturated component is counted. Reference indices
are kept as sent.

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

8x8 block k covers 4x4 blocks in raster order: k = 0 top left, 1 top right, 2 bottom left, 3 bottom right. Vectors are in
quarter samples of the rung's picture. A list that an 8x8 block does not use has zero vectors and reference there.

Records of one macroblock row of one rung leave in column order. The order between rows, rungs and pictures is free,
so match records by (parity, rung, mb_y, mb_x).

Registers
---------

Registers are 32 bits wide. Unlisted addresses read zero and ignore writes. Any access completes in one wait state,
except in the first 3 apb_clk cycles after ``apb_rst_n`` rises, while the block's synchronized APB reset is still
asserted, when ``apb_pready`` stays low until it ends.

===========  =================  ====  ===============================================================
Address      Name               Type  Fields
===========  =================  ====  ===============================================================
0x000        CTRL               RW    [0] enable (the input unit takes beats only while set)
0x004        STATUS             RO    [0] commit pending, [1] core in reset, [2] table check busy
0x008        IRQ_STATUS         W1C   [0] picture done, [1] malformed, [2] saturated,
                                      [3] commit refused
0x00C        IRQ_ENABLE         RW    same bits as IRQ_STATUS
0x010        COMMIT             WO    write 1 to check the shadow tables and queue them
0x014        SNAPSHOT           WO    write 1 to copy the counters below from the core; read them
                                      at least 4 apb_clk cycles later
0x020        COUNT_RECORDS      RO    records sent on ``mb_`` since reset, from the last snapshot
0x024        COUNT_PICTURES     RO    pictures finished since reset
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

r is the rung, 0 to 3. A reference entry is 16 bits: [7:0] POC factor, signed, 64 = 1.0, and [11:8] the rung's
reference index. In a word, index 2n is in [15:0] and index 2n+1 in [31:16].

Table fields:

- Inverse ratio: source samples per target macroblock, one of 32, 48, 64, 80 and 96 (2 to 6 times the target size).
  It also gives the source footprint of every target sample, in sixteenths. COMMIT refuses any other value on an
  enabled rung.
- Scale: the vector scale, in 1/256 (256 = 1.0). Software writes 4096 divided by the inverse ratio, rounded.
- Lambda: the weight of one vector bit in the cost.
- Vertical vector limit: the largest vertical vector magnitude of the rung's level, in quarter samples.

Tables
------

Tables are written into a shadow set on apb_clk. Writing 1 to COMMIT first checks that every enabled rung's inverse
ratios are whole ratios from 2 to 6, which keeps every macroblock row within two CTU rows. The check takes 4 apb_clk
cycles and STATUS[2] is set meanwhile. A failing commit sets IRQ_STATUS[3] and is dropped. A passing one sets STATUS[0] until the core has copied
the shadow set. While STATUS[0] or STATUS[2] is set, writes to tables and to COMMIT complete with ``apb_pslverr`` = 1 and
change nothing.

Every picture takes exactly one commit. The input unit takes a picture beat and then holds ``ct_tready`` low until a
commit is pending and the table set of the new picture's parity is no longer used by any macroblock. The shadow set is
then copied into that table set, the pending commit is cleared, and the picture's next beat is taken. Rows of two pictures can therefore be in the
lanes at once, each with its own tables.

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
                                                   accesses complete normally
=================================================  ===============================================================

Resets
------

Each reset is synchronized to its own clock, on assertion and release, through two flip-flops. Logic, handshake outputs
and clock-gate enables all use that one registered reset, so all of them change on a clock edge. Hold each reset low for
at least 8 cycles of apb_clk (80 ns). During a core reset, ``ct_tready`` and ``mb_tvalid`` are low, every record in
flight is lost, the table sets are cleared, and the next picture must start with a picture beat and a fresh commit.
During an APB reset the registers and the interrupt clear, the shadow tables keep their contents, and the core goes on
with the tables it already has. The counters and their snapshot belong to the core and are cleared only by a core
reset. Either reset drops a commit that is pending and not yet copied, so write COMMIT again after it. A commit that the
core copied before the APB reset ended stays copied.

Pin placement
-------------

The block is 398.04 x 265.36 um, and every signal pin lies on its edge near the unit that it serves. ``ct_`` is on
the west edge at the input corridor and ``mb_`` on the east edge at the output unit. APB and ``irq`` are on the north
edge and the clocks, resets and scan ports on the south edge, both near the middle. The supply pins VDD and VSS are
the M9 straps over the whole block and are not listed here.

=====  ==========  =====  ==================  ====
Side   Edge        Layer  Span (um)           Pins
=====  ==========  =====  ==================  ====
west   x = 0       M4     88.236 to 140.940   131
east   x = 398.04  M4     143.532 to 168.588  262
north  y = 265.36  M5     219.084 to 266.508  82
south  y = 0       M5     231.084 to 254.988  38
=====  ==========  =====  ==================  ====

The span runs from the centre of the first pin to the centre of the last, measured along the edge from the block's
lower left corner. The pin placer of the layout flow chose each position from the placed logic, so the bits of a bus
are not in bit order. The lists below give the order exactly, from the south end of the west and east edges and from
the west end of the north and south edges. A range such as ``ct_tdata[99:96]`` stands for those bits in the order
written. ``make handoff`` checks the abstract against this section, so a layout that moves a pin fails the hand-off
until the section is updated.

West side, ``ct_``::

    ct_tdata[99:96] ct_tdata[7:6] ct_tdata[31:14] ct_tdata[12:13] ct_tdata[11:8] ct_tdata[5:3] ct_tdata[1:2]
    ct_tdata[0] ct_tlast ct_tdata[127:126] ct_tready ct_tvalid ct_tdata[105] ct_tdata[95] ct_tdata[93:94]
    ct_tdata[86] ct_tdata[89] ct_tdata[85] ct_tdata[92] ct_tdata[90:91] ct_tdata[87:88] ct_tdata[83]
    ct_tdata[80] ct_tdata[84] ct_tdata[82:81] ct_tdata[120] ct_tdata[113] ct_tdata[121] ct_tdata[119]
    ct_tdata[112] ct_tdata[106] ct_tdata[110] ct_tdata[118] ct_tdata[111] ct_tdata[108:107] ct_tdata[117]
    ct_tdata[115] ct_tdata[101] ct_tdata[122] ct_tdata[114] ct_tdata[116] ct_tdata[123] ct_tdata[125:124]
    ct_tdata[100] ct_tdata[103:102] ct_tdata[71] ct_tdata[109] ct_tdata[70] ct_tdata[104] ct_tdata[65]
    ct_tdata[75:73] ct_tdata[69] ct_tdata[72] ct_tdata[66] ct_tdata[68] ct_tdata[79] ct_tdata[64] ct_tdata[67]
    ct_tdata[78] ct_tdata[76:77] ct_tdata[59:60] ct_tdata[63] ct_tdata[50] ct_tdata[61:62] ct_tdata[57:56]
    ct_tdata[58] ct_tdata[54:55] ct_tdata[52:53] ct_tdata[48] ct_tdata[51] ct_tdata[49] ct_tdata[43]
    ct_tdata[36] ct_tdata[33:34] ct_tdata[47] ct_tdata[38] ct_tdata[42] ct_tdata[44] ct_tdata[41] ct_tdata[35]
    ct_tdata[37] ct_tdata[39] ct_tdata[32] ct_tdata[40] ct_tdata[46:45]

East side, ``mb_``::

    mb_tvalid mb_tuser[2:0] mb_tready mb_tlast mb_tdata[9] mb_tdata[99:90] mb_tdata[8] mb_tdata[89:83]
    mb_tdata[81:80] mb_tdata[7] mb_tdata[79:78] mb_tdata[72] mb_tdata[6:5] mb_tdata[53:52] mb_tdata[50]
    mb_tdata[30:29] mb_tdata[20] mb_tdata[14:12] mb_tdata[33] mb_tdata[4] mb_tdata[41] mb_tdata[37] mb_tdata[43]
    mb_tdata[34] mb_tdata[21] mb_tdata[23:24] mb_tdata[17:16] mb_tdata[40] mb_tdata[49] mb_tdata[32]
    mb_tdata[46] mb_tdata[38] mb_tdata[18] mb_tdata[27] mb_tdata[31] mb_tdata[28] mb_tdata[10] mb_tdata[26]
    mb_tdata[48:47] mb_tdata[11] mb_tdata[44:45] mb_tdata[3] mb_tdata[39] mb_tdata[35] mb_tdata[2] mb_tdata[25]
    mb_tdata[22] mb_tdata[1] mb_tdata[15] mb_tdata[51] mb_tdata[42] mb_tdata[36] mb_tdata[70] mb_tdata[19]
    mb_tdata[0] mb_tdata[112] mb_tdata[67] mb_tdata[59] mb_tdata[117] mb_tdata[102] mb_tdata[66] mb_tdata[62]
    mb_tdata[57] mb_tdata[128] mb_tdata[110] mb_tdata[65] mb_tdata[123] mb_tdata[106] mb_tdata[56] mb_tdata[105]
    mb_tdata[113] mb_tdata[109] mb_tdata[107] mb_tdata[54] mb_tdata[111] mb_tdata[120] mb_tdata[76] mb_tdata[73]
    mb_tdata[108] mb_tdata[71] mb_tdata[69:68] mb_tdata[64] mb_tdata[179] mb_tdata[115] mb_tdata[189]
    mb_tdata[183] mb_tdata[63] mb_tdata[60] mb_tdata[171] mb_tdata[121] mb_tdata[55] mb_tdata[197] mb_tdata[116]
    mb_tdata[104] mb_tdata[101] mb_tdata[130] mb_tdata[184] mb_tdata[186] mb_tdata[131] mb_tdata[75]
    mb_tdata[77] mb_tdata[114] mb_tdata[74] mb_tdata[178] mb_tdata[176] mb_tdata[140] mb_tdata[100]
    mb_tdata[103] mb_tdata[58] mb_tdata[211] mb_tdata[127] mb_tdata[202] mb_tdata[216] mb_tdata[61]
    mb_tdata[133] mb_tdata[209] mb_tdata[175] mb_tdata[82] mb_tdata[195] mb_tdata[126] mb_tdata[205]
    mb_tdata[177] mb_tdata[151] mb_tdata[144] mb_tdata[142] mb_tdata[122] mb_tdata[152] mb_tdata[134]
    mb_tdata[204] mb_tdata[232] mb_tdata[234] mb_tdata[155] mb_tdata[170] mb_tdata[132] mb_tdata[150]
    mb_tdata[180] mb_tdata[154] mb_tdata[156] mb_tdata[188] mb_tdata[212] mb_tdata[214] mb_tdata[149]
    mb_tdata[191] mb_tdata[164] mb_tdata[129] mb_tdata[136] mb_tdata[194] mb_tdata[141] mb_tdata[146]
    mb_tdata[206] mb_tdata[215] mb_tdata[190] mb_tdata[217] mb_tdata[227] mb_tdata[172] mb_tdata[158]
    mb_tdata[135] mb_tdata[138] mb_tdata[161] mb_tdata[157] mb_tdata[119] mb_tdata[162] mb_tdata[148]
    mb_tdata[192] mb_tdata[198] mb_tdata[213] mb_tdata[219] mb_tdata[181] mb_tdata[139] mb_tdata[118]
    mb_tdata[163] mb_tdata[145] mb_tdata[166] mb_tdata[124] mb_tdata[173] mb_tdata[165] mb_tdata[196]
    mb_tdata[201] mb_tdata[125] mb_tdata[210] mb_tdata[160] mb_tdata[137] mb_tdata[174] mb_tdata[153]
    mb_tdata[147] mb_tdata[182] mb_tdata[185] mb_tdata[168] mb_tdata[220] mb_tdata[187] mb_tdata[143]
    mb_tdata[193] mb_tdata[200] mb_tdata[167] mb_tdata[221] mb_tdata[169] mb_tdata[222] mb_tdata[218]
    mb_tdata[223] mb_tdata[159] mb_tdata[226] mb_tdata[207] mb_tdata[203] mb_tdata[199] mb_tdata[208]
    mb_tdata[224:225] mb_tdata[228:231] mb_tdata[233] mb_tdata[235:255]

North side, APB and ``irq``::

    apb_paddr[10:11] apb_paddr[2:9] apb_prdata[17:18] apb_prdata[28:31] apb_prdata[1] apb_pwdata[17]
    apb_prdata[19] apb_pwdata[18] apb_prdata[20] apb_pwdata[19] apb_prdata[21] apb_pwdata[20] apb_prdata[22]
    apb_prdata[2:3] apb_prdata[5:4] apb_pslverr apb_pwdata[21:22] apb_pwdata[27:28] apb_psel apb_penable
    apb_pwdata[29] apb_prdata[6] apb_pready apb_pwdata[30] apb_prdata[27] apb_pwdata[3] apb_pwdata[6]
    apb_prdata[11] apb_pwrite irq apb_pwdata[5] apb_pwdata[2] apb_pwdata[4] apb_pwdata[11] apb_prdata[16]
    apb_pwdata[1] apb_prdata[15] apb_prdata[25] apb_pwdata[15] apb_pwdata[26] apb_pwdata[7] apb_pwdata[23]
    apb_pwdata[25] apb_pwdata[0] apb_pwdata[24] apb_pwdata[8:9] apb_prdata[26] apb_prdata[7] apb_prdata[0]
    apb_pwdata[16] apb_prdata[24] apb_pwdata[14:13] apb_prdata[14:13] apb_pwdata[12] apb_prdata[23]
    apb_prdata[8] apb_prdata[12] apb_prdata[9:10] apb_pwdata[10] apb_pwdata[31] apb_paddr[1:0]

South side, clocks, resets and scan::

    scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5]
    scan_out[5] scan_in[6] scan_out[6] scan_in[0] scan_in[7] core_clk apb_clk scan_en apb_rst_n scan_mode
    scan_out[0] core_rst_n scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10]
    scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14]
    scan_in[15] scan_out[15]
