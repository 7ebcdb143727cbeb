# UPWIND-XCT

UPWIND-XCT is the HEVC-to-H.264 mode translator of a simulcast transcoder chip. It takes the coding trees of the HEVC
top rendition on a 128-bit AXI4-Stream, keeps an 8x8 motion field of two CTU rows in 16 SRAM banks, maps it onto the
macroblocks of up to four H.264 rungs (1080p, 720p, 540p and 360p of a 4K source), chooses each macroblock's partition
and vectors by a rate-deviation cost, and sends one 1,024-bit record per macroblock on a 256-bit AXI4-Stream. It is
one flat ASAP7 block with a 714 ps core clock and an APB register port on its own 100 MHz clock.

![layout, cells coloured by unit](runs/layout.png)

The picture is the routed layout of run 29 at LANES = 2 (drawn from its DEF by `scripts/layout_image.py`; run 28's
layout is the same): lane 0 blue, lane 1 brown, input unit orange, crossbar green, scheduler purple,
registers red, staging and output cyan, neighbor lines olive. Grey cells are the repair, hold and port buffers that
the layout flow adds, and the grey boxes are the SRAM macros.

## Status

The block is **signed off** at LANES = 2 with five RTL mends made after release 1.0 (record "Five RTL mends in one
new layout: runs 28 and 29"). Run 29 rebuilt the layout from the RTL of commit c4b1879 in an empty build folder, and
`make signoff SIGNOFF_FLAGS=--record` at commit 460dd8c kept every stage of it (synthesis ran again for the changed
bench list and gave the same netlist). The sign-off command ended **SIGNOFF PASS** (28 checks passed, the rest not
applicable), every project check passed and make exited 0. `signoff/pending` has no rows. `runs/signoff.csv` holds
run 29's figures. The hand-off views of run 29 are written (`make handoff XCT_RUN=29`), and their pin check passed.

The mends, each with the bench test that failed before it: saturation is counted on used lists only
(`unused_lists`), PUs after a CTU beat beyond the picture write nothing (`beyond_last_ctu`), a row below a row one
macroblock wide waits for it to leave S3 (`one_column`), an APB reset keeps a commit whose COMMIT write completed
(`apb_reset_commit`, `commit_resets`), and a core reset leaves the counter snapshot as it is
(`snapshot_core_reset`). The interface's Resets section gives what software reads and does after each reset.

Release 1.0 (tag `v1.0`) is the layout of run 26 and the RTL before these mends; its record is "Whole sign-off of the
closing layout: run 26". No ECO script or patch was made for the release's layout alone, so none is left over.

Since run 20 the clock cells are SLVT (record "Clock insertion: runs 22 to 24"), one scan chain passes from apb_clk
to core_clk through a lockup latch so that all 16 hold 2,586 or 2,587 flops (record "Balanced scan chains with a
lockup latch"), the pins keep the interface's order, and the SRAM clock lead is a derived budget: the lead that the
tree gives, with setup and hold met on every SRAM path. The three mutants that survive the mutants check are argued
equivalent, with proofs (`make proofs`, record "Mutant survivors of run 20"); run 29 drew the same mutants and the
same three survive. The RTL was frozen at commit 91e029b. Changes after the freeze: LANES is 2 (commit e74de22), and
the five mends (commits a87778f, a9f8e23, 19dc1db, a0a1263 and c4b1879). Two lanes synthesize to 172,534 cells in a
392.04 x 261.36 um core (die 398.04 x 265.36 um).

Every figure below is from run 29 (layout of commit c4b1879, sign-off at commit 460dd8c).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, both modes | 0 ps | +6.0 ps (func), +4,211 ps (shift) | sign-off slack |
| Hold at SS and FF, both modes | 0 ps | +8.7 ps (FF) | sign-off slack |
| Core clock insertion delay (late, derated, SS) | at most 380 ps | 377.2 ps (359.2 ps without derate; 258.4 ps at FF) | project script, sign-off's extraction |
| Flop skew (spread of late arrivals) | at most 60 ps | 34.9 ps at SS | project script |
| SRAM clock lead | the tree's lead, with every SRAM path meeting setup and hold | 1.0 to 40.4 ps ahead at SS; SRAM paths +59.7 ps setup (SS), +17.8 ps hold (FF), estimates | project script |
| Port-register skew | at most 35.7 ps | 17.1 ps (SS) | sign-off clocks |
| Hold buffers | under 7% of cell area | 3.55% | project script |
| SLVT cells | at most 28% | 18.76% | project script |
| Static IR drop per rail | at most 3% (estimate: SRAM power is from abstract models) | 1.92% VDD, 2.17% VSS at TT, fed from the bumps | sign-off ir |
| Idle over full-load standard-cell power | at most 15% | 10.64% (7.82 of 73.50 mW, TT; estimate) | project script |
| Scan chains | 16, within 10% of each other | 16, all shift; 2,586 to 2,587 flops | project script |
| Mutants caught | at least 85% (control logic 70%) | 29 of 30 (18 of 20); the three survivors argued equivalent | sign-off mutants |
| Line and branch coverage | at least 90% | 99.90% and 99.60% | sign-off coverage |
| Lane cycles per macroblock | at most 32 | 31.99 (2 lanes, 15.994 a macroblock) | sign-off bench |
| Lanes | 2 to 5 | 2 | sign-off bench |
| Die area (goal) | at most 105,625 um2 | 105,624 um2 | sign-off goals |
| Cells | planned 170,000 at LANES = 2 | 172,534 after synthesis, 403,950 placed after the ECO | flow |

The flop skew is the spread of the late arrivals at SS; the spread from the earliest early to the latest late arrival
is 84.9 ps, which holds the 5% OCV derates that sign-off's setup and hold already apply.

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, the proofs that the surviving mutants change no output, the project's checks on
their bad inputs (the abstract's pin check among them), the sign-off groups lock, design, bench,
coverage and mutants, the flow at full size through detailed routing and the ECO stage with the pin check of its abstract, `signoff run --early` on the placed
DEF, the equivalence of the layout's netlist with the RTL, and the sign-off layout checks on the signed layout.
`make signoff` rebuilds everything from the RTL and runs the whole sign-off (six checks at a time, `SIGNOFF_JOBS`) and the project's own checks (clock
insertion and skew, scan shift through every chain, reset X check, hold-buffer and Vt shares, idle power,
floorplan). In run 29 the flow took about 30 minutes with eight threads, 24 of them in the ECO stage's extraction, and sign-off 138
minutes with six checks at a time (`SIGNOFF_JOBS=6`); run 26 took 98 minutes and used at most 35 GB of the 48 GB
machine, and two at a time took 4.5 hours in run 20.

After `make signoff`, `make handoff XCT_RUN=N` writes the hand-off views into `build/upwind_xct/handoff`, with N the
layout's run: GDS, DEF, netlist, sign-off's SPEF, the SDC of each mode, the LEF abstract and the Liberty views at SS
and FF, each named by run and commit in a header and in `manifest.tsv`. It ends with the pin check of the abstract
against "Pin placement" in the interface document. The integration notes list the views. To write the views of a
layout that an earlier commit built, copy its build folder with `stamps/` and its sign-off's folder, and add `-o eco`,
so that make takes that layout as it is. Without it, the flow reruns every stage whose scripts have changed since.

`make proofs` runs the SymbiYosys proofs in `tests/proofs/` (about 3 minutes on this machine). They show that the three mutants that
survive the mutants check (runs 20 and 26) change no output under the inputs that the interface allows, so no bench run can
catch them (record "Mutant survivors of run 20").

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, where their versions and the step each runs are listed. `make
proofs` also needs SymbiYosys (`sby`) with the Yices solver, as installed on the sign-off machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review |
| rtl/ | the design, one module per file; macros/ holds simulation models of the macros and kit cells |
| model/, tests/ | reference model, case generator, generated cases, the project's check inputs, proofs |
| tb/ | the self-checking testbench |
| constraints/ | the SDC for both modes |
| flow/, tools/ | layout flow and its hooks; the tool include, synthesis script and tool notes |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | run table and records |
