Run 04 and 05: pipelined lane, clean routing
============================================

Run 04 is commit 0ed0dc3 (pipelined lane, kept reset selects, and the flow of 9039fc9), run 05 adds the registered wake of the input unit
(commit a2e4915). Both ran ``make synth outline final`` at 8 threads into their own build folders and took about 6
minutes from synthesis to GDS.

=====================  ==============  ==============  ==============
Figure (SS)            Run 03          Run 04          Run 05
=====================  ==============  ==============  ==============
cells after synthesis  127,091         134,173         133,867
router faults          8               0               0
setup WNS, final       -410 ps (GRT)   -114.5 ps       -173.4 ps
setup TNS, final       .               -88 ns          -189 ns
hold WNS, final        .               -6.6 ps         -3.8 ps
overflow at GRT        211 tracks      376 tracks      326 tracks
hold buffers           18,410          14,601          20,471
core fmax              .               1.207 GHz       1.127 GHz
=====================  ==============  ==============  ==============

Run 03's worst path, the evaluator's decision (-410 ps), was cut into two stages and its deviation, code-length and
multiply terms got stages of their own. Run 04 then showed a new worst path from the ``ct_tvalid`` port to the input
unit's clock-gate enable (-150 to -170 ps), because the gate sits near the clock root and the port has 285 ps of
outside delay. Run 05 wakes the unit from a register on the always-on branch instead, and ``ct_tready`` now rises
only behind a waiting beat, so no beat can be taken while the unit's clock is off.

The stacked neighbor-line banks had caused all 8 router faults: their first read-data pin lies 0.048 um from the edge
that abuts the next bank. A 0.48 um gap between stacked macros cleared them, and a shifted macro-grid strap cleared
the 1,001 via warnings at the window banks' supply pins.

Run 05's clock tree at SS (project script): core_clk insertion 332.9 to 465.1 ps (mean 380.9) over 27,852 flops with
132.3 ps of flop skew, and apb_clk 226.8 to 284.2 ps with 57.4 ps. Only four of the neighbor-line banks' clock pins
are 40 to 60 ps ahead of the flops around them; the window banks range from 19 ps early to 23 ps late.

Run 05's worst setup paths stay in the evaluator (``spread`` to ``measure``, ``priced`` to ``upper_best``). Run
04's and run 05's slack differ by 60 ps with little change in the lane, so run-to-run spread is that large.
