Verification
============

The cluster is verified at its own ports by one self-checking testbench (``tb/wleq_cluster_tb.sv``),
written from the specification and the interface document. The lanes and the update partition are tested
where they stand in the top. The bench predicts every output from its own reference arithmetic
(``tb/wleq_tb_pkg.sv``), a model of the park buffer, the power memory and the taps of every pair, and
checks every output cycle. While a pair's tap update may be in flight it accepts the old or the new taps
of that pair, because the specification allows one outstanding update and leaves the exact grant cycle
to the dispatcher. The reference model in ``model/`` writes the stimulus of the adaptation run and an
exact schedule, and the bench cross-checks its own arithmetic against the model's cases in
``tests/cases``.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and is selected by ``+test=NAME``. A second test
can follow in the same simulation with ``+then=NAME``, because the sign-off command takes at most twelve
runs. It runs all twelve in Verilator; ``tools/sim_bench.sh`` runs them in the four-state simulator.

========================= ======================================================================
Run                       What it checks
========================= ======================================================================
``workload``              15 valid cycles in 16 over many blocks, adaptation on, errors looped
                          back with their tags; prints the sustained rate and gives the activity
                          for power. The first block puts every pair's power at 1023 or 1024, on
                          either side of a leading-one step. The tap update rate inside a round,
                          ERR_DROPPED and CAPTURE_TIMEOUTS are checked.
``latency``               one pair without contention, 18 cycles; update spacing timed
``adapt``                 the reference model's IQ-imbalance and skew channel; the error power
                          must fall by a factor of 4 within 8 tap rounds
``core_reset``            core reset alone in mid-traffic with error blocks in flight
``axi_reset``             AXI reset alone in mid-traffic; configuration defaults seen by the core
                          while the AXI domain is in reset
``first_access``          a block start and AXI accesses in the first cycle after each reset
``config_in_reset``       configuration with ``rst_n`` held low; status held off until
                          initialization ends; writes without byte 0 in the strobes, write and
                          read responses held for 5 AXI cycles with the next transfer waiting;
                          adapt_enable cleared for three blocks in mid-round
``errors``                lost, extra, mistagged and cut error blocks, the capture time-out and
                          the counters
``fullscale``             full-scale outputs on the mirror rows after three tap rounds
``update_then_filter``    a tap update followed 4 cycles later by a filter of the same pair
``malformed``             valids that differ, early and missing block starts, STATUS clears
                          against events, a forced park overrun
``schedule``              the output cycle of every pair against the reference model's schedule
                          over all 15 framing phases; then a block whose second half has one
                          valid cycle in 4, in which every pair must come out after 18 cycles
                          (older) or 19 (younger), and a normal block after it
``reset_stale_errors``    after ``core_reset``: the error source goes on returning the error blocks
                          of blocks output before the reset, with their old tags (0 and 15 among
                          them), and the first tap round must come from the 16th block after the
                          reset with its own errors
``reset_timing``          after ``first_access``: both edges of each reset alone, with the pin
                          5 ps before and after a clock edge, against the cycles of the interface
                          document, and the divider's restart after both resets were low
``tag_repeat``            after ``errors``: every output block's errors return, so an error block
                          with the captured tag from 16 blocks later arrives during a round, and
                          every update of the round must use the captured block's own errors
``lane3_block_start``     after ``update_then_filter``: a tap update for lane 3 granted one cycle
                          before a block's first completion, so that pairs 126 to 124 are granted
                          before 127; ``eq_block_start`` and the capture must follow the first
                          granted pair
``tap_limits``            after ``fullscale``: full-scale bins whose desired values are twice the
                          bins on even pairs and minus twice on odd ones, with MU_SHIFT 0,
                          POWER_SHIFT 15 and NOMINAL_POWER 0, so most gradients saturate. Two
                          tap rounds must take tap sums beyond both +32,767 and -32,768.
``axi_reset_in_flight``   after ``axi_reset``: AXI reset in traffic with a STATUS clear and then
                          a read waiting for their responses, and with a STATUS clear or a read
                          whose handshake falls one AXI edge before the reset edge or on it,
                          the pin falling with ``axi_clk`` high and low; the clear's effect, no
                          response after the reset edge, READY and VALID low in reset, and a
                          write or read in the first AXI cycle after the release
``core_reset_read``       after ``config_in_reset``: core reset with a read of BLOCKS whose
                          ARREADY cycle would begin at the 1st to 5th rising edge of ``clk``
                          after the pin falls, or just before the fall; the count, the reset
                          value or a hold-off until initialization as the interface document
                          gives, RVALID held through the reset, and a configuration write in
                          the first AXI cycle after the release
========================= ======================================================================

The workload checks the tap update rate over windows of 20 blocks that lie inside one round. In that
traffic the next request reaches the top 35 cycles after a grant and waits at most 128 cycles behind a
block's backlog, as the specification's schedule figures give, so a window of L cycles must count at
least (L - 16) / 163 updates. The 16 cycles allow for the counter's delay and the read. ERR_DROPPED must
equal the number of error blocks with another tag that start while a capture waits for its own. The
capture opens when its block's start reaches the update partition, 12 cycles before that block's
``eq_block_start``. The run fails when a capture has shown no tap round in the outputs, because its
drops are then unknown.

