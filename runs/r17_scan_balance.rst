Balanced scan chains with a lockup latch
========================================

The specification asks for 16 scan chains within 10% of each other in length. Up to run 20 the stitching step kept
one clock per chain, so the 1,895 apb_clk flops filled one chain and the 39,463 core_clk flops the other 15. No
split of 16 single-clock chains comes within 10%, and the scan shift check failed on run 20's layout:

::

    scan_shift: chain  0:  1895 flops, inverting
    scan_shift: chain  1:  2630 flops, not inverting
    scan_shift: chain  2:  2631 flops, inverting
    scan_shift: chain lengths 1895 to 2631 (28.0% apart)
    CHECK scan_shift FAIL 16/16_chains chain lengths 28.0% apart, over 10%

Fix
---

The stitching step now fills the 16 chains clock by clock, apb_clk first, to lengths within one flop of each
other. A chain that one clock leaves short takes the next clock's flops nearest to its end, behind one lockup latch
on the earlier clock. At LANES = 2 only chain 0 changes clock: 1,895 apb_clk flops, the latch, then 689 core_clk
flops. The other 15 chains are cut by x from the remaining core_clk flops, as before.

The latch is a DLLx1, transparent while its clock is low, on the clock net of the last apb_clk flop. It opens on
the falling edge of apb_clk, so it holds the last apb_clk bit through the high half of the shift cycle and the
first core_clk flop samples the previous bit at the rising edge with half a period of hold margin. A plain
flop-to-flop step would have had only the difference of the two trees (157 ps later at core_clk at SS, below) against
it. apb_clk comes first because its tree reaches its flops earlier than core_clk's. That puts the latch where a
plain step would be the hold risk, and every scan output stays on a core_clk flop. The synchronizer rule now holds
at the end of each clock's segment, ahead of the latch too.

In the SDC's shift mode both clocks come from one 10 ns tester clock. The two apb_clk to core_clk exceptions
(maximum delay and no hold) keep to paths launched on the rising edge of apb_clk there. The latch is the only
element that launches on the falling edge, so its path to core_clk is timed for setup and hold, and the functional
crossings keep their bound. The functional mode is unchanged.

The scan shift check follows a chain through a lockup latch, drives both clock ports from one tester clock, and
fails a chain that changes clock without a latch, through a latch on the later clock, or more than once. Its new
bad case ``scan_unlatched`` has a chain that changes clock without one. The floorplan check allows one clock
change per chain, through a DLL latch on the earlier clock, and judges the balance across all 16 chains. Its bad
layout adds a right crossing and three wrong ones.

Results
-------

The layout was built from commit 1aacc7e with ``make synth floorplan place NUM_CORES=4`` and ``make cts route final
NUM_CORES=4``, and then the ECO stage (below). Synthesis gave the same netlist as run 20 (169,847 cells).

==============================  ====================================  ====================================
Scan chains                     run 20                                this layout (final stage)
==============================  ====================================  ====================================
lengths                         1,895 (apb_clk), 2,630 to 2,631       2,584 to 2,585
spread                          28.0%                                 0.04%
chains that change clock        none                                  chain 0 (1,895 apb_clk + 689 core_clk)
lockup latches                  none                                  1 (``xct_lockup_0``)
scan shift check                FAIL (spread)                         PASS
floorplan check                 PASS                                  PASS
==============================  ====================================  ====================================

The scan shift check on the final stage's netlist (``make check-scan-shift
CHECK_NETLIST=build/upwind_xct/orfs/results/asap7/upwind_xct/base/6_final.v``):

::

    scan_shift: chain  0:  2584 flops (1895 apb_clk + 689 core_clk, lockup xct_lockup_0), not inverting
    scan_shift: chain  1:  2585 flops (2585 core_clk), inverting
    scan_shift: chain  8:  2584 flops (2584 core_clk), not inverting
    scan_shift: 41358 of 41358 scan flops are on a chain
    scan_shift: chain lengths 2584 to 2585 (0.0% apart)
    scan_shift: chain 0: pattern out after 2584 cycles
    CHECK scan_shift PASS 16/16_chains

``make flow-check`` on the placed layout, and the same script on ``final.def``:

::

    check_floorplan: scan: 16 chains of 2584..2585 flops, 1 of them change clock
    CHECK floorplan PASS 0 /work/scan/build/upwind_xct/place.def

``make flow-check-bad`` and ``make checks-bad-inputs`` fail their bad inputs as they should (1 and 8 passed).

Shift-mode timing through the crossing, from ``signoff run signoff/upwind_xct.toml --only slack -D stage=final -j 4``
(slack in ns; the clock arrivals are those of the latch and of the first core_clk flop):

=====================================================  ========  ========  ========
Path in shift mode                                     SS        TT        FF
=====================================================  ========  ========  ========
``xct_lockup_0/Q`` to first core_clk flop SI, setup    +4.990    +4.999    +5.004
``xct_lockup_0/Q`` to first core_clk flop SI, hold     +4.848    +4.874    +4.887
last apb_clk flop to ``xct_lockup_0/D``, setup         +4.889    +4.915    +4.929
last apb_clk flop to ``xct_lockup_0/D``, hold          +0.075    +0.049    +0.034
clock arrival at ``xct_lockup_0``                       0.217     0.162     0.131
clock arrival at the first core_clk flop               0.374     0.286     0.236
=====================================================  ========  ========  ========

