Five RTL mends in one new layout: runs 28 and 29
================================================

Five faults where the RTL disagreed with the interface or the plan were mended after the release, each with a bench
test that failed before its mend and passes after it, and the design was laid out again from the RTL. Run 28 is the
first layout of the mended RTL with sign-off's slack, clocks and electrical checks; run 29 is the same layout rebuilt
in an empty build folder and its whole sign-off. Both layouts are identical (same ``eco.def`` byte for byte).

The mends
---------

Each mend, its commit and its test's failure before it:

- Saturation was counted on lists that the PU does not use (a87778f). ``unused_lists`` read COUNT_SATURATED 1 and
  IRQ_STATUS 0x5. The clip flags are now qualified by each list's use bit.
- PUs after a CTU beat beyond the picture's last CTU wrote that CTU (a9f8e23). ``beyond_last_ctu`` read cost 654 and
  x 176 instead of 120 and 5. A flag set by such a beat keeps the PUs out of the CTU buffer, and they still count
  saturation.
- In a rung one macroblock wide, a row start read the top neighbor at column 0 before the row above wrote it
  (19dc1db). ``one_column`` read cost 316 (unknown values in the simulator) instead of 292. A row start now also waits
  for a one-column predecessor to leave S3, for which the scheduler keeps the whole S3 descriptor.
- An APB reset that met a commit left software unable to tell whether the commit had been copied (a0a1263).
  ``apb_reset_commit`` lost the commit for a reset in the first cycle after the COMMIT, and ``commit_resets`` failed
  likewise. The check and the commit request now ignore the APB reset, and the check pauses during it.
- A COUNT_* read that met a core reset could take a torn value (c4b1879). ``snapshot_core_reset`` read 0 after the
  pin fell, where the interface now asks for the snapshot. The snapshot changes only on SNAPSHOT and while both
  resets are asserted, and snap_ack runs on through a core reset, so a request copies the counts exactly once.

The bench tests were written from the interface's rules and shown to fail on the RTL of the release before any mend
(their commits f465e4c to dc8fb97 quote the failures). The ``registers`` test and ``commit_resets`` checked the old
reset rules and were brought in line with the interface (commits 121fd13 and 4d3c107). Sign-off's design check allows
at most 12 bench runs, and the five tests made 17, so one run now executes several tests in turn, each after the
bench's own power-on reset and at the same clock phase as when run alone (commit 6b44c5b): 6 runs carry all 14 tests
and every seed of before (commit 460dd8c). In the simulator, the run of ``unused_lists``, ``beyond_last_ctu``,
``one_column`` and ``edge`` printed the same lines as each test alone, shifted by the time of each restart; the other
combined runs were not compared line by line. A test that fails inside a combined run fails the run: a changed expected record of
``one_column`` inside ``unused_lists,beyond_last_ctu,one_column,edge`` gave BENCH FAIL (a scratch copy, not committed).

The SDC changed in comments only: the core_clk to apb_clk bound's reason and the shift-mode bound (10 ns). The
crossing list gained the synchronized APB reset (``u_apb_reset.stages*``) among the APB to core synchronizers, for
the snapshot's clear, and the reason of ``u_regs.hold_*`` now says when the snapshot changes.

Flow
----

Synthesis gives 172,534 cells, against 169,847 for the release's RTL (run 26). The register file grew by 205 cells
and the scheduler by 122; the two lanes, whose RTL did not change, came out 931 and 1,541 cells larger, which is
synthesis's own variation with a changed netlist (the release's RTL, synthesized again here, gave 169,847 exactly).
Run 28 ran the flow with eight threads (``NUM_CORES=8``) on the working tree that became commit c4b1879: placement
97 s, the tree 108 s, routing 137 s, the final stage 85 s and the ECO stage 21 minutes, nearly all in sign-off's
extraction. The ECO stage read setup +4.5 ps and hold -0.7 ps with sign-off's extraction of the routed layout, added
691 cells, resized 150, and ended at +1.7 ps setup and +9.0 ps hold with the platform's extraction. The router left
no violation. Run 28's ``signoff run --only slack,clocks,electrical`` passed slack (36 of 36) and electrical (13 of
13); its clocks check was stopped once run 29 had started, which runs it too.