Figures from the bench check of ``signoff run signoff/wleq_cluster.toml --only bench``:
``bench_sustained_pairs_per_16_cycles`` 15, ``bench_uncontended_latency_cycles`` 18, ``bench_cycles``
49,673. The twelve runs take 5.6 s of simulation together (``rtl_simulation_s``).

The port-trace test (``tests/trace/check_trace.sh``) runs the sustained workload for 48 blocks with tap
updates from the 16th block on and compares every output port in every cycle with ``tests/cases/trial_trace.txt``. That file is
written by the same script's ``--write`` mode from the trial RTL's dispatcher, pair bus and lane (commit
9b38163) over the current units, with the current AXI reset synchronizer in the trial top.

Reset and saturation checks seen to fail
----------------------------------------

The runs ``tap_limits``, ``axi_reset_in_flight`` and ``core_reset_read`` were each seen to fail in the
four-state simulator (``tools/sim_bench.sh``) on copies of the RTL outside the repository, one fault to a
copy, and they pass on the RTL as it stands. ``fullscale`` passes with the first tap fault, which is why
``tap_limits`` exists.

=========================================================== ======================= ==============================================
Fault in the copy                                           Run                     What failed
=========================================================== ======================= ==============================================
tap sum wraps below -32,768 (``wleq_tap_update``)           ``tap_limits``          outputs of the second tap round
tap sum wraps above +32,767 (``wleq_tap_update``)           ``tap_limits``          outputs of the first tap round
response states kept through the AXI reset                  ``axi_reset_in_flight`` BVALID after the reset edge, and READY and
(``wleq_axi_regs``)                                                                 VALID high in reset
STATUS clear issued when the write response is taken        ``axi_reset_in_flight`` STATUS reads 0x6 after a clear whose
(``wleq_axi_regs``)                                                                 response the reset dropped
STATUS clear registers without the AXI reset                ``axi_reset_in_flight`` STATUS reads 0x4 after a clear whose
(``wleq_axi_regs``)                                                                 handshake fell on the reset edge
write not gated by AWVALID and WVALID                       ``axi-regs-handshake``  STATUS reads 0x4 after a clear whose VALIDs
(``wleq_axi_regs``)                                                                 fell in its READY cycle
core status read data taken live from the core sample       ``core_reset_read``     the held read of BLOCKS returns 0, not 2,
(``wleq_axi_regs``)                                                                 through the core reset
core status hold-off without the core reset term            ``core_reset_read``     a read accepted with the pin 4 core cycles
(``wleq_axi_regs``)                                                                 ahead of its ARREADY edge
=========================================================== ======================= ==============================================

Mutants
-------

Each sign-off configuration draws its own mutants, the cluster's from every module and the lane's and the
update partition's from that partition's modules alone. The cluster draw simulates every mutant with all
twelve runs. The partition configurations give the bench the ``workload`` run and one chained pair more,
``fullscale`` with ``tap_limits`` for the lane and ``errors`` with ``tag_repeat`` for the update partition,
because these catch partition mutants that the workload leaves. The bars are 26 of 30 over all modules and
14 of 20 in control logic.

=============================== ================ ================
Configuration                   All modules      Control logic
=============================== ================ ================
``signoff/wleq_cluster.toml``   27 of 30         16 of 20
``signoff/wleq_lane.toml``      29 of 30         17 of 20
``signoff/wleq_update.toml``    29 of 30         18 of 20
=============================== ================ ================

The figures come from the default draws (no ``--seed``) of
``signoff run CONFIGURATION --only design,bench,mutants``, run once with the workload alone in the
partition configurations and again with the runs above. The first lane draw caught 27 of 30 and the first
update draw 28 of 30 and 17 of 20. Every survivor of the first draws is listed below. The cluster's seven
were simulated with all twelve runs, so no run of this bench catches them.

============ ============================== =================================== ==========================================
Level        Place                          Mutation                            Caught by, or why no run can
============ ============================== =================================== ==========================================
cluster      ``wleq_dispatch.sv:244``       lane 1 grant slot bit 2 inverted    none. Filters and updates of lane 1 use
                                                                                the same slot, so its slots are only
                                                                                renamed, and every slot starts from the
                                                                                same identity taps.
cluster      ``wleq_tap_update.sv:120``     bit 11 of the tap sum stuck at 1 in none. A 17-bit sum below -32,768 with bit
                                            the compare with -32,768            11 clear is -34,817 or less, so setting
                                                                                the bit keeps it below the limit, and a sum
                                                                                at or above the limit only grows.
cluster,     ``wleq_lane.sv:87``            gradient beat valid set during      none. Rows staged in reset are overwritten
lane                                        reset                               by the four beats that precede the first
                                                                                update's grant after it.
cluster      ``wleq_update.sv:107``         pair valid set during reset         none. The stray pair's power write falls
                                                                                inside the sweep, which holds the write
                                                                                port for 128 cycles after the release, and
                                                                                no capture is open.
cluster      ``wleq_lane_ctrl.sv:52``       identity write of address 0         none. The write enable is held low in
                                            prepared during reset               reset, and the first cycle after it
                                                                                prepares the same write.
cluster      ``wleq_capture.sv:142``        release dropped from the capture    none. It keeps the error block's done flag
                                            change flag                         only while no capture is open, and the
                                                                                next start clears it as before.
