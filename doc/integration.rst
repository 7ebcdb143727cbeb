UPWIND-XCT integration notes
============================

UPWIND-XCT is delivered as one hardened block for the simulcast transcoder's top level. This page tells you what the
hand-off contains, how to connect and constrain the block, and which figures rest on estimates.

Hand-off views
--------------

``make handoff XCT_RUN=N`` collects the views of the signed layout (after the ECO stage) into
``build/upwind_xct/handoff``, where N names the run that made the layout. Run it after ``make signoff``. It then checks
the abstract's pins against the section "Pin placement" of the UPWIND-XCT interface.

=========================  ==========================================================================================
View                       Contents
=========================  ==========================================================================================
``upwind_xct.gds``         layout, merged with the standard cells of all three Vts; the SRAM macros are empty cells
``upwind_xct.def``         placed and routed design
``upwind_xct.v``           final netlist, with scan flops and the 16 stitched chains, without fill, decap and tap cells
``upwind_xct.spef``        parasitics of the signed layout, as the whole sign-off extracted them (OpenRCX with the
                           platform's extraction rules); one RC corner, which serves SS and FF alike
``upwind_xct_func.sdc``    constraints of the functional mode, resolved
``upwind_xct_shift.sdc``   constraints of scan shift, resolved
``upwind_xct.lef``         abstract, pins as "Pin placement" in the interface gives them
``upwind_xct_ss.lib``      timing view at SS (0.63 V, 100 C), functional mode
``upwind_xct_ff.lib``      timing view at FF (0.77 V, 0 C), functional mode
``manifest.tsv``           each view's file, size, SHA-256, commit and run
=========================  ==========================================================================================

Every view but the GDS starts with a comment that names the run and the commit of the checkout that wrote the
hand-off (``git describe --always --dirty``), and the manifest repeats both for each file.

The kit's SRAMs have a LEF and a Liberty view but no layout, so the GDS holds their instances as empty cells of the
same names. Merge your SRAMs' layout into them at the chip's stream-out.

Each SDC file holds the block's sign-off constraints of one mode, written out by the router from the signed layout:
clocks and their uncertainty, port delays, loads, driving cells, derates, case analysis and the bounds between the
clocks. Times are in ps and loads in fF, the units of the ASAP7 Liberty. Each port delay counts from a register whose
clock arrives near the mean at SS and FF together (``-reference_pin``). Sign-off picks such a register for each
corner on its own, so a port budget can differ from sign-off's by the small gap between the two registers' arrivals.
The source SDC is not handed off, because it chooses those registers from the layout with sign-off's helper.

In scan shift the SDC holds ``scan_en`` at 1, which holds the SE pin of every clock gate (ICG) at 1. With the kit's
Liberty, OpenSTA passes no clock through such a gate, so the shift paths of the registers behind the gates go untimed.
Sign-off times them, because its copy of the Liberty has no ``when`` condition on the ICG's clock arcs. On run 20's
hand-off, OpenSTA found no path to the scan input of a gated lane register in scan shift, where the functional mode
gives it 29.3 ps of hold slack at SS. Time scan shift at your level with that condition taken out as well.

Each timing view is written in a session of its own, with only its corner's libraries loaded (LVT, RVT and SLVT), the
SPEF above, propagated clocks, and the SDC without its driving cells. A view written with several corners
loaded takes the slow clock-to-output at the fast corner and would hide hold misses at your level, and a driving cell
on the clock port would be counted into every arc. In run 29's views every clock-to-output at FF is 0.60 to 0.65 times
the one at SS (``mb_tvalid`` 289 ps against 450 ps; the smallest entry of each output's delay tables, read from the two
Liberty files).

Estimates
~~~~~~~~~

The SRAM macros have abstract models only, with one typical Liberty view that serves at SS and FF alike. The SDC
derates their cells by 10% early and late for that reason. These figures rest on those models and are estimates:

- the timing of every path that starts or ends at an SRAM pin, in the timing views and in any analysis of the
  netlist with the SPEF. In run 29 the SRAM read paths have 121.9 ps of setup slack at SS and the write paths
  59.7 ps; the write paths have 17.8 ps of hold slack at FF (``make clock-report``, sign-off's extraction)
- the clock arrival at the SRAM clock pins, whose load comes from the same views: 1.0 to 40.4 ps ahead of
  the flops near each SRAM at SS in run 29
- the SRAM power, and every IR and power figure that includes it (see Power). The idle ratio of the specification
  compares standard cells alone, 7.82 of 73.50 mW (10.64%) at TT in run 29, and the SRAMs add an estimated 33.7 mW
  idle and 101.3 mW at full load (``make check-idle-power``); the power behind the IR figures includes the SRAMs

Clocks and resets
-----------------

Drive ``core_clk`` at 714 ps and ``apb_clk`` at 10 ns from independent sources. Both enter at the south edge near the
middle. The core clock tree starts at that pin, so your clock arrival at the pin is the block's latency origin. Inside
the block core_clk reaches its flops 326 to 359 ps after the pin at SS without derate (344 ps on average) and 221 to
246 ps at FF, and its SRAM clock pins 303 to 342 ps at SS and 218 to 242 ps at FF. apb_clk reaches its flops 220 to
235 ps after the pin at SS and 148 to 160 ps at FF. With the 5% late derate of the SDC the latest core_clk flop is
at 377.2 ps at SS. These figures are from run 29 (layout of commit c4b1879) with sign-off's extraction (``make
clock-report``). The Liberty views carry these latencies, so balance your tree against the
views, not against an ideal clock.

Assert each reset for at least 80 ns (8 apb_clk cycles, 112 core_clk cycles). Either reset can be asserted alone at
any time, and the block synchronizes it on assertion and release through two flops of its own clock, so its handshake
outputs change only on their clock's edges. The synchronized reset follows the pin two clock edges later, on
assertion and on release; in scan mode the pin passes straight through. An APB access in the first 3 apb_clk cycles
after ``apb_rst_n`` rises waits with ``apb_pready`` low until the synchronized reset ends.

- A core reset holds ``ct_tready`` and ``mb_tvalid`` low, loses every record in flight, clears the table sets and
  the counters, and drops a commit that is pending or in its check. The next picture starts with a picture beat and
  a fresh COMMIT. SNAPSHOT and COMMIT writes during it are refused with ``apb_pslverr`` = 1, and COUNT_* keep
  returning the last snapshot.
- An APB reset clears CTRL, IRQ_STATUS, IRQ_ENABLE and the interrupt. It keeps a commit whose COMMIT write has
  completed, so do not write COMMIT again for it. The shadow tables keep their contents and the core goes on with
  the tables it has.
- Assert both resets at power-up. Only then is the counter snapshot cleared.

The section Resets of the UPWIND-XCT interface gives the whole behaviour. The reset X check (``make
check-reset-x``) simulates the RTL through each order of the two resets and found no unknown control
output in run 29.

Scan
----

In scan shift, ``core_clk`` and ``apb_clk`` must both come from one tester clock at 10 ns (100 MHz), with
``scan_en`` and ``scan_mode`` held at 1. Select the tester clock ahead of both clock ports in test mode, so that the
two ports see the same edge. Chain 0 passes from apb_clk to core_clk through a lockup latch, and this crossing is
timed only for clocks that rise together. The chains, their lengths and their polarity are listed in the section
Scan of the UPWIND-XCT interface.

The SDC's shift mode (``SIGNOFF_MODE=shift``) creates both clocks at 10 ns with the same waveform. The lockup latch
launches on the falling edge of apb_clk, so the path to the first core_clk flop has about half a period for setup
and for hold, and that mode times it for both. In run 29 the path from the latch has 4.96 ns of setup slack and
4.89 ns of hold slack at SS (4.91 ns at FF), and the path into the latch 4.90 ns of setup slack at SS and 34 ps of
hold slack at FF, in sign-off's shift-mode timing. Both margins come from the high phase of the tester clock, which the SDC
takes as 5 ns, so keep its duty cycle near 50%. The other apb_clk to core_clk paths are bounded by the shift period
(10 ns) in shift mode.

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
chip's bump grid lands elsewhere over the block, set its pitch, pad size and rail offsets at the head of the script
(the grid stays centred on the die), then regenerate the points and run the drop analysis again::

    python3 scripts/bump_sources.py --def build/upwind_xct/eco.def --write signoff/upwind_xct.toml
    signoff run signoff/upwind_xct.toml --only ir --out build/signoff/ir

In run 29 the static drop at TT was 1.92% on VDD and 2.17% on VSS, against the specification's 3%. Both worst points
are clock buffers of the core clock's spine at x = 242 um, at the die's south edge for VDD and its north edge for VSS,
between bump rows.

The SRAM macros' power is an estimate on abstract models: 4 mW for each 256x128 bank, 2 mW for each 256x64 bank and 3 mW for each 64x256 bank at 1.4 GHz. Every IR and power figure that
includes them is an estimate too.