Run 29 ran the flow again in an empty build folder at commit c4b1879, with the same settings: every stage's inputs
and the final ``eco.def`` and scan chains equal run 28's. ``make signoff SIGNOFF_FLAGS=--record`` at commit 460dd8c
then kept every stage (only synthesis ran again, because the bench runs in ``design.json`` changed, and it gave the
same netlist), and ran the whole sign-off with six jobs.

The layout
----------

The placer put the register file at the north-east, beside the SRAM pair there, where run 26 had it in the middle
of the corridor, and the two lanes now share the corridor and the east half. The pins follow their units, as
``flow/pins.tcl`` places them: the APB side moved from 219 to 226 um to 249 to 256 um along the north edge, the
clocks, resets and scan from 240 to 243 um to 247 to 251 um along the south edge, and ``ct_`` from 112 to 124 um to
137 to 149 um up the west edge. The interface's table gives the new spans. There are 41,379 scan flops, 21 more than
in run 26 (the scheduler's S3 descriptors and one synchronizer bit), on 16 chains of 2,586 or 2,587 flops.

Sign-off: run 29
----------------

The whole sign-off took 138 minutes with six jobs (``make signoff`` 165 minutes in all, with the project's checks),
against 98 minutes in run 26; memory was not sampled. Its checks, with the seconds at which each ended::

    PASS  lock size design structure grid bench placement coverage crossings (697 s) equiv (725 s) lvs (2039 s)
          electrical parasitics slack corners (3127 s) rtl (3493 s) macros (4623 s) gatesim (5680 s) exceptions
          constrained clocks sdc power (6098 s) ir (6848 s) mutants (7521 s) routing (7775 s) drc (8256 s) goals
    PASS  mutants      2 of 2 items passed, 7521 s
            note: survivor 32 (all): rtl/xct_mode_eval.sv:677: g_lane[1].u_lane.u_mode_eval.square_pick[9] inverted (Yosys's $dff, pin Q, bit 1 of 2)
            note: survivor 90 (control): rtl/upwind_xct.sv:372: '|stage_not_empty' stuck at 1, in the logic of output_busy
            note: survivor 91 (control): rtl/xct_pack.sv:333: g_lane[0].u_lane.u_pack.desc1[17] stuck at 1 in 'step && desc1.valid', in the logic of g_lane[0].u_lane.u_mode_eval.position_vector
    PASS  crossings    9 of 9 items passed, 697 s
            note: listed with a reason, and not verified: other/xct_lockup_*, other/core_rst_n, other/u_regs.hold_*
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upwind_xct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants check drew the same mutants as in runs 20 and 26, caught 29 of 30 (18 of 20 in control logic), and the
same three survive (record "Mutant survivors of run 20"; ``make proofs`` passed on the mended RTL). gatesim ran every
bench run on the synthesized and the final netlist from three random starts and all ones. The crossings check, as it
says, takes the snapshot's reason (``u_regs.hold_*``) as listed and does not verify it; the bench test
``snapshot_core_reset`` and the interface's rule stand for it.

============================================  ===============  ===============  ======================
Figure                                        run 26           run 29           limit
============================================  ===============  ===============  ======================
setup WNS, func mode, SS                      +8.2 ps          +6.0 ps          0
hold WNS, func mode, FF                       +8.6 ps          +8.7 ps          0
setup WNS, shift mode, SS                     +4,116 ps        +4,211 ps        0
port-register skew at SS                      16.9 ps          17.1 ps          35.7 ps
clock slew at TT                              25.7 ps          28.1 ps          60 ps
static IR drop at TT, VDD and VSS             2.07% / 2.24%    1.92% / 2.17%    3%
power at TT with the workload, SRAMs incl.    253.0 mW         255.9 mW
line and branch coverage                      99.90% / 99.60%  99.90% / 99.60%  90%
mutants caught, all and control logic         96.7% / 90.0%    96.7% / 90.0%    85% / 70%
lane cycles per macroblock                    31.99            31.99            32
die area                                      105,624 um2      105,624 um2      105,625 um2 (goal)
cell area                                     33,173 um2       33,880 um2
routed wire, router violations                1.781 m, 0       1.807 m, 0
DRC, LVS                                      0, pass          0, pass
============================================  ===============  ===============  ======================

The five worst setup endpoints that sign-off's report lists at SS all lie in lane 1's mode evaluator (``port`` and ``neighbor`` registers to
``block_distance`` and ``rate_count``), from +6.0 ps; in run 26 they were in lane 0's, from the lambda register to
the whole-block cost. The worst hold endpoint at FF is lane 1's ``u_pack.bottom[74]`` from ``final_x[163]``
(+8.7 ps). ``runs/signoff.csv`` now holds run 29's figures (``--record``).

The project's checks
--------------------

``make signoff`` then ran the project's checks and exited 0. Each passed:

============================================  ===============  ===============  ======================
Figure                                        run 26           run 29           limit
============================================  ===============  ===============  ======================
core_clk insertion at SS, derated             375.6 ps         377.2 ps         380 ps
core_clk insertion at SS, nominal             357.7 ps         359.2 ps
core_clk insertion at FF, derated             258.5 ps         258.4 ps
flop skew at SS (late arrivals)               32.8 ps          34.9 ps          60 ps
SRAM clock pins ahead of the flops near them  -6.8 to 35.3 ps  1.0 to 40.4 ps   derived budget
SRAM read paths, setup slack at SS            104.4 ps         121.9 ps         0 (estimate)
SRAM write paths, setup slack at SS           61.8 ps          59.7 ps          0 (estimate)
SRAM write paths, hold slack at FF            14.3 ps          17.8 ps          0 (estimate)
idle share of full load (TT, std cells)       9.94%            10.64%           15% (estimate)
SLVT cells                                    18.90%           18.76%           28%
hold buffers, share of cell area              2.86%            3.55%            7%
scan chains                                   2,584 to 2,585   2,586 to 2,587   16, within 10%
reset X check                                 0 unknown        0 unknown        0
floorplan check, bump feed points             pass, 480        pass, 480
============================================  ===============  ===============  ======================

Idle and full-load standard-cell power were 7.82 mW and 73.50 mW. The equivalence of ``eco.v`` with the RTL
(``make equiv``) passed after 169 s of the equivalence checker, on run 29's build.

Hand-off
--------

``make handoff XCT_RUN=29`` at commit 6b639a5 wrote the nine views and the manifest from run 29's layout and
sign-off's parasitics, and the abstract's pin check passed: 513 signal pins, 131 west, 262 east, 82 north and 38
south, each side in the interface's order. In the views every clock-to-output at FF is 0.60 to 0.65 times the one at
SS (``mb_tvalid`` 289 ps against 450 ps; the smallest entry of each output's delay tables).

Not run
-------

The whole ``make ci`` was not run on one commit. Its parts ran as follows: the function group (lock, design, bench,
coverage, mutants) at commit 460dd8c, passing; ``make proofs``, passing; the flow (run 29) and ``make equiv``,
passing; the layout groups within run 29's whole sign-off; and, after it, ``make ci-checks`` (every bad input failed as
expected, make exited 0) and ``make ci-early`` on run 29's placed DEF (SIGNOFF PARTIAL with 5 checks passed, exit 0).
``make model-test`` passed (21 tests). The flow's abstract with its pin check (``ci-flow``'s last steps) did not
run; the hand-off's pin check on the same layout passed.

Weaknesses
----------

- The crossings check takes the snapshot's reason as listed and does not verify it; ``snapshot_core_reset`` tests
  reads around a core reset in the simulator only, where a torn capture cannot show.
- A SNAPSHOT written while an earlier one is still in its handshake waits for it, and by reasoning its copy can land
  up to about 3 apb_clk cycles after its write. That is within the 4-cycle rule for writes spaced as APB allows, but
  no test covers two SNAPSHOT writes back to back.
- A combined bench run stops at its first failing test, and flops without a reset and SRAM contents carry over from
  one test to the next within a run instead of starting from random values.
- Memory was not sampled during run 29's sign-off.
