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

====================== ======================================================================
Run                    What it checks
====================== ======================================================================
``workload``           15 valid cycles in 16 over many blocks, adaptation on, errors looped
                       back with their tags; prints the sustained rate and gives the activity
                       for power. The first block puts every pair's power at 1023 or 1024, on
                       either side of a leading-one step. The tap update rate inside a round,
                       ERR_DROPPED and CAPTURE_TIMEOUTS are checked.
``latency``            one pair without contention, 18 cycles; update spacing timed
``adapt``              the reference model's IQ-imbalance and skew channel; the error power
                       must fall by a factor of 4 within 8 tap rounds
``core_reset``         core reset alone in mid-traffic with error blocks in flight
``axi_reset``          AXI reset alone in mid-traffic; configuration defaults seen by the core
                       while the AXI domain is in reset
``first_access``       a block start and AXI accesses in the first cycle after each reset
``config_in_reset``    configuration with ``rst_n`` held low; status held off until
                       initialization ends; writes without byte 0 in the strobes, write and
                       read responses held for 5 AXI cycles with the next transfer waiting;
                       adapt_enable cleared for three blocks in mid-round
``errors``             lost, extra, mistagged and cut error blocks, the capture time-out and
                       the counters
``fullscale``          full-scale outputs on the mirror rows after three tap rounds
``update_then_filter`` a tap update followed 4 cycles later by a filter of the same pair
``malformed``          valids that differ, early and missing block starts, STATUS clears
                       against events, a forced park overrun
``schedule``           the output cycle of every pair against the reference model's schedule
                       over all 15 framing phases; then a block whose second half has one
                       valid cycle in 4, in which every pair must come out after 18 cycles
                       (older) or 19 (younger), and a normal block after it
``reset_stale_errors`` after ``core_reset``: the error source goes on returning the error blocks
                       of blocks output before the reset, with their old tags (0 and 15 among
                       them), and the first tap round must come from the 16th block after the
                       reset with its own errors
``reset_timing``       after ``first_access``: both edges of each reset alone, with the pin
                       5 ps before and after a clock edge, against the cycles of the interface
                       document, and the divider's restart after both resets were low
``tag_repeat``         after ``errors``: every output block's errors return, so an error block
                       with the captured tag from 16 blocks later arrives during a round, and
                       every update of the round must use the captured block's own errors
``lane3_block_start``  after ``update_then_filter``: a tap update for lane 3 granted one cycle
                       before a block's first completion, so that pairs 126 to 124 are granted
                       before 127; ``eq_block_start`` and the capture must follow the first
                       granted pair
====================== ======================================================================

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
49,673.

The port-trace test (``tests/trace/check_trace.sh``) runs the sustained workload for 48 blocks with tap
updates from the 16th block on and compares every output port in every cycle with ``tests/cases/trial_trace.txt``. That file is
written by the same script's ``--write`` mode from the trial RTL's dispatcher, pair bus and lane (commit
9b38163) over the current units, with the current AXI reset synchronizer in the trial top.

Mutants
-------

Each sign-off configuration draws its own mutants, the cluster's from every module and the lane's and the
update partition's from that partition's modules alone. The cluster draw simulates every mutant with all
twelve runs. The partition configurations give the bench the ``workload`` run alone, so a mutant that only
another run catches survives there. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

=============================== ================ ================
Configuration                   All modules      Control logic
=============================== ================ ================
``signoff/wleq_cluster.toml``   27 of 30         16 of 20
``signoff/wleq_lane.toml``      27 of 30         17 of 20
``signoff/wleq_update.toml``    27 of 30         17 of 20
=============================== ================ ================

The figures come from the sign-off runs of ``runs/016_first_full_signoff.rst``. You can repeat a draw
with ``signoff run CONFIGURATION --only mutants``. The survivors of the cluster draw, each simulated with
all twelve runs unless noted:

====================================================== ==============================================
Mutant                                                 Why no run fails
====================================================== ==============================================
lane 1 grant slot bit 2 inverted (``wleq_dispatch``)   filter and update use the same slot, so the
                                                       lane's slots are renamed consistently
tap sum bit 11 stuck at 1 in the saturation compare    every sum in the affected range already has
(``wleq_tap_update``)                                  bit 11 set; no change in function
gradient beat valid set during reset (``wleq_lane``)   the beat is overwritten before any use
pair valid set during reset (``wleq_update``)          the pair falls inside the power sweep
identity write to address 0 kept during reset          initialization writes the entry again
(``wleq_lane_ctrl``)
capture change on release (``wleq_capture``)           affects a flag only while no capture is open
block start dropped from the store condition           needs a block start with the same tag while
(``wleq_capture``)                                     filling, which cannot occur
====================================================== ==============================================

