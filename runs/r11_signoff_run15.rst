Whole sign-off of the hand-off candidate: run 15
=================================================

Run 15 is one ``make signoff`` at commit e2afb14: synthesis with 32-bit bank clock gates, the layout with the
clock-aware scan order, the ECO stage, the hand-off views, every sign-off check in both modes and at every
corner (four jobs, about 75 minutes after the 17 minutes of the flow), and then the project's own checks. The RTL
is the frozen RTL of commit 91e029b, and the bench is the one with the stall case. Its layout is byte for byte
the one of run 14 (eight threads here, six there).

Sign-off
--------

::

    PASS  lock size placement structure grid design crossings lvs equiv electrical parasitics slack corners
          macros routing bench coverage rtl power exceptions constrained clocks sdc ir gatesim drc mutants
    OPEN  goals        bench_lanes/min: 1 (at least 2)
    OPEN  record       runs/signoff.csv has no row for upwind_xct
    SIGNOFF OPEN upwind_xct (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna,
          rebuilt, levels, faults
    figures: synth_cells=94693 setup_slack_ns=0.005975 hold_slack_ns=0.009041 ir_drop_pct=2.537
             clock_latency_ns=0.332 clock_skew_ns=0.0374 port_skew_ns=0.0188 mutants_percent=90
             control_mutants_percent=95 lines_percent=99.90 branches_percent=99.33 drc_violations=0

Everything that failed is on the pending list. Setup is met by 6.0 ps at SS and hold by 9.0 ps at FF, in both
modes. The mutants check passes for the first time in a whole run (27 of 30, 90%; control logic 19 of 20), and so
does the drop on both rails (VDD 2.54% at the north-west neighbor-line bank, VSS 2.00%).

The goal ``bench_lanes`` stays open because LANES is 1 (see the specification's Size section). ``record`` was open
because no row had been written.

Run 15r is the same sign-off again on the same build, with ``--record``. It passed the same 27 checks with the same
figures and wrote ``runs/signoff.csv`` (18 figures, committed as sign-off wrote it). Its verdict was FAIL only on
the pending row that still named ``record``:

::

    FAIL  record       pending/*: nothing fails under the pending row upwind_xct:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL upwind_xct (not signed off): 27 passed; failed: record; open: goals

The row is removed. A partial run of sign-off (lock, bench, goals and record) on the commit that removes it passed
``record`` against the new row, 6 of 6 items, and left only the goal open. A whole run of that commit, expected to end
OPEN on the goal alone, was not made.

The project's own checks
------------------------

===============================  ==============================  =========  =======
Check                            Figure                          Limit      Result
===============================  ==============================  =========  =======
floorplan and scan structure     16 chains, macros, pins, 57.2%  as plan    pass
scan shift through every chain   16 of 16 shift; 46.8% apart     10%        miss
reset X (three orders)           0 unknown control outputs       0          pass
clock insertion, core_clk, SS    300.5 to 406.9 ps               380 ps     miss
flop skew (late arrivals), SS    55.3 ps                         60 ps      pass
SRAM clock lead, SS              -5.6 to 38.4 ps                 40-60 ps   miss
hold buffers, share of area      4.87%                           7%         pass
SLVT, share of cells             17.28%                          28%        pass
idle over full load, TT          14.65% (5.62 of 38.35 mW)       15%        pass
===============================  ==============================  =========  =======

The misses are on the pending list with their causes. The clock insertion comes from the depth of the lane and
input branches: below their root gates each runs six buffer levels, and the input unit's gate sits in the west
while some of its flops sit beside the lane, so its branch doubles back across the corridor
(``u_input.last_row[4]``, 406.9 ps).

Noted on the way
----------------

The reset X check runs the RTL in four states from an unknown start. In every order the output unit's handshake
assertions (``mb_tvalid`` low after a reset, the record held while stalled) fire while the core side is still
unknown: for the first 14 core cycles of a core reset, and in every cycle before the first core reset when the APB
reset comes first. The simulator then exits 1, which the check accepts, because it judges the control outputs once
both resets have acted, and they are all known. The bench's runs from random two-state starts, at RTL and at gate
level, do not see these firings.
