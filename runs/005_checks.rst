Placement checks
================

Two checks run on every placed level. ``flow/ci_checks.tcl`` runs in the
flow's own session on the global placement of the lane (``make ci-place``)
and fails on an unconstrained endpoint, a constraint query that matches
nothing, an illegal macro or an open supply. ``scripts/check_floorplan.tcl``
reads the placed DEF with the flow's settings and fails on a miss of the
floorplan and scan targets.

Power grid check on a global placement
--------------------------------------

The first CI run failed the supply check on a good database::

  [WARNING PSM-0038] Unconnected shape on net VDD at (7.418um, 55.804um) - (8.768um, 55.812um), layer: M1.
  CI check FAILED: grid: VDD: PSM-0069

After global placement the cells are not yet on their rows, so their supply
pins miss the rails. The check now uses the grid check's floorplan mode
before detailed placement (straps, rails and macro pins), and checks every
supply pin of every instance for a connection to a supply net of its kind.
After detailed placement the full check runs.

Both checks seen to fail
------------------------

The CI check was run once with a constraint added to the lane's constraints
that names no port::

  CI check FAILED: constraints: queries that match nothing: get_ports no_such_port
  [ERROR FLW-0950] CI checks failed: constraints

The floorplan check was run once on a copy of the top's placed DEF in which
``u_lane1`` was turned from ``FN`` to ``N`` and one spare cell was moved into
the keep-out. It exited with status 1::

  check_floorplan: FAIL orient.u_lane1: R0, planned MY
  check_floorplan: FAIL lane_pins.u_lane1: 374 pins, 0 off the top's M4 tracks, 374 away from the inner edge
  check_floorplan: FAIL keepout.cells: 1 instances inside spare_nand2x1_0
  check_floorplan: 3 checks failed

On the real databases every check passes at all three levels: utilization
52.7% in both partitions, die 1.63:1, channels 11.664 and 11.88 um,
all 4 x 374 lane pins on the top's M4 tracks and on the inner edge, register
files in MY, keep-out blocked and empty, supply pins on M6 (partitions) and
M7 (top), nothing above those layers, and 3, 3 and 16 chains of 965, 1,049
and 1,096 to 1,102 flops.
