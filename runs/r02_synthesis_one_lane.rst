Run 02: synthesis at one lane and the outline
=============================================

Commit b610d99, LANES = 1, ``make synth outline``.

======================  ==========
Unit                    Cells
======================  ==========
lane 0                  91,978
registers               19,331
input unit              8,326
output                  2,290
crossbar                2,264
scheduler               2,029
neighbor lines          669
staging                 103
total                   127,091
======================  ==========

Standard cells take 49,414 um2 (1,930 more with scan flops) and the 26 macros 31,202 um2. At 63% utilization the
core is 82,776 um2, which the outline script makes 361.26 x 240.84 um at 3:2, close to the plan's first estimate of
360 x 240 um. At two lanes the block would have about 220,000 cells (220,635 in a synthesis of commit f78562f), twice
what the sign-off machine can take in one level on ASAP7, so LANES stays at 1 until the lane is smaller.
