Mutant survivors of run 20
==========================

The mutants check of run 20's whole sign-off drew 30 mutants over all modules and 20 in control logic, and three
stayed alive: 32 from the first draw, and 90 and 91 from the second. Sign-off's own proof did not show any of them
equivalent. None of the three changes an output under the inputs that the interface allows, so no bench test
can catch them and none was added for them. Four proofs in ``tests/proofs/`` (``make proofs``) show this, and a
side-by-side simulation of the RTL and sign-off's mutated netlist agrees. The bench gained one port check in the
quiet window of ``registers``, which is where the specification's idle behaviour shows at the ports.

===  =========================  ================================================================================
No.  Place                      Change
===  =========================  ================================================================================
32   ``xct_mode_eval.sv:677``   lane 1, ``square_pick[9]`` (4x4 quarter 2, list 0, pick bit 1) inverted at its
                                register output
90   ``upwind_xct.sv:372``      ``|stage_not_empty`` stuck at 1 in ``output_busy``, the enable of the output
                                branch's clock gate
91   ``xct_pack.sv:333``        lane 0, ``desc1.valid`` stuck at 1 in the load enable of ``top_entry``
===  =========================  ================================================================================

Mutant 32
---------

The mutated register holds the pick of the lower-left 4x4 partition of the 8x8 block being decided. Sign-off's
mutated netlist inverts the register's output for every reader, and the hold path of its enable is one of them, so
the held bit toggles in every cycle after its load. The only other reader is the plan at the 8x8 decision. The bit
is loaded at the end of slot cycles 8, 13, 17 and 21 (stage 5 of small-unit steps 3, 8, 12 and 16) and read in
cycles 10, 15, 19 and 23 (stage 6 of the following step), two lane clock edges later. The toggle and the inverted
read cancel, so the plan gets the unmutated pick as long as the lane clock runs through those cycles.

A lane's clock gate is open while the lane is busy, and it opens again only in slot cycle 31. ``lane_clock`` proves
this on the scheduler: a lane clock edge outside a reset follows the edge of the cycle before, or falls in slot
cycle 31. ``pick_parity`` takes that as its assumption on the evaluator and proves that every decision reads the
bit exactly two edges after its load and gets the unmutated pick.

The bench does exercise the path. Lane 1 chose the 4x4 split for an 8x8 block of a valid macroblock 65 times in
``workload`` and 273 times in ``bottom``.

Mutant 90
---------

The mutant keeps the output branch's clock running in every cycle. That branch clocks the output unit, the two
staging FIFOs and their four banks. When the RTL's gate is closed the branch is idle: no beat is outstanding or
queued, both stagings are empty and no lane writes a beat. ``output_idle`` runs the branch on an ungated clock and
proves that every edge the gate would suppress changes no register and accesses no bank. The port register then
already holds the staging read data that such an edge would load. The proof assumes that each lane writes a
record's four beats in consecutive cycles and starts one only with room, which the staging's own assertions check
in every bench run, and that a core reset lasts two cycles or more after its synchronizer.

Under those inputs the mutant's only effect is power: the branch's clock tree, its 1,097 flops and the clock pins
of the four staging banks switch in every idle cycle. The interface asks for a core reset of at least 80 ns, which
is 112 core cycles. A core reset of exactly one synchronized cycle (``core_rst_n`` low across a single rising edge)
does change a port. The RTL keeps the beat that was on ``mb_tdata``, while the mutant loads the staging read data
one cycle later, with ``mb_tvalid`` low. No bench test uses such a reset, because the interface does not define the
block's behaviour after one.

The bench cannot observe the gate itself. A sign-off bench may not reach inside the design, the gate enable is no
port, and sign-off simulates its mutants without the RTL's assertions. At the ports, the specification's idle
behaviour means that nothing moves while both streams and APB are quiet. The quiet window at the end of
``registers`` now checks that ``ct_tready`` and every ``mb_`` output keep every bit through its 2,000 ns. That check
passes on the RTL and on mutant 90, as the proof says it must. It fails on mutant 90 when a one-cycle reset comes
just before the window, which a scratch copy of the bench showed:

::

    mutant 90:  [3907365] ERROR: ct_tready or an mb_ output changed during the quiet window
    RTL:        [3907365] quiet window ended   (no such error)

The scratch test stopped the sink with three beats waiting, so both runs also report the beat that the reset
dropped (``a_mb_stable``).

Mutant 91
---------

``top_entry`` holds the six neighbor-line entries above the macroblock in S2. The mutant also loads them at a step
where S1 is empty. ``desc1`` is all zeros then, so entry 1 takes the row-start entry and entries 2 to 5 take the
staged reads, while ``top_valid`` and ``top_desc`` keep their values. S1 reads the line only for a macroblock, so
the staged reads have not changed since the last macroblock entered S2, and entries 2 to 5 get the values they
already hold. The next macroblock that enters S2 overwrites entry 1, or finds it invalid. ``top_entry`` proves on
the pack, under the lane's rules for descriptors, read counts and clock restarts, that every macroblock in S2 sees
the same entries as in the RTL wherever they are valid. The evaluator selects an entry only where it is valid.

