Run 03: first layout at one lane
================================

Commit b610d99 (RTL) with the flow of d9bd38f, ``make synth outline place cts route final``, 8 threads. Core 361.21
x 240.57 um. The whole flow took about 9 minutes.

=================  ============  ===========  ========  ===========  ==========
Stage              Setup WNS     Setup TNS    Hold WNS  Overflow     Router DRC
=================  ============  ===========  ========  ===========  ==========
placement          -917 ps       -1,892 ns    +6.7 ps   .            .
clock tree         -417 ps       .            .         .            .
global route       -410 ps       .            .         211 tracks   .
detailed route     .             .            .         .            8
=================  ============  ===========  ========  ===========  ==========

Standard-cell area after routing is 55,891 um2, 64% of the core area that the macros leave. Repair added 18,410 hold buffers (14,898 after
the clock tree, 3,512 after global routing), 6.0% of standard-cell area, and the cells are 53% LVT, 47% RVT and no
SLVT.

Every failing path ends in the lane, and the worst one runs from the evaluator's cycle counter to its final vector
registers (``u_mode_eval.cycle[1]`` to ``final_x[50]``), which needs 1,124 ps. Region densities after placement are
47.7% over the core, 60.0% in the corridor, 62.0% in the lane column and 31.5% in the input band.

Global routing ended with 211 tracks of overflow on 0.2% of the die, the tightest at (188, 127) um in the corridor.
Detailed routing was started anyway, to see the whole flow once, and left 4 shorts and 4 spacing faults on M4. The
final report's extraction then stops on the shorts (RCX-0577), so the DEF and GDS are written but the flow's own
final timing is not.

The clock tree gave an insertion of 432 ps mean and 483 ps maximum with 95 ps of flop skew in an earlier run of the
same flow at two lanes, and the SRAM clock pins were 3 to 22 ps late instead of 40 to 60 ps early.

What followed: the evaluator and the other lane stages were pipelined further, and the flow's pin access, power grid
and clock tree settings were worked on (runs 04 and later).