cluster      ``wleq_capture.sv:95``         block start dropped from the store  none. It differs only for a block start
                                            condition                           with the capture's own tag while filling,
                                                                                and the next block start carries the next
                                                                                tag.
lane         ``wleq_tap_update.sv:120``     negative saturation of the tap sum  ``tap_limits``
                                            lost
lane         ``wleq_filter.sv:186``         -2044 in place of -2048 in the      ``fullscale``
                                            filter's negative saturation
lane         ``wleq_tap_update.sv:42``      lane compare of the gradient beats  none. The top loads a lane's beat
                                            stuck true                          registers only with beats for that lane.
lane         ``wleq_lane.sv:86``            gradient beat valid stuck at 1      none. The top's beat registers hold the
                                                                                lane's last beat, so the lane stages the
                                                                                same row again with the same data.
lane         ``wleq_lane_ctrl.sv:58``       operation valid of stage 4 kept     none. The core reset lasts at least two
                                            through reset                       cycles, so stage 5 and the read enable are
                                                                                still in reset when it passes on, and the
                                                                                next operation rewrites the read address.
update       ``wleq_power.sv:252``          power entry 0 written during reset  ``make bench-gates``, in every run, on the
                                                                                power sweep check. No bench run sees it,
                                                                                because the sweep writes entry 0 again in
                                                                                the first cycle after the release, and no
                                                                                pair reads a power before cycle 160.
update       ``wleq_capture.sv:73``         ``!err_busy`` stuck at 0 in the     ``errors``
                                            capture time-out
update       ``wleq_capture.sv:137``        time-out event held in reset        ``errors``
update       ``wleq_update_req.sv:158``     phase check dropped from the        none. A grant only answers a raised
                                            capture-done event                  request, so the phase is REQUESTED
                                                                                whenever a grant comes.
update       ``wleq_update_req.sv:148``     the release of the capture not      none, reasoned and not simulated. In the
                                            cleared in reset (release 4.0's     first cycle of a reset it takes its next
                                            update draw; its synthesis names    value from the state before the reset, and
                                            the reset net after a multiplier)   from then on the reset state keeps it at 0;
                                                                                its reader, the capture, is held in reset
                                                                                in that cycle, and a core reset lasts at
                                                                                least two cycles.
update       ``wleq_capture.sv:122``        capture full on the pair count      none in legal traffic, reasoned and not
                                            alone                               proved. The last two pairs of a block
                                                                                complete together and are granted in
                                                                                consecutive cycles, as in all 240 blocks
                                                                                of the model's schedule trace, and no
                                                                                update is granted while a capture fills.
============ ============================== =================================== ==========================================

Every "none" holds in the cluster only. At a partition's own ports the lane compare, the beat valid and
the capture-done phase could tell their mutants apart, but the partitions are used nowhere else. In the
four-state simulator the RTL assertions catch the grant slot and the beat valid stuck at 1 in the
workload, and the pair valid set during reset in every run (the assertions of ``wleq_update`` and
``wleq_power``), but the mutant runs leave assertions out. The same holds for the checks that
``make bench-gates`` binds into the design, so sign-off still counts the power entry written during
reset as a survivor.

Coverage
--------

``signoff run signoff/wleq_cluster.toml --only coverage`` merges the line and branch coverage of all
twelve runs. On release 4.1's design they reach 99.6% of the counted lines (1,123 of 1,127) and 99.5% of
the counted branches (425 of 427) with no exclusion, and revision B's bench the same (1,130 of 1,134 and 428
of 430; run record 034). The command leaves out three points that it finds in constant functions or in
code that parameters switch off. Two places in ``wleq_axi_regs`` are not reached:

- the default item of the AXI transfer state, which cannot be reached: the state is reset to IDLE and
  only ever loaded with one of its five named states;
- the write-accept state's return to idle when AWVALID or WVALID is low at the edge that ends the READY
  cycle. The cluster testbench keeps every VALID high up to its handshake. ``make axi-regs-handshake``
  (below) takes this branch, and it fails on the block from before the write was gated.

The arm in ``wleq_tap_update`` that saturates a tap sum at -32,768 is reached by ``tap_limits``.

These cases of the runs exist to reach code that the other cases leave out:

=========================================================== ======================================
Case (run)                                                  Code reached
=========================================================== ======================================
CONTROL, MU_SHIFT and POWER_SHIFT written with byte 0 off   strobe checks of the single-byte
(``config_in_reset``)                                       registers (``wleq_axi_regs``)
BREADY and RREADY low for 5 AXI cycles                      waiting response states
(``config_in_reset``)                                       (``wleq_axi_regs``)
adapt_enable cleared while a request waits for its grant    request sequencer held after a grant
(``config_in_reset``)                                       (``wleq_update_req``)
sparse second half, all pairs of lanes 2 and 3 granted      retiring a closed block with no pairs
before the block's last valid cycle (``schedule``)          left (``wleq_dispatch``)
tap sums below -32,768 in the second tap round              negative saturation of the tap sum
(``tap_limits``)                                            (``wleq_tap_update``)
=========================================================== ======================================

Netlist checks
--------------

