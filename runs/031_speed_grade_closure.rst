Closure at 0.769 ns
===================

Run record 030 left two partition sign-off misses at 0.769 ns and none in flat timing: the update
partition's error-bin hold (-15.1 ps, 101 endpoints) and the lane's tap-update clock-gate enables from
``lane_id`` (+0.4 ps in sign-off, -2.2 ps in the flow). This record follows the closure runs in order. Every
run used ``NUM_CORES=4`` and ``ECO_REPORT=1``; figures are the flow's own timing (setup at SS, hold at FF,
both corners for the worst) unless the line says sign-off or flat timing.

Stage inputs
------------

Before the first closure run, each stage's inputs became derived (``flow/stage_inputs.py``): the stage's
command names its scripts, the flow's steps that it runs name the hook variables that they source, the
level's configuration resolves those to the project's hooks, and every file that a script sources or names
is added, file by file. ``flow/run_stage.sh`` hashes them and writes the list beside the stamp. The cluster
model stage's list holds ``flow/cluster_views.tcl``, ``flow/clock_drive.tcl``, ``flow/forwarded_clock.tcl``,
``flow/model_margins.tcl``, ``flow/shift_checks.tcl``, the top's configuration, the constraints, the period
file and the constraints' helper. On the release layout's build, ``make build/views/stamps/revision_a/model_slow``
gave (every stage before it kept)::

  Stage model_slow: running            after a comment was added to flow/clock_drive.tcl
  Stage model_slow: running            after the comment was taken out again
  Stage model_slow: inputs unchanged, kept

A scratch checkout, with the stage runner alone and the model stage's script arguments, gave the same.

The change took ``VIEW_CORNERS`` out of the Makefile with the hand lists it replaced. The partitions' views
stage then looped over no corner and wrote no Liberty, and since only the inputs were hashed, not the
command, nothing flagged it: closure runs 1 to 3 built the top on the measurement's partition views. The
views manifest caught it (``stray lib/wleq_lane_fast.lib``, ...). The corners are back, and the runner now
hashes each stage's command with its inputs; every stage ran again in closure run 4.

Closure runs
------------

========================= ============================================ =======================================
Run                       Change                                       Result
========================= ============================================ =======================================
1                         update ``err_`` budget from record 030's     update: setup +1.2, hold -8.4 ps (454
                          arrival frame with a 5 ps margin: 612 ps     hold buffers, "unable to repair all
                          and 8 ps; the lane's routed repair gives a   hold checks"). Lane: the swap stopped
                          late clock-gate enable its SLVT gate         on the gate's don't-touch (ODB-0368)
2                         budget from the own-versus-flat comparison   update: setup +1.3, hold -0.3 ps (SS,
                          of every error-bin register, 5 ps margin:    ``err_b_valid``). Lane: four row gates
                          612 ps and 16 ps; the swap lifts the gate's  to SLVT (slacks -2.2 to +2.9 ps), setup
                          don't-touch for the swap, and takes every    +8.8 ps, hold +9.5 ps. Stopped before
                          gate within the 5 ps setup margin            the top's detailed route
3                         3 ps margin: 610 ps and 18 ps (derived       update: setup +0.1, hold +2.0 ps (465
                          609.3 and 18.3 ps)                           hold buffers in the routed repair). The
                                                                       top read stale partition views (above)
4                         view corners restored, commands hashed;      top: setup +10.6, hold +6.7 ps;
                          every stage again                            revision B's changed registers -23.0 ps
5                         the dispatcher's spare group SLVT (revision  top: setup +3.6, hold +8.9 ps;
                          A's base); the update partition's shift      revision B's changed registers +76.0
                          mode keeps 18 ps on ``err_``                 ps, 48 nets on M2 and M3, 4 masks
========================= ============================================ =======================================

