UPWIND-XCT specification
========================

UPWIND-XCT translates the motion of the HEVC top rendition of the simulcast transcoder into macroblock decisions for
up to four H.264 rungs (1920x1080, 1280x720, 960x540 and 640x360 for a 3840x2160 source). It takes the coding trees of
the HEVC mode-decision stage, keeps an 8x8 motion field of two CTU rows, maps it onto each rung's macroblocks, chooses a
partition and vectors for every macroblock, and sends one 1,024-bit record per macroblock to the rung's encoder. The
ports, beat and record formats and registers are in the interface document (UPWIND-XCT interface). This document gives
the function, the architecture that carries it, and the floorplan, clocks and budgets.

Function
--------

The function is defined per target macroblock and is independent of timing and of the order in which records leave.
The reference model (``model/xct_model.py``) implements this section and nothing else.

Source field
~~~~~~~~~~~~

The source picture is W x H luma samples (SOURCE_SIZE). Record column X covers samples 8X to 8X+7 and record row Y
covers lines 8Y to 8Y+7. The last record column is ``Xl = W/8 - 1`` and the last record row ``Yl = H/8 - 1``. For
overlap purposes the last column extends to the right without end and the last row downwards, so a footprint beyond
the picture takes the edge records.

Footprints and weights
~~~~~~~~~~~~~~~~~~~~~~

A rung has inverse ratios Rx and Ry in sixteenths of a source sample per target sample. Each is a whole ratio from 2
to 6 (32, 48, 64, 80 or 96), which covers the standard rungs of a 3840x2160 source (2, 3, 4 and 6) and of a
1920x1080 source (2 and 3). Every footprint edge then falls on a multiple of 4 source samples, so each axis weight is
0, 4 or 8 and the weights need no multiplier. Target sample
column t maps to source column ``(t * Rx) >> 4``. A target 4x4 block at sample column tx (a multiple of 4) has the
horizontal footprint ``[x0, x1)`` with ``x0 = (tx * Rx) >> 4`` and ``x1 = ((tx + 4) * Rx) >> 4``, and vertically alike
with Ry. Because Rx is at least 32, every footprint is at least 8 samples wide, so a record overlaps at most two
footprints on each axis.

The horizontal weight of record column X for the footprint is the overlap of ``[x0, x1)`` with ``[8X, 8X + 8)``, or with
``[8X, infinity)`` when X = Xl. The vertical weight is alike. The weight of a record is the product of its two weights,
at most 24 x 24 = 576. A macroblock's footprint is the union of its sixteen blocks' footprints. At mb_x = m it is
``[m * Rx, (m + 1) * Rx)`` horizontally.

List use and reference per 8x8 block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each target 4x4 block b and list L the lane sums, over the records in b's footprint whose list L is used:
the area ``A[b][L]`` (sum of weights) and the weighted vector sums ``Sx[b][L]`` and ``Sy[b][L]`` (weight times vector).
It also sums the total footprint area ``T[b]`` over all records. The sums of an 8x8 block k are those of its four 4x4
blocks (A8, Sx8, Sy8, T8).

An 8x8 block uses list L when ``2 * A8[k][L] >= T8[k]``, so a list must cover at least half of the block's footprint. An
8x8 block that uses neither list is intra. If all four are intra, the macroblock is intra (record bit ``intra``). In a
macroblock with at least one inter 8x8 block, an intra 8x8 block is coded as list 0 with source reference 0 and zero
mapped vectors.

The source reference of 8x8 block k and list L is the smallest reference index among the records in its footprint with
list L used and non-zero weight. The chosen reference selects the POC factor and the rung's reference index from the
rung's list L table. The vector sums include records of every reference index of list L, so the mapped vector is the
list's mean motion expressed against the chosen reference. A single pass over the window can compute this, whereas a
reference chosen by largest area would need sums for every reference index of every block.

Mapped vectors
~~~~~~~~~~~~~~

For a 4x4 block b in 8x8 block k that uses list L, the mean vector is ``Sx[b][L] / A[b][L]`` when ``A[b][L] > 0``, else
``Sx8[k][L] / A8[k][L]``, and the same for y. Division rounds to the nearest integer with halves away from zero:
``q = sign(S) * ((2|S| + A) div (2A))``.

The mean is scaled by the rung's vector scale (Qx, Qy, in 1/256) and the POC factor P (in 1/64) of the chosen
reference: ``v = round(mean * Q * P / 16384)``, with the same rounding.

