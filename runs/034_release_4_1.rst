Release 4.1
===========

Release 4.1 is commit 8579fe3. Its design, flow and constraints are those of run record 033; the commit
copies the locked cluster testbench as it now stands, empties ``signoff/pending`` and drops the
event-driven run that stood in for sign-off's bench run. No RTL, constraint or flow file changed, so the
layout is run record 033's. All runs used ``NUM_CORES=4``.

The testbench's race
--------------------

In four places the cluster testbench dropped a VALID with a nonblocking assignment at ``@(posedge
axi_clk_out)``, on the handshake edge itself: ARVALID in the AXI release run's read and twice in
``core_reset_read``, and AWVALID and WVALID of the write in the first AXI cycle after the release in
``axi_reset_in_flight``. The standard's scheduling gives the design the old value on that edge, and
sign-off's simulator (Verilator 5.046 with ``--timing``) gave it the new one. The race stayed hidden as
long as the slave ignored the VALIDs in its write-accept state; with the write gated by them (run record
033), ``axi_reset_in_flight`` failed in sign-off's bench and coverage checks of both tops, and the four
rows of ``signoff/pending`` put the failure down to the simulator. The cause was the testbench. The
locked testbench now drops those VALIDs 5 ps after the handshake edge (``#0.005``, as its ``near_edge``
already did), with nothing else changed, and ``tb/`` holds that copy.

Function runs
-------------

On 8579fe3, before the release run::

  signoff run signoff/wleq_cluster.toml --only lock,design,bench,coverage,mutants
  PASS  bench        15 of 15 items passed, 29 s
  PASS  coverage     3 of 3 items passed, 33 s
  PASS  mutants      2 of 2 items passed, 234 s

  signoff run signoff/wleq_cluster-eco.toml --only lock,design,bench,coverage
  PASS  bench        15 of 15 items passed, 31 s
  PASS  coverage     3 of 3 items passed, 36 s

Coverage reached 99.6% of lines (1,123 of 1,127) and 99.5% of branches (425 of 427) on revision A, and
1,130 of 1,134 and 428 of 430 on revision B. Against release 4.0 (1,122 of 1,124 and 424 of 425) the
new lines are the write-accept state's, and the two new points not reached are its return to idle with a
VALID low (``wleq_axi_regs.sv`` lines 116 to 120), which the testbench no longer takes now that it keeps
every VALID up to its handshake. ``make axi-regs-handshake`` takes that branch. The mutants' survivors are
release 4.0's.

Release run
-----------

On a clean clone of 8579fe3 beside the lock, with ``build/`` empty, ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--release`` ran for 38 minutes (CI shared the machine for its first 15)::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: setup_wns_ps 8.8 hold_wns_ps 5.7 core_skew_ps 46.5 (skew limit 100)
  PASS slvt_share_pct 11.3 of 122483 cells (limit 32)
  PASS model_timing: worst_slack_ps 7.8 checks 10080 ports 843 largest_optimism_ps -0.02 largest_pessimism_ps +3.38 (rounding 0.01, pessimism bound 4.0; 18 s)
  PASS model_timing: worst_slack_ps 7.9 checks 10080 ports 843 largest_optimism_ps -0.03 largest_pessimism_ps +3.38 (rounding 0.01, pessimism bound 4.0; 19 s)
  pin-plans-fault: PASS, the check failed on the moved clk and on nothing else
  power_match: PASS, revision A 174.31 mW, revision B 174.47 mW, difference +0.17 mW (within 0.5)
  make signoff: every level of both revisions and every check passed

The bench, coverage, mutant and gate-level checks of both tops are among the passed checks. The record
check compared every figure with ``runs/signoff.csv`` (as renewed in run record 033) and passed on all
four configurations. Checks, checks-eco (flat +8.8 / +6.2 ps on revision B's top), equiv-eco
(equivalent), model-stops, the scan and reset checks, feed points and pin plans passed too. The error-bin
budget's spare against flat timing is +22.6 ps in setup and +3.1 ps in hold. CI (``.ci/run`` with an empty
``HOME``) on a clean clone of 8579fe3 passed (``CI PASS``). In that CI run the event-driven simulator ran the
new testbench too: all twelve runs passed on revision A (``make bench-gates``, with its checks bound into
the design) and on revision B (``make eco-bench``).

Every figure equals run record 033's. That record's build is gone with its machine, so its final DEFs were
not compared byte by byte. The release run's final DEFs have these MD5 sums, for a later rebuild to
compare with:

============================================ ================================
final DEF                                    MD5
============================================ ================================
``wleq_lane/final/wleq_lane.def``            f1e4bb370a7f8cfaa167d96de323439e
``wleq_update/final/wleq_update.def``        4038ab62a5eb655ac37c31a81edb44f3
top, revision A (``6_final.def``)            117862592580dcec387f113b0b8e79f2
top, revision B (``6_final.def``)            a3a090a1f53e60c27ea55d78abb28586
============================================ ================================

Figures
-------

From the release run (setup at SS, hold at FF, both modes; ps unless given):

==================================== ========================= =========================================
Figure                               Release 4.1               Limit or goal
==================================== ========================= =========================================
setup slack, lane / update / top     +14.6 / +0.2 / +14.4      at least 0 (revision B's top +14.4)
hold slack, lane / update / top      +9.2 / +2.0 / +7.9        at least 0 (revision B's top +7.9)
flat setup / hold / core skew        +8.8 / +5.7 / 46.5        at least 0 / at least 0 / at most 100
                                     (revision B +8.8 / +6.2)
error-bin budget against flat        +22.6 setup, +3.1 hold    at least 0 (``make flat-timing``)
synthesized cells, lane / update /   16,199 / 16,587 / 9,060   about 111,000
top (die)                            (90,443)
placed cells (die)                   122,483
SLVT share                           11.3%                     at most 32%
static IR drop, lane / update / top  0.69 / 0.47 / 1.36%       at most 1.5% each
power at TT, cluster                 174.31 mW (revision B     222.3 mW
                                     174.47 mW)
revision B                           0 cells added, removed,   150 cells added or moved
                                     moved or resized; 50
                                     nets; 4 masks (V1, M2,
                                     V2, M3)
coverage, lines / branches           99.6% / 99.5%             at least 90%
mutants, all / control               27 of 30 / 16 of 20       26 of 30 / 14 of 20
cluster models against flat          -0.02 / +3.38             at most 0.01 better, 4 worse
==================================== ========================= =========================================

Not checked
-----------

The ``#0.005`` waits were read and run in both simulators as above; no other scheduling order was tried.