Six scripts of the project's own check the netlists and final layouts of all levels. Run them all with
``make checks``, on revision B with ``make checks-eco``, or one at a time by target. Each prints its
progress, ends with a PASS or FAIL line that names its figure, and fails when an input is missing. The
netlist checks read the routed netlists in ``build/LEVEL/final`` and fall back to the placed ones
(``3_place.v``), and they write to ``build/checks``. You can check another netlist with
``--netlist LEVEL=FILE``. The layout checks read the final DEFs only, and on revision B the top's DEF
is the ECO's.

=============== ========================= ==========================================================
Target          Figure                    Check
=============== ========================= ==========================================================
``scan-shift``  ``scan_chains_broken``    256 random bits through every chain in shift mode
                                          (``scan_en`` and ``scan_mode`` at 1), the top with its
                                          partitions. Each output must equal the input delayed by the
                                          chain's length, inverted for an odd length, because SDFH
                                          flops have QN only.
``reset-sim``   ``reset_unknown_outputs`` four states from X, random defined inputs. The resets are
                                          released at cycles 8 (core) and 11 (AXI). From 4 cycles
                                          later, for 1,000 cycles, no valid, ready, block start,
                                          ``axi_clk_out`` or update status event may be X or Z.
``flat-timing`` ``setup_wns_ps``,         all netlists linked flat, each partition copy's parasitics
                ``hold_wns_ps``,          read under its instance, the top's functional constraints,
                ``core_skew_ps``          one session per corner (slow, typical, fast). Core skew is
                                          the spread of the mean clock arrival over the registers of
                                          all levels, at most 100 ps. It also prints the worst
                                          setup and hold path of each path class at each corner
                                          (the lanes' tap sum and filter, the update partition's
                                          products, power and error-bin inputs, revision B's
                                          changed registers, the dispatcher, the AXI4-Lite inputs
                                          and outputs, the ``eq_`` outputs, each level's
                                          register-file inputs and clock-gate enables and the rest
                                          of each level), and fails on an endpoint in no class. It
                                          times the update partition's error-bin registers again
                                          as the partition's own constraints do (SS setup, FF
                                          hold) and fails when their worst own slack reads better
                                          than their worst flat slack, or when the shift mode's
                                          least ``err_`` delay differs. Before routing it uses
                                          estimated parasitics and ideal clocks, and fails.
``slvt-share``  ``slvt_share_pct``        SLVT cells over all standard cells except taps, fillers and
                                          decaps, each lane counted four times, at most 32%.
routed-         pass or fail of each      every level's final DEF: no cell, wire, via or supply shape
floorplan       level                     on M1 to M5 or V1 to V5 inside the keep-out, no shape above
                                          the level's top layer, partition utilization, channel
                                          widths, pin sides and macro orientation
``pin-plans``   pass or fail of each      every signal pin of each level's final DEF against the
                level                     level's pin plan (``flow/LEVEL/pins.txt``): the same layer,
                                          centre and size, FIXED and north, no planned pin missing
                                          and no pin outside the plan. Supply pins are not compared.
``feed-points`` pass or fail of each      each partition's [power] sources in its sign-off
                partition                 configuration against the points where the top's M7
                                          straps cross its M6 pins in the top's final DEF
=============== ========================= ==========================================================

The simulations use the kit's cell models without timing. Each check was seen to fail on a netlist
copy with one scan link cut, one reset cut, or every RVT cell of the lane made SLVT (52.8%). On the
placed netlists the scan check found four spare flops of the top without a clock on chain 9, which the
spare-cell script now clocks.

The pin check compares in database units, so a pin must sit exactly where its plan puts it. It cannot
run, and fails, on a missing DEF or plan, on any line of the DEF's PINS section or of the plan that it
cannot read, on a pin count that differs from the PINS line, and on an empty PINS section or plan. In
release 4.0's ``make signoff`` run all three levels passed (374, 413 and 455 pins), and so did revision
B's top.
``make pin-plans-fault`` copies the lane's final DEF to the checks folder, moves ``clk`` one M4 track
south there (``tests/cases/pin_moved_clk.patch``), and passes only if the check fails on that copy
with ``clk`` as its one mismatch:

.. code-block:: text

  pin-plans: wleq_lane: clk is M4 at (86.790, 29.484) size 0.084 x 0.024, planned M4 at (86.790, 29.580) size 0.084 x 0.024
  FAIL pin-plans wleq_lane: 374 planned pins, 374 signal pins in the DEF, 1 mismatches (2 supply pins not compared)

That target needs a level's final DEF, so it is not part of CI. The check was also seen to fail on
copies with ``clk`` PLACED, turned to FS, moved to M5 or made taller, with a pin missing from the DEF
or from the plan, with a short plan line, with a misspelt keyword, and with the PINS count or one
semicolon changed. The target was seen to fail on a patch that leaves ``clk`` in place and on one that
moves a second pin.

Models against flat timing
--------------------------

``make model-timing`` (part of ``make signoff``) checks the cluster's Liberty
models as the integration notes describe under Checking the models against flat timing. It times every
port of the functional and the shift model at the slow, typical and fast corners on a die, and again
flat from the same views, and fails where a model reads any setup or hold check more than 0.01 ps
better than flat timing or more than 4 ps worse. The bound of 4 ps holds for every port group. It prints
the worst optimism and pessimism of each port group for each mode and corner, and ends with one line.

