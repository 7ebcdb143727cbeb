Clock tree trials and the reset X bench: run 16
===============================================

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
