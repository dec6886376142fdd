Release 4.0 at 0.769 ns
=======================

Release 4.0 is commit 319df9a. Its design is closure run 5 of run record 031, and its flow, constraints and
checks are those of that record with the cluster models' ``err_`` setup margin raised (below).

Record runs
-----------

On the closure build, ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` gave SIGNOFF PASS on all four
configurations and renewed ``runs/signoff.csv``::

  SIGNOFF PASS wleq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS wleq_cluster-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check that ``make signoff`` adds passed (checks, checks-eco, equiv-eco, model-stops, pin-plans-fault,
power-revisions) except ``make model-timing``, which failed on both revisions::

  func typical: err_a_data[42] setup rise +0.05 ps on the model, optimistic beyond the rounding of 0.01
  FAIL model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps +0.05 largest_pessimism_ps +3.41 (rounding 0.01, pessimism bound 4.0; 53 s)

The 40 failing checks were all ``err_`` setup, by 0.02 to 0.05 ps, at the slow and typical corners in both
modes: the top's buffers and wire in front of the update partition's pins grew on this layout (62.6 ps at
SS, 60.3 ps on the closure-1 layout), and the models' ``err_`` setup margin kept the own term of 0.15 ps that
release 3.0's layout had set. The term became 0.30 ps (the 0.05 ps and a 0.1 ps rounding step), the model
stages ran again by themselves, since ``flow/model_margins.tcl`` is among their derived inputs, and
``make model-timing`` passed on both revisions::

  PASS model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps -0.07 largest_pessimism_ps +3.41 (rounding 0.01, pessimism bound 4.0; 69 s)
  PASS model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps -0.07 largest_pessimism_ps +3.40 (rounding 0.01, pessimism bound 4.0; 68 s)

The margin is in commit 10e20ed, and the renewed ``runs/signoff.csv`` in the release commit 319df9a after
it. The models are not part of the sign-off runs, so the recorded figures stand.

Release run
-----------

On a clean clone of 319df9a beside the lock, with ``build/`` empty, ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--release`` ran for 93 minutes (a CI run shared the machine from its 6th to its 26th
minute)::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: setup_wns_ps 8.7 hold_wns_ps 7.4 core_skew_ps 42.3 (skew limit 100)
  PASS slvt_share_pct 11.2 of 122459 cells (limit 32)
  PASS model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps -0.07 largest_pessimism_ps +3.41 (rounding 0.01, pessimism bound 4.0; 52 s)
  PASS model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps -0.07 largest_pessimism_ps +3.40 (rounding 0.01, pessimism bound 4.0; 50 s)
  pin-plans-fault: PASS, the check failed on the moved clk and on nothing else
  power_match: PASS, revision A 174.30 mW, revision B 174.47 mW, difference +0.16 mW (within 0.5)
  make signoff: every level of both revisions and every check passed

With ``--release`` the record check compares every recorded figure with ``runs/signoff.csv``, which is
why each configuration counts one check more than in the record runs. Checks, checks-eco (flat setup
+8.8 ps on revision B's top), equiv-eco (equivalent), model-stops and the feed-points and pin-plans checks
passed too. The final DEFs of all three levels and of revision B's top are byte-identical to the record
runs'. CI (``.ci/run`` with an empty ``HOME``) on a clean clone of 319df9a passed (``CI PASS``) in about
20 minutes beside the release run.

Figures
-------

From the release run (setup at SS, hold at FF, both modes; ps unless given):

==================================== ========================= =========================================
Figure                               Release 4.0               Limit or goal
==================================== ========================= =========================================
setup slack, lane / update / top     +14.6 / +0.2 / +15.3      at least 0 (revision B's top +15.0)
hold slack, lane / update / top      +9.2 / +2.0 / +8.6        at least 0 (revision B's top +8.6)
flat setup / hold / core skew        +8.7 / +7.4 / 42.3        at least 0 / at least 0 / at most 100
error-bin budget against flat        +21.8 setup, +5.4 hold    at least 0 (``make flat-timing``)
synthesized cells, lane / update /   16,199 / 16,587 / 8,977   about 111,000
top (die)                            (90,360)
placed cells (die)                   122,459
cell area, lane / update / top       3,001.1 / 3,021.7 /
                                     2,410.4 um2
routed utilization, lane / update    57.3% / 56.2%             at most 60%; they start at 53.2% and 53.0%
SLVT share (lane / update / top)     11.2% (11.0 / 14.0 /      at most 32%
                                     8.9%)
static IR drop, lane / update / top  0.69 / 0.47 / 1.36%       at most 1.5% each
tree spread, slow / fast             lane 31.9 / 24.9, update  flow's stop 35 in the partitions, 30 at
                                     27.3 / 18.2, top 11.1 /   the top
                                     9.8
port registers from the tree's mean  lane 12.8, update 13.9,   sign-off's 38.45 (76.9 for the AXI
                                     top 5.0 (AXI 0.8)         clock); ``axi_clk_out`` 3.0 from its
                                                               registers' mean (flow's stop 30)
power at TT, cluster                 174.3 mW (revision B      222.3 mW
                                     174.5 mW)
revision B                           0 cells added, removed,   150 cells added or moved
                                     moved or resized; 48
                                     nets; 4 masks (V1, M2,
                                     V2, M3); changed
                                     registers +76.0 setup
cluster models against flat          -0.07 / +3.41             at most 0.01 better, 4 worse
==================================== ========================= =========================================

Worst paths at 0.769 ns, and what limits each:

* Update partition, +0.2 ps: ``err_a_data[14]`` to its register, behind the hold buffers that its 18 ps
  least delay still needs. Its own timing of the error-bin class reads 21.8 ps below flat timing's worst,
  so the budget, not the path, is what is tight; flat timing reads the class at +22.0 ps.
* Lane, +14.6 ps: the filter's complex product, ``y_q`` to ``high_q`` (logic depth). The tap-update row
  gates' enables from ``lane_id``, the lane's worst path in the measurement, have SLVT gates now.
* Top, +15.3 ps (revision B +15.0 ps): the dispatcher's entry sequence to a grant tag (logic depth); next,
  +16.5 ps, an ``err_`` input to the update partition's pin, timed on the partition's view.
* Flat, +8.7 ps at the slow corner: the dispatcher's read pointer to the grant sequence (logic depth);
  hold +7.4 ps at the fast corner, an AXI4-Lite write address into a configuration register.