Each margin of the models is set from the cause of its class's gap to flat timing, as the integration
notes give. The model step measures the shift model's AXI4-Lite input checks again in place of the model
writer's tables, and it measures the clock term, the die's later clock on the lumped ``clk`` pin, on
each layout. The own term of each class is a fixed number from release 3.0's layout (run record 027),
except that of the ``err_`` setup, which release 4.0's layout raised. With release 4.0's models the
target ended on revision A, and then on revision B (``MODEL_TIMING_REVISION=revision_b``), with:

.. code-block:: text

  PASS model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps -0.07 largest_pessimism_ps +3.41 (rounding 0.01, pessimism bound 4.0; 69 s)
  PASS model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps -0.07 largest_pessimism_ps +3.40 (rounding 0.01, pessimism bound 4.0; 68 s)

The worst slack is the shift model's ``axi_clk_out`` at the fast corner, 11.6 ps on the model against
11.7 ps flat. Only the clock term follows the layout, so a later layout that moves a class's own gap
fails the target on that class. Release 4.0's layout did so first, with the ``err_`` setup term of
0.15 ps (run record 032):

.. code-block:: text

  func typical: err_a_data[42] setup rise +0.05 ps on the model, optimistic beyond the rounding of 0.01
  FAIL model_timing: worst_slack_ps 11.6 checks 10080 ports 843 largest_optimism_ps +0.05 largest_pessimism_ps +3.41 (rounding 0.01, pessimism bound 4.0; 53 s)

The term is now 0.30 ps. On release 3.0's layout the target passed with largest optimism -0.01 ps and
pessimism 3.66 ps (run record 029).

The same ``make signoff`` run timed models written before the model step measured the clock term, and
the target failed on both revisions, as it should:

.. code-block:: text

  FAIL model_timing: worst_slack_ps 10.2 checks 10080 ports 843 largest_optimism_ps +0.92 largest_pessimism_ps +3.66 (rounding 0.01, pessimism bound 4.0; 27 s)

Its worst check was the shift model's hold of ``axi_clk_out`` falling at the typical corner, 0.92 ps
better on the model. Those models carried the own terms of release 2.0's layout as fixed margins.
Release 2.0's delivered models, which carried margins fitted per class and wider bounds for four
groups, were not timed again on release 3.0's layout. On their own layout they read up to 9.60 ps worse
than flat timing and fail under the common bound (run record 027):

.. code-block:: text

  shift slow: s_axi_arvalid setup rise -9.60 ps on the model, pessimistic beyond 4.0

Run on a copy of revision A's views with release 1.2's models, which carry no margins outside the
functional AXI4-Lite tables, the same target failed on 4,157 checks, the worst being the hold of ``bin_b_data[37]`` at the slow corner, 2.57 ps better
on the model, and the hold of ``scan_out[2]``, 2.02 ps better at the typical corner:

.. code-block:: text

  FAIL model_timing: worst_slack_ps 11.0 checks 10080 ports 843 largest_optimism_ps +2.57 largest_pessimism_ps +6.17 (rounding 0.01, pessimism bound 2.0, bin in 4.5, scan out 3.5, shift AW in 6.5, shift W in 6.5, shift AR in 6.5; 23 s)

That run used the bounds of its day, 2 ps and more for four groups.

The model step stops with FLW-0986 when the writer gives a table to a port that no class of margins
covers. It was seen to stop on a raw shift model whose ``rst_n`` pin had been renamed. The shift model's
checks stop the step on more than one clock in the mode (FLW-0987), on AXI4-Lite tables that differ in
their slews (FLW-0988), on a model without AXI4-Lite input tables (FLW-0989) and on a table without a
path in the session (FLW-0990). FLW-0987 and FLW-0990 were not seen to fire.

Revision B
----------

Revision B's bench is the same testbench with ``eco/bench.patch`` applied and ``+revision=B`` on the
runs whose expectations depend on the dispatcher rule (``eco/design.patch``). ``make eco-rtl`` writes the
patched copy, and sign-off of ``signoff/wleq_cluster-eco.toml`` runs all twelve runs on revision B's RTL
and netlists. The patch adds ``starvation`` to those runs, makes two runs revision-aware, and adds
``masked_block_start``, which forces dispatcher state and therefore runs only in its own make target.

``starvation`` streams 15 valid cycles in 16 with tap updates at the smallest spacings, stepping
UPDATE_SPACING from 32 to 35 every 8 blocks so that each request meets its lane in all four phases of the
backlog's rotation. The bench sees pair grants only on ``eq_`` (17 cycles after the grant) and the update
count in UPDATES, so it follows every timing of the update requests that the selected revision's rule
allows and fails on a grant that no timing explains. This checks the mask cycle by cycle: set at the end
of the 12th pending cycle, cleared at the end of the grant cycle. Under revision B an update pending
from cycle c masks its lane from c + 12, so the lane's last pair is granted by c + 11 and the lane is
free by c + 15. From then on only the other three lanes take grants, each at most once in 4 cycles, so
the update is granted by c + 18, which is the run's bound. The rate is measured over whole blocks 20 to
50. ``update_then_filter`` and ``lane3_block_start`` slow the update requests under revision B, so that
the timed update is the only one pending in the dense blocks, and check additionally that the update
held the lane for exactly one slot and that PARK_OVERRUNS stays 0.

======================================= ========================== ==========================
Figure of ``starvation``                Revision A rule            Revision B rule
======================================= ========================== ==========================
longest update wait (cycles)            103 to 130                 15 (bound 18)
updates granted                         41                         106, of which 71 waited
                                                                   12 cycles or more
