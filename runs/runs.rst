Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 714 ps. Records are beside this file.

=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================
Run    Commit      Stage reached    WNS (ps)  TNS (ns)    Hold WNS  Overflow   DRC   Cells       Area (um2)
=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================
01     0d68392     synthesis        -780      .           .         .          .     514,282     111,296 with macros
02     b610d99     synthesis        -767      -5,280      .         .          .     127,091     80,616 with macros
03     b610d99     detailed route   -410      .           +6.7 (p)  211        8     127,091     55,891 std cells
04     0ed0dc3     GDS              -114.5    -88         -6.6      376        0     134,173     57,130 std cells
05     a2e4915     GDS              -173.4    -189        -3.8      326        0     133,867     57,491 std cells
06     97b6bda     GDS              -63.6 s   -58.8 s     -12.2 s   525        0     133,867     57,738 std cells
07     889b5bd     ECO              -84.3 s   .           -9.9 s    .          0     114,781     .
08     bb3e51a     GDS              -82.9     .           .         .          0     114,215     .
08s    bb3e51a     GDS (SLVT)       -38.6     -4.4        .         .          0     114,215     .
09     be38399     ECO              +5.7 s    .           -4.3 s    1,399      0     114,215     56,144 std cells
10     66bf8aa     GDS              -2.3      -0.003      .         851        0     98,020      52,954 std cells
11     91e029b     sign-off         -3.3 s    -0.009 s    met s     851        0     98,020      52,954 std cells
12     1fa03df     sign-off         +11.5 s   0 s         +7.6 s    1,024      0     98,020      52,797 std cells
13     6991300     ECO              +10.3 s   0 s         +7.1 s    .          0     94,719      52,509 std cells
14     e2afb14     ECO              +6.0 s    0 s         +9.0 s    1,139      0     94,719      51,534 std cells
15     e2afb14     sign-off         +6.0 s    0 s         +9.0 s    1,139      0     94,719      51,534 std cells
15r    e2afb14     sign-off         +6.0 s    0 s         +9.0 s    1,139      0     94,719      51,534 std cells
16     9d9c622     sign-off         +6.0 s    0 s         +9.0 s    1,139      0     94,719      51,534 std cells
17     b79dcf0     function group   .         .           .         .          .     94,719      .
18     8014bf0     sign-off         +18.0 s   0 s         +9.0 s    1,399      0     169,847     33,561 std cells
19     52e78e8     IR and slack     +1.8 s    0 s         +8.1 s    .          0     169,847     .
20     a00862c     sign-off         +1.8 s    0 s         +8.1 s    316        0     169,847     33,454 std cells
20t    a00862c     tree trials      .         .           .         .          .     169,847     .
21     a0802d2     GDS (trial)      -4.06     -0.005      .         340        0     169,847     .
21t    a0802d2     tree trials      .         .           .         .          .     169,847     .
22t    31d637d     tree trials      .         .           .         .          .     169,847     .
23     31d637d     ECO (trial)      +11.6     .           +9.2      .          .     169,847     .
24     31d637d     ECO (trial)      -6.8      .           +9.5      .          .     169,847     .
25     e83dcbe     ECO, slack       +8.2 s    0 s         +8.6 s    .          .     169,847     .
26     366ee89     sign-off         +8.2 s    0 s         +8.6 s    .          0     169,847     33,173 std cells
27     bd92013     release          +8.2 s    0 s         +8.6 s    .          0     169,847     33,173 std cells
28     c4b1879     ECO, slack       +6.0 s    0 s         +8.7 s    .          0     172,534     .
29     460dd8c     sign-off         +6.0 s    0 s         +8.7 s    .          0     172,534     33,880 std cells
=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================

(p) at placement; s from sign-off's extraction and timing, the other rows from the flow's own report. Runs 07 and 09
give sign-off's figures before the ECO stage, runs 11 and 12 after it. Run 11 is the whole sign-off of the RTL
freeze and run 12 its layout groups after the fixes that run 11 called for (record "Sign-off of the frozen RTL");
runs 07 to 10 are in the record "Runs 07 to 10", and the ECO stage and the bump model in "ECO stage and the bump
feed model". Runs 13 and 14 (32-bit bank clock gates, then the clock-aware scan order) are in "Bank clock gates and
scan order"; their timing is from sign-off's slack check alone. Run 15 is the whole sign-off of run 14's layout
(record "Whole sign-off of the hand-off candidate"), which ended SIGNOFF OPEN, and run 15r the same sign-off with
``--record``, which wrote ``runs/signoff.csv``. Run 16 is the whole sign-off of commit 9d9c622 on the same layout, which ended
SIGNOFF OPEN on the goal alone (record "Clock tree trials and the reset X bench"), and run 17 sign-off's function
group after the bench gained the cost case (same record). Runs 18 and 19 are LANES = 2 (record "Two lanes"): run 18 the whole sign-off,
which failed the drop at one SRAM alone, and run 19 the denser M8 and M9 straps with sign-off's ``ir`` (VDD
1.55%) and layout checks. Run 20 is the whole sign-off of that layout, rebuilt from the RTL, which ended SIGNOFF PASS, and run 20t the
tree builder's settings tried on its placement (record "Whole sign-off at two lanes"). Run 21 is run 20's placement
with the root gates copied into 3 x 3 tiles, taken to GDS, and run 21t the clock structure trials on that placement
(record "Clock structure trials"); its WNS and TNS are the flow's own. Runs 22t to 24 are the three attempts at the
clock insertion delay (record "Clock insertion: runs 22 to 24"): 22t the tree stage on several placements, 23 the
SLVT tree and 24 the SLVT tree with folded bank gates, both taken through the ECO stage, with the ECO stage's own
timing. Run 25 is the closing layout, rebuilt from the RTL, with sign-off's slack, clocks, electrical and
equivalence checks (record "Closing layout: run 25"). Run 26 is the whole ``make signoff`` of that layout, rebuilt from
the RTL at commit 366ee89, which ended SIGNOFF PASS with every project check passing (record "Whole sign-off of the
closing layout: run 26"), and run 27 sign-off's release run on the same layout (same record). Runs 28 and 29 are the layout of the five
RTL mends after release 1.0 (record "Five RTL mends in one new layout: runs 28 and 29"): run 28 the flow with
sign-off's slack and electrical checks, and run 29 the same layout rebuilt in an empty folder at commit c4b1879 and
its whole ``make signoff`` at commit 460dd8c, which ended SIGNOFF PASS with every project check passing. Cells are counted after synthesis;
layout adds scan, clock, repair and hold cells (run 03: 167,326 placed cells, 18,410 of them hold buffers).
