Whole sign-off of the closing layout: run 26
============================================

Run 26 is ``make signoff`` at commit 366ee89 from an empty build folder: the flow from the RTL to the ECO stage's
GDS with six threads (``NUM_CORES=6``, as run 25), then the whole sign-off with ``--record`` and the project's own
checks. It is the sign-off of run 25's layout, rebuilt. The first call asked for ``--record --release`` together,
which sign-off refuses before it runs any check ("CI and releases compare figures with the record; write it in a
run of your own"); the flow had finished by then and the project's checks ran on it. The second call (``make signoff
SIGNOFF_FLAGS=--record``) found every stage up to date and ran the sign-off two checks at a time. It was stopped after
70 minutes with every finished check passing and started again with six (``SIGNOFF_JOBS=6``), because two jobs kept
13 of the 15 cores idle and would have ended the run past the session. The third call is the run recorded here.

Flow
----

Synthesis took about a minute, placement 85 s, the tree 99 s, routing 111 s, the final stage 84 s and the ECO stage
22 minutes, nearly all of it in sign-off's extraction. The layout is run 25's: the layout picture drawn from run 26's
DEF is byte for byte the committed picture of run 25, and the clock report, the Vt and hold-buffer shares, the scan
chains and the idle power below equal run 25's figures to the last digit.

Sign-off
--------

