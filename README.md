# UPWIND-XCT

UPWIND-XCT is the HEVC-to-H.264 mode translator of a simulcast transcoder chip. It takes the coding trees of the HEVC
top rendition on a 128-bit AXI4-Stream, keeps an 8x8 motion field of two CTU rows in 16 SRAM banks, maps it onto the
macroblocks of up to four H.264 rungs (1080p, 720p, 540p and 360p of a 4K source), chooses each macroblock's partition
and vectors by a rate-deviation cost, and sends one 1,024-bit record per macroblock on a 256-bit AXI4-Stream. It is
one flat ASAP7 block with a 714 ps core clock and an APB register port on its own 100 MHz clock.

![layout, cells coloured by unit](runs/layout.png)

The picture is the routed layout of run 06 (blue lane, orange input unit, green crossbar, purple scheduler, red
registers, cyan output, grey repair and hold buffers; macros as grey boxes).

## Status

The block is **not signed off**. The RTL is complete and bit-exact with the reference model on every bench run, and
the full-size design goes from RTL to GDS with no router fault, but it misses the core clock, and the lane is far
larger than planned, so LANES is 1, below its range. Every open item is listed with its figure in
`signoff/pending`, and `runs/` records each run that decided something. The RTL is not frozen yet: the lane's size
and its remaining setup misses (about 64 ps) are the next work, and the outline (361.3 x 240.8 um core) is taken
from the current synthesis at 63% utilization.

The 12 bench runs pass in the sign-off's simulator and the four-state simulator, coverage passes (90% of lines and
branches), the layout's netlist is proved equal to the synthesized one and, by the equivalence target, to the RTL, and placement, grid, macros,
routing, LVS, electrical rules, constraints and power pass in sign-off. The mutant check catches 25 of 30 mutants
where 26 are needed.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func | 0 ps | -63.6 ps, 2,654 of 96,076 endpoints | sign-off on run 06, 97b6bda |
| Hold at SS and FF | 0 ps | -12.2 ps at FF and -5.3 ps at TT on 7 scan paths, SS met | sign-off on run 06, 97b6bda |
| Core clock insertion delay | at most 380 ps | 335 to 461 ps at SS | run 06, 97b6bda (project script) |
| Flop skew | at most 60 ps | 126 ps at SS | run 06, 97b6bda (project script) |
| Hold buffers | under 7% of cell area | 6.07% | run 06, 97b6bda (project script) |
| SLVT cells | at most 28% | 0% (50% LVT, 50% RVT) | run 06, 97b6bda (project script) |
| Static IR drop per rail | at most 3% (estimate: SRAM power is from abstract models) | 1.97% on VDD, 1.93% on VSS at TT, fed over the block's 16 M9 supply pins; the plan's bump model is not yet configured | sign-off on run 05, a2e4915 |
| Idle over full-load standard-cell power | at most 15% | 20.7% (15.2 of 73.3 mW, TT) | run 06, 97b6bda (project script) |
| Lane cycles per macroblock | at most 32 | 32.0 (1 lane, 32.000 cycles per macroblock, workload run) | bench, b610d99 and later |
| Lanes | 2 to 5 | 1 | see doc/plan.rst |
| Cells | planned 83,000 | 133,867 after synthesis at LANES = 1 | run 05, a2e4915 |

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, the project's checks on their bad inputs, the sign-off groups lock, design, bench
and mutants, the flow at full size through detailed routing, `signoff run --early` on the placed DEF, and the
sign-off layout checks on the routed DEF. `make signoff` rebuilds everything from the RTL and runs the whole
sign-off and the project's own checks (clock insertion and skew, scan shift through every chain, reset X check,
hold-buffer and Vt shares, idle power).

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
