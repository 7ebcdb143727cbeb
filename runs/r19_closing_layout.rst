Closing layout: run 25
======================

Run 25 is the flow at commit e83dcbe, rebuilt from the RTL into an empty build folder with ``make synth place cts
route final eco NUM_CORES=6``. It carries the SLVT clock tree (record "Clock insertion: runs 22 to 24"), pins in the
interface's order and the 16 chains balanced through one lockup latch (record "Balanced scan chains with a lockup
latch"). Its layout meets every target that was measured on it, the clock insertion delay among them, but the whole
sign-off has not run on it yet.

What was run
------------

``signoff run signoff/upwind_xct.toml --only slack,clocks,electrical,equiv -j 2`` on the ECO stage's layout
(the equivalence item compares the layout's netlist with the RTL)::

    PASS  equiv        6 of 6 items passed, 608 s
    PASS  electrical   13 of 13 items passed, 1646 s
    PASS  slack        36 of 36 items passed, 1649 s
          note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates
    PASS  clocks       16 of 16 items passed, 4485 s
    SIGNOFF PARTIAL upwind_xct (not signed off): 4 passed

The clocks check read 16.9 ps of port-register skew at SS (at most 35.7) and a clock slew of 25.7 ps. A second run,
``--only placement,macros,grid,routing,structure,crossings,lvs,ir -j 2``, gave::

    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  crossings    9 of 9 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  macros       15 of 15 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 2195 s
    PASS  routing      6 of 6 items passed, 2268 s

The static drop at TT is 2.07% on VDD and 2.24% on VSS (at most 3%), against 1.55% and 1.96% in run 20. Both
worst points are SLVT clock buffers of the spine at the die's south and north edges (x = 242 um), between the bump
rows. Cell area is 33,173 um2 and the routed wire 1.78 m.

The project's ``make equiv`` (the layout's netlist against the RTL, with ``scan_en`` held at 0) passed in 114 s, and
CI's early run on the placed DEF (``make ci-early``) passed lock, placement, sdc, constrained and exceptions with the
shift mode's new constraints. Run 25's bump feed points still agree with the layout's straps
(``scripts/bump_sources.py --check``).

The project's own checks on the same layout: ``make flow-check``, ``check-vt-share``, ``check-hold-share``,
``check-scan-shift``, ``check-idle-power``, ``clock-report`` (with that sign-off's extraction) and ``make handoff
XCT_RUN=25``, whose pin check compares the abstract with the interface's pin table.

============================================  ===============  ======================
Figure                                        run 25           limit
============================================  ===============  ======================
setup WNS at SS, func mode (sign-off)         +8.2 ps          0 (ECO aims at 5 ps)
hold WNS at FF, func mode (sign-off)          +8.6 ps          0
setup and hold WNS, shift mode (sign-off)     +4,116 / +8.6    0
core_clk insertion at SS, derated             375.6 ps         380 ps
core_clk insertion at SS, nominal             357.7 ps
core_clk insertion at FF, derated             258.5 ps
flop skew at SS                               32.8 ps          60 ps
SRAM clock pins ahead of the flops near them  -6.8 to 35.3 ps  derived (below)
SRAM read paths, setup slack at SS            104.4 ps         0
SRAM write paths, hold slack at FF            14.3 ps          0
idle share of full load (TT)                  9.94%            15%
SLVT cells                                    18.90%           28%
hold buffers, share of cell area              2.86%            7%
scan chains                                   2,584 to 2,585   16, within 10%
lockup latch, hold into it at FF (shift)      39.0 ps          0
placed cells after the ECO                    397,476
============================================  ===============  ======================

Idle and full-load standard-cell power were 6.98 mW and 70.25 mW. The floorplan check and the abstract's pin check
passed, and the scan shift simulation moved a pattern through all 16 chains (2,584 or 2,585 cycles each). The ECO
stage added 317 cells and resized 69, and its own report read +3.8 ps of setup after the repair. Sign-off read
+8.2 ps.

Worst ten setup paths
---------------------

All ten lie in lane 0's mode evaluator, from the rate multiplier's lambda register to the whole-block cost, at SS in
the functional mode (slack in ps, read with sign-off's extraction in the router's timer, which gave the same worst
slack as sign-off)::

    8.1  u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[140]
    8.2  u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[142]
    8.5  u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[141]
    8.7  u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[137]
    8.8  u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[36]
    8.8  u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[136]
    8.9  u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[37]
    9.2  u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[50]
    9.2  u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[143]
    9.3  u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[52]

The next group starts at 512.6 ps (the APB registers' synchronizers).

SRAM clock lead
---------------

The tree clocks the SRAMs with the flops, and their clock pins lie between 6.8 ps behind and 35.3 ps ahead of the
flops within 60 um. The planned lead of 40 to 60 ps was meant to give the SRAM read paths their setup. With the lead
that the tree gives, the worst SRAM read path still has 104.4 ps of setup slack at SS and the worst write path
14.3 ps of hold slack at FF, and sign-off meets setup and hold on every path. The specification therefore states the
tree's lead as a derived budget, on the condition that every SRAM path meets setup and hold. These slacks rest on
the SRAMs' typical-only views and are estimates.

Not run
-------

The whole sign-off has not run on this layout: lock, design, bench, coverage, mutants, gate-level simulation, size,
rtl, antenna, power, DRC, corners and goals are still to be judged on the routed layout. The floorplan and
the bump feed points are those of run 20. The
three mutants that survived run 20 are argued equivalent in the record "Mutant survivors of run 20", and the
mutants check has not rerun since.
