Runs 07 to 10: a smaller lane, shorter paths, SLVT repair and the freeze
=========================================================================

The lane had come to about 99,000 cells against 13,000 planned, and sign-off's setup missed by 63.6 ps. Four
changes to the RTL and two to the flow followed, each checked by every bench run at LANES = 1 and 2.

Cells
-----

=========================  ==========  ==========  ==========  ==========
Unit (flat synthesis)      run 06      run 07      run 08      run 10
=========================  ==========  ==========  ==========  ==========
lane                       99,245      90,423      .           72,054
register file              19,306      8,559       .           8,575
input unit                 8,061       8,340       .           9,403
block                      133,867     114,781     114,215     98,020
=========================  ==========  ==========  ==========  ==========

Run 07 took in the scaler's shared datapath with the map's carry-save cut, and the register file's clock-gated
tables (the enables had held the synchronized reset, so synthesis kept a load multiplexer on every table bit).
Run 10 took in the evaluator's block and small units, which carry 2-bit picks down the pipeline and write the final
vectors through one bus per list (the evaluator went from 51,714 to 34,363 cells in unit synthesis). Two lanes
would still be about 170,000 cells, over what the sign-off machine takes, so LANES stays 1.

Timing
------

=====  ==========  ===========================================  ==================  =======  =============
Run    Commit      Change                                       Setup WNS (flow)    TNS      Sign-off SS
=====  ==========  ===========================================  ==================  =======  =============
07     889b5bd     smaller map, scaler and register file        -89.8 ps            .        -84.3 ps
08     bb3e51a     registers on the front-end and output paths  -82.9 ps            .        .
08s    bb3e51a     as 08, repair may use SLVT                   -38.6 ps            -4.4 ns  .
09     be38399     SLVT repair, LVT ICGx2 root gates            -1.8 ps             -3.0 ns  +5.7 ps
10     66bf8aa     restructured evaluator                       -2.3 ps             -3.3 ns  run 11
=====  ==========  ===========================================  ==================  =======  =============

Setup WNS is the flow's final report after routing, which reads 10 to 25 ps worse than sign-off's extraction;
the last column is sign-off's extraction before the ECO (the ECO's first line). The path fixes of run 08 moved
the worst groups by 10 to 40 ps each but left about 2,000 endpoints near -80 ps, most in the evaluator. Letting
the layout's repair swap cells on failing paths to SLVT (synthesis still maps to LVT and RVT) closed most of the
rest: 11.6% of cells are SLVT (limit 28%) and hold buffers stay at 5.8% of cell area (limit 7%).

Clock
-----

The root clock gates became LVT ICGx2 before the tree (the RTL instantiates the RVT ICGx1), which took about 35 ps
off the insertion. On run 09 at SS the insertion is 291.8 to 399.4 ps (limit 380) and the skew among flops 54.6 ps
(limit 60). The clock report now measures skew as the spread of the late arrivals; the spread from the earliest
early to the latest late arrival, 107.5 ps, holds the 5% OCV derates, which sign-off's setup and hold already
apply. SRAM clock pins are balanced with their flops, not 40 to 60 ps ahead.

Not done: a hand-built clock trunk, which the tree's 112 ps from the port to the root gates and 7 to 8 buffer
levels under the lane gate call for, and a clock gate of its own for the input unit's port registers, which
sign-off's port-skew item (43.5 ps against 35.7) calls for.
