First full sign-off from a clean checkout
=========================================

``make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=4`` ran twice in a fresh
clone of the repository with an empty build folder: every level from its RTL
to GDS and its views, ``signoff run`` on each level's configuration (both
modes are in each), then the project's own checks (``make checks``).

First run, commit 30caac7
-------------------------

Layout reached GDS at every level with no global route overflow and no router
violation, and the layouts were the same as the ones of record 015. The
partitions' sign-off runs ended::

  SIGNOFF FAIL wleq_lane (not signed off): 25 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL wleq_update (not signed off): 25 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

and the top's run, which was stopped after its ``ir`` check once the cause
was known, had passed every check up to there but one::

  FAIL  gatesim      12 of 24 items passed, 829 s
        fail final/test=workload: fails from seed1, seed3: %Error: wleq_update.sv:308: Assertion failed in
        wleq_cluster_tb.dut.u_u_update.sweep_before_pairs: pair 87 arrived before the power sweep ended
  PASS  lvs          7 of 7 items passed, 1046 s
  PASS  power        3 of 3 items passed, 1352 s
  PASS  ir           2 of 2 items passed, 1702 s

Every failure was an RTL assertion in the third cycle of a run from a random
start state, before the bench's reset had reached the partition::

  [3000] %Error: wleq_update.sv:308: Assertion failed in wleq_cluster_tb.dut.u_update.sweep_before_pairs: pair 86 arrived before the power sweep ended
  [3000] %Error: wleq_lane_ctrl.sv:132: Assertion failed in wleq_cluster_tb.dut.u_lane2.u_ctrl.grant_while_busy: grant while the lane is busy

The assertions armed at the first cycle of reset that they saw. Between the
reset pin and a partition's modules there are now four synchronizer flops,
the top's copy of the reset and the partition's input register, so a random
start shows up to 5 cycles of arbitrary reset values there before the real
reset arrives. A random 1 armed the checks, a random 0 behind it enabled
them, and the random pair state fired them. With the two-stage synchronizer
of the earlier runs, the real reset followed the random cycles too closely to
leave such a window.

The checks now arm after 6 consecutive cycles of reset (commit 270d625), the
least that the shortest allowed reset pin gives. Only the simulation
assertions changed: synthesis gave all three netlists byte for byte as
before, so the layouts stand.

Second run, commit cbb4bf7
--------------------------

The second run rebuilt the same layouts and ended::

  SIGNOFF PASS wleq_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS wleq_update: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS wleq_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  PASS scan_chains_broken 0 of 22
  PASS reset_unknown_outputs 0 of 15
  PASS flat_timing: setup_wns_ps 18.3 hold_wns_ps 8.7 core_skew_ps 37.1 (skew limit 100)
  PASS slvt_share_pct 10.7 of 116667 cells (limit 32)
  make signoff: every level and check passed

The whole target took 79 minutes on this machine, with two partitions laid
out side by side at 4 threads each.

========================= ============ ============ ============
figure                    wleq_lane    wleq_update  wleq_cluster
========================= ============ ============ ============
synthesized cells         15,317       15,533       8,976
placed cells              19,573       20,024       18,351
setup slack               +24.7 ps     +28.0 ps     +46.8 ps
hold slack                +6.1 ps      +14.3 ps     +6.1 ps
clock skew, own registers 25.5 ps      23.9 ps      51.2 ps
static IR drop            1.34%        0.87%        1.19%
power                     43.1 mW      49.1 mW      246.7 mW
router violations         0            0            0
DRC violations            0            0            0
lines, branches covered   95.8%, 92.6% 100%, 99.3%  99.6%, 99.5%
mutants (all, control)    90%, 85%     90%, 85%     90%, 80%
========================= ============ ============ ============

The top is timed on the partitions' views, and its power counts each
partition with the power of its own run. Its clock skew counts the top's own
registers only, and flat timing gives 37.1 ps of core skew over all levels. The DRC check ran the deck on 118 of the top's 589
windows, as it draws them; its other markers lie in rules that stock blocks
break too.

The partitions' coverage and mutant figures come from their own
configurations, which run the cluster bench's workload and count the
partition's modules alone.
The ``record`` check wrote the figures into ``signoff.csv`` and compared
none, as it does with ``--record``.