The scaled vector is clipped, horizontally to -8192 to 8191 and the padded picture, vertically to the rung's vertical
limit V and the padded picture. With the target picture of ``16 * MB columns`` by ``16 * MB rows`` samples, a 4x4
block at target sample (tx, ty) and a padding of 16 samples, the bounds are:

- horizontal: ``max(-8192, -4 * (tx + 16))`` to ``min(8191, 4 * (16 * cols + 16 - 4 - tx))``
- vertical: ``max(-V, -4 * (ty + 16))`` to ``min(V, 4 * (16 * rows + 16 - 4 - ty))``

The result is the mapped vector ``m[b][L]``. An intra 8x8 block coded as list 0 has ``m = (0, 0)``, source reference
0 and the rung's reference index of list 0 entry 0. Its final vector is the candidate it chooses, which can be a
neighbor's.

Mode evaluation
~~~~~~~~~~~~~~~

The evaluator scores every partition of the macroblock for each list separately. Partitions are the 16x16 block, the
two 16x8 and two 8x16 halves, and inside each 8x8 block the 8x8, two 8x4, two 4x8 and four 4x4 sub-partitions, 41 in
all. A partition is written (px, py, pw, ph) in 4x4 units inside the macroblock.

A 16x16, 16x8 or 8x16 partition is valid only when all its 8x8 blocks have the same list use and the same source
reference for each used list. 8x8 and its sub-partitions are always valid. A partition is scored for the lists that its
8x8 blocks use.

The vector of the 4x4 position (x, y) relative to the macroblock, for list L, is:

- inside (0 <= x, y <= 3): the mapped vector ``m``, available when that block's 8x8 block uses L;
- left (x = -1, y >= 0): the final vector of the macroblock to the left, available when mb_x > 0 and it uses L there;
- top (y = -1, -1 <= x <= 4): the final vector of the bottom row of the macroblock row above, from the neighbor line,
  available when mb_y > 0, the column lies inside the picture, and that block uses L;
- anything else (x = 4 with y >= 0, or beyond the picture): unavailable.

For a partition the neighbors are A = (px - 1, py), B = (px, py - 1), C = (px + pw, py - 1) and D = (px - 1, py - 1).
If C is unavailable, C' = D, else C' = C. The candidates are, in this order, the mapped vector at (px, py), A, B and
C'. An unavailable candidate is skipped. The predictor is the component-wise median of A, B and C', with an unavailable
one taken as (0, 0).

The cost of candidate v for list L is

``lambda * (bits(v.x - p.x) + bits(v.y - p.y)) + sum over the partition's 4x4 blocks of (|v.x - m.x| + |v.y - m.y|)``

where p is the predictor, lambda the rung's, and bits(d) the length of the signed Exp-Golomb code of d:
``bits(0) = 1`` and otherwise ``2 * floor(log2(2|d|)) + 1``. Costs saturate at 262,143. The partition's list L choice
is its cheapest candidate, the earlier one on a tie. Its cost is the sum over its used lists.

The macroblock then chooses:

- for each 8x8 block, the cheapest of 8x8, 8x4 (sum of two), 4x8 and 4x4 (sum of four), the earlier on a tie;
- the cheapest of 16x16, 16x8, 8x16 and 8x8 (sum of the four 8x8 choices), skipping invalid ones, the earlier on a tie.

Each 4x4 block's final vector for list L is the chosen candidate of the partition that contains it. ``sub_type`` is 0
unless ``mb_type`` is 8x8. An intra macroblock has type, sub-types and cost 0 and offers no neighbor to either list. The record holds the
final vectors, the use and the rung's reference index of each 8x8 block, the types and the chosen cost. The final
vectors of the right column are the next macroblock's left neighbors, and those of the bottom row go into the
neighbor line for the row below.

Neighbors inside the macroblock give their mapped vectors, both as candidates and in the predictor, so no decision in
the macroblock waits for another. That keeps every cost computable in a pipeline, and only the running best compare
loops.

Architecture
------------