pairs per 16 cycles, blocks 20 to 50    15.000                     15.000
latency (cycles)                        18 to 78                   18 to 82
least park margin, first / second bins  9 / 8                      5 / 4
park overruns                           0                          0
======================================= ========================== ==========================

The revision A column comes from ``make eco-bench-reference``, which runs the patched bench on revision
A's RTL with ``+revision=A``. The first update of a round has no known request time, so its wait is a
range. Revision A at the smallest spacing waits at most 103 cycles from a grant in the RTL, against the
reference model's 128, which comes from the model's sweep of first-request offsets.

The revision B rule was seen to fail in the four-state simulator on copies of the RTL outside the
repository: with revision A's RTL (a wait of 103 cycles, over the bound), with the compare at 12 (no
mask), with the compare and the saturation both at 12 (mask one cycle late, from cycle 4888), with the
mask after 10, 4 or 2 cycles of waiting, and with revision B's RTL under ``+revision=A``. A mask that
clears one cycle after the grant cannot be seen at any port, because the update holds its lane for 4
cycles. Revision B's patch therefore adds three assertions to ``wleq_dispatch`` that check the mask
register against the wait counter and the grant cycle by cycle: the mask is set to the waiting update's
lane in the cycle after the counter reads 11 without a grant, it is 0 in the cycle after a grant, and it
is never set otherwise. ``make eco-mask-clear-late`` (in CI) applies a deliberate fault that clears the
mask one cycle late (``tests/cases/mask_clear_late.patch``) to a copy of revision B and runs
``starvation``. The bench's own checks pass on that copy, and the new check fails the run 71 times.
Scratch copies with a wrong lane decode and with the mask set a cycle early failed the other two
assertions. The runs of the simulator count a run as failed on a non-zero exit or an ``ERROR`` line, so
any RTL assertion fails its run.

Legal traffic never reaches a block start while a lane is masked. In traffic of 15 valid cycles in 16
each block's backlog drains in the next block's first half, so every lane is idle before the next first
completion and a pending update is granted in its first cycle. A count of such block starts added to
``starvation`` read 0 and was taken out again.

``masked_block_start`` (revision B only, ``make eco-bench-block-start``) reaches the case by forcing one
register for a few cycles. From the request of pair 126's update until the cycle before the block's first
completion, it holds lane 2's busy counter in the dispatcher at 1, and nothing else is forced. The force
and the copies of the dispatcher's state that the run checks sit in a wrapper, ``eco/block_start_top.sv``,
which is the top of this run only, so the bench that sign-off runs on the netlists never reaches inside
the design. Without the wrapper the run fails. Revision
B's own wait counter then sets the mask of lane 2, and the run checks cycle by cycle that at the first
completion the update is pending, lane 2 is free and masked, and pair 127 is dispatched first with the
block start and the block's tag on ``pair_``. It then checks that pair 127 is the block's first output
with the block start and tag on ``eq_``, that the update is granted 3 cycles after the first completion,
that the next tap round comes from the following block (no capture can open on a masked block, because
an update is pending only while a round is running), that no output is unknown and that PARK_OVERRUNS
stays 0. It fails under ``+revision=A``. It was seen to fail with the force removed, with the block
start tied to pair 126 instead of the first dispatched pair, on revision A's RTL under ``+revision=B``,
and with an unknown value on an idle ``eq_`` output. ``update_then_filter`` under revision B also moves
the block start to pair 127, through a lane 2 that a granted update keeps busy.

Not covered
-----------

The STATUS clear timing is tested on the frame-error bit only. A core reset with a transfer in flight is
tested with a read of BLOCKS alone, not with a write to STATUS or a read of another status register. The
faults that the reset, saturation and revision B runs were seen to fail on were run in the four-state
simulator only. Revision B's bench runs in CI only in the four-state simulator (``make ci-eco``, under
a minute), while sign-off's two-state compile of it runs in ``make signoff``. Dense traffic beyond 15 in 16 on revision B is not
checked, and in revision A's bench ``update_then_filter`` and ``lane3_block_start`` fail on a read in the
cycle of a write but not on a bin overwritten earlier. Sign-off runs the bench in two-state
Verilator, where the four-state checks of idle ``eq_`` outputs cannot see an unknown value. The
wait counter of revision B is checked against the pending cycles only through the starvation run's wait
bound. The partitions' design files list every file that their benches need, and ``make sim-lists`` (in
CI) elaborates each level and its bench from its lists alone in the four-state simulator, but runs no
test there. The models' margins are checked with the constraints' BUFx4 driver on every input only,
and the clock term that the model step measures assumes that driver on ``clk``. Only the clock term is
measured on each layout. The own term of each class is a fixed number from the worst port of the class
on release 3.0's layout, without spare (the ``err_`` setup term on release 4.0's layout, with a rounding
step), so a layout that lengthens a port wire or moves a partition pin fails ``make model-timing`` on
that class. Why the model writer's AXI4-Lite input tables exceed its own
session's checks was not followed. The gaps of ``err_`` and ``scan_out`` were traced to the partition's
pin and its wire, not into the partition models, and the own terms of the hold of ``err_`` and of the
late delays of ``eq_`` and ``scan_out`` (0.29, 0.18 and 0.11 ps) were not traced at all, since the late
clock term covers them on this layout. The clock drive step's stops FLW-0992, FLW-0994 and FLW-0995
were not seen to fire. The sweep check allows a write in the first cycle of a reset, where a
pair in the pipeline's last stage may still write, so a fault that writes only in that cycle would pass.
The register files' clock gates are not observable at the ports, since a gate that is always
on gives the same reads and writes, so a mutant of sign-off's that held a gate's enable high would
survive. ``make bench-gates`` checks every port clock against its enable in the four-state simulator
instead, on the RTL only. The surviving mutant that holds ``u_power.u_ram``'s write enable high during
reset is the one of release 1.1 (then at line 250), which sign-off now names by the new gate's enable.
The lanes' initial tap writes have no check like the power sweep's, so the identity write prepared
during reset (``wleq_lane_ctrl.sv:52``) is still caught by nothing. The update partition's error-bin
budget is checked on the class's worst slacks: register by register, its own hold reads up to 5.5 ps
better than flat timing's at some error-bin registers, which flat timing itself covers. The new survivor
of the update partition's mutant draw (``wleq_update_req.sv:148``) is reasoned, not simulated, and has
no test of its own. The stage-input derivation was shown to redo the cluster model stage on a change of
the clock-drive step (run record 031), and not on other stages; it reads the project's files by their
names and by the configuration's variables, so a script that built a file name at run time would escape
it. The measurement layout's hold buffers on the error-bin paths were not counted. The comment over
the two error-bin settings in ``constraints/wleq_update.func.sdc`` gives the register-by-register
derivation that set them, not the class comparison that checks them now.

