Sign-off of the frozen RTL: run 11 (whole) and run 12 (layout groups)
========================================================================

Run 11 is one ``make signoff`` at commit 91e029b, the RTL freeze, from synthesis to the ECO's layout and then
every sign-off check in both modes and at every corner, in about two hours with four jobs. It ran end to end
and failed. Its findings led to four changes (commits f1d18ac, 2941efa and 1fa03df), after which run 12 rebuilt
the layout from the same RTL and sign-off judged its layout groups again.

Run 11
------

::

    PASS  lock size placement structure design grid equiv lvs crossings parasitics corners coverage macros
          power exceptions constrained sdc bench rtl routing gatesim drc
    FAIL  electrical   slew/func/SS: worst hold54650/Y 0.342 ns (at most 0.32);
                       port_buffers: ct_tvalid meets logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.003288 ns, scan_en to g_lane[0].u_gate_lane.u_cell/SE; 6 of 89483 endpoints
    FAIL  clocks       nothing fails under the pending row upwind_xct:clocks:port_skew/*: remove the row
    FAIL  ir           drop/VDD: 3.035 % (at most 3), 21.2 mV at u_nbr.g_bank[6].u_sram.u_macro (11.384, 221.904)
    OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
    FAIL  goals        bench_lanes/min: 1 (at least 2)
    OPEN  record       runs/signoff.csv has no row for upwind_xct
    SIGNOFF FAIL upwind_xct (not signed off): 22 passed; failed: ir, slack, clocks, electrical, goals;
          open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

The netlist simulations (gatesim, 24 of 24) and DRC were judged for the first time: the bench now ignores what the
block drives while its reset is asserted, and the reset runs play a one-picture case, so the twelve runs take 0.90
million cycles in place of 1.85 million. The goals row in the pending list had the wrong key (``bench_lanes`` for
``bench_lanes/min``).

Causes and fixes:

- The flow's timing repair had taken away the buffer that ``buffer_ports`` put on ``ct_tvalid``, and one ECO hold
  buffer drove a long wire. The ECO now gives such an input a buffer, and repairs slew with a 10% margin.
- ``scan_en`` enables the root clock gates, whose clock arrives about 240 ps ahead of the port registers from which
  the port budget counts. The scan ports now have a quarter of the period outside the block (178 ps, stated in the
  integration notes), and the ECO keeps 5 ps of setup margin.
- The neighbor-line bank in the north-west corner dropped 3.035% on VDD. The M7 straps now run every 10.8 um.
- The port registers' skew passed (24.0 ps against 35.7), so its pending row went.

Run 12
------

Commit 1fa03df, the same RTL, rebuilt from synthesis (98,020 cells). Sign-off ran placement, grid, macros,
electrical, slack, routing, ir and clocks on its layout:

::

    PASS  placement grid macros electrical routing ir
    PASS  slack        36 of 36 items passed
    FAIL  clocks       nothing fails under the pending row upwind_xct:clocks:port_skew/*: remove the row
    figures: setup_slack_ns=0.011486 hold_slack_ns=0.007599 ir_drop_pct=2.546 clock_latency_ns=0.341
             clock_skew_ns=0.0387 port_skew_ns=0.0240

The clocks item is the stale pending row, which is now removed. Setup is met by 11.5 ps at SS and hold by 7.6 ps
at FF in both modes.

The project's own checks on run 12:

=========================  ==================  =============================================================
Check                      Result              Figure
=========================  ==================  =============================================================
SLVT share                 pass                18.04% of cells (limit 28%)
hold buffers               pass                6.62% of cell area (limit 7%)
clock report               insertion missed    300.3 to 406.1 ps at SS (limit 380); skew 51.3 ps (limit 60)
SRAM clock lead            missed              11.3 ps late to 43.1 ps early, not 40 to 60 ps early
reset X                    pass                no control output unknown after reset
scan shift                 balance missed      all 16 chains shift; lengths 46.8% apart (limit 10%)
idle power                 missed              16.0% of full load (7.60 of 47.49 mW, typical corner)
floorplan                  pass                place.def
=========================  ==================  =============================================================

Not run on run 12: the function and logic groups (the RTL and netlists are those of run 11 but for the ECO's few
cells), power as a check of its own (ir ran it), DRC and LVS. The scan chains cannot come within 10%: 1,897 apb_clk
flops and 24,906 core_clk flops give 12.5% at best with one apb_clk chain, and the stitch, which shortens the
longest chain, uses two.

A fresh clone at commit 768708c, built with eight threads in place of six, reached the same routed layout (the ECO
stage's inputs hashed alike) and passed the CI layout checks (placement, grid, macros, slack, routing), the
floorplan check and the bump feed check.