=====================  =================  ================================================================
Unit                   Module             Job
=====================  =================  ================================================================
input unit             xct_ct_input       parses beats, builds one CTU of records, writes it to the window
window                 xct_window         16 banks of 256x128, two records a word, bank arbitration
crossbar               xct_xbar           per-lane read requests and 512-bit gather registers
scheduler              xct_sched          slot counter, row dispatch, wavefront, window flow control
mapping lane (LANES)   xct_lane           S0 gather, S1 scale, S2 evaluate, S3 pack
neighbor lines         xct_nbr_lines      8 banks of 256x64, bottom-row final vectors of every rung
staging (LANES)        xct_stage          two 64x256 banks a lane, 32 records
record output          xct_mb_output      round-robin drain over lanes onto ``mb_``
registers              xct_apb_regs       APB registers, shadow tables, commit, counters, two table sets
wrappers               xct_sram_*, ...    the only places that instantiate kit cells or macros
=====================  =================  ================================================================

Window
~~~~~~

The window holds two CTU rows of a source up to 3840 samples wide: 16 record rows of 480 records, 3,840 words of two
records, in 16 banks of 256 words (4,096). Record (X, Y) lies in word W = X div 2 of window row y = Y mod 16. Its bank
is ``4 * (y mod 4) + (W mod 4)`` and its address ``64 * (y div 4) + (W div 4)``, so an address is the row quarter
and the word index side by side and needs no adder. The four banks with the same y mod 4 form a group.

