# UPWIND-XCT

UPWIND-XCT is the HEVC-to-H.264 mode translator of a simulcast transcoder chip. It takes the coding trees of the HEVC
top rendition on a 128-bit AXI4-Stream, keeps an 8x8 motion field of two CTU rows in 16 SRAM banks, maps it onto the
macroblocks of up to four H.264 rungs (1080p, 720p, 540p and 360p of a 4K source), chooses each macroblock's partition
and vectors by a rate-deviation cost, and sends one 1,024-bit record per macroblock on a 256-bit AXI4-Stream. It is
one flat ASAP7 block with a 714 ps core clock and an APB register port on its own 100 MHz clock.

![layout, cells coloured by unit](runs/layout.png)

The picture is the signed layout of run 14, which sign-off judged in runs 15 and 16 (blue lane, orange input unit,
green crossbar, purple scheduler, red registers, cyan output, grey repair and hold buffers; macros as grey boxes).

## Status

The block is **not signed off**. The RTL is frozen at commit 91e029b, and the outline with it (core 361.26 x
240.84 um, die 367.26 x 244.84 um). The last whole `make signoff` (run 16, commit 9d9c622) ended **SIGNOFF OPEN**:
28 checks passed, among them slack, electrical, IR, DRC, LVS, equivalence, the netlist simulations (24 of 24),
coverage, mutants and the run record, and the one open item is on the pending list. LANES is 1, below its accepted
range of 2 to 5, so the goal `bench_lanes` fails. The lane takes 72,054 cells after a rework that took the block from
133,867 to 98,020 cells at the freeze, and two lanes (about 170,000) exceed what the sign-off machine takes in one
level. Run 16 rebuilt the tree stage and came out equal to run 14's layout byte for byte, so its figures are those
of run 15.

Of the project's own targets, the clock insertion (406.9 ps), the SRAM clock lead and the scan chains' balance are
missed. Trials of the tree builder's settings, copies of the lane's root gate and early SRAM pins brought no
insertion below the flow's tree (record "Clock tree trials and the reset X bench"). Every open item is listed with its figure in
`signoff/pending`, and `runs/` records each run that decided something. After run 16 the bench gained a case that
saturates partition costs, which catches one more mutant (28 of 30 in run 17, sign-off's function group). The
three survivors are judged unable to change an output in legal use, by reading the RTL, without a proof.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, both modes | 0 ps | +6.0 ps | sign-off, run 16, 9d9c622 |
| Hold at SS and FF, both modes | 0 ps | +9.0 ps (FF) | sign-off, run 16, 9d9c622 |
| Core clock insertion delay | at most 380 ps | 300.5 to 406.9 ps at SS | run 16, 9d9c622 (project script) |
| Flop skew (spread of late arrivals) | at most 60 ps | 55.3 ps at SS | run 16, 9d9c622 (project script) |
| SRAM clock pins ahead of the flops around them | 40 to 60 ps | -5.6 to 38.4 ps at SS | run 16, 9d9c622 (project script) |
| Port-register skew | at most 35.7 ps | 18.8 ps | sign-off, run 16, 9d9c622 |
| Hold buffers | under 7% of cell area | 4.87% | run 16, 9d9c622 (project script) |
| SLVT cells | at most 28% | 17.28% | run 16, 9d9c622 (project script) |
| Static IR drop per rail | at most 3% (estimate: SRAM power is from abstract models) | 2.54% VDD, 2.00% VSS at TT, fed from the bumps | sign-off, run 16, 9d9c622 |
| Idle over full-load standard-cell power | at most 15% | 14.65% (5.62 of 38.35 mW, TT) | run 16, 9d9c622 (project script) |
| Scan chains | 16, within 10% of each other | 16, all shift; 46.8% apart | run 16, 9d9c622 (project script) |
| Mutants caught | at least 85% (control logic 70%) | 93.3% (95%) | sign-off function group, run 17, b79dcf0 |
| Line and branch coverage | at least 90% | 99.90% and 99.46% | sign-off function group, run 17, b79dcf0 |
| Lane cycles per macroblock | at most 32 | 32.0 (1 lane, workload run) | sign-off, run 16, 9d9c622 |
| Lanes | 2 to 5 | 1 | see doc/plan.rst |
| Cells | planned 83,000 | 94,719 after synthesis at LANES = 1 | run 16, 9d9c622 (98,020 at the freeze) |

The flop skew is the spread of the late arrivals at SS; the spread from the earliest early to the latest late
arrival is 106.4 ps, which holds the 5% OCV derates that sign-off's setup and hold already apply.

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, the project's checks on their bad inputs, the sign-off groups lock, design, bench,
coverage and mutants, the flow at full size through detailed routing and the ECO stage, `signoff run --early` on the placed
DEF, the equivalence of the layout's netlist with the RTL, and the sign-off layout checks on the signed layout.
`make signoff` rebuilds everything from the RTL and runs the whole sign-off and the project's own checks (clock
insertion and skew, scan shift through every chain, reset X check, hold-buffer and Vt shares, idle power,
floorplan). `make handoff` collects the GDS, DEF, netlist, SPEF, SDC, LEF abstract and the Liberty views at SS and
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
