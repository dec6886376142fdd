Release 1.0: outline goals, routed checks and revision B
=========================================================

The specification's limits now hold the outline of RTL freeze as a goal on ``die_area_um2`` at every
level: at most 55,529 um2 for the top, 7,315 for the lane and 8,371 for the update partition. This
record covers the runs that signed off both revisions against them.

Runs in the working build
-------------------------

Revision A's layout was rebuilt from an empty build folder at ``NUM_CORES=4``, with the thread count now
in the hashes of the threaded stages, and came out the same as in record 016: every figure of the three
configurations equalled the recorded one, so ``runs/signoff.csv`` did not change. Revision B was built
as an ECO on the routed top. The four configurations then ran with ``--record`` side by side (the
partitions with an ``--out`` of their own, so that the tops' levels check kept reading the partitions'
earlier runs of the same layouts). Revision A passed at every level::

  SIGNOFF PASS wleq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision B's run passed every check up to then, frozen among them, but its coverage compile did not end
within the time-out under a load average near 40::

  ERROR coverage     1 of 2 items passed, 4016 s
        error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

The same compile took 26 minutes in the top's first run of the day, with less beside it. Both tops'
configurations now set ``patience = 3``, since ``make signoff`` judges the two tops side by side. A first
attempt at ``make signoff SIGNOFF_ARGS="--release --record"`` stopped at once: the command writes the
record only in a run of its own, and a release compares against it, so revision B's first figures
cannot come from a release run.

Run from a clean clone
----------------------

Commit 5d70dbb was cloned into an empty folder beside the repository, so that the lock check compared
the limits with the specification's copy, and ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` ran
there. Synthesis, both revisions' layouts and the views took 5 minutes and gave the same layouts as the
working build. The partitions' runs and then the two tops' runs ended::

  SIGNOFF PASS wleq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision B's run had passed these checks when this record was written, 77 minutes after it started::

  PASS  frozen       6 of 6 items passed, 101 s
  PASS  equiv, rtl, crossings, structure, placement, grid, macros, routing, lvs
  PASS  slack, corners, clocks, constrained, exceptions, sdc, electrical, parasitics
  PASS  coverage     3 of 3 items passed, 3228 s
  PASS  bench        15 of 15 items passed, 3229 s
  PASS  drc          3 of 3 items passed, 3980 s
  PASS  mutants      2 of 2 items passed, 4066 s

Its gate-level simulation was still compiling the top's netlists, and power, IR drop, levels, goals and
record had not run, so revision B is not signed off by this run and its figures are not in
``runs/signoff.csv``. The goal on cells added plus moved is computed from the frozen check's figures,
which passed.

The project's checks and the ECO's equivalence proof ran in the same clone, started by hand while
revision B's sign-off was still running, because the ``make signoff`` run would have reached them only
after the session's time. They read the same final netlists and DEFs::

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
     - 246.9 (earlier run)
   * - static IR drop (%)
     - 1.34
     - 0.87
     - 1.19
     - 1.19 (earlier run)
   * - lines, branches covered (%)
     - 100.0, 100.0
     - 100.0, 99.3
     - 99.8, 99.8
     - passed (figures not written)
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 16 of 20
     - passed, 7 survivors

The die-area goals pass with the outline unchanged: 55,528 um2 (300.672 x 184.68 um), 7,314.7 um2 and
8,370.1 um2. No layout change was needed.

Routed floorplan check
----------------------

``make checks`` now runs ``scripts/check_floorplan.tcl`` on every level's final DEF as a fifth check. In
the first run it read every signal wire, via and patch, and every supply shape, and found none on M1 to
M5 or V1 to V5 inside the keep-out and none above a level's top layer::

  routed-floorplan: wleq_lane passed 13 checks
  routed-floorplan: wleq_update passed 12 checks
  check_floorplan: SKIP keepout.routing: no routing blockages in the final DEF, wires counted below
  routed-floorplan: wleq_cluster passed 32 checks
  PASS routed-floorplan

The final DEF keeps the keep-out's placement blockage but not the M1 to M5 routing blockages that the
database holds, so the blockage item is skipped there and the wires themselves are counted. On a copy
of the top's final DEF with one M2 segment added to a signal net inside the keep-out, the check
failed::

  check_floorplan: FAIL keepout.signal: 1 signal wires and vias on M1-M5 or V1-V5 inside _00001_
  FAIL routed-floorplan: wleq_cluster

The same check on revision B's top (``make checks-eco``) passed. A few signal nets carry no wire (17 in
the lane, 107 in the update partition, 53 at the top); the check does not look for opens, which LVS
covers.

Pictures
--------

``make images`` now draws each level from its final DEF with cells and signal wires visible and the
supply dimmed (``doc/images``), and the top's global-route congestion from its ``5_1_grt`` database
(``runs/images/wleq_cluster_congestion.png``). The congestion picture covers the partitions, the
register files and the keep-out with solid boxes, because the global router counts blockages as usage
and they read 100% there. In the channels no global-route cell is over 100%. The densest edges are the
two vertical channels beside the update partition and the horizontal channel under it, where the
gradient bus and the pair data meet, at 80 to 100%.

.. image:: images/wleq_cluster_congestion.png
   :width: 600

Worst paths
-----------