Idle outputs and the request spacing
------------------------------------

The bench checks on every falling edge that ``eq_valid`` is 0 or 1 and that every ``eq_`` field is 0
while ``eq_valid`` is 0, both with four-state compares. ``make bench-eq-x`` (in CI) forces bit 5 of the
bench's ``eq_lower`` to X for four cycles while ``eq_valid`` is low, through a wrapper of the bench
(``tests/xcheck/eq_x_top.sv``) that reaches into the bench only. The run fails four times on the idle
check and on nothing else, and the target passes only then. With the earlier two-state compare the same
run passed.

The assertion on the request spacing in ``wleq_update_req`` compares the distance from the previous
grant with the UPDATE_SPACING of two cycles before the request, which the spacing register held when
the request was raised, so a write in the request cycle no longer fails it. ``make update-req-spacing``
(in CI) runs a unit testbench of ``wleq_update_req`` that writes the register in a request cycle: the
earlier live compare fails there, the current one passes, and a unit that raises its requests a cycle
early fails the current one.

``make axi-regs-handshake`` (in CI) runs a unit testbench of the top's AXI corner (``wleq_clocks``, both
reset synchronizers and ``wleq_axi_regs``) with a master that ``axi_rst_n`` resets. The master drops its
VALIDs at the fall of the pin and holds address, data and strobes. The pin falls in the READY cycle of a
STATUS clear, of a MU_SHIFT write and of a STATUS read, once in each half of that AXI cycle. The bench
checks that no write response follows, that STATUS still reads 0x6 and MU_SHIFT its reset value after
the AXI reset, and that ``cfg_mu_shift`` never shows the dropped value. The dropped read must be answered
once with STATUS before the reset edge, as the interface document gives. Transfers whose VALIDs stay high
keep their READY and response cycles. The register block from before the write was gated by its VALIDs,
made in the build folder from the current one, fails the STATUS clear in both halves (STATUS reads 0x4)
and the MU_SHIFT write, and the target passes only then. Responses held waiting on BREADY or RREADY are
not exercised there, since the master's BREADY and RREADY stay high.

Register file clocks and the power sweep
----------------------------------------

Each port of a gated register file is clocked only in the cycles in which its enable is set, and the
update partition writes NOMINAL_POWER into every power entry after each reset. Neither shows at the
cluster's ports, so ``make bench-gates`` (in CI) checks both from inside the design. It runs all twelve
bench runs in the four-state simulator with two check modules bound into the RTL, which is not changed:
``tests/gates/ram_clock_check.sv`` into both register file wrappers and
``tests/gates/power_sweep_check.sv`` into ``wleq_power``. The target writes a copy of ``design.json``
whose bench also reads these two files, and their ``bind`` statements place the checks. It takes about
15 seconds at 4 threads, and any error line fails the run that prints it.

=================== ======================================================================================
Check               Rule
=================== ======================================================================================
port clocks         From the second cycle of the first reset on, in every cycle with ``scan_en`` at 0,
                    ``read_clk`` and ``write_clk`` each rise exactly once if the port's enable was 1 at the
                    rising edge of ``clk``, and not at all if it was 0. An unknown enable fails. The two
                    park memories of the top have no gates (``CLOCK_GATING`` is 0), so their port clocks
                    must rise in every cycle.
