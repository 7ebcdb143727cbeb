Sign-off runs on runs 03, 05 and 06
===================================

``signoff run signoff/upwind_xct.toml`` ran three times on the one-lane layout. None is a sign-off: each stopped or
was read before every check had ended, and each has failing items, which ``signoff/pending`` lists.

full1, run 03 (commit b610d99 RTL), stopped by hand after 50 minutes
--------------------------------------------------------------------

It was stopped in the netlist simulations, where the old workload (two 4K pictures, 951,000 cycles) ran for over 12
minutes on each netlist. Its findings led to four fixes:

::

    FAIL  structure    5 of 6 items passed      unread_input: 27 unread inputs not listed
    FAIL  crossings    1 of 2 items passed      12560 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
                                                to u_xbar.gather_load[3] (core_clk) and 13 more
    FAIL  lvs          6 of 7 items passed      shorts: 1 shorts: VSS to _029094_ to _029478_
    FAIL  bench        13 of 16 items passed    (bench runs of an older bench)
    PASS  equiv, rtl, grid, placement, electrical, parasitics, corners
    FAIL  slack        setup/func/SS -0.393 ns; hold/func/FF -11 ps

The unread port bits are now listed with their reason, the reset select is a kept cell (the raw reset pins had
reached flops through logic), the router's shorts at the stacked neighbor-line banks are gone (run 04), the bench
follows the amended interface document, and the workload is one 1080p picture.

full2, run 05 (commit a2e4915), stopped by hand after 85 minutes
--------------------------------------------------

::

    PASS  lock, size, design, placement, structure, grid, equiv, lvs, bench, coverage, macros, corners, power, rtl,
          exceptions, constrained, sdc
    FAIL  crossings    7 of 8 items passed      qualified/u_regs.shadow*: scan_out[0] takes u_regs.shadow with no
                                                select ... that follows from a listed synchroniser out of apb_clk
    FAIL  slack        33 of 36 items passed    setup/func/SS: -0.16543 ns ... 3831 of 94282 endpoints miss
                                                hold/func/FF: -0.00477 ns ... 7 of 92372 endpoints miss
    FAIL  clocks       13 of 16 items passed    port_skew/func/SS/core_clk: 0.057223 ns (at most 0.0357)

Coverage passed, so the benches reach 90% of the RTL's lines and branches. The crossing that failed is the apb_clk scan
chain's last flop driving ``scan_out[0]``, which only shift mode uses; it is listed now and not rerun.

Run 06 (commit 97b6bda), with --only on the layout
--------------------------------------------------

Run 06 is run 05's netlist with the inferred clock gates' test enable tied to ``scan_en``.

::

    PASS  macros       15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    FAIL  slack        31 of 36 items passed    setup/func/SS: -0.063562 ns (at least 0), u_xbar.gather_data[276]
                                                to g_lane[0].u_lane.u_map.row_sums[215]; 2654 of 96076 endpoints miss
                                                hold/func/FF: -0.012234 ns ... 7 of 93862 endpoints miss

The project's own checks on run 06:

::

    CHECK scan_shift PASS 16/16_chains
    CHECK vt_share PASS 0.00%
    CHECK hold_share PASS 6.07%
    CHECK reset_x PASS 0_unknown
    CHECK floorplan PASS 0
    CHECK idle_power FAIL 20.69% idle standard-cell power above 15% of full load
    core_clk flops 27852 insertion min 335.3 mean 383.9 max 461.1 skew 125.8 (MISS: insertion, flop skew)

full2 also passed ir (1.97% on VDD at TT, fed over the block's 16 M9 supply pins). It was stopped in the netlist
simulations and the DRC windows, so gatesim, drc and goals were not judged on any layout.

The layout checks that CI runs (placement, macros, grid, slack) were repeated on a fresh flow build at the commit
that adds this record, with the same results as run 06 (setup -63.6 ps, hold -12.2 ps, both listed as open).