In slot cycle c, lane l owns group ``(c + l) mod G``, with G = 4 for up to four lanes and G = 5 for five (group 4 is
then nobody's). The owner can read any of the four banks of its group in that cycle, so a turn returns up to four
consecutive words of one record row. Every group has exactly one owner a cycle, so lanes never collide in the window.

A macroblock's footprint is at most 96 samples wide and high. With a whole ratio r it starts on a word and on a
record row, so it covers 2r record rows of r words. Each record row is read in two turns, one for each pair of 4x4
columns, which is one column of 8x8 blocks. A pair spans at most 48 samples, so its records lie in at most four
words. The standard 360p rung (r = 6) needs 12 rows, 3 in each group, so 6 turns of each group, and the lane takes
them in slot cycles 2 to 25 of the 8 turns that it owns.

The input unit writes a whole CTU record row into the four banks of one group in one cycle, when no lane reads any of
them. The row is registered before its grant, so the write data reach the banks from flip-flops. Even with every
lane on 360p, each group is free in at least 2 of every lane's 8 turns, so 8 cycles a slot.

Slots and lane pipeline
~~~~~~~~~~~~~~~~~~~~~~~

A slot is 32 core cycles. Each lane holds up to four macroblocks, one in each stage, and every stage has one slot.

=====  =====================================================================================================
Stage  Work
=====  =====================================================================================================
S0     Turn requests in the lane's turns. The group, turn and turn window are registered a cycle ahead, and the
       word addresses of both column pairs in the geometry cycle, so a request only picks its row. Footprint rows,
       words and boundaries come from the ratio's whole units. Data arrives three cycles after the request, and
       the row's share of the 4x4 rows is registered two cycles after the request. The six taps of the
       column pair are weighed and registered in carry-save form, finished into row sums in the next cycle and
       added into the sixteen 4x4 blocks in the cycle after, so the last turn (cycle 25) is in the sums at the
       end of cycle 30. Rows below the picture reuse the kept bottom row in free cycles. The row sums are held
       in a band of four columns, which loads the kept bottom row whenever no row sum arrives, so a row below
       the picture is added without a select.
S1     List use in cycle 1, coded use and source reference in cycle 2. One 8x8 block and list is picked every
       two cycles and its 8x8 sums are added in the cycle after. Its four blocks enter two radix-4 divider
       pipelines two a cycle, in cycles 2 to 17 (64 quotients). Each divider stage compares its trial with one,
       two and three times the divisor at once. Each quotient is multiplied by the factor Q times P of its 8x8
       block and list into carry-save form with the rounding half, then added, and clipped on its magnitude.
       The last vector is written at the end of cycle 27. The lane copies the S1 rung's reference lists when
       the macroblock enters S1 and serves the scaler one entry a cycle from a registered index. The entry,
       its magnitude, the factor in carry-save form and the factor are registered in turn. Neighbor-line
       reads for the macroblock in the lane's own six cycles.
S2     Mode evaluation in 24 issue steps and a pipeline of seven cycles (see Mode evaluator below). Every
       final vector is written by slot cycle 30 and then holds until the next macroblock's first write.
S3     Record to staging (four beats), bottom-row final vectors to the neighbor line, right-column final vectors
       kept as the next macroblock's left neighbors.
=====  =====================================================================================================

Mode evaluator
~~~~~~~~~~~~~~

The evaluator loads the S2 macroblock's mapped vectors, list use and references at the slot boundary. Partitions with
the same top-left corner and width share their four candidates and their predictor, so it works on these classes,
26 for each list. Each list has two units, and each unit takes one class an issue step:

- The block unit has four candidates and four block ports. It takes the 8x8 class of every 8x8 block (the 8x8 and
  the upper 8x4), the lower 8x4 class, the left and right 4x8 classes and the two 16-wide classes. A class that
  covers more than four blocks takes one step for each four and keeps a sum for each candidate, so the 8x8 classes
  of blocks 0 and 1 go on over the 8x16 half below them and the 16-wide classes over their rows.
- The small unit has four candidates and one port, and takes the sixteen 4x4 partitions.

Steps are issued in slot cycles 0 to 23 in this order.

=========  ==================================================================  ===========================
Steps      Block unit                                                          Small unit
=========  ==================================================================  ===========================
0 to 4     8x8 class of block 0 and its 8x16 half, lower 8x4, left and right   4x4 of block 0 in 1 to 4
           4x8 of block 0
5 to 9     the same for block 1                                                4x4 of block 1 in 6 to 9
10 to 13   8x8, lower 8x4, left and right 4x8 of block 2                       4x4 of block 2
14 to 17   the same for block 3                                                4x4 of block 3
18, 19     lower 16x8, rows 2 and 3                                            idle
20 to 23   16x16, rows 0 to 3 (the upper 16x8 after row 1)                     idle
=========  ==================================================================  ===========================

Both units finish 8x8 block k at the same step, so one set of sub-partition sums serves every block. A step passes
through these stages, stage i in slot cycle s + i for step s.

=====  ===============================================================================================
Stage  Work
=====  ===============================================================================================
0      one-hot selects of the block ports and of the left, above and diagonal candidates
1      ``|dx| + |dy|`` of every candidate and port, and the code lengths
2      rate and saturated costs, and the class sums
3      cheapest candidate of each partition, kept as a 2-bit pick
4      partition cost over the lists that its 8x8 block uses
5      sub-partition sums
6      sub-partition choice of 8x8 block k, in slot cycles 10, 15, 19 and 23
=====  ===============================================================================================

The selects are gated by list use, so a position that a list does not use reads as zero, which is what the
predictor takes for it. The diagonal candidate is one select, the top-right position when it is available and the
top-left one otherwise. The own candidate is block port 0 at a class's first step, so the distances of port 0 are
also the own candidate's differences to the three neighbors, and its code length needs no subtraction of its own.
The code lengths of the left, above and diagonal candidates come from the predictor's three pairwise differences.
For a negative difference d, ``~d`` is ``|d| - 1`` and is one bit shorter than ``|d|`` only when it is a run of low
ones, which a small detector adds back. The block unit's class sum takes the rate at the class's first step, so the
whole cost is a single adder tree.

Partitions carry their pick, not their vector. Each sub-partition choice writes its four blocks one a cycle, two
cycles after the choice, through one write bus per list that fetches the chosen candidate from the 26 positions.
A list that the 8x8 block does not use reads as zero on the bus, so the final vectors need neither a reset nor a mask.
The 16x16 class comes last, so the macroblock choice in slot cycle 28 reads its cost from stage 4, and a 16x16,
16x8 or 8x16 choice rewrites the blocks in slot cycles 29 and 30. The record beats of slot cycles 0 to 3 therefore
read the previous macroblock's vectors unchanged. Note that the last write lands one cycle before the step, so you
cannot add a stage or move the first issue without moving the decision cycles.

The evaluator is still over its share of the lane budget. The table gives a quick unit synthesis at the slow corner
(effort low, 714 ps, the lane constraints), and what each part saves when it is taken out alone.

=============================================================  ===========  ===========  =============
Version or part                                                Cells        Flip-flops   Worst slack
=============================================================  ===========  ===========  =============
previous evaluator, two identical units per list, 17 steps     49,851       9,022        -135.0 ps
this evaluator                                                 34,363       4,314        -17.9 ps
code lengths and lambda products                               about 8,200
candidate and port distances                                   about 7,400
stage-0 selects                                                about 4,000
=============================================================  ===========  ===========  =============

Of the flip-flops, 1,728 hold the mapped and final vectors. Quick synthesis of this unit moves by several hundred
cells and tens of picoseconds between small edits, so compare versions by cells and slack together.

Neighbor lines
~~~~~~~~~~~~~~

Each rung has two banks of 256 entries: entry c >> 1 of bank 2r + (c & 1) holds 4x4 column c of rung r. The widest
rung has 480 columns, so 240 entries a bank. Lane l accesses the lines only in slot cycles 8l to 8l + 7, one entry a
cycle, which fits up to four lanes in a slot. In each slot a lane reads the entries above its S1 macroblock and writes
the four bottom-row entries of its S3 macroblock. The above-left entry and the entries already read by the previous
macroblock of the row are kept in the lane, so four reads are enough. The lane counts its reads when the macroblock
enters S1. Each corner's four banks are picked into a register first, so read data reach the lane four cycles after
the request.

Record output
~~~~~~~~~~~~~

The output unit reads the staging banks with three beats in flight and queues every arriving beat in a queue of
three entries, whose head is the beat on the ``mb_`` port. The port register loads in every cycle, from the queue
head while ``mb_tready`` is low and from the entry behind it when the beat is taken. ``mb_tready`` therefore only
selects between two registered beats and enables no clock gate, so its input budget is spent on its buffer tree
alone.

Scheduler and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler dispatches whole macroblock rows of every enabled rung in order of source position (row j of rung r
starts at source line ``j * Ry``, ties to the lower rung). A lane runs its row from left to right. At every slot
boundary the scheduler moves each lane's pipeline by these rules:

- If any lane's staging cannot take the record that its S2 macroblock will write, every lane holds for that slot, so
  the lanes stay in step.
- A macroblock moves from S0 to S1 only when the row above it of the same rung has finished S3 at its column plus
  one (or has finished). This wavefront counts completions, so a top-right entry is always written before it is read,
  whatever the back-pressure. A row start reads its column 0 entry while still in S0, before that slot's writes, so
  below a row one macroblock wide it also waits until that macroblock has left S3.
- A macroblock enters S0 only when every source CTU under its footprint has been written. A row starts only when the
  writer has finished the bottom CTU row of the row's footprint or leads its first macroblock by 8 CTU columns, so a
  lane does not crawl behind the writer.

The input unit may write CTU row R only when no macroblock still to be gathered, dispatched or not, needs CTU row
R - 2. Footprints are clamped to the last coded record row and column, and CTU rows below the picture count as written,
so the padded bottom rows (1080p row 67, 540p row 33 and 360p row 22 at 2160 lines) never wait for source that will
not come. A footprint must not touch three CTU rows, because the window could then hold neither the oldest nor the
newest of them. With a whole ratio r from 2 to 6 a macroblock row starts at line ``16 r j``, whose offset in its CTU
row is a multiple of 16 (of 32 for r = 6), so the offset plus the row's ``16 r`` lines is at most 48 + 80 = 128 and
the row ends inside the next CTU row. The commit check refuses any other ratio.

Tables and pictures
~~~~~~~~~~~~~~~~~~~

Software writes a shadow table set over APB and writes COMMIT. After the three-row check, a request crosses into the
core. Every picture consumes exactly one commit: at the picture beat, the input unit waits until a commit is pending and
the table set of the new picture's parity is no longer used, and the registers unit then copies the shadow set into
it in one cycle and acknowledges. Macroblock rows carry their picture's parity, so rows of two pictures can be in the
lanes at once, each with its own factors. The shadow set is never reset and cannot be written while a request or its
acknowledge is outstanding, so the copy always reads a stable, committed set.

The register file holds three copies of the 1,828-bit table set: the shadow on apb_clk and the two active sets on
core_clk. A shadow word loads straight from ``apb_pwdata`` in the cycle that completes the APB transfer, under an
enable that comes from a register, and an active set loads only at a copy. Synthesis therefore gives every table bit a
clock gate and none a load multiplexer. The active sets are stored as complements, because the ASAP7 flop has only an
inverting output. The copy then loads the shadow flops' output as it is, and the sets drive ``table_sets`` with no
inverter. For the same reason the APB read select works on the shadow's complement, which a kept wire holds apart. A
core reset clears one valid bit per set and leaves the stored bits as they are, so a unit that reads ``table_sets``
sees zeros after a reset until the first copy into that set.

The counters load only on an event or a core reset. The reset reaches their enables through a register, so they clear
from the second cycle of the reset to the first cycle after it, when the event inputs are still cleared. The snapshot
loads only in the core cycle after a SNAPSHOT request arrives, and clears only while both resets are asserted, so a core
reset never changes a value that an APB read can sample. No enable of a wide register in the register file carries the
synchronized reset, because the reset's scan bypass lies on a constrained path and synthesis then keeps a multiplexer on
every bit. Flat synthesis gives the register file about 8,100 cells, of which 5,835 are flip-flops and 198 are clock
gates.

Clocks and gating
~~~~~~~~~~~~~~~~~

core_clk drives every datapath flop and every SRAM clock pin. apb_clk drives the APB registers and the shadow tables.
Each first-level branch of core_clk passes through one ``xct_clock_gate`` (the same ASAP7 ICG cell, test enable on
``scan_en``) placed near the root: the input unit, the window, the staging and output unit and each lane have real
enables, and the crossbar, scheduler (with the core side of the registers) and neighbor lines have the enable held
high, so every first-level branch has the same cell and similar load. The synchronized core reset is ORed into every
enable, so a gated unit still sees its reset. Synthesis adds register-bank gates below these, each for at most 32
bits. Left to itself it made gates of 6 or 7 bits, 2,949 in all, and every gate's clock pin switches even while its
bank is idle, which on the always-on scheduler branch (it also clocks the core side of the registers) came to 571
gates. With both streams and APB quiet, only the always-on branches, the flops that their bank gates leave running,
the APB side and the clock trunk switch.

Every clock cell is SLVT: the tree's buffers (BUFx12 and BUFx16f), the root gates (ICGx2) and the bank gates. The
flops stay LVT. An LVT tree came to 452.9 ps of insertion at two lanes (run 20) and the SLVT tree to 376.7 ps
(run 23), for about 5,100 cells and 0.8 points of idle share. Each flop keeps two gate levels, the root gate of its
unit and a bank gate, because folding the root gate's enable into the bank gates saved under a picosecond after
routing and let the tree above the bank gates run while the units are idle (15.26% idle share, run 24).

The insertion delay is the propagated latency of the rising edge from the ``core_clk`` port to each flop and SRAM
clock pin at SS, with sign-off's extraction of the signed layout. The limit of 380 ps applies to the late arrival
with the 5% late derate of the SDC. The same latency without derate is reported beside it, and flop skew is the
spread of the late arrivals.

Resets
~~~~~~

Each reset is synchronized to its own clock on assertion and on release, through two flip-flops without an
asynchronous clear. The logic, the handshake outputs and the clock-gate enables all use that one registered reset, so
none of them changes between clock edges and a neighbor sampling ``ct_tready`` or ``mb_tvalid`` never sees a change
inside its setup window. In scan mode the reset ports drive the synchronized resets directly.

The minimum length of each reset is 8 apb_clk cycles (80 ns). The core reset needs 2 cycles of synchronizer and one to
act on every flop, 3 core cycles (2.1 ns), and the APB side must see it through its own synchronizer to refuse COMMIT and
SNAPSHOT, 3 apb_clk cycles. The APB reset leaves the table check and the commit request alone, so it never withdraws a
commit, but it must outlast the snapshot round trip: the core sees a withdrawn SNAPSHOT request within 3 core cycles
and the APB side sees the acknowledge fall within 3 apb_clk cycles. 8 apb_clk cycles cover both with margin.

Scan
~~~~

Scan is full: 16 chains, stitched by location and balanced within 10%. One chain starts with the apb_clk flops
and passes to core_clk flops through a lockup latch, so that all chains hold 2,586 or 2,587 flops. Along a chain,
flops that share a clock net and lie within 10 um of each other in y follow one another, because a shift path
between two gates or leaves sees their skew and needs hold buffers. The two
synchronizer flip-flops of each reset are the only non-scan flip-flops. In shift mode the SDC sets ``scan_en`` = 1 and
``scan_mode`` = 1 and clocks both clocks at 10 ns from one tester clock, and the crossing through the lockup
latch is timed for setup and hold.

Size
~~~~

LANES sets the size, and is 2. The planned size is 170,000 cells at LANES = 2, about 71,000 a lane, which
replaces the first estimate of 83,000 cells at four lanes with 13,000 cells a lane. The first
lane took about 92,000 to 99,000 cells, so four lanes came to 514,282 cells and two to about 220,000. The lane was
then made smaller (the evaluator's block and small units, the scaler's shared datapath, the register file's
clock-gated tables): at the RTL freeze it took 72,054 cells and the block 98,020 at LANES = 1 (run 10). LANES stayed
1, below its accepted range, while the sign-off machine was expected to take only about 110,000 cells in one level.
The whole sign-off of run 16 failed on that range alone, so LANES became 2, the count within 2 to 5 that comes nearest
83,000. Synthesis gives 172,534 cells at LANES = 2 (run 29), against 94,719 at LANES = 1, and sign-off runs six of
its checks at a time to stay within the machine's memory.

Two lanes finish a macroblock every 16 cycles, 32 cycles a lane, so the four-rung ladder of a 4K picture (14,720
macroblocks) takes about 236,000 cycles, 0.17 ms at 1.4 GHz. Four lanes, the plan's rate, need a lane near its
13,000 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares this section (see the README for its hash). After the freeze an RTL
change needs a reason from a report, a review or a failing test, written in its commit.

Floorplan
~~~~~~~~~

The core is a 3:2 rectangle with its long edges north and south. At LANES = 2, 63% utilization (standard cells with
scan flops, 4% for taps, and the macros over the core) asks for 102,098 um2: 25,838 um2 of cells after synthesis,
3,015 um2 of scan and 34,314 um2 of macros (run 18). The core is 392.04 x 261.36 um and the die 398.04 x 265.36 um,
with margins of 3 um east and west and 2 um north and south. ``make outline`` reports what 63% asks for, and
``flow/config.mk`` holds the sizes. At the RTL freeze (LANES = 1) the core was 361.26 x 240.84 um, the floor that
the window rows, the lane column and the staging banks need. Those keep the sizes drawn for that floor, the corridor
takes the extra height and the lane column the extra width.

===============================  ==========================================================================
Region (um from the core's       Contents
lower-left corner)
===============================  ==========================================================================
x 0 to 46, y 84 to 177           input unit, at the ``ct_`` pins on the west edge
x 0 to 46, corners               neighbor lines, four banks in each of the north-west and south-west corners
x 46 to 236, south and north     window, eight banks in each row, as four facing pairs with a 13 um pin
                                 channel. Group g takes south pair g and north pair g, and both rows face
                                 their read-data pins toward the corridor
y 84 to 177, x 46 to 236         crossbar and gather registers, between the window rows
x 236 to 244                     spine: clock, resets and scan pins on the south edge, APB pins on the north
x 244 to 312 and the corridor    lanes, lane 0 in the north
x 314 to 390                     staging banks in the north-east (lanes 0 and 1) and south-east (lanes 2 and
                                 3), output unit between them at the ``mb_`` pins. At LANES = 2 standard
                                 cells take the south-east
===============================  ==========================================================================

Stacked macros keep a gap of 0.48 um, because the neighbor-line bank's first read-data pin lies 0.048 um from its
edge and the router could not reach it against an abutting bank.

Each edge's pins form one group, placed in the order that "UPWIND-XCT interface" gives under "Pin placement",
with every bus in ascending bit order. Run 20's placer chose each pin's position from the placed logic, so the abstract's order
changed with each layout.

Timing budgets
~~~~~~~~~~~~~~

=============================  ===============================================================================
Budget                         Derivation
=============================  ===============================================================================
register to register           714 ps less 25 ps of uncertainty, about 45 ps of flop clock-to-output and 15 ps
                               of setup, 5% derate on data and clock, and 40 ps of skew leave about 470 ps
SRAM read to gather register   714 - 25 - 240 (218 ps SRAM clock-to-output with its 10% typical-view derate)
                               - setup leaves about 410 ps for the 4:1 group select and up to 200 um of wire
``ct_`` input to register      714 - 285 ps outside leaves about 400 ps, so the input registers sit within
                               40 um of the west pins
register to ``mb_`` output     714 - 360 ps outside leaves about 330 ps less clock-to-output, so the output
                               registers sit within 40 um of the east pins
SRAM clock lead                planned 40 to 60 ps ahead of the flops around each SRAM, so that the read
                               paths meet setup. The tree gives -6.8 to 35.3 ps at SS (run 25), and with it
                               the SRAM read paths keep 104.4 ps of setup slack at SS and the write paths
                               14.3 ps of hold slack at FF, so the budget is the lead that the tree gives,
                               with sign-off's setup and hold on every SRAM path as its condition
insertion delay                at most 380 ps, late and derated at SS, with SLVT clock buffers and gates, the
                               trunk on M5 and M6 and both gate levels counted
=============================  ===============================================================================
