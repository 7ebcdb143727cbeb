UPWIND-XCT integration notes
============================

UPWIND-XCT is delivered as one hardened block for the simulcast transcoder's top level. This page tells you what the
hand-off contains, how to connect and constrain the block, and which figures rest on estimates.

Hand-off views
--------------

``make handoff`` copies the views of the signed layout (after the ECO stage) into ``build/upwind_xct/handoff``.

==========================  ===============================================================
View                        Use
==========================  ===============================================================
``upwind_xct.gds``          layout, merged with the standard cells and the SRAM macros' views
``upwind_xct.def``          placed and routed design
``upwind_xct.v``            final netlist, with scan flops and the stitched chains
``upwind_xct.spef``         parasitics from the platform's extraction rules
``upwind_xct.sdc``          the block's constraints, both modes (``SIGNOFF_MODE`` selects one)
``upwind_xct.lef``          abstract, with the block's pin order (west ``ct_``, east ``mb_``, north APB, south
                            clocks, resets and scan)
``upwind_xct_ss.lib``       timing view at SS (0.63 V, 100 C)
``upwind_xct_ff.lib``       timing view at FF
==========================  ===============================================================

Each timing view is written in a session of its own, with only its corner's libraries loaded, from the SDC without
its driving cells (``XCT_VIEW=1``), because a view written with several corners loaded takes the slow
clock-to-output at the fast corner and would hide hold misses at your level. Paths through the SRAM macros use
their typical views at both corners.

Clocks and resets
-----------------

Drive ``core_clk`` at 714 ps and ``apb_clk`` at 10 ns from independent sources. Both enter at the south edge near the
middle. The core clock tree starts at that pin, so your clock arrival at the pin is the block's latency origin. Inside
the block core_clk reaches its flops 300 to 407 ps after the pin at SS (332 ps on average, 206 ps at FF), and apb_clk
241 to 307 ps (run 15). The Liberty views carry these latencies, so balance your tree against the views, not against
an ideal clock.

Assert each reset for at least 80 ns. Either reset can be asserted alone at any time, and the block synchronizes it
on assertion and release, so its handshake outputs change only on their clock's edges.

Scan
----

In scan shift, ``core_clk`` and ``apb_clk`` must both come from one tester clock at 10 ns (100 MHz), with
``scan_en`` and ``scan_mode`` held at 1. Select the tester clock ahead of both clock ports in test mode, so that the
two ports see the same edge. Chain 0 passes from apb_clk to core_clk through a lockup latch, and this crossing is
timed only for clocks that rise together. The chains, their lengths and their polarity are listed in the section
Scan of the UPWIND-XCT interface.

The SDC's shift mode (``SIGNOFF_MODE=shift``) creates both clocks at 10 ns with the same waveform. The lockup latch
launches on the falling edge of apb_clk, so the path to the first core_clk flop has about half a period for setup
and for hold, and that mode times it for both. On the routed layout, before the ECO stage, it has 4.99 ns of setup
slack and 4.85 ns of hold slack at SS. Both margins come from the high phase of the tester clock, which the SDC
takes as 5 ns, so keep its duty cycle near 50%. The other apb_clk to core_clk paths keep their functional bound in
shift mode, because the scan enable takes every flop off its functional input while shifting.

Port timing
-----------

The port budgets assume the neighbors of the plan: the mode-decision stage on the west edge uses 285 ps of the
core period outside the block, the NoC port on the east edge 360 ps, and the APB master 4.5 ns of the APB period.
The block's own share counts from the mean clock arrival at its port registers. The scan ports may use a quarter
of the core period (178 ps) outside the block in the functional mode, because ``scan_en`` also enables the root
clock gates, whose clock arrives well ahead of the port registers, so the test controller must drive it from
near the south edge. In scan shift every scan port has 3 ns.

Power
-----

The supply is fed from the chip's bumps, 50 um apart for each rail. The IR analysis places the VSS bumps at
(x0 + 50i, y0 + 50j) um and the VDD bumps at (x0 + 25 + 50i, y0 + 25 + 50j) um in the block's die coordinates, each
under a 16 um square pad, with the grid centred on the die (x0 = 11.52 um and y0 = 20.18 um for the 398.04 x 265.36 um
die). The M8 and M9 straps run every 8 um for each rail, 2 um wide, so every pad lies over at least two straps of
its own rail, and each bump feeds those straps at three points along them. ``scripts/bump_sources.py`` writes these
points into the sign-off configuration from the layout's straps, and ``make signoff`` checks that they still agree. If the
chip's bump grid lands elsewhere over the block, regenerate the points for it.

The SRAM macros' power is an estimate on abstract models: 4 mW for each 256x128 bank, 2 mW for each 256x64 bank and 3 mW for each 64x256 bank at 1.4 GHz. Every IR and power figure that
includes them is an estimate too.
