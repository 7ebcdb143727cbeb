Clock structure trials: run 21
==============================

Run 20 meets every sign-off check but misses the clock insertion limit. Its latest core_clk flop is clocked
478.9 ps after the port at SS, and even the earliest late arrival (371.3 ps late, 420.6 ps on average) is close to
the 380 ps limit. Run 21 looked for the cause on run 20's layout and tried changes to the clock structure and to the
SRAM clock pins on run 20's placement. None reaches its limit, and the flow's default is unchanged.

Where the time goes
-------------------

Every core_clk flop is clocked through two gates: the root gate of its unit (eight of them, for idle power) and
one of the 1,009 bank gates that synthesis inserts, most of which drive 17 to 32 flops. The tree builder starts a
new tree at each gate output, with a root buffer and one or two leaf levels, and it balances the eight root gates by
padding the port's tree. At SS one stage costs 29 to 50 ps, whether it drives a long wire or a short one, and the
latest paths have nine or ten buffers and one or two gates. The latest flop of lane 0 in run 20's routed layout
(late arrivals in ps, from the routed database with global-route parasitics):

::

    g_lane[0].u_gate_lane.u_cell     GCLK   189.4   (port, three buffers, root gate)
    clkbuf_0__043122_   (209.5,146.9)       222.0
    clkbuf_2_0__f__043122_ (140.8,135.3)    272.2
    clkbuf_leaf_0__043122_ (160.1,137.4)    309.7
    clkbuf_leaf_10__043122_ (117.6,133.1)   361.1
    clkbuf_leaf_31__043122_ (108.1,134.5)   396.8
    clockgate$_619      (95.7,137.4)        430.7   (bank gate)
    clkbuf_0__043745_   (95.5,136.6)        467.0
    flop                (74.4,140.7)        472.4

The lanes' flops spread over most of the die (lane 0 from x = 42 to 351 um and y = 74 to 259 um), so the tree
below each lane gate spans the die with five buffer levels. The input unit's latest flop (478.9 ps) has five
buffers before its root gate and five after it, going east to x = 187 um and back to x = 121 um.

Trials
------

The tree stage was run on run 20's placement with the tree builder's settings of the flow and the hook's trial
options, then the clock report on placement estimates. The hook's sizing and timing repair after the tree were not
run. The first row repeats run 20 and gives the same figures as run 20t.

========================================================================  ===============  ==========
Tree (late arrival at SS, ps)                                             insertion, max   flop skew
========================================================================  ===============  ==========
run 20's settings                                                         464.9            31.0
bank gates drive their flops (ICGx2, x3, x4 by load, span up to 80 um)    418.0            42.4
the same with ICGx3, x5 and x8DC                                          424.1            32.8
the same, span up to 50 um                                                421.3            32.4
the same with ICGx4DC, x6p67DC and x8DC, span up to 60 um                 425.7            40.6
bank gates drive their flops, leaves of 50 within 80 um, leaf slew 55     447.1            57.8
leaves of 64 within 100 um, leaf slew 70                                  416.1            47.1
bank gates drive their flops, leaves of 64 within 100 um, leaf slew 70    423.5            66.6
root gates copied into 3 x 3 tiles                                        411.7            34.7
root gates copied into 4 x 4 tiles                                        423.1            28.7
root gates copied into 6 x 4 tiles                                        432.6            34.7
3 x 3 tiles, skew limit 60 ps                                             411.7            34.7
3 x 3 tiles, leaves of 64 within 100 um, leaf slew 70                     437.3            37.3
4 x 4 tiles, leaves of 64 within 100 um, leaf slew 70                     473.6            47.0
3 x 3 tiles, bank gates drive their flops                                 433.2            46.3
3 x 3 tiles, bank gates drive their flops, leaves 64/100, slew 70         450.9            55.9
========================================================================  ===============  ==========

A bank gate that drives its flops itself takes 70 ps with 30 flops, against 30 ps for the gate and 36 ps for its
buffer, and the slew at its flops reaches 80 to 140 ps. Most of that row's gain comes from the tree above the bank
gates, which the tree builder then builds with fewer levels. Copying the root gates into tiles keeps the gated
trees within a tile, but the port's tree to the copies then takes four or five levels and pads the near tiles.

Run 21 took the best row, root gates in 3 x 3 tiles (``XCT_GATE_TILES="3 3"``), from run 20's placement through the
flow's tree stage with its timing repair, routing and final stage (eight threads):

===============================  ===============  ===============
Routed, before the ECO stage     run 20           run 21
===============================  ===============  ===============
core_clk insertion at SS         371.2 to 478.9   318.3 to 443.5
flop skew at SS                  49.8             69.0
SRAM clock lead                  -17.4 to 37.0    -17.1 to 33.2
flow's setup WNS at SS           -0.37 ps         -4.06 ps
===============================  ===============  ===============

Insertion falls by 35 ps, but flop skew rises over its 60 ps limit and setup gets worse, so the tiles stay a trial.
The default flow was run through the tree stage again after the change, and its tree equals run 20's, byte for byte.

SRAM clock lead
---------------

A third trial (``XCT_SRAM_HANG=2``, with the flow's tree stage on run 20's placement) took the SRAM clock pins off
the finished tree and gave each a buffer on the branch that the hook's search picked, so that the flops' tree
stays as built. Only 12 of the 28 SRAMs qualify, because the window's gate clocks its 16 banks alone, and the
search missed its aim by up to 114 ps: the 12 pins came 64.0 ps late to 43.6 ps early against the flops around
them, against -17.4 to 37.0 ps in run 20. The option stays off.

Not done
--------

- No setting reached 380 ps. The limit needs fewer stages on every path: one gate level instead of two, or lanes
  held to regions of their own so that the lane trees need fewer levels. Folding the unit enables into the bank
  gates would leave the tree to all 1,009 bank gates running while the block is idle, which the idle power limit
  (15%, run 20 at 9.98%) has to absorb. Both are architecture changes and need the plan's review first.
- The trials were judged on placement estimates, and only the 3 x 3 tiles were routed. Neither trial ran sign-off.
