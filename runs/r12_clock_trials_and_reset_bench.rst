Clock tree trials and the reset X bench: runs 16 and 17
=======================================================

Run 15 left two clock targets open: insertion at most 380 ps to every flop (300.5 to 406.9 ps at SS) and SRAM clock
pins 40 to 60 ps ahead of the flops around them (-5.6 to 38.4 ps). The trials below started from run 14's placed
database, built the tree with the flow's own settings and dont-use list, and read the estimate after the tree at SS
(rising edge, late arrival with the 5% derate). None of them went into the flow. Run 16 is the whole sign-off of
commit 9d9c622, whose flow rebuilt the tree stage and came out byte for byte equal to run 14's layout.

Where the insertion goes
------------------------

On the flow's tree the latest lane flop sits ten cells below the clock port. The estimate reads 383.0 ps where the
routed layout reads 397.0 ps, and the input branch's detour to its flops beside the lane adds the rest of run 15's
406.9 ps. The path to the latest lane flop after the tree:

::

    clkbuf_0_core_clk            BUFx16f  (241,17)    14.7
    clkbuf_leaf_0_core_clk       BUFx16f  (220,118)   61.9
    u_gate_lane.u_cell           ICGx2    (249,119)  105.4
    clkbuf_0__028051_            BUFx16f  (250,118)  131.8
    clkbuf_2_0__f__028051_       BUFx16f  (197,126)  172.8
    clkbuf_leaf_0__028051_       BUFx16f  (215,130)  210.4
    clkbuf_leaf_8__028051_       BUFx16f  (215,130)  242.5
    clockgate$_398               ICGx1    (215,125)  277.7
    clkbuf_0__028452_            BUFx16f  (216,124)  306.7
    clkbuf_leaf_3__028452_       BUFx12   (254,113)  343.7
    ...block_vector[125] CLK     SDFHx1   (238,116)  381.2

About 105 ps go to the trunk from the south port to the lane's root gate and 278 ps below it. Two buffers at the same
place (``clkbuf_leaf_0`` and ``clkbuf_leaf_8``) are balancing delay, and every bank gate drives its 10 to 32 flops
through two levels because the flops of one bank are spread wider than a leaf cluster. The other root gates are
delayed in the trunk to match the lane (the crossbar's gate at 193.9 ps, the output unit's at 200.6 ps).

Trials
------

=======================================================  ==============  ==========================
Tree settings (flow's in the first row)                  latest flop     SRAM lead
=======================================================  ==============  ==========================
clusters of 30 within 60 um, skew 40 ps                  383.0 ps        -18.7 to 6.0 ps
clusters of 16 within 40 um                              394.3 ps        .
clusters of 32 within 100 um                             429.0 ps        .
clusters of 40 within 80 um                              396.9 ps        .
skew limit 60 ps                                         383.0 ps        .
load ratio 1.2                                           465.9 ps        .
slew aim 60 ps                                           416.0 ps        .
lane root gate split into 2, 3 or 4 copies by location   392.5 to 407.9  .
SRAM pins 50 ps early through the builder's latencies    550.4 ps        44 to 66 ps
the same, 25 ps early                                    496.6 ps        16 to 46 ps
SRAM pins hung on the tree after it is built (fixed)     448.0 ps        -67.5 to -2.6 ps
=======================================================  ==============  ==========================

The builder's result moves by tens of picoseconds with small changes of its settings, and no setting brought the
latest flop below the flow's. Asked for early SRAM pins, it delays every other sink, so the lead is met at the cost
of about 110 to 170 ps of insertion. Hanging the SRAM clock pins after the tree had been judged on the wrong edge
(``arrival_max`` is the later of both edges, half a period late), which commit 9d9c622 corrects; with the rising
edge it still fails, because the neighbor-line and window branches have no net early enough near their SRAMs, and
all eight neighbor-line SRAMs picked one leaf net, whose flops then came to 448 ps.

Not done: a trunk built by hand from the port to the root gates (one 120 um run on M5 and M6 to the lane's gate
would take about 40 ps off the lane branch), with the other gates delayed to match, and bank flops kept within one
leaf cluster. Both change what the tree builder balances, so they need a routed run and a sign-off of their own.

Reset X bench
-------------

Run 15's record noted that the four-state reset bench released both resets at time 0, so the core domain ran
unreset through the APB-first order and the output unit's handshake assertions fired (728 times in that order, 28 in
each of the others). The check passed because it never read the simulator's exit status. Both resets are now held
from power-on until their domain's first reset of the order ends, and the check fails on a non-zero exit unless the
bench itself reported unknown outputs (commit 57abfc4).

