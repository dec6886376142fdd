Design review
=============

The plan's review worked concrete cases through the plan before design work began and found the 13 faults
below, each with a case that fails. The plan was fixed for all of them, and the specification carries
every fix. A serious fault breaks the function or misses a target in normal operation, and a minor one
affects a corner case, a margin or the layout. The last column says whether the covering test or run
exists yet, not whether it passes. Bench runs are named by their ``test=`` argument, and RTL assertions
by the module that holds them, and a second test in the same run by its ``then=`` argument. A later change
to the architecture gets the same review. Findings 14 to 21 came from later reviews of the design and
its tests, findings 22 to 26 from the review of release 1.0, which release 1.1 closes, and findings 27
to 31 from the review of release 1.1. Rows 32 to 34 hold the checks of release 1.2's power reduction.
Rows 35 and 36 are the findings of the review of release 1.2, rows 37 to 39 the faults that the review of
the 1.12 GHz plan found, and rows 40 to 43 the checks of release 2.0's new grade. Rows 44 to 48 are the
findings of the review of release 2.0, rows 49 to 54 the faults that the review of the 1.2 GHz plan found,
and rows 55 to 57 the checks of the 1.2 GHz grade. Rows 58 to 60 are the findings of the review of
release 3.0, rows 61 to 68 the faults that the review of the 1.3 GHz plan found, and rows 69 and 70 the
checks of the 1.3 GHz grade. Row 71 is a fault of the AXI4-Lite slave found after release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 25 25 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - In revision A, updates for lanes 0 to 3 queue during a second half and are granted in 4 consecutive
       cycles. Their 16 gradient rows then need the one 128-bit gradient bus within 7 cycles, and lanes
       get wrong or late rows.
     - serious
     - At most one update is outstanding. Its gradient goes to a 512-bit staging register in the target
       lane with the request, before the grant.
     - Assertions in ``wleq_tap_update`` (beats of one update only, all rows staged for the granted
       slot, no beat while an update is applied), ``wleq_update_req`` (one request outstanding, beats only
       after the grant) and ``wleq_gradient`` (rows in order, beats apart). ``test=workload`` at the
       highest update rate, and ``test=adapt``.
     - exists
   * - 2
     - With the gradient sent after the grant, an update writes word 1 three cycles after its 4 busy
       cycles, so a filter of the same pair granted 4 cycles later reads that word in the cycle it is
       written.
     - serious
     - The staged gradient of finding 1. The lane's read, add and write end inside its busy window
       (writes in g+7 and g+8, the next reads from g+9).
     - ``test=update_then_filter``. Assertions in ``wleq_ram_64x64``, ``wleq_ram_128x64`` and
       ``wleq_lane`` that no word is read in the cycle it is written.
     - exists
   * - 3
     - The latency table summed to 16 cycles with 2 to spare. The restructured design must reproduce the
       trial RTL's port trace, so the trial fixes the latency and the dispatcher has no spare stage.
     - serious
     - An 18-cycle pipeline with channel registers on the pair and result crossings, no spare cycle, and
       no stage added after the trial RTL.
     - ``tests/trace`` (restructured RTL against the trial RTL's port trace). ``test=latency`` for the
       uncontended latency. The reference model's schedule run for the latency of every pair.
     - exists
   * - 4
     - The power memory is read, modified and written for the first dispatched pair after a reset before
       anything wrote it. Unknown values spread to the gradient, the taps and the outputs, and in silicon
       a near-zero power gives a huge step.
     - serious
     - After a core reset the update partition writes NOMINAL_POWER into all 128 entries before the
       first pair can be dispatched.
     - ``test=core_reset`` with no unknown output. Assertions in ``wleq_power`` (sweep restarts and
       runs 128 cycles) and ``wleq_update`` (no pair before the sweep ends). Every bench run in the
       four-state simulator from power-on (``tools/sim_bench.sh``), and the four-state simulation of the
       netlists.
     - exists
   * - 5
     - Error blocks were matched to captures by counting from reset. A core reset with two blocks in
       flight, or one lost error block, shifts the count for good and the taps wander.
     - serious
     - A 4-bit block tag on ``eq_`` and ``err_``. The capture keeps its tag, other tags are dropped and
       counted, and a capture without errors after 16 blocks is abandoned, counted and re-armed.
     - ``test=errors`` (lost, extra, mistagged and cut-short error blocks). ``test=core_reset`` with
       error blocks in flight. Convergence in ``test=adapt`` and in the reference model's convergence run
       (``python3 -m model.run converge``).
     - exists
   * - 6
     - In revision B with every update for one lane, that lane needs 145 cycles per 136.5-cycle block. The
       backlog grows without bound and park entries are overwritten.
     - serious
     - Gradients in ascending pair order, so any four consecutive updates go to four lanes. One update
       outstanding, and the spacing counted from the previous grant.
     - ``python3 -m model.run schedule`` over every framing phase, both revisions, highest update rate.
       Assertions in ``wleq_update_req`` (ascending request order, spacing from the grant).
       ``test=workload`` and ``test=starvation`` on revision B at the highest update rate, in the
       sign-off of ``signoff/wleq_cluster-eco.toml``.
     - exists
   * - 7
     - With no AXI transfer while either domain is in reset, software that configures the cluster before
       it releases ``rst_n`` hangs on its first write.
     - serious
     - Configuration registers stay accessible while the core is in reset or initializing. Only core
       status accesses are held off.
     - ``test=config_in_reset``. ``test=first_access`` and ``test=axi_reset`` for the accesses at the
       reset edges.
     - exists
   * - 8
     - The update partition saw no block boundary on ``pair_``, so a capture could not start on a
       block's first dispatched pair, which revision B may reorder.
     - minor
     - Block start and tag on ``pair_``.
     - ``then=lane3_block_start`` shows the first granted pair carrying the flag when an update holds lane
       3 at a block's first completion, in both revisions. In revision B, ``then=masked_block_start``
       (``make eco-bench-block-start``) holds lane 2 busy before a first completion, a state that legal
       traffic never reaches, so that revision B's wait counter masks lane 2. Pair 127 is then dispatched
       first and carries the block start and tag on ``pair_`` and ``eq_``.
     - exists
   * - 9
     - Mirror rows were saturated to 12 bits and then conjugated. A Q of -2100 saturates to -2048, and its
       12-bit negation wraps to -2048 instead of giving +2047.
     - minor
     - Negate at accumulator width, then round and saturate.
     - ``test=fullscale`` at full scale on the mirror rows. The reference model's ``filter_cases.hex``,
       which holds mirror rows beyond full scale and accumulators on half an LSB.
     - exists
   * - 10
     - Mirrored lane copies put their M5 pins 24 nm off the top's tracks under MY, and their M4 pins under
       MX. No single origin puts two pin layers of one copy on track.
     - minor
     - Lane signal pins on M4 on one edge only, and each copy's origin snapped for its orientation.
     - ``scripts/check_floorplan.tcl``, which tests every pin of every lane copy against the top's
       tracks.
     - exists
   * - 11
     - A 40% partition budget on the error inputs leaves the top 46 ps for its port buffer and wire, which
       derating and skew make negative.
     - minor
     - The update partition's budget on ``err_`` is derived from the die's 520 ps (615 ps of external
       delay in the specification).
     - Flat timing of the error paths (``make flat-timing``, all levels' routed netlists, every corner).
     - exists
   * - 12
     - Revision B's mask adds a gate to the one-cycle grant path, which a frozen clock tree and 150 cells
       cannot repair if revision A's slack there is under about 40 ps.
     - minor
     - Revision A already holds the mask as a 4-bit register, ANDed into the arbiter through the kept
       cells ``u_mask_gate0`` to ``u_mask_gate3``. Revision B changes only the register's input.
     - Sign-off of revision A's routed top (setup +46.8 ps) and the timing checks of revision B's
       sign-off (``signoff/wleq_cluster-eco.toml``, setup +46.7 ps). The ECO's changed registers have
       124 ps of setup slack and the grant path did not change.
     - exists
   * - 13
     - The plan justified the park buffer's reuse for one half of its address space only. In the other
       half the next block overwrites entries of pairs still in the backlog unless it has drained, and
       the margin is a few cycles, less in revision B.
     - minor
     - The margin is derived in the specification from the reference model, and overruns set a sticky
       status bit and count.
     - ``python3 -m model.run schedule`` for the least margin over every framing phase (7 cycles in
       revision A, 4 in revision B). ``test=malformed``, which forces an overrun with an early block
       start and reads STATUS.park_overrun.
     - exists


Second review
-------------

A second reading of the plan against the requirements found the four cases below. Each was checked on
the design as it stood, and the table says what was found and what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 25 25 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - The 4-bit tag repeats after 16 blocks, while a capture's 128 updates take about 30 blocks. If an
       error block with the capture's tag from block n+16 were taken, it would replace the stored errors,
       and the remaining updates would pair block n's inputs with block n+16's errors.
     - serious
     - Already in the design: once a capture's error block is complete, every later error block is
       ignored until the next capture starts. The interface document now says so.
     - ``then=tag_repeat`` (after ``test=errors``), in which every output block's errors return and a same-tag error block of a
       later block arrives during a round.
     - exists
   * - 15
     - After a core reset the tag counter restarts at 0, while error blocks of blocks output before the
       reset can still return. The first capture after the reset could take an old error block with its
       tag and update all 128 freshly initialized tap matrices from unrelated errors.
     - serious
     - No capture starts before the 16th block start that the update partition sees after a core reset.
       By the limit on the error source, every older error block has started by then. The reference
       model's convergence run starts its first capture at the same block.
     - ``then=reset_stale_errors`` (after ``test=core_reset``), in which the error source goes on returning the old blocks' errors
       with their tags after a core reset.
     - exists
   * - 16
     - The reset synchronizers' outputs were asserted asynchronously and fed the synchronous resets and
       the configuration defaults. An AXI reset falling just before a clock edge then broke setup and
       hold at the configuration registers and at the core logic that reads them, while the core ran on.
       Zero-delay simulation and static timing both missed it, because the assertion had no launching
       clock edge.
     - serious
     - Each reset passes two flops that the pin sets at once and then two plain flops, which synchronize
       the assertion as well as the release. The AXI reset's plain flops run on the core clock, so the
       configuration defaults still reach the core while the AXI clock is stopped. The AXI handshake
       outputs come from the slave's state alone.
     - ``then=reset_timing`` (after ``test=first_access``) for the cycles of both edges of each reset. Static timing of the paths from
       the synchronizers' last flops, which now start at a clock edge.
     - exists
   * - 17
     - If the block start on ``pair_`` marked pair 127, the pair that completes first, an update holding
       lane 3 at that moment would let pairs 126 to 124 out first. The update partition would then start
       its capture late, and the receiver would see three pairs before ``eq_block_start``.
     - minor
     - Already in the design: the flag marks the first granted pair of a block, whatever its index. The
       specification now says so and gives this case.
     - ``then=lane3_block_start`` (after ``test=update_then_filter``), which times a tap update for lane 3 one cycle before a block's first
       completion in revision A.
     - exists


Review of the routed design
---------------------------

A review of revision A after its first full sign-off found the cases below. None of them changed the RTL
or the layout. Each now has a check or a run that was seen to fail on a faulty copy.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 25 25 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 18
     - The floorplan check ran on the placed DEF only, and inside the process monitor keep-out it counted
       supply shapes but not signal wires or vias. A signal wire routed on M1 to M5 across the keep-out
       would have passed every project check.
     - minor
     - The check reads every level's final DEF, with every signal and supply wire, via and patch, and
       fails on any shape on M1 to M5 or V1 to V5 inside the keep-out and on any shape above a level's
       top layer.
     - ``make routed-floorplan`` in ``make checks`` and ``make checks-eco``. It failed on a top DEF with
       one M2 segment added inside the keep-out.
     - exists
   * - 19
     - No run asserted ``axi_rst_n`` while a write or a read was between its address handshake and its
       response, and no run read core status across a core reset. The outcome was not specified, so
       software could not tell whether a write in flight had taken effect.
     - minor
     - The interface document gives the outcome of every transfer in flight at the AXI reset edge and of
       a core status read across a core reset. The RTL already behaved as now specified.
     - ``then=axi_reset_in_flight`` (after ``test=axi_reset``) and ``then=core_reset_read`` (after
       ``test=config_in_reset``), each with an access in the first cycle after the release.
     - exists
   * - 20
     - No run reached the tap sum's negative limit of -32,768, and none was named for the positive
       limit. A tap update that wrapped instead of saturating would have passed.
     - minor
     - Directed cases at both limits.
     - ``then=tap_limits`` (after ``test=fullscale``) in the cluster, and two model vectors on, inside
       and beyond each limit in ``tests/cases/tap_update_cases.hex``.
     - exists
   * - 21
     - Surviving mutants were counted but not listed, so a weak test could hide behind the totals.
     - minor
     - Every survivor of every level is listed in the verification notes with the run that now catches
       it or the reason that none can. The partition benches gained ``tap_limits`` and ``tag_repeat``.
     - The mutant checks of the three sign-off configurations.
     - exists
   * - 22
     - The cluster routed 114 signal nets and eight strap pairs over the process monitor keep-out on M6
       and M7, so a monitor enclosed by the cluster on M1 to M5 had no way up to the die's routing.
     - serious
     - A 9 x 9 um opening over the keep-out is kept free on M6 and M7 by routing blockages, and the
       power grid cuts one M6 strap pair around it. The abstract leaves it open, and the integration
       notes size it.
     - The routed floorplan check (``make routed-floorplan``, part of ``make checks``), which counts
       wires, straps, vias and pins on M6 and M7 inside the opening. It fails on the layout of release
       1.0 (196 signal and 2 supply shapes) and passes on the layout of release 1.1 (run record 019).
     - exists
   * - 23
     - The cluster's Liberty models gave ``axi_clk_out`` no arc and related the AXI4-Lite ports to
       ``clk``, so a die-level timing run on a model timed that interface against the wrong clock.
     - serious
     - The views stage measures the arc from ``clk`` to ``axi_clk_out`` and every AXI4-Lite port's
       setup, hold and delay against it, in each corner's own session, and writes them into the model.
     - ``make model-timing`` (part of ``make signoff``), which times a die with the model against the
       interface budget on a generated clock at ``axi_clk_out`` and compares with flat timing. It fails
       on the models of release 1.0 and on a model without the arc (run record 019).
     - exists
   * - 24
     - Revision B's mask clearing one cycle after the grant was visible only to the equivalence proof
       of the ECO netlist, so a patched RTL with that fault would pass every run and be proved equal to
       a netlist with the same fault.
     - minor
     - Assertions in revision B's ``wleq_dispatch`` check the mask's set and clear cycles against the
       wait counter and the grant, and a failed assertion fails a simulator run.
     - ``make eco-mask-clear-late`` (in CI), which must see the new check fail on a copy of revision B
       that clears the mask one cycle late. All revision B runs pass without the fault.
     - exists
   * - 25
     - The bench's check that the ``eq_`` fields are 0 while ``eq_valid`` is low used a two-state
       compare and missed an unknown value.
     - minor
     - Four-state compares, and an unknown ``eq_valid`` fails too.
     - ``make bench-eq-x`` (in CI), which forces an X on ``eq_lower`` while ``eq_valid`` is low and must
       see the check fail. The earlier compare passed the same run.
     - exists
   * - 26
     - The request-spacing assertion in ``wleq_update_req`` compared with the live UPDATE_SPACING, so a
       register write in the request cycle failed it falsely.
     - minor
     - It compares with the value that governed the request, two cycles before it. The assertion is not
       synthesized, and the netlists were seen to be unchanged.
     - ``make update-req-spacing`` (in CI), a unit testbench that writes the register in a request cycle:
       the earlier compare fails, the current one passes.
     - exists
   * - 27
     - The cluster's Liberty models read the AXI4-Lite outputs up to 2.8 ps better than flat timing. The
       die derated a nominal output delay as one piece, where flat timing derates the pin's clock branch
       early and the registers' branch late. The inputs' hold read up to 0.64 ps better, because a
       Liberty pin is one lumped capacitance to the driver. ``make model-timing`` allowed 5 ps either
       way.
     - serious
     - The output tables hold flat timing's derated delays divided by the cluster's derates. Every
       AXI4-Lite table carries 0.1 ps, and the inputs' hold tables 1.0 ps, against flat timing.
     - ``make model-timing`` (part of ``make signoff``), which fails on any port that the model reads
       more than 0.01 ps better than flat timing, or more than 2 ps worse. It fails on release 1.1's
       models (+2.81 ps) and on a copy with one output arc 0.3 ps short (+0.25 ps).
     - exists
   * - 28
     - The cluster had Liberty models of the functional mode only, so a chip's scan shift could not be
       timed on them.
     - minor
     - The views stage writes ``lib/wleq_cluster_shift_CORNER.lib`` at slow, typical and fast, one corner
       a session, from the shift mode's constraints. The partitions' models already keep their shift
       arcs.
     - ``make views`` writes and lists them. No target compares them with flat timing, and a one-off
       comparison read some shift ports up to 2 ps better than flat timing (``doc/integration.rst``).
     - exists
   * - 29
     - The model step's stops for a slew that does not grow with its load, a path at some sweep points
       only and a missing pin group had never been seen to fire.
     - minor
     - The second was removed, since the sweep changes only slews and loads. Stops for an unknown mode
       and for unequal cell and net derates were added.
     - ``make model-stops`` (part of ``make signoff``), which passes only when FLW-0974, 0980, 0982,
       0985 and 0991 each end the model step on their own bad input. It fails when FLW-0982 is disabled.
     - exists
   * - 30
     - The partitions' design files did not list ``rtl/wleq_axi_reset_sync.sv`` for their benches, so
       the four-state simulator compiled them only through its include path.
     - minor
     - Both lists name the file.
     - ``make sim-lists`` (in CI), which elaborates every level and its bench from its lists alone,
       with no include path. It fails on release 1.1's lists.
     - exists
   * - 31
     - Revision B's ECO routed its 48 nets on M1 to M7 and changed 12 of the 13 metal and via masks from
       V1 to M7, so a metal-only revision cost nearly the whole metal mask set. Nothing counted the masks,
       and a wire that the router moved on a net outside the change would have gone unseen.
     - minor
     - The ECO routes the rewired nets on layers up to ``ECO_TOP_LAYER`` (M3), and every other routed net
       is held as a special net while the router runs. Masks from V3 to M6 still change, because the old
       wires of the rewired nets reached M6.
     - Revision B's views stage (``flow/eco_wires.py``), which counts the masks by a layer-by-layer XOR
       of both GDS files and fails on a changed wire outside the ECO's nets, on new shapes above
       ``ECO_TOP_LAYER`` and on a mask that differs where the DEFs do not. It fails on a route with
       nothing held and on the layout of release 1.1. Run record 022 gives 10 masks from V1 to M6, with
       M1, V6 and M7 unchanged, on release 1.1's layout and again on release 1.2's.
     - exists
   * - 32
     - Release 1.1 drew 247.0 mW at TT on the sustained workload, and the die's budget asks for 10% less.
       The register files' clock pins took 131.2 mW of it, charged on every edge while the lanes' banks
       write in 0.5% of cycles and four of the update partition's memories are enabled in under 1%.
     - serious
     - A clock gate in front of each register file port, enabled by the port's own enable. The top's
       park memories, enabled in 93% of cycles, keep a free clock.
     - ``power_mw`` goals of at most 222.3 mW in both tops' sign-off configurations, and run records
       021 (measurement), 023 and 024. Function: the locked bench, the port trace, coverage and mutants.
     - exists
   * - 33
     - Revision B must stay within 0.5 mW of revision A, which sign-off measures only level by level.
     - minor
     - None needed. Revision B's change adds no cell and touches no register file.
     - ``make power-revisions`` (part of ``make signoff``), which compares both tops' sign-off power. It
       fails on release 1.1's revision A against release 1.2's revision B.
     - exists
   * - 34
     - The floorplan sized each partition from its netlist, so the gates' extra cells took the lane's core
       over a 0.432 um step (84.672 to 85.104 um), which would have moved the die past its area goal.
     - minor
     - The partitions' core widths are fixed at release 1.1's values in their flow settings.
     - Sign-off's ``die_area_um2`` goal at the top and the routed floorplan check. Run record 023.
     - exists
   * - 35
     - ``make model-timing`` compared only the functional model's AXI4-Lite ports with flat timing. The
       shift models and the functional model's other ports were compared by no target, and a one-off
       comparison read shift-model ports up to 2.04 ps better than flat timing.
     - minor
     - Every port of both modes' models is compared at slow, typical and fast. The model writer's tables
       carry margins per port class (``flow/model_margins.tcl``), each the largest gap seen on four
       layouts at 0.943 and 0.892 ns with about 0.5 ps to spare.
     - ``make model-timing`` (part of ``make signoff``) on both revisions, which fails on any check more
       than 0.01 ps better than flat timing and on pessimism beyond its group's bound. It fails on release
       1.2's models (+2.57 ps, hold of ``bin_b_data[37]``). Run records 025 and 026.
     - exists
   * - 36
     - The register files' clock gates could not be seen at the ports, so a gate held on would survive as
       a mutant, and the mutant that writes the power memory during reset survived sign-off's draw.
     - minor
     - Check modules bound into the RTL for the four-state runs compare every register file port's clock
       edges with its enable in each functional cycle, and each power entry's sweep write with the nominal
       power. Sign-off's mutant runs leave them out, so its survivor list is unchanged.
     - ``make bench-gates`` (in CI) on every bench run, and ``make bench-gates-faults`` (in CI), which
       passes only when a gate held on in either wrapper and the sweep's write during reset each fail it.
     - exists
   * - 37
     - Revision B's changed registers (``update_wait_q``, ``pair_mask_q``) are fed from the update grant
       through spare cells whose inputs are tied in revision A, so revision A's repair never sees the
       path. At release 1.2 they read +53.4 ps at 0.943 ns, about +2 ps at 0.892 ns if nothing else
       moved.
     - serious
     - Revision B is built and timed in the measurement and in every closure run of the top, and the ECO
       may route on more layers where timing needs them. Metal-only stays the aim.
     - The ECO's own timing of the changed registers in each run of the top, flat timing's class of
       them, and revision B's sign-off at 0.892 ns. Run records 025 (+48.3 ps with the ECO on M1 to M3)
       and 026 (+62.5 ps).
     - exists
   * - 38
     - The partitions' channel budgets (0.566 ns, 60% of the period outside) and the top's scan-end
       budgets in the functional mode (0.472 ns) were stored as fixed times. Kept, they would put the whole
       51 ps loss inside the partitions, and re-derived without a rule they read as a relaxation. The
       update partition's error-bin budget (615 ps) is built from fixed delays.
     - serious
     - Shares of the period keep their share (0.535 ns and 0.446 ns), written in the SDCs from the period
       and in sign-off's settings as ``input_pct`` and ``output_pct``. The error-bin budget stays 615 ps.
       The specification's Budgets section states each rule.
     - Sign-off's sdc check on each level, the SDC views' budget check, and flat timing of the error-bin
       and channel paths (run records 025 and 026).
     - exists
   * - 39
     - The miss rule lets a target stay pending while the release rule asks for ``--release`` on all four
       configurations, so a release could carry the 1.12 GHz label with its period goal open.
     - serious
     - The grade is claimed only with SIGNOFF PASS under ``--release`` at 0.892 ns on all four
       configurations. Otherwise there is no release 2.0, and release 1.2 remains the signed-off grade.
     - The release run record (026).
     - exists
   * - 40
     - Nothing held the configurations to the new period, since the locked limits' period is a longest
       bound (0.943 ns).
     - minor
     - Each of the four configurations has a goal of ``period_clk_ns`` at most 0.892 ns.
     - Sign-off's goals check. With release 1.2's constraints all four failed it (run record 025).
     - exists
   * - 41
     - At 0.892 ns the update partition's clock tree stopped at the flow's skew check (36.6 ps, limit
       35), because three register files' clock gates hung on one branch net.
     - minor
     - A branch takes the gates of as few register files as it can, and the partitions' trees get
       ``-max_skew 25``.
     - The flow's skew check after the tree (FLW-0942) and sign-off's clocks check. Run record 025.
     - exists
   * - 42
     - In run record 025's layout the top's routed hold was 3.1 ps on the scan hop from the AXI clock
       divider, which repair leaves alone because its driver is on the clock network.
     - minor
     - The routed ECO stage puts a buffer on the load pin of such an endpoint.
     - Flat timing (+10.6 ps hold over all levels in that layout) and sign-off's slack check. Run record
       025. Release 2.0's layout needed no such buffer (run record 026).
     - exists
   * - 43
     - Rebuilt at 0.892 ns, the pin placer moved 536 pins of the three levels within their groups,
       ``clk`` and ``rst_n`` among them, since it follows the netlist's wiring.
     - serious
     - Every level's pins are placed and fixed from a pin plan of release 1.2's places
       (``flow/LEVEL/pins.txt``, written by ``flow/pin_plan.py``).
     - The pin hook's stops (FLW-0907 to 0909), seen on a plan missing ``clk`` and on a line it cannot
       read, and the comparison of every final DEF's pins with release 1.2's in run record 026.
     - exists
   * - 44
     - Revision B changed 12 masks (V1 to M7) although its new shapes lay on M1 to M3: revision A routed
       the update grant's D net, which the ECO taps, up to M7, and the ECO took that wire away.
     - minor
     - Revision A holds every net that the change cuts, taps or lifts, and the spare tie nets, on M2 to
       the ECO's top layer (M3) in global and detailed routing and in the routed repair. Both revisions
       pick these nets with the same script (``flow/eco_select.tcl``).
     - The wiring difference's mask count in every run of revision B (4 masks, V1 to M3, in run record
       028) and the dispatcher's and revision B's classes in flat timing, which carry the held nets'
       cost.
     - exists
   * - 45
     - The model margins were fitted per port class on four layouts and widened twice, and the shift
       model's AXI4-Lite inputs read up to 9.6 ps pessimistic for a reason not traced. A new clock moves
       every gap.
     - minor
     - Each class's gap is traced to its cause; the shift model's AXI4-Lite input checks are measured
       again in the model step, and each remaining margin follows its cause.
     - ``make model-timing`` on both revisions (never more than 0.01 ps optimistic, pessimism within
       4 ps). It failed on release 2.0's models at 0.892 ns, and at 0.833 ns on margins that did not
       measure the clock pin's drive term (+0.92 ps). Run records 027 and 029.
     - exists
   * - 46
     - No target compared the final pins with the pin plans.
     - minor
     - ``make checks`` compares every signal pin of each level's final DEF, and of revision B's top under
       ``checks-eco``, with its plan.
     - The pin-plans check, and ``make pin-plans-fault`` (in ``make signoff``), which passes only if the
       check fails on a lane DEF with ``clk`` moved one track.
     - exists
   * - 47
     - The shift-mode SDC bounded the reset wire at a literal 892 ps while the functional SDCs derived it
       from the period.
     - minor
     - ``constraints/clock.sdc`` holds the period. Every functional SDC and the top's shift SDC source
       it, and the flow's and the model step's copies take it in.
     - ``make period-source`` and ``make period-source-fault`` (both in CI), which fail on a changed
       period and on a literal one.
     - exists
   * - 48
     - The README had grown to 283 lines of release history against a short deliverable README.
     - minor
     - The README keeps the design, its picture, the targets against the current release, what is
       closed and open, and how to build and test; the history moved to the release history document.
     - The README and the release history.
     - exists
   * - 49
     - Revision B's configuration freezes ``placement`` and ``base_layers``, so the fallback ECO (at most
       150 cells added or moved) could never pass ``--release`` as written.
     - serious
     - Under the fallback, the configuration freezes partitions, clock tree, pins and outline, drops
       ``base_layers`` and placement from ``[frozen]``, and holds the 150-cell limit as a goal.
     - Not exercised: revision B stayed metal-only at 0.833 ns (run record 028), so its configuration
       keeps ``base_layers`` and placement frozen.
     - not exercised
   * - 50
     - Flat timing's classes grouped only register endpoints, so the AXI4-Lite inputs sat in the top's
       other class and the AXI4-Lite and ``eq_`` outputs in none, while they lose 118 and 59 ps inside.
     - serious
     - Classes of their own for the AXI4-Lite inputs and outputs and the ``eq_`` outputs.
     - Flat timing's class table (run record 028: +108.7, +418.3 and +77.2 ps at SS).
     - exists
   * - 51
     - Useful skew was bounded only by the 100 ps limit, while the failing endpoints hold about +11 ps
       at FF, port registers stay within 5% of the period of the mean and the trees stop at 35 ps (30 at
       the top).
     - serious
     - Bounds stated before any skew or threshold-flavor step, and hold at FF in both modes timed after
       each, with the hold buffers counted against the setup gained.
     - Run record 028: every class met at the measurement, so no skew or flavor step was taken; the trees
       keep ``-max_skew 25`` and the flow's skew checks.
     - exists
   * - 52
     - A pending miss other than the period would let a release run without ``--release`` carry the
       grade.
     - serious
     - Any pending row means no release 3.0: the run goes without ``--release``, no grade is claimed and
       the README lists what is open.
     - Run record 029: SIGNOFF PASS under ``--release`` on all four configurations, ``signoff/pending``
       empty.
     - exists
   * - 53
     - Sign-off refuses ``--record`` with ``--release``, and renewing ``runs/signoff.csv`` after the
       release run would leave the release commit checked against 0.892 ns figures.
     - serious
     - ``--record`` on the final design, the renewed file committed as the release commit, then the
       clean-clone ``--release`` run on that commit.
     - Run record 029: the ``--record`` runs, then the renewed file committed as 307536a, then the
       clean-clone ``--release`` run of 307536a.
     - exists
   * - 54
     - Holding revision B's nets on M1 to M3 puts the update grant's D net on the kit's most resistive
       layers, on the dispatcher's class and revision B's changed registers.
     - serious
     - The layer range from the measurement run on, so that every figure carries its cost; a miss in
       revision B alone goes to its 150-cell fallback first.
     - Run record 028: the dispatcher's class +50.7 ps (revision B +48.4), revision B's changed
       registers +22.8 ps, with the grant net on M1 to M3.
     - exists
   * - 55
     - Nothing held the configurations to the 1.2 GHz grade, since the locked limits' period is a
       longest bound.
     - minor
     - Each of the four configurations has a goal of ``period_clk_ns`` at most 0.833 ns.
     - Sign-off's goals check. With release 2.0's constraints all four failed it (run record 028).
     - exists
   * - 56
     - Synthesized against 0.833 ns the netlists grew by about 1%, and the outline step's rounding moved
       the partition height from 84.24 to 86.40 um, which changed the die and shut in the update
       partition's north pins at the top's global route.
     - serious
     - The released partition height is kept (``PARTITION_HEIGHT``), as the core widths are; a later
       netlist changes only the utilization that a partition starts from (52.7% and 52.6%).
     - The pin-plans and routed-floorplan checks and sign-off's die-area goal on the released outline.
       Run record 028.
     - exists
   * - 57
     - With the period in a file of its own, the model step's copy of the constraints, written to a work
       folder, sourced the period file beside it, where it is not.
     - minor
     - The model step writes the period file into its copy in place of the line that sources it.
     - ``make model-timing`` and ``make model-stops`` on the 0.833 ns views (run record 027).
     - exists
   * - 58
     - In release 3.0's record run, ``make model-timing`` read cluster models written before the measured
       clock term was added, and failed (+0.92 ps optimistic): a stage was not redone when a script that
       it reads changed, since each stage's input list was kept by hand.
     - serious
     - ``flow/stage_inputs.py`` derives what a stage reads from its command: the scripts that it names,
       the hook scripts that the flow's steps source through the level's configuration, and every file
       that those source or name. ``flow/run_stage.sh`` hashes them and lists them beside the stamp; the
       hand lists are gone, and synthesis hashes the files behind its script and constraints the same way.
     - Run record 031: a comment added to ``flow/clock_drive.tcl`` redoes the cluster model stage, and
       taking it out redoes it again; the stage's input list names the clock-drive, margin and
       forwarded-clock steps.
     - exists
   * - 59
     - The update partition's error-bin allocation was two fixed numbers (615 ps, 0 ps). At 0.769 ns the
       0 ps minimum needed about 42 ps of hold delay at FF in front of registers whose clock reaches them
       26 ps after the partition's mean, on its tightest setup path: 101 hold misses (-15.1 ps).
     - serious
     - The budget follows from the top's measured arrival: flat timing and the partition's own timing both
       time every error-bin register, and the budget keeps the own timing no better than flat timing, with
       a stated 3 ps margin (610 ps and 18 ps, in both modes). The comparison carries the offset between
       the levels' clock references, the derates and the shared clock paths, in place of the 30 ps skew
       allowance. The configuration's ``err_*`` entries hold the same numbers, and the cluster's 520 ps and
       0 ps stay.
     - ``make flat-timing`` on every build compares the class's worst own and flat slacks and fails when
       the budget lets the own worst read better; it failed on constraints without the two settings (run
       record 030). The update partition's sign-off (+0.2 ps setup, +2.0 ps hold). Run records 030 to 032,
       with the hold buffers on these paths (306 in release 3.0, 98 in release 4.0).
     - exists
   * - 60
     - The partitions' supply feed points came from the top's straps by a script run by hand, so a change
       of the top's grid could leave a partition's IR check fed where the top no longer feeds it.
     - minor
     - ``make checks`` (feed-points) compares each partition's [power] sources with the points where the
       top's M7 straps cross its M6 pins in the top's final DEF, and fails on any difference.
     - The feed-points check on every build; it failed on a lane configuration with one point moved by
       1 nm (run record 031). The top's grid did not change in this release.
     - exists
   * - 61
     - Revision B's ECO step stopped (FLW-1005) on a negative slack of the changed registers before it
       wrote its database, DEF, GDS and counts, so a miss could be neither measured nor carried.
     - serious
     - ``ECO_REPORT=1`` states the miss (FLW-1011) and writes every output; the release build leaves it
       unset and keeps the stop.
     - Revision B's slack and masks in run records 030 and 031 (+2.1 ps, four masks), made with the report
       mode.
     - exists
   * - 62
     - The 150-cell fallback of revision B changed only the frozen items and the 150-cell goal, while the
       ECO step stops (FLW-1008) on any added, moved or resized cell and the removed and resized goals
       stay at 0.
     - serious
     - A fallback step that allows added, moved and resized cells within the specification's limits, with
       its own frozen exceptions and goals.
     - Not exercised: revision B met metal-only at 0.769 ns (run record 031), so no fallback step was
       built.
     - not exercised
   * - 63
     - With one period for both revisions, a revision B miss that survived its fallback would leave no
       state that can be signed off at any period.
     - serious
     - Such a miss is a miss of the period, which then moves for both revisions.
     - Not exercised: both revisions met 0.769 ns (run record 031).
     - not exercised
   * - 64
     - Useful skew was bounded by the tree builder's ``-max_skew 25``, a target, while the flow stops on
       35 ps of spread in the partitions and 30 ps at the top, ``axi_clk_out`` within 30 ps of the
       AXI4-Lite registers' mean, and sign-off's port-register bar is 38.45 ps at 0.769 ns.
     - minor
     - The bounds are stated; a stop changes only with a written reason. The closure used no useful skew.
     - Run record 032: tree spread and port-register offsets of every level.
     - exists
   * - 65
     - The error-bin split derived from measured arrivals must carry the offset between the two levels'
       clock references, change the update configuration's ``err_*`` entry with it, and is the project's
       own allocation, not a specification budget.
     - minor
     - As row 59.
     - As row 59.
     - exists
   * - 66
     - The class prediction left out the lane's and update partition's other paths, the AXI4-Lite
       outputs and the register files' input pins, which no register endpoint holds.
     - minor
     - Every path in a class; register-file inputs and clock-gate enables in classes of their own.
     - Flat timing's class table in run record 030; flat timing fails on an endpoint outside every class,
       and did with the catch-all register class taken out (run record 031).
     - exists
   * - 67
     - The partitions' routed utilization was already 55.8% (lane) and 55.7% (update) against the
       floorplan check's 60%.
     - minor
     - An area budget per partition before sizing, threshold-flavor swaps before upsizing, and routed
       utilization in every record.
     - Run records 030 and 031: the closure swapped four clock gates' flavor and sized nothing up; the
       starting and routed utilization of each partition.
     - exists
   * - 68
     - A redesign of the top's grid for the IR share would leave the partitions' feed points stale.
     - minor
     - Regenerate them from the new grid before any partition sign-off.
     - Row 60's check. The top's IR drop stayed inside its share at 0.769 ns, and its grid did not change.
     - exists
   * - 69
     - Nothing held the configurations to the 1.3 GHz grade, since the locked limits' period is a
       longest bound.
     - minor
     - Each of the four configurations has a goal of ``period_clk_ns`` at most 0.769 ns.
     - Sign-off's goals check. Release 3.0, rebuilt unchanged from its commit, failed it on all four
       (run record 030).
     - exists
   * - 70
     - The lane's tap-update row gates take their enables from ``lane_id``, which the partition's budget
       times as a channel input (461.4 ps) although the top ties it. Their clock pins sit near the tree's
       root and the RVT gate's enable setup is about 60 ps at SS, so the enables missed by 2.2 ps, and the
       routed repair may not touch clock gates.
     - minor
     - The routed repair gives a clock gate whose enable is within its setup margin the SLVT gate of the
       same footprint.
     - The lane's routed repair log and its sign-off (run record 031).
     - exists
   * - 71
     - The AXI4-Lite slave wrote in its write-accept cycle without looking at AWVALID and WVALID. A master
       reset by ``axi_rst_n`` drops its VALIDs inside that READY cycle, two or three AXI cycles before the
       slave's reset edge, so a STATUS clear without a handshake still acted (STATUS 0x4, not 0x6) and a
       response followed.
     - minor
     - A write-accept cycle that ends with either VALID low returns to idle, writes nothing and gives no
       response. A read is answered as the interface document gives: it has no side effect, and a
       master in reset does not see the response.
     - ``make axi-regs-handshake`` (in CI), with the pin falling in either half of the READY cycle.
       Revision A's top laid out again (run record 033), and both revisions signed off as release 4.1
       (run record 034).
     - exists
