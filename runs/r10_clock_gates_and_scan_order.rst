Bank clock gates and scan order: runs 13 and 14
===============================================

Run 12 missed the idle-power target (16.0% of full load, at most 15%) and spent 6.62% of its standard-cell area on
hold buffers. Both came from how the clock reaches the flops, not from the RTL, which stays frozen. Runs 13 and 14
rebuilt the layout at commit e2afb14's settings from synthesis (run 13 without the new scan order) with four to six
threads each, and were judged by sign-off's slack and electrical checks and by the project's own checks.

Idle power
----------

An instance power report of the idle window, read on a layout of the same netlist built just before run 12 (idle
7.45 of 46.4 mW, 16.1%), showed that three always-on branches (crossbar, scheduler and neighbor lines, whose root
gates have the enable held high) draw 3.35 mW of the idle standard-cell power.
The scheduler branch alone clocked 571 of synthesis's bank clock gates besides its own 380 flops, because it also
clocks the core side of the table sets, and those gates each held 6 or 7 bits:

::

    Note: [SEQ-011] module upwind_xct: 2949 clock gates for 20010 bits, of which 0 keep a multiplexer

A gate's clock pin switches every cycle even while its bank is idle, so each extra gate costs clock power on its
branch. Synthesis now puts at most 32 bits behind a gate (``XCT_GATE_BITS``, tools/README.rst): 693 gates, and 94,719
cells in place of 98,020. Full-load power falls as well, so the ratio improves less than the idle figure.

Hold buffers
------------

With 32-bit gates the hold buffers rose to 9.37% of standard-cell area, over the 7% target. Of run 12's 17,896 hold
buffers, 13,541 sat in front of a scan input, and 19,193 of 25,156 in run 13. The stitcher had ordered each
half-slice of a chain by y alone, so neighbours on a chain often sat behind different gates or leaves, and a shift
path from QN straight to SI cannot absorb their skew. It now keeps the flops of one clock net and one 10 um band of y
together, ordered by the band's mean y. The chains keep their lengths (balance unchanged at 46.8%).

Results
-------

===============================  ===========  ===========  ===========  ===========
Figure                           run 12       run 13       run 14       scan order
                                                                        alone
===============================  ===========  ===========  ===========  ===========
bank clock gates (synthesis)     2,949        693          693          2,949
cells after synthesis            98,020       94,719       94,719       98,020
setup at SS, sign-off (ps)       +11.5        +10.3        +6.0         not run
hold at FF, sign-off (ps)        +7.6         +7.1         +9.0         not run
electrical (sign-off)            pass         pass         pass         not run
hold buffers, share of area      6.62%        9.37%        4.87%        3.25%
SLVT share of cells              18.04%       16.73%       17.28%       not run
full-load std-cell power (mW)    47.49        39.24        38.35        not run
idle std-cell power (mW)         7.60         5.80         5.62         not run
idle over full load              16.0%        14.78%       14.65%       not run
core_clk insertion at SS (ps)    300.3-406.1  306.8-415.7  300.5-406.9  not run
flop skew at SS (ps)             51.3         50.8         55.3         not run
SRAM clock lead (ps)             -11.3..43.1  not read     -5.6..38.4   not run
===============================  ===========  ===========  ===========  ===========

The last column is the new scan order on run 12's netlist, built to separate the two effects; only its hold share
was read. Power is at the typical corner from the project's idle-power check. A run with 16-bit gates reached
15.51% idle and 7.33% hold buffers, so it was not kept.

Run 14 is what the flow now builds. It still misses the clock insertion target (406.9 ps against 380) and the SRAM
clock lead: the lane's branch spans the whole lane column and takes about 310 ps below its root gate, and every other
branch is balanced to it. Neither change was judged by the whole sign-off in these runs, and the scan shift
simulation and the layout groups other than slack and electrical were not run on runs 13 and 14.

A whole sign-off started before these runs on ``build/`` was stopped after 40 minutes, because that folder held a
layout older than run 12. None of its results are used.