The RTL assertions catch the first, third and fourth, but the mutant runs leave assertions out.

The survivors of the lane draw, each also simulated with all twelve runs:

====================================================== ==============================================
Mutant                                                 Why the workload does not fail
====================================================== ==============================================
negative saturation of the tap sum lost                caught by ``fullscale``, because no tap sum
(``wleq_tap_update``)                                  falls below -32768 in the workload
-2044 in place of -2048 in the filter's negative       caught by ``fullscale``, because no output
saturation compare (``wleq_filter``)                   falls between -2047 and -2045 in the workload
lane compare of the gradient beats stuck true          the top passes each lane only its own beats,
(``wleq_tap_update``)                                  so the compare is always true
gradient beat valid set during reset (``wleq_lane``)   the rows staged in reset are overwritten by
                                                       the four beats of the first update before its
                                                       grant
gradient beat valid stuck at 1 (``wleq_lane``)         the top's beat registers hold the last beat, so
                                                       the lane stages the same row again
operation valid of stage 4 kept through reset          the core reset lasts at least two cycles, so
(``wleq_lane_ctrl``)                                   stage 5 and the read enable are still in reset
                                                       when it passes on
====================================================== ==============================================

The survivors of the update partition's draw, each also simulated with all twelve runs. The proof of the
first did not finish in time in the run above, and it proved the mutant equivalent in another run, which
then caught 28 of 30.

====================================================== ==============================================
Mutant                                                 Why the workload does not fail
====================================================== ==============================================
capture release kept through reset                     the partition's reset lasts at least two
(``wleq_update_req``)                                  cycles, so the capture is still in reset when
                                                       the release arrives
power entry 0 written in reset (``wleq_power``)        the sweep writes the entry again in cycle 2
                                                       after the release, before any read
``!err_busy`` stuck at 0 in the capture time-out       caught by ``errors``, because the workload
(``wleq_capture``)                                     has no time-out
phase check dropped from the capture-done event        a grant only answers a raised request, so the
(``wleq_update_req``)                                  phase is always REQUESTED when it comes
time-out event held in reset (``wleq_capture``)        caught by ``errors``
capture full on the pair count alone                   reasoned only, not proved. The last two
(``wleq_capture``)                                     pairs of a block complete together and are
                                                       dispatched in consecutive cycles, so the 128th
                                                       store follows the 127th at once.
====================================================== ==============================================

Coverage
--------

``signoff run signoff/wleq_cluster.toml --only coverage`` merges the line and branch coverage of all
twelve runs. They reach 99.6% of the counted lines (1,055 of 1,059) and 99.5% of the counted branches
(384 of 386), with no exclusion. The command leaves out three points that it finds in constant functions
or in code that parameters switch off. Two lines and branches are not reached. The default item of the
AXI transfer state in ``wleq_axi_regs`` cannot be: the state is reset to IDLE and only ever loaded with
one of its five named states. The arm in ``wleq_tap_update`` that saturates a tap sum at -32,768 can be,
but no present run drives a tap that far below full scale, because the first tap round now comes 16
blocks after reset and the full-scale run ends after three rounds.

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
=========================================================== ======================================

Netlist checks
--------------

Four scripts of the project's own check the netlists of all levels. Run them all with ``make checks``
or one at a time by target. Each prints its progress, ends with a PASS or FAIL line that names its
figure, and fails when an input is missing. They read the routed netlists in ``build/LEVEL/final``
and fall back to the placed ones (``3_place.v``), and they write to ``build/checks``. You can check
another netlist with ``--netlist LEVEL=FILE``.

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
                                          all levels, at most 100 ps. Before routing it uses
                                          estimated parasitics and ideal clocks, and fails.
``slvt-share``  ``slvt_share_pct``        SLVT cells over all standard cells except taps, fillers and
                                          decaps, each lane counted four times, at most 32%.
=============== ========================= ==========================================================

The simulations use the kit's cell models without timing. Each check was seen to fail on a netlist
copy with one scan link cut, one reset cut, or every RVT cell of the lane made SLVT (52.8%). On the
placed netlists the scan check found four spare flops of the top without a clock on chain 9, which the
spare-cell script now clocks.

Not covered yet
---------------

Gate-level simulation of the top's final netlist with the current bench and revision B are not run yet.
On the routed netlists ``make checks`` passed: no broken chain of 22, no unknown control output of 15,
flat setup +18.3 ps and hold +10.9 ps, core skew 40.8 ps, SLVT 11.0% of 116,137 cells. The STATUS clear timing is tested on the frame-error bit only.
