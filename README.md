# UPWIND-XCT

UPWIND-XCT is the HEVC-to-H.264 mode translator of a simulcast transcoder chip. It takes the coding trees of the HEVC
top rendition on a 128-bit AXI4-Stream, keeps an 8x8 motion field of two CTU rows in 16 SRAM banks, maps it onto the
macroblocks of up to four H.264 rungs (1080p, 720p, 540p and 360p of a 4K source), chooses each macroblock's partition
and vectors by a rate-deviation cost, and sends one 1,024-bit record per macroblock on a 256-bit AXI4-Stream. It is
one flat ASAP7 block with a 714 ps core clock and an APB register port on its own 100 MHz clock.

![layout, cells coloured by unit](runs/layout.png)

The picture is the routed layout of run 20, at LANES = 2 (blue lanes, orange input unit, green crossbar, purple
scheduler, red registers, cyan output, grey repair and hold buffers; macros as grey boxes).

## Status

The block is **signed off**: the whole `make signoff` of run 20 (commit a00862c), rebuilt from the RTL, ended
**SIGNOFF PASS**: 28 checks passed, among them slack, DRC, LVS, equivalence, the drop, the netlist simulations,
bench, coverage, mutants and the lane goal, and six had nothing to judge (no antenna rules in the kit, no frozen or
rebuilt views, no hardened blocks, no listed faults, and the record that wrote `runs/signoff.csv`). The RTL is frozen at commit 91e029b, with one change
after the freeze: LANES is 2 (commit e74de22), because the whole sign-off of run 16 failed on the lane range alone
at LANES = 1. Two lanes synthesize to 169,847 cells, and the core grew to 392.04 x 261.36 um (die 398.04 x 265.36
um) at the same 63% utilization. Run 18, the first two-lane sign-off, failed on the drop alone (3.13% on VDD), and
the M8 and M9 straps now run every 8 um.

Two of the project's own targets, which sign-off does not judge, are not met and stay open in `signoff/pending`:
the clock insertion delay and the SRAM clock lead. The project's other checks on run 20's layout pass. The records
"Two lanes" and "Whole sign-off at two lanes" in `runs/` give the detail. Since run 20 one scan chain passes from
apb_clk to core_clk through a lockup latch, so the 16 chains are balanced within one flop (record "Balanced scan
chains"). That layout was taken through the ECO stage and timed with sign-off's slack check, which it misses by
4.8 ps on the functional budget of `scan_en`, and has had no whole sign-off.
Run 21 tried other clock structures on run 20's placement (record "Clock structure trials"). The best, root gates
copied into 3 x 3 tiles, came to 443.5 ps routed with 69.0 ps of flop skew, so the flow keeps run 20's tree. The
insertion limit needs one clock gate level on each path or lanes in regions of their own, both architecture changes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, both modes | 0 ps | +1.8 ps | sign-off slack, run 20, a00862c |
| Hold at SS and FF, both modes | 0 ps | +8.1 ps (FF) | sign-off slack, run 20, a00862c |
| Core clock insertion delay | at most 380 ps | 371.3 to 478.9 ps at SS | run 20, a00862c (project script) |
| Flop skew (spread of late arrivals) | at most 60 ps | 49.8 ps at SS | run 20, a00862c (project script) |
| SRAM clock pins ahead of the flops around them | 40 to 60 ps | -17.4 to 37.0 ps at SS | run 20, a00862c (project script) |
| Port-register skew | at most 35.7 ps | 15.4 ps | sign-off clocks, run 20, a00862c |
| Hold buffers | under 7% of cell area | 3.20% | run 20, a00862c (project script) |
| SLVT cells | at most 28% | 15.35% | run 20, a00862c (project script) |
| Static IR drop per rail | at most 3% (estimate: SRAM power is from abstract models) | 1.55% VDD, 1.96% VSS at TT, fed from the bumps | sign-off ir, run 20, a00862c |
| Idle over full-load standard-cell power | at most 15% | 9.98% (6.81 of 68.24 mW, TT) | run 20, a00862c (project script) |
| Scan chains | 16, within 10% of each other | 16, all shift; 2,584 to 2,585 flops (0.04% apart), one lockup latch | layout of record "Balanced scan chains", 1aacc7e (project script) |
| Mutants caught | at least 85% (control logic 70%) | 29 of 30 (18 of 20) | sign-off mutants, run 20, a00862c |
| Line and branch coverage | at least 90% | 99.90% and 99.60% | sign-off coverage, run 20, a00862c |
| Lane cycles per macroblock | at most 32 | 31.99 (2 lanes, 15.994 a macroblock) | sign-off bench, run 20, a00862c |
| Lanes | 2 to 5 | 2 | sign-off bench, run 20, a00862c |
| Cells | planned 83,000 | 169,847 after synthesis at LANES = 2 | run 18, 8014bf0 (94,719 at LANES = 1) |

The flop skew is the spread of the late arrivals at SS; the spread from the earliest early to the latest late
arrival is 107.7 ps, which holds the 5% OCV derates that sign-off's setup and hold already apply.

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, the project's checks on their bad inputs, the sign-off groups lock, design, bench,
coverage and mutants, the flow at full size through detailed routing and the ECO stage, `signoff run --early` on the placed
DEF, the equivalence of the layout's netlist with the RTL, and the sign-off layout checks on the signed layout.
`make signoff` rebuilds everything from the RTL and runs the whole sign-off (two checks at a time, `SIGNOFF_JOBS`) and the project's own checks (clock
insertion and skew, scan shift through every chain, reset X check, hold-buffer and Vt shares, idle power,
floorplan). In run 20 the flow took about 30 minutes and sign-off 4.5 hours, most of it in the DRC check, with
memory for two checks at a time on a 48 GB machine. `make handoff` collects the GDS, DEF, netlist, SPEF, SDC, LEF abstract and the Liberty views at SS and
FF.

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, where their versions and the step each runs are listed.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review |
| rtl/ | the design, one module per file; macros/ holds simulation models of the macros and kit cells |
| model/, tests/ | reference model, case generator, generated cases, the project's check inputs |
| tb/ | the self-checking testbench |
| constraints/ | the SDC for both modes |
| flow/, tools/ | layout flow and its hooks; the tool include, synthesis script and tool notes |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | run table and records |
