# UPWIND-XCT

UPWIND-XCT is the HEVC-to-H.264 mode translator of a simulcast transcoder chip. It takes the coding trees of the HEVC
top rendition on a 128-bit AXI4-Stream, keeps an 8x8 motion field of two CTU rows in 16 SRAM banks, maps it onto the
macroblocks of up to four H.264 rungs (1080p, 720p, 540p and 360p of a 4K source), chooses each macroblock's partition
and vectors by a rate-deviation cost, and sends one 1,024-bit record per macroblock on a 256-bit AXI4-Stream. It is
one flat ASAP7 block with a 714 ps core clock and an APB register port on its own 100 MHz clock.

![layout, cells coloured by unit](runs/layout.png)

The picture is the signed layout of run 12 (blue lane, orange input unit, green crossbar, purple scheduler, red
registers, cyan output, grey repair and hold buffers; macros as grey boxes).

## Status

The block is **not signed off**. The RTL is frozen at commit 91e029b, and the outline with it (core 361.26 x
240.84 um, die 367.26 x 244.84 um). One `make signoff` ran end to end on the frozen RTL (run 11) and failed; the
fixes it called for are in, and on the rebuilt layout (run 12, commit 1fa03df) sign-off's placement, grid, macros,
electrical, slack, routing and IR checks pass, and so does every item of its clock check (which failed only on a
pending row that run 11 had already shown to be stale). What keeps the block from sign-off:

- LANES is 1, below its accepted range of 2 to 5. The lane takes 72,054 cells after a rework that took the block
  from 133,867 to 98,020 cells, and two lanes (about 170,000) exceed what the sign-off machine takes in one level.
  The goal `bench_lanes` therefore fails.
- The mutant check catches 25 of 30 mutants where 26 are needed (control logic 18 of 20 passes).
- No sign-off run has passed, so `runs/signoff.csv` has no row.
- Of the project's own targets, the clock insertion (406 ps), the SRAM clock lead, the idle power ratio (16.0%)
  and the scan chains' balance are missed.

Every open item is listed with its figure in `signoff/pending`, and `runs/` records each run that decided
something. Run 11 passed lock, size, placement, structure, design, grid, equiv, LVS, crossings, parasitics, corners,
coverage, macros, power, exceptions, constrained, SDC, bench, RTL, routing, the netlist simulations and DRC.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, both modes | 0 ps | +11.5 ps | sign-off on run 12, 1fa03df |
| Hold at SS and FF, both modes | 0 ps | +7.6 ps (FF) | sign-off on run 12, 1fa03df |
| Core clock insertion delay | at most 380 ps | 300.3 to 406.1 ps at SS | run 12, 1fa03df (project script) |
| Flop skew (spread of late arrivals) | at most 60 ps | 51.3 ps at SS | run 12, 1fa03df (project script) |
| Port-register skew | at most 35.7 ps | 24.0 ps | sign-off on run 12, 1fa03df |
| Hold buffers | under 7% of cell area | 6.62% | run 12, 1fa03df (project script) |
| SLVT cells | at most 28% | 18.04% | run 12, 1fa03df (project script) |
| Static IR drop per rail | at most 3% (estimate: SRAM power is from abstract models) | 2.55% at TT, fed from the bumps | sign-off on run 12, 1fa03df |
| Idle over full-load standard-cell power | at most 15% | 16.0% (7.60 of 47.49 mW, TT) | run 12, 1fa03df (project script) |
| Scan chains | 16, within 10% of each other | 16, all shift; 46.8% apart | run 12, 1fa03df (project script) |
| Lane cycles per macroblock | at most 32 | 32.0 (1 lane, workload run) | bench, 91e029b |
| Lanes | 2 to 5 | 1 | see doc/plan.rst |
| Cells | planned 83,000 | 98,020 after synthesis at LANES = 1 | run 10, 66bf8aa (the frozen RTL) |

The flop skew is the spread of the late arrivals at SS; the spread from the earliest early to the latest late
arrival is 105.8 ps, which holds the 5% OCV derates that sign-off's setup and hold already apply.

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