Revision B in each run: runs 1 and 2 did not reach it (the lane's repair stopped in run 1, and run 2 was
stopped before the top's detailed route); run 3 read +2.1 ps on its changed registers with four masks, on
the stale partition views; run 4 -23.0 ps and run 5 +76.0 ps, each with four masks (V1, M2, V2, M3) and
48 nets rewired. After each flavor step, hold was timed at FF in both modes by the next sign-off: the lane
read +9.2 ps and revision B's top +8.6 ps, and neither step added hold buffers (the lane's routed repair
inserted none; the top's spares are idle).

Update partition, error bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival frame of record 030 (606.7 ps and 13.4 ps after the partition's mean clock arrival) gave 612 ps
and 8 ps. The partition could not close with them: its error-bin registers sit on ungated leaves behind a
long clock wire, which scales less from FF to SS than the gated branches that set the mean, so the window
between the two budgets was about 4 ps of setup once the hold delay was paid at RVT buffer steps of about
10 ps at FF and 24 ps at SS.

The frame also misstates what the partition's own timing sees: its launch counts from a reference register
at the late derate (at SS) or early (at FF), and it shares no clock path with the top's launch register,
while flat timing takes the common clock path's pessimism back. Run 2 therefore compared the two timings
directly at every error-bin register (``scripts/err_own.tcl`` in ``make flat-timing``): on run 1's update
and the measurement's top, the partition's own setup read at least 5.8 ps and its own hold at least 13.3 ps
below flat timing's, so a budget of 611.2 ps and 16.3 ps (5 ps margin) kept the own timing no better than
flat timing. Run 3 took a 3 ps margin (the die pins' arrival had moved 2.6 ps between the two top layouts):
610 ps and 18 ps.

On run 4's and run 5's tops the register-by-register difference moved: from -13.3 to +5.5 ps for the hold
of the register that bounds it, and the differences spread over about 20 ps across the 103 registers, since
flat timing reaches each register through the top's tree and the own timing from an ideal pin. A budget
that no register's own timing may better is not stable from one top to the next. Flat timing now compares
the class's worst own slack with its worst flat slack. On run 4's layout the 610 ps and 18 ps budget
left 25.2 ps (setup) and 4.8 ps (hold) to spare; the release layout's figures are in run record 032.
In the shift mode the partition's constraints had kept a 0 ps least delay on ``err_``, which the
functional buffers no longer covered (three to 103 endpoints missed hold by up to 16 ps in run 4's
sign-off); the error bins come through the same top buffers, wire and tree in both modes, so the shift mode
takes the functional 18 ps, and flat timing checks that the two files agree.

Hold buffers on the error-bin paths, counted in the final netlists from each ``err_`` pin to its register
(cells named by the hold repair): release 3.0's layout (615 ps and 0 ps, rebuilt from its commit for record
030) has 306 of them among 411 cells in front of the 103 registers; the release layout (610 ps and 18 ps) has
98 among 204. The measurement's layout was not kept. In run 3 the routed repair still found 57 endpoints
below the partition's 12 ps hold margin and inserted 465 buffers over the whole partition, and the error-bin
paths ended at +0.1 ps setup and +2.0 ps hold in the flow.

Lane, clock-gate enables
~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair's new step swapped the four tap-update row gates (``u_tap_update.gen_row[0..3]``) from
``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_SL``, whose enable slacks were -2.2, +0.2, +2.5 and +2.9 ps. The
lane's setup went from -2.2 to +8.8 ps and its hold from +11.5 to +9.5 ps, with 11 nets rerouted and no cell
moved. The SLVT gates' leakage is part of the lane's power in record 032.

Top and revision B
~~~~~~~~~~~~~~~~~~

With the partitions' 0.769 ns views (run 4) the top re-placed, and revision B's path from
``u_bin_input.in_block_q`` through the dispatcher's mask logic and three RVT spares (NOR2x1 63.7 ps, INVx1
99.3 ps, NOR3x1 63.0 ps) to ``pair_mask_q[3]`` missed by 23.0 ps. The spare kinds are functions and drives
and their flavor is revision A's, so the dispatcher's group, the one that revision B draws on, became SLVT
(86 cells; the other three groups stay RVT). Run 5: the changed registers read +76.0 ps setup and +63.9 ps
hold, with 0 cells added, removed, moved or resized, 48 nets rewired and the same four masks (V1, M2, V2,
M3); no held net had to leave M2 and M3. The 150-cell fallback was not needed.

No useful skew was used. The trees stayed inside the flow's stops (35 ps spread in the partitions, 30 ps at
the top); the spreads of the release layout are in record 032.

Stage reports
-------------

Run 5, the release layout (setup / hold in ps):

========== ===================== ===================== ===================== =====================
Level      placed                tree                  global route          final
========== ===================== ===================== ===================== =====================
lane       -1.8 / -9.5           -13.7 / +5.4          -8.6 / +12.1          +8.8 / +9.5
update     +6.8 / -5.6           +5.0 / +0.0           +3.7 / +0.9           +0.1 / +2.0
top        -4.8 / -1.3           -55.2 / +8.7          -3.1 / +8.3           +3.6 / +8.9
========== ===================== ===================== ===================== =====================

Synthesized cells: lane 16,203, update 16,592 (16,485 with release 3.0's error-bin budget), top 8,984
(revision B 9,010). The lane starts at 53.2% and the update partition at 53.0% of their fixed cores. Cell
area, from the same reports: lane 3,048.6 um2 (3,048.6 in record 030), update 3,078.1 (3,082.5), top
2,510.3 (2,479.1). The closure swapped flavors (four clock gates, the dispatcher's 86 spares) and sized
nothing up; no area budget was set before it, since it added none beyond the update partition's hold
buffers, which it reduced.

Checks of the new checks
------------------------

* Flat timing failed, as it should, on constraints that set no ``err_input_max`` and ``err_input_min``
  (record 030), and on run 4's layout when the register-by-register comparison found an own hold better
  than flat timing's.
* Flat timing failed with its catch-all register class taken out of a scratch copy of its script::

    unclassified endpoints 7569, first g_grad[0].beat_data_q[0]$_DFF_P_/D
    unclassified hold 21.7 (worst of the classes 25.2)
    cannot run: a worst path at the slow corner falls in no class
    FAIL flat_timing: cannot run

* The feed-points check failed on a copy of the lane's configuration with one feed point moved by 1 nm::

    feed_points: /tmp/lane_badfeed.toml VDD: 248 points listed, 248 where the top's M7 straps cross u_lane0; not listed [('M6', 1.56, 1.977)], not fed [('M6', 1.56, 1.978)]
    FAIL feed_points: /tmp/lane_badfeed.toml differs from the top's grid; write its [power] sources again with this script
