Clock insertion: runs 22 to 24
==============================

Run 20 misses the core clock insertion limit of 380 ps. The record of run 21 traced the cause: every flop sits
behind its unit's root gate and a bank gate, each lane's flops spread over most of the die, and the latest paths
run through nine or ten LVT buffers at 29 to 50 ps a stage. Three attempts followed, each aimed at one cause:
lanes in regions of their own (shorter trees), SLVT clock cells (faster stages) and one gate level on every path
(one stage fewer). SLVT clock cells meet the limit and are now the flow's default. The other two are off.

How the figure is measured
--------------------------

``scripts/clock_report.tcl`` gives the propagated latency of the rising edge from the ``core_clk`` port to every
flop and SRAM clock pin. The limit is judged on the late arrival at SS with the SDC's 5% late derate, and the same
arrivals without any derate follow as "nominal" lines. On a signed layout the report reads sign-off's extraction
(``XCT_SPEF_DIR``). Before this change it read only the LVT and RVT libraries and would have left an SLVT clock cell
untimed. It now walks the clock network from both ports and exits 1 if any cell on it has no timing model. With
the SLVT libraries left out (``XCT_CLOCK_REPORT_VT="LVT RVT"``) on a tree of SLVT cells it failed as it should::

    clock_report.tcl: FAIL: 2935 clock cell(s) of BUFx12_ASAP7_75t_SL have no timing model
    clock_report.tcl: FAIL: 1001 clock cell(s) of ICGx1_ASAP7_75t_SL have no timing model

Read this way, run 20's signed layout has 452.9 ps at SS (431.4 ps nominal) and 31.5 ps of flop skew. The figure of
478.9 ps in the record of run 20 came from global-route parasitics.

Tree stage (run 22t)
--------------------

The tree stage was run on a placement with the flow's tree settings and the trial options of ``flow/cts_pre.tcl``,
then the clock report on placement estimates (clock wires as M5). Repair after the tree was not run.

================================================================  ==============  ==========  ===========
Tree (late arrival at SS, ps)                                     placement       insertion   flop skew
================================================================  ==============  ==========  ===========
run 20's tree, LVT                                                run 20          464.9       31.0
SLVT clock cells (``XCT_CLOCK_VT=SL``)                            run 20          376.7       26.5
SLVT, root gates at the centre of their sinks                     run 20          376.6       26.2
SLVT, root gates copied into 3 x 3 tiles                          run 20          373.1       31.5
bank gates folded under one gate level, LVT, gates at sinks       run 20          405.9       26.4
SLVT and folded bank gates, gates at sinks                        run 20          361.0       27.7
SLVT and folded bank gates                                        run 20          358.0       28.1
lane regions, LVT, gates at sinks                                 regions         424.1       31.9
lane regions, SLVT, folded bank gates, gates at sinks             regions         370.0       28.3
lane 1's staging in the south-east, run 20's tree                 staging moved   442.5       52.5
the same, LVT, gates at sinks                                     staging moved   449.3       31.8
the same, SLVT, folded bank gates, gates at sinks                 staging moved   376.9       28.2
================================================================  ==============  ==========  ===========

Lanes in regions of their own
-----------------------------

``XCT_LANE_REGIONS=1`` moves lane 1's staging banks to the south-east corner and holds lane 0's cells in the
north half and lane 1's in the south half east of the crossbar. Kept through repair, the regions pushed every cell
that was not a member (repair buffers, and numbered logic that the attribution missed) out of them: cells of one
lane path landed at x = 111 um, just west of the regions, and placement setup fell to -4,059.6 ps. With the
attribution followed further and the regions removed after global placement (``flow/gpl_post.tcl``), setup at
placement was still -959.6 ps (TNS -2,667 ns) against -276.5 ps (TNS -430 ns) for run 20. The worst path ran from
lane 1's pack unit to its staging bank, which is now 120 um from the output unit that also reads it. The tree
gained 41 ps in LVT. Moving the staging banks alone (``XCT_LANE_REGIONS=2``) cost 30 ps of placement slack and
gained nothing at the tree. Without regions the placer already keeps the lanes apart: in run 20 half of lane 0's
flops lie north of y = 155 um and half of lane 1's south of y = 100 um. Neither variant was routed.

Routed (runs 23 and 24)
-----------------------

Both runs are run 20's flow at commit 31d637d with the tree options on the command line, taken through the ECO
stage. The clock figures are from the ECO's layout with sign-off's extraction (``signoff run --only slack,clocks``
wrote it before its timing sessions were killed for memory, see below).

=====================================  =============  =============  =============  =========
Figure                                 run 20         run 23         run 24         limit
=====================================  =============  =============  =============  =========
clock cells                            LVT            SLVT           SLVT, folded
insertion at SS, derated (ps)          452.9          376.7          375.9          380
insertion at SS, nominal (ps)          431.4          358.7          358.0
insertion at FF, derated (ps)          284.4          259.9          265.5
flop skew at SS (ps)                   31.5           31.8           47.7           60
SRAM clock pins ahead of flops (ps)    -8.2 to 35.2   2.6 to 42.1    -0.4 to 41.2   40 to 60
idle share of full load                9.98%          10.78%         15.26%         15%
setup WNS after the ECO (ps)           +1.8 (s)       +11.6          -6.8           0
hold WNS after the ECO (ps)            +8.1 (s)       +9.2           +9.5           0
=====================================  =============  =============  =============  =========

(s) sign-off's slack; the other slack figures are the ECO stage's own report with the platform's extraction.
Before the ECO, run 24 read -21.0 ps at SS and needed 3,658 cells of repair against run 23's 463.

Run 23 meets the limit by 3.3 ps. Folding the bank gates (run 24) removed one gate from the bank flops' paths, and
at the tree stage it saved another 19 ps, but after routing and repair the tree is balanced to its latest branch
again and the gain is 0.8 ps. It costs 4.0 mW of idle clock power (7.01 mW against 3.00 mW in run 20), because the
tree above the bank gates now runs while the units are idle, and the idle share rises to 15.26%, over its limit.
It stays off. Its AND2 enable gates also carry names with brackets that sign-off's extraction could not match to
their instances (``STA-1648``), which would need fixing before any later use.

The idle figures come from ``make check-idle-power`` on each layout, with SRAM power from the macros' abstract
models left out of the ratio. Root gates at the centre of their sinks changed nothing at the tree stage and stay off.

What was not run
----------------

Sign-off's slack was started on runs 23 and 24 side by side while a third slack run was going, and the machine
killed their timing sessions for memory after 28 minutes. It was not repeated on those layouts. The closing layout
(run 25), which has the SLVT tree, is timed by sign-off instead. Equivalence of run 24's netlist was not checked.
