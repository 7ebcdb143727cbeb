ECO stage and the bump feed model (the run 06 netlist)
=====================================================

Two layout changes were judged on the run 06 netlist before the RTL changed: an ECO stage after routing, and the
IR feed from the chip's bumps.

ECO stage
---------

Sign-off's hold on run 06 failed by 12.2 ps at FF on seven scan paths, while the flow's own repair, which works
on estimated parasitics, saw them met. ``make eco`` (``flow/eco.tcl``) now reads sign-off's extraction of the
routed layout at SS and FF, repairs hold with a 1 ps margin, tries setup by threshold swaps, sizing and buffers,
legalizes only new and resized cells and routes the changed nets again. Its first slack line equals sign-off's
to the tenth of a picosecond, so the two read the same parasitics.

=====================================  ===================  ===================
Run 06 netlist, sign-off ``slack``     before the ECO       after the ECO
=====================================  ===================  ===================
hold, worst (FF)                       -12.2 ps             met (+4.8 ps)
setup, worst (SS)                      -63.6 ps             -63.6 ps
added cells                            .                    838 buffers
=====================================  ===================  ===================

The ECO's setup step found few moves (14 cells on run 07), so setup stayed an RTL matter. A first try at a 12 ps
margin took 6,684 buffers for 1,966 endpoints and still left the worst one, which is why the margin is 1 ps.

Bump feed
---------

Sign-off's ``ir`` had read 1.97% on VDD with the grid fed over the block's M9 pins. The feed points now come from
the chip's bumps (``scripts/bump_sources.py``), so the figure got worse, as expected:

====================================================  ==========  ==========
Grid and bumps (sign-off ``ir``, TT)                  VDD         VSS
====================================================  ==========  ==========
M9 every 16 um, bumps from (25, 25) um                3.03%       6.17%
M9 every 16 um, bump grid centred on the die          3.44%       3.38%
====================================================  ==========  ==========

The worst points were the neighbor-line banks in the west corners and the top row of cells, where the M8 straps
stood 32 um apart. M8 now runs every 16 um over the whole core like M9, and both are 2 um wide, the widest the
layers allow (2.4 um stopped the grid with PDN-0107). That grid is first judged in the sign-off run of the freeze
(run 11).

Not checked here: the ECO's own closing slack line uses the platform's extraction without sign-off's via
resistances, so it reads 8 ps worse on setup than sign-off; only sign-off's figures are quoted.
