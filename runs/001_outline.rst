Partition height from all netlists
==================================

The first floorplans gave every partition a fixed height of 79.92 um (a die
height of 176 um) and sized each partition's width from its own netlist. The
first synthesized netlists made the update partition wider than planned, and
the top's floorplan check failed on the die's aspect ratio::

  Outline: top region needs 5960.0 um2 (74.736 um wide), update is 100.656 um wide
  Outline: die 301.104 x 176.040 um, aspect 1.71
  check_floorplan: FAIL die.aspect: 301.1 x 176.0 um, 1.71:1

Cause
-----

The die height was fixed while the widths followed the netlists. The update
partition holds five 128x64 register files (1404 um2) and 2221 um2 of cells
with 229 um2 more for the scan flops, so at 52% it needs 7648 um2 of core.
At 77.76 um of core height that is 100.7 um of width, against 88 um in the
plan.

Fix
---

A new outline step (``flow/outline.tcl``) reads all three netlists before any
floorplan. It takes each level's core area at 52% (cells, scan flop growth,
5% for the clock tree and port buffers, macros; the top region adds the
keep-out), and bisects for the one partition height that puts the 3 x 2 grid
at 1.6:1. The height is rounded to 8 rows (2.16 um), which also keeps it on
the 48 nm M4 pitch. Each partition's width then follows from its own area.

==================== ================ ================
figure               fixed height     derived height
==================== ================ ================
partition height     79.92 um         82.08 um
lane                 86.40 x 79.92    84.24 x 82.08
update partition     100.66 x 79.92   98.06 x 82.08
die                  301.1 x 176.0    294.2 x 180.4
aspect               1.71:1           1.63:1
floorplan check      1 failure        passes
==================== ================ ================

The lane and update partition start at 52.0% and were 52.7% and 52.7% after
detailed placement. The die is 3% wider and 2.5% taller than the plan's 284 x
176 um because the first netlists are larger than the plan's estimate.
