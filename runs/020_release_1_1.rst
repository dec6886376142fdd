Release 1.1: both revisions with the release bars
=================================================

Release 1.1 is commit 94f8c3e, which holds the spare field, the monitor opening, the metal-only revision
B and the figures that record 019 renewed in ``runs/signoff.csv``. This record covers its release run
and CI.

Release run
-----------

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` ran on a clean clone of 94f8c3e beside the
locked limits, with ``build/`` empty. It built every level, revision B's change and the views of both
revisions, ran sign-off on the four configurations, then the project's checks, the ECO's equivalence
proof and the timing of both revisions' models. It took 44 minutes::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: setup_wns_ps 18.3 hold_wns_ps 11.1 core_skew_ps 40.7 (skew limit 100)
  PASS slvt_share_pct 10.5 of 117074 cells (limit 32)
  (equivalence of the ECO netlist with the patched RTL) PASS: wleq_cluster netlist equals the RTL (3 s)
  PASS model_timing: worst_slack_ps 54.7 largest_difference_ps 2.8 (tolerance 5)
  make signoff: every level of both revisions and every check passed

The record check passed in both tops (18 and 19 items), so every main figure lies within its tolerance
of ``runs/signoff.csv``, and the figures printed equal the recorded ones. ``make checks`` and ``make
checks-eco`` both passed, and the model timing gave the same figures for both revisions.

================================ ==================== ====================
Figure                           Revision A           Revision B
================================ ==================== ====================
setup slack, slow (ps)           +37.2                +37.2
hold slack, fast (ps)            +11.5                +11.5
cell area of the top (um2)       2,397.9              2,397.9
power at TT (mW)                 247.0                247.1
cells added or moved (goal 150)  not applicable       0
cells removed, resized (goal 0)  not applicable       0, 0
nets rerouted                    not applicable       48
================================ ==================== ====================

The partitions read +24.7 and +28.0 ps of setup and +6.1 and +14.3 ps of hold, as in release 1.0.
Revision B's sign-off ran its bench in 96 s, its gate simulation in 310 s and its whole run in 28
minutes, against 2,389 s, 4,140 s and 71 minutes in release 1.0. DRC (1,669 and 1,692 s) is now the
longest check of each top.

CI
--

``.ci/run`` on a clean clone of 94f8c3e with an empty environment (``env -i``, ``HOME`` empty) ended
with ``CI PASS`` after 10 minutes 33 seconds, while the release run shared the machine. On a clean clone
of 5416a06, whose changes after the release commit are in the documents only, it passed in 7 minutes
22 seconds alone.

What was not run
----------------

DRC samples 118 of the top's 589 windows. The final DEFs carry no routing blockages, so the keep-out
and the monitor opening are judged by the wires, vias and straps inside them. The other open items are
those of the verification notes.