Both modes were timed at SS, TT and FF. The shift mode passes setup at every corner, and no failing path in either
mode touches the lockup latch. The check failed on three items of 36, all of them before the ECO stage:

::

    FAIL  slack        33 of 36 items passed, 1216 s
        fail setup/func/SS: -0.016428 ns (at least 0), g_lane[1].u_lane.u_mv_scale.divide[973]$_DFF_P_/QN to
             g_lane[1].u_lane.u_mv_scale.saved[12]$_DFF_P_/D; 204 of 129644 endpoints miss, by 0.9814 ns in all
        fail hold/func/FF: -0.007085 ns (at least 0), scan_in[15] to g_lane[1].u_lane.u_mode_eval.choice[95]$_DFF_P_/SI;
             2 of 123997 endpoints miss, by 0.008745 ns in all
        fail hold/shift/FF: -0.007085 ns (at least 0), scan_in[15] to g_lane[1].u_lane.u_mode_eval.choice[95]$_DFF_P_/SI;
             2 of 83602 endpoints miss, by 0.008745 ns in all

The ECO stage of run 20 measured +5.5 ps of setup and -1.5 ps of hold on its final stage, with sign-off's
parasitics, and sign-off read +1.8 and +8.1 ps after its repair. The stitching changes the scan nets that global
placement sees, so the placement differs from run 20's, and the flow's own report after the final stage reads -22.8
ps of setup at SS (run 20: -0.4 ps). The hold miss is on the port path into the first flop of chain 15, the same
flop as in run 20, and not on a path that the stitching added. The ECO stage closed both, and left another miss
(below).

The first run of this check ended in an error, because the machine's memory ran out and the kernel stopped one
of its timing sessions (shift mode at FF). The second run lost func mode at FF the same way. Both ran with an
earlier shift mode that listed the 1,895 apb_clk flops as the exceptions' start points. Its replacement,
``-rise_from``, left the flow's netlist and layout the same byte for byte (the flow was run again and gave the
same ``final.def``), and the third run, which finished, timed the latch's paths as the second had. The figures
here are from the third run.

Sign-off's structure and crossings checks on the same layout (``signoff run signoff/upwind_xct.toml --only
crossings,structure -D stage=final -j 4``) pass once the configuration lists the latch and drops the entry for an
apb_clk flop that drives a scan output, which no chain has now. With that entry still in place, crossings failed
on it alone:

::

    fail other/u_regs.shadow*: u_regs.shadow*, scan_out*: matches no crossing that an earlier entry has not taken
    PASS  structure    7 of 7 items passed, 65 s
            note: latches that are listed: 1
    PASS  crossings    9 of 9 items passed, 199 s
            note: mode shift only shifts scan chains, and was not searched
            note: listed with a reason, and not verified: other/xct_lockup_*, other/core_rst_n, other/u_regs.hold_*

Sign-off takes ``scan_en`` as 0 in func mode and does not search shift mode, so the latch's crossing rests on its
listed reason and on the slack and scan shift checks above.

ECO stage
---------

``make eco NUM_CORES=4`` then repaired the routed layout (``build/upwind_xct/eco_report.txt``):

::

    before: setup WNS -16.5 ps, hold WNS -10.6 ps, 399896 cells
    added 845 cells, resized 692
    after (the platform's extraction): setup WNS -8.3 ps, hold WNS 6.6 ps, 400526 cells

Sign-off's slack check on the ECO's layout (``signoff run signoff/upwind_xct.toml --only slack -j 4``) fails on
one item of 36, by 4.8 ps, on the functional-mode budget of the ``scan_en`` port to a root clock gate's test
enable. Hold passes with 9.1 ps. The latch's paths in shift mode read as on the final stage, within 0.1 ps.

::

    FAIL  slack        35 of 36 items passed, 1209 s
        fail setup/func/SS: -0.004811 ns (at least 0), scan_en to g_lane[1].u_gate_lane.u_cell/SE; 33 of 129644
             endpoints miss, by 0.05581 ns in all
    figures: period_ns=0.714 setup_slack_ns=-0.004811 hold_slack_ns=0.00908

The scan shift check (``make check-scan-shift``, on ``eco.v``) and the floorplan check on ``eco.def`` pass as on
the final stage. The ``scan_en`` path is not one that the stitching added, and it passed in run 20. Its miss comes
with the different placement, and this layout is not ready for a whole sign-off until it closes.

Not run
-------

The hand-off views, the equivalence of the layout's netlist with the RTL and the whole sign-off were not run on
this layout (the stitching at its LVT tree, before the SLVT tree became the default).

Run 25
------

Run 25 carries this stitching with the SLVT tree and the ordered pins. There sign-off's slack passes all 36 items
(+8.2 ps of setup at SS), sign-off's equivalence and crossings checks and the project's ``make equiv`` pass with
the latch in the netlist, the latch's shift paths have 39.0 ps of hold at FF into it and 4.85 ns out of it, and the
plan's Scan section describes the lockup-latch chain (record "Closing layout: run 25").