While S2 is empty, the evaluator works on the changed entries, but its results go nowhere. The pack writes a
record, neighbor-line entries and left neighbors only for a valid S3 or S2 macroblock, and the next macroblock
rewrites every final vector, type and cost in its own slot before they are read.

The case that the mutant touches, a macroblock that takes its left neighbor's entries after a step with S1 empty,
never occurs in lane 0 in the twelve runs. The proof's cover point reaches it at step 66.

Proofs
------

Each proof binds a checker to the unmodified RTL and runs k-induction with SymbiYosys. The RTL's own assertions are
left out, and the staging banks of ``output_idle`` return any data on a read. ``make proofs`` took 6.6 minutes.

==============  ======================================  =====  ======  =================================
Proof           Design under proof                      Depth  Result  Cover point reached
==============  ======================================  =====  ======  =================================
lane_clock      ``xct_sched``                           40     PASS    lane clock restart, step 32
pick_parity     ``xct_mode_eval``                       40     PASS    4x4 split of block 2, step 21
output_idle     two ``xct_stage``, ``xct_mb_output``    8      PASS    idle after a record, step 15
top_entry       ``xct_pack`` (lane 0)                   40     PASS    carry after an empty S1, step 66
==============  ======================================  =====  ======  =================================

Each proof was run once on a bad input, a copy of its checker with one change, and failed:

==============  ==========================================================  ==========================
Proof           Change                                                      Result
==============  ==========================================================  ==========================
lane_clock      restarts allowed in slot cycle 30 instead of 31             FAIL at step 32
pick_parity     the decision expected to read the bit inverted              FAIL at step 12
output_idle     a core reset of one cycle allowed                           FAIL at step 1
top_entry       entries compared also where they are not valid              FAIL at step 34
==============  ==========================================================  ==========================

Simulations
-----------

A scratch bench (not committed) ran the RTL and sign-off's mutated netlist of run 20 side by side on the same
inputs. It selected the mutant with ``+signoff_mutant=N`` and compared every output at each falling clock edge
outside resets, in the twelve runs of ``design.json``, built by Verilator with this branch's bench. The RTL drove
the ports, so every run ended ``BENCH PASS``. Mutants 7 and 31, which run 20 caught, serve as controls. The runs
started from zeros, not from sign-off's all-ones start, because the RTL's own reset assertion in the input unit
fires at time 0 from all ones.

==========  ========================  ========================  ==========================
Mutant      Core cycles compared      Core cycles that differ   APB cycles that differ
==========  ========================  ========================  ==========================
none        1,002,331                 0                         0 of 71,749
32          1,002,331                 0                         0 of 71,749
90          1,002,331                 0                         0 of 71,749
91          1,002,331                 0                         0 of 71,749
7           1,002,331                 284,426                   2 of 71,749
31          1,002,331                 20,667                    0 of 71,749
==========  ========================  ========================  ==========================

A scratch test with a one-cycle core reset while three beats waited on a stopped ``mb_`` gave, for mutant 90:

::

    DIFF core at 3805000: mb_tvalid 0/0 mb_tuser 0/0 mb_tdata[127:0] 00000000000002830c030c1980200000 / 00000000000000000000000000000000
    DIFFSUMMARY core cycles 5056 differing 9, apb cycles 361 differing 0

and no difference for mutants 32 and 91.

The bench of this branch passed all twelve runs in Verilator and in the simulator. Sign-off's bench and coverage
groups gave the same figures as before the change:

==========================  ===================  ===================
Figure                      Before (run 20)      This branch
==========================  ===================  ===================
bench items                 16 of 16             16 of 16
bench_cycles_per_mb         15.994               15.994
line coverage               99.903 %             99.903 %
branch coverage             99.596 %             99.596 %
RTL simulation, 12 runs     23.0 s               25.2 s
==========================  ===================  ===================

Commands
--------

From the repository's root, on this branch::

    make proofs
    signoff run signoff/upwind_xct.toml --only bench,coverage -j 4 --out /var/cache/upwind_xct/tbsurv/so-bench

The scratch benches were built by Verilator from ``tb/``, ``rtl/``, ``macros/`` and run 20's ``mutated.v``, with a
top that renames the two top modules and compares their outputs. Each run went as sign-off runs its mutants, for
example::

    /var/cache/upwind_xct/tbsurv/diff/obj/bench +verilator+seed+1 +test=edge +period_ns=0.714 +signoff_mutant=91
    /var/cache/upwind_xct/tbsurv/glitch/obj/bench +verilator+seed+1 +test=glitch_quiet +period_ns=0.714 \
        +signoff_mutant=90 +ports_from_mutant

Not done
--------

The idle power that mutant 90 costs was not measured. Sign-off's mutants check was not rerun, so it still counts
the three as survivors. Two steps of the argument rest on reading the RTL, not on a proof: that the evaluator uses
an entry only where it is valid, and that the results of an empty S2 reach no output. The differential simulations
ran in Verilator only.
