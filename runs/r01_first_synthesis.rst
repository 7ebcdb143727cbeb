Run 01: first synthesis at four lanes
=====================================

Commit 0d68392 plus the first lane (committed as 286e695), LANES = 4, synthesis at SS with LVT and RVT cells.

The block came to 514,282 cells and 111,296 um2 with macros, six times the planned 83,000, and synthesis reported a
miss of about 780 ps at 714 ps. Each lane alone took 115,000 to 118,000 cells against the 13,000 of the plan.

===================  =========  ==========
Unit                 Cells      Plan
===================  =========  ==========
each lane            115,000+   13,000
registers            19,700     3,000
input unit           8,300      6,000
crossbar             8,200      10,000
scheduler            4,900      2,000
output and staging   3,100      4,000
neighbor lines       1,500      2,000
===================  =========  ==========

The lane weighted every record of a window turn into every target column with general multipliers (46,000 cells in
the map stage), divided with four parallel dividers, and evaluated each partition with its own deviation units
(57,000 cells in the evaluator).

Fixes that followed: inverse ratios were restricted to whole ratios (2 to 6), which makes every axis weight 0, 4 or 8
samples, so weights became shifts; the divider was shared. That brought the lane to about 92,000 cells. A rewrite of
the evaluator as a sweep over its 26 candidate positions was tried and came to 58,919 cells against 56,778 for the
partition-major version, because each position serves up to 13 partition candidates and about 29 running bests per
list stay live, so it was not taken. LANES was then set to 1, below its range, which the requirements allow when
the block would not fit the sign-off machine (see run 02).