power sweep         In cycle n after each release of the partition's reset (n from 0 to 127), entry n is
                    written with ``{48'd0, cfg_nominal_power}``, so every entry is written once, in order.
                    From the second cycle of a reset on, nothing is written.
=================== ======================================================================================

A write in the first cycle of a reset is allowed, because the registers still hold their state from
before the reset in that cycle, and a pair in the last stage of the power pipeline can complete its
update. The twelve runs make 10 such writes.

At the end of each run every check prints its counts, and ``tests/gates/gate_counts.py`` reads them.
The target fails unless every run reports all 23 register files (the 16 lane banks, the 5 gated memories
of the update partition and the 2 park memories), 21 of them gated, and one power sweep check with at
least one whole sweep. Over all runs every gated port must also have seen its enable at 1 and at 0. A
missing or unreadable count line fails. The bench never raises ``scan_en``, and a cycle with it high
would be counted and reported as not checked.

=============================== ================ ================ ================
Register files                  Cycles checked   Read enabled     Write enabled
=============================== ================ ================ ================
lane banks (16)                 249,331          68,178 to 68,197 4,306 to 4,328
capture and error park (4)      249,331          2,632            4,262 to 4,532
power memory                    249,331          133,732          139,718
park memories (2, free clock)   249,355          249,355          249,355
=============================== ================ ================ ================

The power memory sees 47 whole sweeps over the twelve runs, and no reset cuts one short.

``make bench-gates-faults`` (in CI) shows that the checks see the faults that sign-off cannot. It applies
each deliberate fault below to its own copy of the RTL and runs the same twelve runs with the checks.
The target passes only if every run fails, and only on the error that the fault should raise, with no
other error and no ``BENCH FAIL``. It takes about 30 seconds. The bench's own checks and the RTL
assertions pass on all three faults. Each check instance prints its first 10 errors and a count of the
rest. The errors are counted over the twelve runs.

================================== ================================= =============================== ===========
Fault in ``tests/cases``           Change                            What failed                     Errors
================================== ================================= =============================== ===========
``gate_held_read_64x64.patch``     read gate of ``wleq_ram_64x64``   ``read_clk`` rose with          2,898,288
                                   with its enable tied to 1         ``read_enable`` at 0, in all 16
                                                                     lane banks
``gate_held_write_128x64.patch``   write gate of ``wleq_ram_128x64`` ``write_clk`` rose with         1,089,349
                                   with its enable tied to 1         ``write_enable`` at 0, in the 5
                                                                     gated memories
``power_sweep_in_reset.patch``     sweep write enable at 1 in place  entry 0 written from the second 1,854
                                   of ``!reset``, sign-off's         cycle of each reset on
                                   survivor at ``wleq_power.sv:252``
================================== ================================= =============================== ===========

The count script was seen to fail on copies of the run logs with the power sweep line of one run
deleted, with one count line altered, with one gated port's enabled count set to 0, and on an empty
folder. The faults target was seen to fail on a patch that changes a comment only (every run passed)
and when a fault's errors came from other instances than the expected ones.

Set ``BENCH_GATES_DESIGN`` to check another design file, such as revision B's after ``make eco-rtl``,
which passes too. The checks bind to the RTL's module names, so they do not run on the netlists, and
sign-off's Verilator runs never read them.

One source of the core period
-----------------------------

The core period is set once, as ``core_period`` in ps in ``constraints/clock.sdc``, and every
functional SDC and the top's shift SDC source that file. The design files cannot source it, so they
repeat the period in ns. ``make period-source`` (in CI, about 2 seconds) checks that they agree and
that no constraint file holds a period of its own:

=================== ======================================================================================
Files               Rule
=================== ======================================================================================
design files        ``period_ns`` and ``target_ns`` of the ``clk`` entry in ``design.json`` and
                    ``designs/*.json`` are both present and equal ``core_period`` / 1000.
every SDC file      A ``create_clock`` of ``clk`` has ``-period $core_period``, and no file but
                    ``clock.sdc`` sets ``core_period``. A clock without ``-name`` on port ``clk`` is
                    ``clk`` too.
readers             Every functional SDC and ``wleq_cluster.shift.sdc`` has the line
                    ``source [file join [file dirname [info script]] clock.sdc]``, which the flow's copies
                    of the constraints replace with the period file, ahead of any use of the period.
=================== ======================================================================================

The check cannot run, and fails, on a missing file, an empty file list, or a ``clock.sdc`` that holds
anything but comments and one ``set core_period`` line with a number. The four lists are make
variables (``PERIOD_SOURCE_CLOCK``, ``PERIOD_SOURCE_DESIGNS``, ``PERIOD_SOURCE_SDCS`` and
``PERIOD_SOURCE_READERS``), so you can point the check at copies. The sign-off configurations' period
goals are not read by it.

``make period-source-fault`` (in CI) runs the same check on two copies of the constraints in the checks
folder. In the first the period file's value gets a leading 1 (833 ps becomes 1833 ps), and the check
must fail six times, on the period and target of each design file. In the second the lane's functional
clock takes the period file's value as a literal (``-period 833``), which only the literal rule can see,
and the check must fail once. The target passes only if each copy fails on exactly those errors. The
check was also seen to fail on copies with a second or reformatted ``set core_period`` line in
``clock.sdc``, a functional SDC without its source line or with it moved after the clock, the top's
shift SDC sourcing ``clock.sdc`` by another form, a ``set core_period`` in a functional SDC, a clock on
port ``clk`` without ``-name``, a continued ``create_clock`` line, a design file without ``target_ns``
or with the period as a string, and a design file pattern that matches nothing. The fault target was
seen to fail when the design files given to it already held 1.833 ns, since the first copy then passed,
and when they held 0.834 ns, since the second copy then failed on more than its literal.
