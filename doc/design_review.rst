UPWIND-XCT design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row
gives the failing case, its severity, the fix that the specification carries, and the bench run or layout run that
covers it. Bench runs are named by their ``+test=`` plusarg. Rows R14 to R18 come from a second reading of the plan,
and rows R19 and later from work on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The wavefront counted slot starts. With one lane held by full staging, the lane below read a top or top-right
       neighbor entry before the row above had written it, so records depended on back-pressure.
     - serious
     - The wavefront counts S3 completions per rung, and a full staging holds every lane.
     - ``backpressure``
   * - R2
     - Prediction from decisions inside the macroblock chains about 21 dependent steps of 2 to 3 cycles, beyond the
       32-cycle slot.
     - serious
     - Neighbors inside the macroblock give their mapped vectors, so all costs are pipelined and only the best compare
       loops.
     - every bench run (the model applies the same rule), placed timing of the evaluator
   * - R3
     - One active table set switched at a picture start while about one CTU row of the previous picture was still
       ahead of S1, so those macroblocks took the next picture's factors.
     - serious
     - Two table sets selected by a picture-parity bit carried with each row.
     - ``tables``
   * - R4
     - A 360p row started as soon as its first CTUs were written and then crawled behind the writer.
     - serious
     - Rows are dispatched in source order, and a row starts only when the writer leads it by 8 CTU columns or has
       finished its bottom CTU row.
     - ``workload`` (``FIGURE cycles_per_mb`` and the whole-picture figure)
   * - R5
     - At 2160 lines, 360p row 22 needed CTU row 34, which never comes, and the bottom rows of 1080p and 540p read stale
       records.
     - serious
     - Footprints are clamped to the last coded record row and column, and CTU rows below the picture count as
       written.
     - ``bottom``
   * - R6
     - With units gated off while idle, a core reset reached only the scheduler, and the input unit kept its parse
       state.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - ``resets``
   * - R7
     - A beat could complete into logic already in reset, and a record could be cut without ``mb_tlast``.
     - serious
     - Handshake outputs are registers cleared by the synchronized reset, and ``mb_tuser[2]`` marks a record's first
       beat.
     - ``resets`` (bench assertions on every handshake)
   * - R8
     - A 13-bit vertical field wrapped a vector of 4,400 quarter samples to -3,792.
     - minor
     - Record fields are 14 and 13 bits, and the input unit saturates and counts.
     - ``edge``
   * - R9
     - East of the crossbar the lanes needed 106 to 118% of the band between the macro rows.
     - serious
     - West band widened to 46 um, window and spine moved west, and a full-height lane column opened.
     - first placement run (density per region)
   * - R10
     - The register-to-register budget left out derates and skew, so about 470 ps of logic remains, not 560.
     - serious
     - The RTL is pipelined to 470 ps.
     - first placement run (timing at SS with scan flops, gates and derates)
   * - R11
     - The window rows draw about 2 W/mm2, and one feed point per bump gave 3.4% of drop.
     - serious
     - Each bump is modelled as points on the M9 straps under its pad, and the straps over the window are denser.
     - sign-off ``ir``
   * - R12
     - An RVT tree with the root gate came to over 420 ps of insertion.
     - serious
     - LVT flops, the gate stage counted, SRAM clock pins 40 to 60 ps early (SLVT clock cells since R30).
     - clock insertion and skew script after the tree. At two lanes the LVT tree came to 452.9 ps (run 20), and
       SLVT clock cells (R30) bring it to 375.6 ps with 32.8 ps of flop skew (run 25). The SRAM pins lie 6.8 ps
       late to 35.3 ps early, and the lead is now the tree's, with setup and hold met on every SRAM path.
   * - R13
     - Root gates on some first-level branches only left 32 to 60 ps of gate delay to balance by hand.
     - serious
     - Every first-level branch sits behind the same gate cell.
     - clock insertion and skew script after the tree
   * - R14
     - A reference index per 4x4 block let a 4x8 split use two references in one 8x8 block, which H.264 cannot code.
     - serious
     - List use and reference are chosen once per target 8x8 block, and larger partitions are valid only where their
       8x8 blocks agree.
     - every bench run (the model applies the same rule)
   * - R15
     - A picture that started without a new commit used the tables of two pictures earlier, and a late commit shifted
       every later picture's tables by one.
     - serious
     - Every picture consumes exactly one commit, and the input holds ``ct_tready`` at the picture beat until it has
       one.
     - ``tables``
   * - R16
     - An inverse ratio of 5.5 on a 3520x1980 source made macroblock rows touch three CTU rows, and the window
       deadlocked.
     - serious
     - Inverse ratios are whole ratios from 2 to 6, which keep every row within two CTU rows, and the commit
       refuses any other ratio.
     - ``geometry``
   * - R17
     - An asynchronously asserted reset changed ``ct_tready`` and ``mb_tvalid`` between clock edges, inside the
       neighbors' setup windows.
     - serious
     - Each reset is synchronized on assertion as well, and the handshakes, logic and gate enables use that one
       registered reset.
     - ``resets`` (bench assertions that handshake outputs change only at clock edges)
   * - R18
     - An APB reset during a pending commit cleared the shadow tables while the core could still copy them.
     - serious
     - The shadow tables are not reset, cannot be written while the request or acknowledge is outstanding, and the
       minimum APB reset covers the round trip.
     - ``commit_resets`` (each reset at each phase of a commit)
   * - R19
     - Choosing the reference by largest area needs vector sums for every reference index of every block, 16 times
       the accumulators that one pass over the window allows.
     - minor
     - The reference of an 8x8 block is the smallest index with area in its footprint, and the vector sums take every
       record of the list.
     - every bench run (the model applies the same rule)
   * - R20
     - The first lane, written for inverse ratios in sixteenths, weighted every record of a turn into every column
       with general multipliers and needed 131,000 cells and 1.1 ns at 714 ps.
     - serious
     - Inverse ratios are whole (2 to 6), so axis weights are 0, 4 or 8 and need no multiplier, and the evaluator
       sweeps its distinct candidate vectors once each.
     - lane cell count and placed timing in the first placement run
   * - R21
     - The input unit's clock-gate enable came straight from the ``ct_tvalid`` port. With 285 ps outside and the gate
       near the clock root, the enable missed the gate's setup by 150 to 170 ps after routing.
     - serious
     - A register on the always-on branch wakes the unit a cycle after a beat is offered, and ``ct_tready`` rises only
       behind a waiting beat, so no beat is taken while the unit's clock is off.
     - run 05, and every bench run (the port handshake assertions)
   * - R22
     - Synthesis folded each reset synchronizer's scan-mode select into the logic behind it, so in functional mode
       the raw reset pins reached lane and crossbar flops through logic, where case analysis could not cut them.
     - serious
     - The select is an instantiated AOI22 cell kept through synthesis.
     - sign-off ``crossings`` and ``slack``
   * - R23
     - The neighbor-line banks stacked with no gap put their first read-data pin 0.048 um from the abutting bank, and
       the router left 4 shorts and 4 spacing faults on M4 there.
     - serious
     - Stacked macros keep a 0.48 um gap.
     - runs 04 and 05 (no router fault)
   * - R24
     - The lane as built takes about 92,000 to 99,000 cells, against 13,000 planned, so four lanes (514,282 cells)
       or two (about 220,000) exceed what the sign-off machine takes in one level.
     - serious
     - The lane was reworked to 72,054 cells by the RTL freeze, and LANES stayed 1 until run 16. LANES is 2 from run
       18: the block synthesizes to 169,847 cells, and sign-off runs its checks two at a time to stay within the
       machine's memory. The block takes a macroblock every 16 cycles, half the plan's rate, so a lane near the
       plan's 13,000 cells is still the open work.
     - runs 01, 02, 10 and 18
   * - R25
     - A window read address of ``60 * (y div 4) + (W div 4)`` needs a multiply and an add between the gather's turn
       state and the bank address inside the one-cycle read path, which missed setup by about 90 ps in run 07.
     - serious
     - Each row quarter takes 64 words, so the address is the row quarter and the word index side by side. Four
       quarters fill the 256 words of a bank exactly, and the 60 words of a 3840-wide source still fit.
     - every bench run (window reads and writes), run 08
   * - R26
     - With both streams and APB quiet the always-on branches still clocked 671 of synthesis's bank clock gates of 6
       or 7 bits (571 on the scheduler branch, most of them for the core side of the table sets), so idle
       standard-cell power was 16.0% of full load in run 12, above the 15% target.
     - minor
     - Synthesis puts at most 32 bits behind one bank gate, which leaves 693 gates instead of 2,949. Gating the
       crossbar, scheduler and neighbor-line branches would save more but changes the frozen RTL.
     - the project's idle-power check, runs 13 to 15
   * - R27
     - Chains ordered by y alone put neighbours on different bank gates or leaves, so three quarters of the hold
       buffers (13,541 of 17,896 in run 12) sat on scan inputs, and larger bank gates raised hold buffers to 9.4% of
       standard-cell area.
     - minor
     - The stitcher keeps the flops of one clock net and 10 um band together along a chain.
     - the project's hold-buffer check, runs 14 and 15
   * - R28
     - The four-state reset bench released both resets at time 0, so a domain ran unreset until its first reset of
       the order and the output unit's handshake assertions fired. The reset X check ignored the simulator's exit
       status and passed.
     - minor
     - Both resets are held from power-on until their domain's first reset ends, and the check fails on any
       simulator error that is not its own finding of unknown outputs.
     - the project's reset X check on the design and on the previous bench, run 16
   * - R29
     - SRAM clock pins hung on the tree after it was built were placed by an arrival that took the later of both
       edges, half a period late, so that trial was judged on wrong figures.
     - minor
     - The hanging reads the rising edge. It still misses the 40-60 ps lead and stays off; the lead is open.
     - run record "Clock tree trials and the reset X bench"
   * - R30
     - Two gate levels and an LVT tree spanning each lane's flops came to 452.9 ps of insertion at two lanes (run 20,
       sign-off's extraction). Lane regions cost 680 ps of placement slack, and folding the root gates' enables into
       the bank gates saved under a picosecond after routing while the tree above the bank gates ran in idle (15.26%
       idle share).
     - serious
     - Every clock cell is SLVT (buffers, root and bank gates); the flops stay LVT. Two gate levels and the root
       gates near the clock root stay.
     - the project's clock report with sign-off's extraction, runs 23 and 25; the idle-power check, run 23
   * - R31
     - Chains of one clock each could not come within 10% of each other: the 1,895 apb_clk flops filled one chain
       and the other 15 held 2,630 or 2,631 core_clk flops (28.0% apart).
     - minor
     - One chain passes from apb_clk to core_clk through a lockup latch, both clocks come from one tester clock in
       shift, and the shift mode times the crossing for setup and hold.
     - the project's scan shift and floorplan checks, and sign-off's slack in shift mode, run 25