Its checks, with the seconds from the start of sign-off at which each ended::

    PASS  lock size design structure grid placement bench coverage crossings (478 s) electrical parasitics
          slack corners equiv (1786 s) lvs (2143 s) power exceptions constrained clocks sdc macros rtl
          ir (3841 s) gatesim (4508 s) routing (5083 s)
    PASS  mutants      2 of 2 items passed, 5812 s
            note: survivor 32 (all): rtl/xct_mode_eval.sv:677: g_lane[1].u_lane.u_mode_eval.square_pick[9] inverted (Yosys's $dff, pin Q, bit 1 of 2)
            note: survivor 90 (control): rtl/upwind_xct.sv:372: '|stage_not_empty' stuck at 1, in the logic of output_busy
            note: survivor 91 (control): rtl/xct_pack.sv:333: g_lane[0].u_lane.u_pack.desc1[17] stuck at 1 in 'step && desc1.valid', in the logic of g_lane[0].u_lane.u_mode_eval.position_vector
    PASS  drc          3 of 3 items passed, 5891 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
            note: 229150 markers lie in 15 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upwind_xct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off took 98 minutes with six jobs, against 4.5 hours with two in run 20. The mutants check drew the same
mutants as in run 20 and caught 29 of 30 (18 of 20 in control logic); the three survivors are those of the record
"Mutant survivors of run 20". The figures of sign-off's report:

============================================  ===============  ======================
Figure                                        run 26           limit
============================================  ===============  ======================
setup WNS, func mode, SS                      +8.2 ps          0 (the ECO aims at 5)
hold WNS, func mode, FF (SS: +27.0 ps)        +8.6 ps          0
setup and hold WNS, shift mode                +4,116 / +8.6    0
port-register skew at SS                      16.9 ps          35.7 ps
clock slew at TT                              25.7 ps          60 ps
static IR drop at TT, VDD and VSS             2.07% / 2.24%    3%
power at TT with the workload, SRAMs incl.    253.0 mW
line and branch coverage                      99.90% / 99.60%  90%
mutants caught, all and control logic         96.7% / 90.0%    85% / 70%
lane cycles per macroblock                    31.99            32
die area                                      105,624 um2      105,625 um2 (goal)
cell area, placed cells (sign-off's count)    33,173 um2       207,510
routed wire, router violations                1.781 m, 0
DRC, LVS                                      0, pass
============================================  ===============  ======================

Both worst drop points are SLVT clock buffers of the core clock's spine at x = 242 um, at the die's south edge for
VDD and its north edge for VSS, between bump rows.

``runs/signoff.csv`` now holds run 26's figures, written by sign-off's ``--record``; against run 20, setup slack
went from +1.8 to +8.2 ps, hold from +8.1 to +8.6 ps, cell area from 33,454 to 33,173 um2, power from 251.0 to
253.0 mW and the routed wire from 1.812 to 1.781 m, and 217,545 endpoints are timed, two more than in run 20.

The project's checks
--------------------

``make signoff`` then ran the project's checks (``signoff-own``) and exited 0. Each passed:

============================================  ===============  ======================
Figure                                        run 26           limit
============================================  ===============  ======================
core_clk insertion at SS, derated             375.6 ps         380 ps
core_clk insertion at SS, nominal             357.7 ps
core_clk insertion at FF, derated             258.5 ps
flop skew at SS (late arrivals)               32.8 ps          60 ps
SRAM clock pins ahead of the flops near them  -6.8 to 35.3 ps  derived budget
SRAM read paths, setup slack at SS            104.4 ps         0 (estimate)
SRAM write paths, hold slack at FF            14.3 ps          0 (estimate)
idle share of full load (TT, std cells)       9.94%            15% (estimate)
SLVT cells                                    18.90%           28%
hold buffers, share of cell area              2.86%            7%
scan chains                                   16 of 2,584 to   16, within 10%
                                              2,585 flops
reset X check                                 0 unknown        0
floorplan check                               pass
bump feed points against the straps           480, pass
============================================  ===============  ======================

The clock report used sign-off's extraction of this run. Idle and full-load standard-cell power were 6.98 mW and
70.25 mW; the SRAMs add an estimated 33.7 mW and 101.3 mW. The same checks had passed with the same figures after
the first call, on the flow's global-route parasitics for the clock report (insertion 379.7 ps there).

Worst ten setup paths
---------------------

Sign-off's endpoint slacks at SS in the functional mode (its timing table of the first, stopped run on the same
layout and extraction, which gave the same worst slack), in ps. All ten lie in lane 0's mode evaluator, from the rate
multiplier's lambda register to the whole-block cost, as in run 25::

    8.2  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[140]
    8.3  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[142]
    8.6  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[141]
    8.8  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[137]
    8.9  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[136]
    9.0  g_lane[0] u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[36]
    9.0  g_lane[0] u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[37]
    9.2  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[143]
    9.4  g_lane[0] u_mode_eval.rate_lambda[5] -> u_mode_eval.whole_cost[52]
    9.4  g_lane[0] u_mode_eval.rate_lambda[4] -> u_mode_eval.whole_cost[134]

The worst hold endpoint at FF is the scan input of lane 1's ``u_map.sum_x[71]`` (+8.6 ps). In scan shift setup has
4,116 ps and hold 27.0 ps at SS.

Hand-off
--------

``make handoff XCT_RUN=26`` ran on this layout with the sign-off parasitics of the stopped run, which equal this
run's extraction line for line but for the date in the header, and wrote the nine views and the manifest, each naming run 26 and commit 366ee89. The abstract's pin
check passed: 513 signal pins, 131 west, 262 east, 82 north and 38 south, each side in the order of the interface's
table. In the views every clock-to-output at FF is 0.57 to 0.66 times the one at SS.

Release run: run 27
-------------------

Run 27 is ``make signoff SIGNOFF_FLAGS=--release`` at commit bd92013, on run 26's build folder. Every flow stage's
inputs were unchanged, so make kept run 26's layout, and sign-off ran its release bars with six jobs: every figure
is compared with ``runs/signoff.csv`` (run 26's), and an open item fails. It ended::

    PASS  lock size placement design structure grid bench coverage crossings equiv (735 s) lvs macros electrical
          parasitics slack corners power rtl exceptions constrained sdc clocks ir (3195 s) routing gatesim
          (4506 s) mutants (5192 s) drc (5307 s) goals
    PASS  record       20 of 20 items passed, 0 s
    N/A   frozen rebuilt antenna levels faults
    SIGNOFF PASS upwind_xct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants check gave the same three survivors. The sign-off took 89 minutes.

The project's checks of that ``make signoff`` then passed with run 26's figures (clock report with this run's
extraction, floorplan, Vt and hold-buffer shares, reset X, scan shift through 16 chains, idle share 9.94%, bump feed
points), and make exited 0.

Not run
-------

CI (``make ci``) has not run on this commit as a whole on this machine. Its model tests, proofs and the checks on bad
inputs (``make model-test proofs ci-checks``) passed in a clone of commit 366ee89.
