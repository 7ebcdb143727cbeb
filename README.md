# UPWIND-XCT

UPWIND-XCT is the HEVC-to-H.264 mode translator of a simulcast transcoder chip. It takes the coding trees of the HEVC
top rendition on a 128-bit AXI4-Stream, keeps an 8x8 motion field of two CTU rows in 16 SRAM banks, maps it onto the
macroblocks of up to four H.264 rungs (1080p, 720p, 540p and 360p of a 4K source), chooses each macroblock's partition
and vectors by a rate-deviation cost, and sends one 1,024-bit record per macroblock on a 256-bit AXI4-Stream. It is
one flat ASAP7 block with a 714 ps core clock and an APB register port on its own 100 MHz clock.

![layout, cells coloured by unit](runs/layout.png)

The picture is the routed layout of run 26 at LANES = 2 (drawn from its DEF by `scripts/layout_image.py`; run 25's
layout gives the same picture): lane 0 blue, lane 1 brown, input unit orange, crossbar green, scheduler purple,
registers red, staging and output cyan, neighbor lines olive. Grey cells are the repair, hold and port buffers that
the layout flow adds, and the grey boxes are the SRAM macros.

## Status

The block is **signed off** at LANES = 2. Run 26 is one `make signoff` at commit 366ee89 from an empty build folder:
the flow rebuilt the layout from the RTL, the sign-off command ended **SIGNOFF PASS** (28 checks passed, the rest not
applicable), every project check passed and make exited 0 (record "Whole sign-off of the closing layout: run 26").
`signoff/pending` has no rows. The call was made three times on the same build: the first asked sign-off for
`--record` and `--release` together, which it refuses, and the second ran with two jobs and was stopped for six; the
record says so.

Run 27 is sign-off's release run on the same layout (`make signoff SIGNOFF_FLAGS=--release` at commit bd92013,
which compares every figure with `runs/signoff.csv` and allows no open item): it ended **SIGNOFF PASS** with 29
checks passed, the record among them, and every project check passed again (make exited 0).

**Release 1.0** is tag `v1.0`: run 26's layout and its hand-off views (`make signoff`, then `make handoff
XCT_RUN=26`, from a checkout of the tag). Every stage's inputs there are those of commit 366ee89, so the flow
rebuilds the same layout. The hand-off views of run 26 are written
(`make handoff XCT_RUN=26`, record of run 26), and their pin check passed.

Since run 20 the clock cells are SLVT (insertion 375.6 ps at SS against 380, record "Clock insertion: runs 22 to
24"), one scan chain passes from apb_clk to core_clk through a lockup latch so that all 16 hold 2,584 or 2,585
flops (record "Balanced scan chains with a lockup latch"), the pins keep the interface's order, and the SRAM clock
lead is a derived budget: the lead that the tree gives, with setup and hold met on every SRAM path. The three
mutants that survive the mutants check are argued equivalent, with proofs (`make proofs`, record "Mutant survivors
of run 20"). The RTL is frozen at commit 91e029b, with one change after the freeze: LANES is 2 (commit e74de22). Two
lanes synthesize to 169,847 cells in a 392.04 x 261.36 um core (die 398.04 x 265.36 um).

Every figure below is from run 26 at commit 366ee89.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, both modes | 0 ps | +8.2 ps (func), +4,116 ps (shift) | sign-off slack |
| Hold at SS and FF, both modes | 0 ps | +8.6 ps (FF) | sign-off slack |
| Core clock insertion delay (late, derated, SS) | at most 380 ps | 375.6 ps (357.7 ps without derate; 258.5 ps at FF) | project script, sign-off's extraction |
| Flop skew (spread of late arrivals) | at most 60 ps | 32.8 ps at SS | project script |
| SRAM clock lead | the tree's lead, with every SRAM path meeting setup and hold | -6.8 to 35.3 ps; SRAM paths +104.4 ps setup (SS), +14.3 ps hold (FF), estimates | project script |
| Port-register skew | at most 35.7 ps | 16.9 ps (SS) | sign-off clocks |
| Hold buffers | under 7% of cell area | 2.86% | project script |
| SLVT cells | at most 28% | 18.90% | project script |
| Static IR drop per rail | at most 3% (estimate: SRAM power is from abstract models) | 2.07% VDD, 2.24% VSS at TT, fed from the bumps | sign-off ir |
| Idle over full-load standard-cell power | at most 15% | 9.94% (6.98 of 70.25 mW, TT; estimate) | project script |
| Scan chains | 16, within 10% of each other | 16, all shift; 2,584 to 2,585 flops | project script |
| Mutants caught | at least 85% (control logic 70%) | 29 of 30 (18 of 20); the three survivors argued equivalent | sign-off mutants |
| Line and branch coverage | at least 90% | 99.90% and 99.60% | sign-off coverage |
| Lane cycles per macroblock | at most 32 | 31.99 (2 lanes, 15.994 a macroblock) | sign-off bench |
| Lanes | 2 to 5 | 2 | sign-off bench |
| Die area (goal) | at most 105,625 um2 | 105,624 um2 | sign-off goals |
| Cells | planned 170,000 at LANES = 2 | 169,847 after synthesis, 397,476 placed after the ECO | flow |

The flop skew is the spread of the late arrivals at SS; the spread from the earliest early to the latest late arrival
is 82.0 ps, which holds the 5% OCV derates that sign-off's setup and hold already apply.

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, the proofs that the surviving mutants change no output, the project's checks on
their bad inputs (the abstract's pin check among them), the sign-off groups lock, design, bench,
coverage and mutants, the flow at full size through detailed routing and the ECO stage with the pin check of its abstract, `signoff run --early` on the placed
DEF, the equivalence of the layout's netlist with the RTL, and the sign-off layout checks on the signed layout.
`make signoff` rebuilds everything from the RTL and runs the whole sign-off (six checks at a time, `SIGNOFF_JOBS`) and the project's own checks (clock
insertion and skew, scan shift through every chain, reset X check, hold-buffer and Vt shares, idle power,
floorplan). In run 26 the flow took about 30 minutes, 22 of them in the ECO stage's extraction, and sign-off 98 minutes with six
checks at a time (`SIGNOFF_JOBS=6`), with at most 35 GB of the 48 GB machine in use (sampled every two minutes); two at a time took 4.5 hours in run 20.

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