The three worst setup paths at the slow corner and the three worst hold paths at the fast corner of
each level and mode, from this run's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Revision B's top has the same worst paths as revision A's within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 7 8 36 39

   * - Level, mode
     - Check
     - Slack (ps)
     - Path
     - What limits it, and what to try next
   * - lane, func
     - setup
     - 24.7, 26.5, 27.4
     - ``gen_bank[2].u_bank.u_macro`` read data to ``u_tap_update.write_data[93]``, ``[89]``, ``[83]``
     - The register file's clock-to-output (240 ps, typical view derated 10%) and a 14-stage full-adder
       carry chain of the tap sum. Next: place ``u_tap_update``'s adder next to bank 2, or swap the
       chain's FA cells to SLVT by ECO (the SLVT share is 10.7% of 32%).
   * - lane, func
     - hold
     - 6.1, 8.9, 9.5
     - inputs ``grad_data[106]``, ``[105]``, ``[80]`` to their input registers
     - A minimum input delay of 0 against the partition's own clock insertion. Next: a larger hold
       margin on input ports only, which keeps the inner paths as they are.
   * - lane, shift
     - setup
     - 3,662, 3,664, 3,669
     - ``lane_id[0]`` to the row clock gates of ``u_tap_update``
     - Not near its limit at 10 ns.
   * - lane, shift
     - hold
     - 6.1, 8.9, 9.5
     - the same input paths as in func
     - As in func.
   * - update, func
     - setup
     - 28.0, 28.3, 28.7
     - ``u_gradient.gen_product[3].u_cmul``: ``low_q`` to ``p_re[25]``, ``y_q`` to ``high_q[18]`` and
       ``[19]``
     - The partial products and their carry-save sum in one cycle of the three-multiplier complex
       product. Next: cluster ``gen_product[3]`` more tightly in placement, then upsize its last adder
       stage.
   * - update, func
     - hold
     - 14.3, 14.3, 14.6
     - register to register inside ``u_gradient.gen_product[0..2].u_cmul``
     - Adjacent flops with one gate between them. Not near its limit.
   * - update, shift
     - setup
     - 3,716, 3,722, 3,723
     - ``err_b_data[37]``, ``err_a_data[37]``, ``err_block_start`` to their input registers
     - Not near its limit.
   * - update, shift
     - hold
     - 14.3, 14.3, 14.6
     - the same paths as in func
     - As in func.
   * - top, func
     - setup
     - 46.8, 50.8, 53.8
     - ``err_b_data[37]``, ``err_block_start``, ``err_b_data[6]`` to the update partition's pins
     - The specification's 520 ps input delay on the error bins, an input buffer and the partition's own
       setup time of 88 ps from its view. Next: nothing at the top; the margin lies in the partition's
       input registers.
   * - top, func
     - hold
     - 10.8, 11.2, 11.2
     - ``u_axi_regs.read_address_q[9]`` to ``rdata_q[16]``; ``u_pair_bus.lane_pair_valid[0]`` to
       ``upper_q[40]``; ``u_merge.merge_fields_q[74]`` to ``g_grad[1].beat_slot_q[3]``
     - Short register-to-register paths, held at the flow's 8 ps margin. Not near their limit.
   * - top, shift
     - setup
     - 872, 872, 908
     - ``axi_rst_n`` to the reset synchronizers' set-at-once flops (maximum delay of one core period)
     - Not near its limit; the scan clock's own worst path is ``scan_in[0]`` to ``u_axi_regs.state_q[2]``
       at 5,470 ps.
   * - top, shift
     - hold
     - 6.1, 6.2, 6.2
     - ``s_axi_wdata[15]``, ``[0]``, ``[3]`` to the AXI configuration registers
     - A minimum input delay of 0 in the shift mode, with the AXI registers on a later clock branch than
       the port's reference. Next: hold margin on the AXI input ports in the shift mode.

Revision B
----------

``flow/eco_revb.tcl`` runs on a copy of revision A's routed top. It turns the four spare scan flops,
which sit beside the dispatcher on a clock leaf and a scan chain, into ``update_wait_q[3:0]``, renames
them and the ``pair_mask_q`` flops to the names that synthesis gives the patched RTL, builds the
counter and mask logic from 24 spare gates (NOR2 x7, NAND2 x7, INV x6, XOR2 x4) and four new NOR3x1
cells, removes the tie cells and tie buffers that the used inputs no longer need, and routes the
touched nets incrementally. The clock, scan enable, scan input and output nets of all 2,927 flops are
the same as in revision A. No repair was needed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - Value
   * - cells added
     - 12 (4 NOR3x1 and the 8 renamed registers, which count as added under their new names)
   * - cells removed
     - 21 (the 8 renamed registers under their old names, 13 tie cells and tie buffers)
   * - cells moved, cells resized
     - 0, 0
   * - nets rerouted
     - 52
   * - goal: cells added plus moved
     - 12 of at most 150

The [frozen] table keeps the clock tree, pins, pin order, outline and placement of revision A's routed
top. Its ``except`` list names the spare flops, the renamed registers and five removed tie buffers, and
the frozen check reported that it allowed 16 clock tree changes (the 8 renamed registers as sinks of the
same leaf nets) and 21 placement changes.

``make equiv-eco`` proved the final netlist equal to the resynthesized patched RTL,
and failed on a scratch ECO with one mask pin fed from the wrong net, on the ECO netlist against revision
A's RTL, and on revision A's netlist against revision B's RTL. A stage with ``ECO_HOLD_TARGET=60`` stopped
with FLW-977 (hold 48.6 ps on the changed registers), as the script stops instead of repairing.

What was not run
----------------

DRC samples 118 of the top's 589 windows in every top run. The partitions' rtl check leaves about 700
multiplier compare points to random cycles. Revision B's bench is not in CI. The cluster's Liberty models
give a clock tree path of 483 ps at the slow corner against about 315 ps in the layout's own timing,
which is not understood; the integration notes say so.
