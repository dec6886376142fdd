Release 2.0: the 1.12 GHz grade with the release bars
======================================================

Release 2.0 is commit 42d157d. It closes the design of release 1.2 at a core period of 0.892 ns in both
revisions, with the same RTL, outline, pins and register files, and closes the findings of the release
1.2 review. Run record 025 gives the measurement at the new period. This record covers what changed after
it, the ``--record`` runs, the release run and CI. Every run used ``NUM_CORES=4``.

Pins
----

Record 025's layout put the pins where the pin placer chose inside each level's pin groups, and the placer
follows the netlist's wiring: against release 1.2 the top's ``clk`` and ``rst_n`` had moved 1.824 um east,
121 of the lane's pins 1.44 um south and 413 of the update partition's pins about 1 um along their edges.
The pins must stay where the chip and the top's wiring to the partitions expect them. ``flow/pin_plan.py``
wrote every level's signal pins from release 1.2's final DEF into ``flow/LEVEL/pins.txt``, and the pin hook
now places each pin there and fixes it (fa8dad8, c514c9e). A first try marked the pins as placed only,
and the global placement moved them back to the placer's places. The hook stops on a line it cannot read
(FLW-0907, seen on a line of five fields), on a planned pin that is no port (FLW-0908) and on a port with no
place (FLW-0909, seen with ``clk`` left out of the lane's plan). After the change every signal pin of the
three levels' final DEFs and of revision B's equals release 1.2's.

The new placements moved the slack. The top's hold before its routed ECO stage was +10.9 ps, so the load
pin buffer that record 025 added was not needed in this layout, and the stage repaired nothing.

============================= ================================ ================================
Stage report, ps              Record 025 (placer's pins)       Release 2.0 (release 1.2's pins)
============================= ================================ ================================
lane, final setup / hold      +22.3 / +8.8                     +9.9 / +6.2
update, final setup / hold    +23.1 / +11.4                    +17.3 / +10.8
top, final setup / hold       +55.2 / +13.1 (after the ECO)    +32.9 / +10.9
flat setup / hold             +22.4 / +10.6                    +9.9 / +10.8
revision B's changed          +48.3 / +57.9                    +62.5 / +55.1
registers (ECO's own timing)
============================= ================================ ================================

The worst path of each class in flat timing, setup at SS and hold at FF, in ps:

======================================== ====== ===== ==================================================
Class                                    Setup  Hold  Worst setup path
======================================== ====== ===== ==================================================
lane, tap sum                            +41.9  +11.5 ``gen_bank[1].u_bank.u_macro/rdata_out[32]`` to
                                                      ``u_tap_update.write_data[162]``
lane, filter products                    +9.9   +10.9 ``u_filter.gen_column[1].u_cmul.y_q[3][7]`` to
                                                      ``high_q[3][21]`` in ``u_lane3``
update, complex products                 +17.3  +10.8 ``u_gradient.gen_product[0].u_cmul.y_q[2][8]`` to
                                                      ``high_q[2][18]``
update, power                            +27.5  +11.6 ``u_power.pair_sum_3[3][6]`` to ``instant_4[24]``
update, error-bin inputs from the die    +39.9  +48.1 ``err_b_data[17]`` to ``u_update/err_b_data_q[17]``
dispatcher and grants                    +32.9  +10.9 ``u_dispatch.read_pointer_q[2][0]`` to
                                                      ``grant_address_b_q[6]``
revision B's changed registers           +77.0  +24.0 ``u_bin_input.in_block_q`` to
(revision B's top)                                    ``u_dispatch.pair_mask_q[1]``
top, other                               +101.0 +12.0
======================================== ====== ===== ==================================================

Every class is limited by its logic depth and placement, as at 0.943 ns. The multiplier stages bind, at
+9.9 ps in a lane copy in flat timing and +14.3 ps in the lane's own sign-off. None of the levers planned
before record 025 was needed, so none was taken, and the RTL is unchanged.

Revision B
----------

The ECO on the new revision A took the same spare cells and routed its 48 nets on M1 to M3, with 0 cells
added, moved, removed or resized, and its changed registers read +62.5 ps of setup in the ECO's timing
and +77.0 ps in flat timing. The spare field kept release 1.2's count, groups, cells and drive, with
places that follow the new placement, since that margin needs no stronger cells. With M2 as its top
layer the ECO left routing faults in release 1.2's trial, which was not repeated here, so M3 stays the
fewest layers tried. The masks count rose from 10 to 12::

  eco_wires: DEF layers with new shapes: M1 V1 M2 V2 M3
  eco_wires: DEF layers with shapes taken away only: V3 M4 V4 M5 V5 M6 V6 M7
  eco_wires: masks changed 12 (metal 6, via 6): V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

New shapes stay on M1 to M3. V6 and M7 change because the new revision A routes the update grant's net
(``_07653_``, the D input of ``u_dispatch.upd_grant_q``), which the ECO taps, up to M7, and the ECO
takes its old wire away. Holding that wire and routing only the new branch is not something the router
does. Constraining revision A's routing of the tapped nets would cost a new layout and sign-off, and was
not tried.

Record and release runs
-----------------------

``signoff run --record`` on the four configurations gave SIGNOFF PASS on each and renewed
``runs/signoff.csv`` (42d157d). ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` then ran on a
clean clone of 42d157d beside the locked limits, with ``build/`` empty:

.. code-block:: text

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: setup_wns_ps 9.9 hold_wns_ps 10.8 core_skew_ps 39.3 (skew limit 100)
  PASS slvt_share_pct 10.0 of 118818 cells (limit 32)
  (equivalence of the ECO netlist with the patched RTL) PASS: wleq_cluster netlist equals the RTL (3 s)
  PASS model_timing: worst_slack_ps 0.5 checks 10080 ports 843 largest_optimism_ps -0.22 largest_pessimism_ps +9.60 (rounding 0.01, pessimism bound 4.0, bin in 6.0, scan out 5.5, shift AW in 11.0, shift W in 11.0, shift AR in 11.0; 30 s)
  PASS model-stops: FLW-0974, FLW-0980, FLW-0982 and FLW-0985 each stopped the model step on its own bad input
  power_match: PASS, revision A 159.73 mW, revision B 159.86 mW, difference +0.14 mW (within 0.5)
  make signoff: every level of both revisions and every check passed

It took 50 minutes. The record check passed in every configuration, the figures printed equal the
recorded ones, ``make checks`` and ``make checks-eco`` both passed, both revisions' models gave the same
figures, and the final DEFs of all levels and of revision B are byte-identical to those of the runs above.
The goals of a core period of at most 0.892 ns and of at most 222.3 mW held in all configurations that
carry them.

Power at 1.12 GHz
-----------------

Sign-off's power at TT on the sustained workload, release 1.2 at 0.943 ns (record 024) against this
run. ``make power-flavors`` with ``POWER_FLAVORS_BEFORE`` set to release 1.2's sign-off folders split
the cluster's figure by threshold flavor:

========================= ========== ========== =========
Part of the cluster       1.2        2.0        change
========================= ========== ========== =========
RVT cells                 28.18 mW   28.53 mW   +0.36 mW
LVT cells                 17.56 mW   20.75 mW   +3.19 mW
SLVT cells                5.17 mW    5.32 mW    +0.15 mW
register files, pins      41.92 mW   44.12 mW   +2.19 mW
register files, fixed     61.00 mW   61.00 mW   0
cluster, revision A       153.83 mW  159.73 mW  +5.89 mW
cluster, revision B       153.97 mW  159.86 mW  +5.89 mW
========================= ========== ========== =========

The clock rate alone raises the dynamic power of the same activity by 5.7%, about 5.1 mW of the
89.7 mW that is not the fixed figure or leakage. The remaining 0.8 mW comes with the new netlists and
their threshold mix: 3,137 more LVT cells (28,577) and 435 fewer SLVT cells (11,902). Leakage at TT is
0.14 mW in the logic in both releases. Both tops meet their goal of at most 222.3 mW, and revision B
draws 0.14 mW more than revision A.

Before and after
----------------

=================================== ======================== ========================
Figure                              Release 1.2, 0.943 ns    Release 2.0, 0.892 ns
=================================== ======================== ========================
setup slack, lane / update / top    +24.4 / +23.2 / +56.5 ps +14.3 / +21.4 / +34.8 ps
hold slack, lane / update / top     +9.0 / +10.6 / +10.9 ps  +9.8 / +10.2 / +10.9 ps
flat timing setup / hold            +17.7 / +10.3 ps         +9.9 / +10.8 ps
flat core skew                      40.9 ps                  39.3 ps
synthesized cells                   86,045                   86,614
placed cells                        117,791                  118,818
cell area, lane / update / top      2,912 / 2,963 / 2,430    2,940 / 2,964 / 2,414 um2
SLVT share                          10.5%                    10.0%
static IR drop, lane / update / top 0.64 / 0.71 / 1.27%      0.65 / 0.75 / 1.23%
power, cluster                      153.8 mW                 159.7 mW
revision B: masks changed           10 (V1 to M6)            12 (V1 to M7)
models against flat timing          functional AXI4-Lite     every port, both modes,
                                    ports only               three corners
=================================== ======================== ========================

CI
--

CI passed with an empty environment on a clean clone of 42d157d in 9 minutes 47 seconds, beside the
release run. It now also runs ``make bench-gates`` and ``bench-gates-faults``.
