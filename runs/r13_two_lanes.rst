Two lanes: runs 18 and 19
=========================

Run 16 ended SIGNOFF OPEN on the goal ``bench_lanes`` alone, because LANES was 1 and the accepted range is 2 to 5.
LANES is now 2 (commit e74de22), the count in that range nearest the planned 83,000 cells. This is an RTL change
after the freeze, and the failing goal is its reason. Nothing else in the RTL changed.

Size and outline
----------------

=============================  ================  ================
Figure                         LANES = 1         LANES = 2
=============================  ================  ================
cells after synthesis          94,719            169,847
cell area after synthesis      15,492 um2        25,838 um2
macros                         26                28
core                           361.26 x 240.84   392.04 x 261.36
bench, cycles per macroblock   32.0              15.994
=============================  ================  ================

Each lane adds 75,128 cells with its staging unit. The core is computed as at the freeze, from 63% utilization
(``make outline``). The floorplan keeps its regions and widens the corridor and the lane column. Both lanes' staging
banks sit in the north-east, and standard cells take the south-east, where lanes 2 and 3 would keep theirs. The
bench passes at LANES = 2 (16 of 16 items, 22.0 s of RTL simulation), with coverage of 99.90% of lines and 99.60%
of branches and 27 of 30 mutants caught (18 of 20 in control logic).

Run 18
------

Run 18 is the flow at LANES = 2 (eight threads) and one ``make signoff`` on it, on commit 8014bf0, with
``--record`` and two checks at a time (``SIGNOFF_JOBS``). The flow took about 35 minutes, 20 of them in the ECO
stage, whose extraction alone takes 18 minutes at this size. Placement read -275 ps of setup before the tree, as
at LANES = 1; the tree stage's repair met setup and inserted 10,371 hold buffers, and detailed routing ended with
no violation. Sign-off's own figures:

::

    PASS  lock size design structure placement equiv crossings lvs grid electrical parasitics slack corners
          macros power coverage bench rtl routing exceptions constrained clocks sdc gatesim
    FAIL  ir           1 of 2 items passed, 5280 s
            fail drop/VDD: 3.1327 % (at most 3), 21.9 mV at u_nbr.g_bank[0].u_sram.u_macro (11.384, 23.016)

Setup is met by 18.0 ps at SS and hold by 9.0 ps at FF (both modes). The machine's memory peaked at 32 GB with two
checks at a time, and the whole run took 4.5 hours. It ended:

::

    PASS  drc          3 of 3 items passed, 15972 s
    PASS  mutants      2 of 2 items passed, 16151 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL upwind_xct (not signed off): 27 passed; failed: ir

The goal ``bench_lanes`` passes. The mutants check caught 27 of 30 (18 of 20 in control logic) with the bench of
that commit. ``runs/signoff.csv`` holds this run's figures. The project's checks that followed gave hold buffers
3.48%, SLVT 19.28%, reset X 0 unknown, and the scan shift through all 16 chains with lengths 28.0% apart (a miss),
and failed the floorplan check on the staging gap described below. The clock report and idle power had not
finished when this record was written.

The drop fails only at the neighbor-line bank in the south-west corner. On the larger die the bump grid, centred on
the die, moved its nearest VDD bump about 33 um from that bank, and the rest of the die stays under 2.6%. The
M8 and M9 straps, which carry no signals, now run every 8 um instead of 16 (commit 3c177fc).

Run 19
------

Run 19 is the flow with the denser M8 and M9 straps (the rest as run 18) and sign-off's ``ir`` check alone, with
the bump feed points generated again (240 a rail):

=========================  ==============  ==============
Sign-off ``ir``, TT        run 18          run 19
=========================  ==============  ==============
drop on VDD                3.13%           1.55%
drop on VSS                below 3%        1.96%
=========================  ==============  ==============

The layout moved a little with the grid. Before the ECO, sign-off's extraction read setup +5.5 ps and hold -1.5 ps
(run 18: +21.4 ps and -0.9 ps), and the ECO's closing line, on the platform's extraction that reads a few
picoseconds worse, gives setup -0.4 ps and hold +8.8 ps. Sign-off's placement, grid, slack and macros checks then passed on run 19's layout
(setup +1.8 ps at SS, hold +8.1 ps at FF); routing, DRC and the rest were not run on it.

On run 19's layout the equivalence of the ECO netlist with the RTL passed (113 s), and the project's floorplan
check passed once it counted the 0.48 um gap between lane 1's staging banks and lane 0's (commit 01af2e9). The old
check failed both layouts on those two banks, so run 18's own checks, which run the old check, fail it too.

Scan chains
-----------

At LANES = 2 the scan stitch gives one chain of 1,895 apb_clk flops and fifteen of 2,630 or 2,631 core_clk flops
(run 18), 28.0% apart against the 10% target, down from 46.8%. No split of sixteen single-clock chains comes closer.

Not done
--------

- The whole sign-off of run 19's layout. ``runs/signoff.csv`` holds run 18's figures, and run 19's setup slack lies
  16 ps from them, over the record's 2% of the period, so that run must use ``--record``.
- The project's clock report and idle power at LANES = 2.
- The mutants that survived at LANES = 2 were taken up in the bench: the stall case now catches survivors 9 and 12
  (29 of 30, control logic 18 of 20, in sign-off's mutants check on commit accc5d9). That was judged before the merge, not
  in a whole run.
- The stall case gives its held-input figure for two lanes only, so a build at another LANES fails the backpressure
  runs until its figure is worked out. Survivor 12's catch depends on which rows lane 0 holds on, which the bench
  does not check, so a change in when the lanes hold would lose it without a failure. Survivors 32, 90 and 91 are
  judged unable to change an output in legal use, by reading the RTL, without a proof.