=================================  ==================================  ===================================
Input                              Before                              After
=================================  ==================================  ===================================
design, three orders               PASS, 784 assertion failures        PASS, none
old bench on the design            PASS                                FAIL, simulator exited 1
bad RTL input (CI)                 FAIL, 68 unknown                    FAIL, 68 unknown
=================================  ==================================  ===================================

Run 16
------

``make signoff`` on commit 9d9c622 kept synthesis, floorplan and placement, ran the tree stage again for the changed
hook, and kept every later stage because the tree's database came out equal to run 14's. Sign-off therefore judged
run 14's layout once more, now with the run record in place:

::

    PASS  slack        36 of 36 items passed, 872 s
    PASS  drc          3 of 3 items passed, 4317 s
    PASS  mutants      2 of 2 items passed, 4355 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_lanes/min: 1 (at least 2) [open: LANES = 1, below the accepted 2: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN upwind_xct (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults

The project's checks gave the figures of run 15, with the reset X check now passing on a clean simulator exit:

::

    CHECK reset_x PASS 0_unknown
    CHECK scan_shift FAIL 16/16_chains chain lengths 46.8% apart, over 10%
      MISS: insertion 406.935 ps over 380.0
    CHECK idle_power PASS 14.65%

Mutants after run 16
--------------------

Run 16's mutants check caught 27 of 30 mutants and 19 of 20 in control logic. Each survivor was taken to an input
that could show it at the block's outputs. Run 17 is sign-off's function group (lock, design, bench, coverage and
mutants) on commit b79dcf0. Sign-off's netlist simulations of the synthesized and run 14's final netlist, with the
longer edge run, then passed on the merge that follows it (commit b449094): 24 of 24, in 2,300 s alone.

The bench's edge run now plays a cost case after its own checks: one 1080p rung of 127 x 127 macroblocks (ratio 32,
lambda 255, POC factor -128) over a 512 x 64 source, whose macroblock columns carry vectors at opposite corners of
the clip window. Near the middle rows a neighbor's 16x16 candidate lies more than 262,143 from the mapped vectors,
so its cost saturates, and a wrapped cost would beat the own candidate. A copy of the model that wraps differs on
1,180 of 16,129 records, and an RTL copy with survivor 22 fails the edge run at rung 0, row 47, column 4. The edge
run grew from 99,314 to 617,831 cycles (watchdog 800 us), and the twelve runs take 15.5 s in sign-off's bench
check (13.1 s before).

===============================  ==============  ==============
Figure                           run 16          run 17
===============================  ==============  ==============
mutants caught, all              27 of 30        28 of 30
mutants caught, control logic    19 of 20        19 of 20
line coverage                    99.90%          99.90%
branch coverage                  99.33%          99.46%
===============================  ==============  ==============

The three survivors are judged unable to change an output in legal use. This comes from reading the RTL and the
mutated netlist, not from a proof.

- Survivor 29 inverts bit 889 of a table set while the set is not valid, which is bit 2 of rung 1's MB-row count.
  The scheduler reads that count together with the rung's enable, which an invalid set holds at 0, and a lane reads
  it only for a macroblock dispatched after the copy that makes the set valid. A core reset clears the lanes and the
  valid bits together.
- Survivor 32 inverts bit 1 of rung 3's last column in the scheduler. In the mutated netlist the inverted output
  also feeds the register's hold path, so the bit toggles every cycle while held, and every load and read falls on a
  slot boundary, 32 cycles apart, so each read sees the loaded value. A hand-made copy that flips the bit where it is
  read is caught by the geometry run.
- Survivor 90 only adds a reload of the top neighbor entries at a step with S1 empty. The slot after such a step has
  no S2 macroblock, and a later macroblock takes its left entries from entries 4 and 5 or from the row-start read.
  Coverage agrees: the other arm of ``left_of`` in the pack unit is never taken.

Weaknesses: the cost case's expected records (4.15 MB) are larger than all other cases together, the edge run is
six times longer in every netlist simulation and mutant run, and the case does not depend on the seed.
