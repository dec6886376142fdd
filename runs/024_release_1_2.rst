Release 1.2: the power reduction with the release bars
======================================================

Release 1.2 is commit 6859bbb. It holds the register files' clock gates (run record 023), revision B on
M1 to M3 (run record 022), the model findings of the release 1.1 review and the figures that the
``--record`` runs of records 022 and 023 renewed in ``runs/signoff.csv``. This record covers its
release run and CI.

Release run
-----------

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` ran on a clean clone of 6859bbb beside the
locked limits, with ``build/`` empty. It built every level, revision B's change and the views of both
revisions, ran sign-off on the four configurations, then the project's checks on both revisions, the
ECO's equivalence proof, the timing of both revisions' models, the model step's stops and the
revisions' power check. It took 47 minutes::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: setup_wns_ps 17.7 hold_wns_ps 10.3 core_skew_ps 40.9 (skew limit 100)
  PASS slvt_share_pct 10.5 of 117791 cells (limit 32)
  (equivalence of the ECO netlist with the patched RTL) PASS: wleq_cluster netlist equals the RTL (3 s)
  PASS model_timing: worst_slack_ps 53.5 ports 336 largest_optimism_ps -0.06 largest_pessimism_ps +1.19 (rounding 0.01, pessimism bound 2.0)
  PASS model-stops: FLW-0974, FLW-0980, FLW-0982 and FLW-0985 each stopped the model step on its own bad input
  power_match: PASS, revision A 153.83 mW, revision B 153.97 mW, difference +0.13 mW (within 0.5)
  make signoff: every level of both revisions and every check passed

The record check passed in every configuration, so every main figure lies within its tolerance of
``runs/signoff.csv``, and the figures printed equal the recorded ones. ``make checks`` and ``make
checks-eco`` both passed, and the model timing gave the same figures for both revisions. Both tops met their goal of
at most 222.3 mW.

Power before and after
----------------------

Sign-off's power at TT on the sustained workload, release 1.1 (run record 020) against this run.
Logic is all but the register files, whose power is the kit view's pin energies plus the fixed
per-macro figure.

===================== ========== ========== ========== =================== ==============
Level                 1.1, total 1.2, total 1.2, logic 1.2, register files 1.2, share
===================== ========== ========== ========== =================== ==============
lane partition (each) 43.06 mW   25.55 mW   9.52 mW    16.03 mW            66.4% for four
update partition      49.13 mW   26.12 mW   5.01 mW    21.11 mW            17.0%
top, revision A       25.61 mW   25.51 mW   7.81 mW    17.70 mW            16.6%
top, revision B       25.75 mW   25.64 mW   7.94 mW    17.70 mW            16.7%
cluster, revision A   246.99 mW  153.83 mW  50.91 mW   102.92 mW
cluster, revision B   247.13 mW  153.97 mW  51.04 mW   102.92 mW
===================== ========== ========== ========== =================== ==============

``make power-tables`` on this run's sign-off folders split the cluster's figure as run record 021 did
for release 1.1. The register files' clock pins fell from 131.2 to 38.4 mW, and the fixed figure
(61.0 mW) stayed. The clock tree's buffers fell from 9.07 to 8.32 mW, since the register files' leaf
buffers are gone, and the clock gates rose from 0.14 to 0.32 mW. The flops' clock pins (13.6 mW), the
hold buffers (1.0 mW) and the repair buffers (6.0 mW) are as before.

Slack and cells
---------------

=================================== ======================== ========================
Figure                              Release 1.1              Release 1.2
=================================== ======================== ========================
setup slack, lane / update / top    +24.7 / +28.0 / +37.2 ps +24.4 / +23.2 / +56.5 ps
hold slack, lane / update / top     +6.1 / +14.3 / +11.5 ps  +9.0 / +10.6 / +10.9 ps
flat timing setup / hold            +18.3 / +11.1 ps         +17.7 / +10.3 ps
flat core skew                      40.7 ps                  40.9 ps
synthesized cells (planned 111,000) 85,777                   86,045
placed cells                        117,074                  117,791
SLVT share                          10.5%                    10.5%
static IR drop, lane / update / top 1.34 / 0.87 / 1.19%      0.64 / 0.71 / 1.27%
revision B: masks changed           12 (V1 to M7)            10 (V1 to M6)
=================================== ======================== ========================

CI
--

CI passed with an empty environment on a clean clone of 6859bbb in 9 minutes 34 seconds, beside the release run.

What was not run
----------------

DRC sampled 118 of the top's 589 windows, as in every release. The shift-mode models were compared with
flat timing once, on release 1.1's layout, and by no target. The saving rests on the kit view of the
register files, which charges a disabled clock edge as much as an access.
