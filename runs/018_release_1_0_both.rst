Release 1.0: both revisions with the release bars
=================================================

Record 017 signed off revision A from a clean clone of 5d70dbb, while revision B's run in the same clone
was still going. This record covers revision B's sign-off on that clone's build, the
release runs of all four configurations from clean clones of df61d0f and 1bafb6c, and the cause of the
cluster model's long clock tree path.

Revision B recorded
-------------------

``signoff run signoff/wleq_cluster-eco.toml --record`` ran alone on the clean clone of 5d70dbb, whose
build held both revisions' layouts and the partitions' sign-off runs for the levels check. It ended
after 71 minutes, most of it in the gate-level simulation (4,140 s)::

  PASS  frozen       6 of 6 items passed, 72 s
  PASS  lvs          7 of 7 items passed, 496 s
  PASS  bench        15 of 15 items passed, 2389 s
  PASS  coverage     3 of 3 items passed, 2661 s
  PASS  drc          3 of 3 items passed, 3049 s
  PASS  mutants      2 of 2 items passed, 3154 s
  PASS  gatesim      24 of 24 items passed, 4140 s
  PASS  power        3 of 3 items passed, 4173 s
  PASS  ir           2 of 2 items passed, 4227 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wleq_cluster-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its 17 figures were committed in ``runs/signoff.csv`` (df61d0f). The mutant survivors are the same seven
as revision A's, at the same places.

Release run
-----------

A first release run, ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` from a clean clone of
df61d0f beside the repository, passed the release bars on three configurations and failed revision B::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL wleq_cluster-eco (not signed off): 25 passed; failed: design, mutants, gatesim, power,
    ir, record; not applicable: antenna, rebuilt, faults

The record check now compared every figure with ``runs/signoff.csv`` and passed on the first three. The
cause of the failure was the new revision B run ``masked_block_start``, which read and forced the
dispatcher's signals from inside the bench::

  FAIL  design       13 of 14 items passed, 108 s
        fail bench/inside: 23 places where the bench reaches inside the design:
        build/wleq_cluster-eco/src/tb/wleq_cluster_tb.sv:4140 dut.u_dispatch, ...
  ERROR gatesim      0 of 2 items passed, 98 s
        error synth/build: the bench does not build: %Error: ...wleq_cluster_tb.sv:4140:32: Can't find
        definition of 'u_dispatch' in dotted scope/variable: 'dut.u_dispatch'

The run had been compiled for the RTL before it was committed, but not for a netlist, where the
dispatcher's hierarchy is gone. Power and IR drop failed on the same build, the mutant check too, and
the record check then missed the power figure. The force and the copies of the dispatcher's state moved
into a wrapper, ``eco/block_start_top.sv``, that is the top of ``make eco-bench-block-start`` only, so the
bench that sign-off compiles reads plain variables (1bafb6c). A lint of the bench with the same command
line as sign-off's gate-level build, on revision B's final netlist, failed on the old bench with the
message above and passed on the new one; the run itself still passes, and fails without the wrapper and
on RTL that ties the block start to pair 126.

The project's checks in the same make run passed on both revisions (``make checks``: flat setup +18.3 ps,
hold +8.7 ps, skew 37.1 ps; ``make checks-eco``: hold +7.8 ps), and ``make equiv-eco`` proved revision
B's final netlist equal to its patched RTL.

The second release run, the same command from a clean clone of 1bafb6c, gave::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults

Layout and views took 4 minutes, the partitions' runs 26 and the tops' runs 34 (revision A) and 95
minutes (revision B) side by side.
Revision B's top was the long pole: its bench, coverage, gate-level and mutant compiles of the whole
cluster took 40 to 55 minutes each, against about 20 for revision A's, with the two tops judged at once.
Every figure equalled the recorded one, so ``runs/signoff.csv`` did not change.

The project's checks and the ECO's proof then ran in the same make call and passed::

  make checks       PASS scan_chains_broken 0 of 22
                    PASS reset_unknown_outputs 0 of 15
                    PASS flat_timing: setup_wns_ps 18.3 hold_wns_ps 8.7 core_skew_ps 37.1 (skew limit 100)
                    PASS slvt_share_pct 10.7 of 116667 cells (limit 32)
                    PASS routed-floorplan
  make checks-eco   PASS scan_chains_broken 0 of 22
                    PASS reset_unknown_outputs 0 of 15
                    PASS flat_timing: setup_wns_ps 18.3 hold_wns_ps 7.8 core_skew_ps 37.1 (skew limit 100)
                    PASS slvt_share_pct 10.7 of 116658 cells (limit 32)
                    PASS routed-floorplan
  make equiv-eco    PASS: wleq_cluster netlist equals the RTL
  make signoff: every level of both revisions and every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - update
     - top, revision A
     - top, revision B
   * - setup slack, SS (ps)
     - +24.7
     - +28.0
     - +46.8
     - +46.7
   * - hold slack, FF (ps)
     - +6.1
     - +14.3
     - +6.1
     - +6.1
   * - die area (um2), goal
     - 7,314.7 (7,315)
     - 8,370.1 (8,371)
     - 55,528 (55,529)
     - 55,528 (55,529)
   * - power, TT workload (mW)
     - 43.1
     - 49.1
     - 246.7
     - 246.9
   * - static IR drop (%)
     - 1.34
     - 0.87
     - 1.19
     - 1.19
   * - lines, branches covered (%)
     - 100.0, 100.0
     - 100.0, 99.3
     - 99.8, 99.8
     - 99.8, 99.8
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - ECO: cells added, moved, removed; nets rerouted
     - not applicable
     - not applicable
     - not applicable
     - 12, 0, 21; 52

Cluster model's clock tree path
-------------------------------

The cluster's Liberty model at the slow corner gives max_clock_tree_path from ``clk`` as 482.73 ps
(rise) and 500.75 ps (fall) at its smallest input slew, against at most 297 ps at the top's registers in
sign-off's timing. A timing session on the top of the first release clone (df61d0f, the same layout) (``6_final.odb`` with its SPEF, the
slow corner's libraries and the partitions' slow views, and the functional SDC without
``set_driving_cell``, as the views are written) reported the clock latencies with
``report_clock_latency``. With the SDC's derates::

  Clock clk       latency  79.22 to 297.34  (rise)
  Clock axi_clk   source latency 364.38 to 416.64, latency 437.71 to 506.87  (rise)

and after ``unset_timing_derate``, as the model is written::

  arrival u_clocks.u_divider/CLK 260.88, u_clocks.u_axi_clk_buf/Y 396.80
  Clock clk       latency  83.39 to 283.19 (rise), 86.30 to 291.88 (fall)
  Clock axi_clk   latency 460.74 to 482.73 (rise), 474.90 to 500.75 (fall)

The model's figure is the latest AXI4-Lite register's clock arrival through the divider, the clock mux
and the divided clock's tree. The integration notes now say so and give the core clock's insertion delay
as the figure to balance to.

What was not run
----------------

DRC samples 118 of the top's 589 windows in every top run. The partitions' rtl check leaves about 700
multiplier compare points to random cycles. The cluster's Liberty models have no ``axi_clk_out`` arc and
no shift-mode model. ``masked_block_start`` shows a reordered block start on a masked lane only with
forced dispatcher state, and no capture can open on such a block. The bench's check that ``eq_`` fields
are 0 while ``eq_valid`` is low does not catch unknown values. The other items are listed at the end of
``doc/verification.rst``.
