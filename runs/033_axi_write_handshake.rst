AXI4-Lite write at its handshake
================================

The AXI4-Lite slave (``wleq_axi_regs``, in the top) wrote in its write-accept cycle from the address, data
and strobes alone. A master reset by ``axi_rst_n`` drops its VALIDs at the fall of the pin, two or three AXI
cycles before the slave's reset edge, so a write that lost its VALIDs in the READY cycle still acted. The
fix gates the write and the move to the response by AWVALID and WVALID at the edge that ends that cycle.
Only revision A's top RTL changed, so the top was laid out again and revision B's ECO made again on it. All
runs used ``NUM_CORES=4``. The machine was new and its cache empty, so every level was built from the
committed files.

The change
----------

``make axi-regs-handshake`` (in CI) runs a unit testbench of the top's AXI corner with a master that drops
its VALIDs at the fall of the pin, in each half of the READY cycle. On the block before the fix::

  axi_regs_tb: a first half: STATUS clear dropped in its READY cycle, reset edge at AXI edge 2, cycles with a response: 1, STATUS 0x00000004, 2 checks failed
  axi_regs_tb: b second half: MU_SHIFT write dropped in its READY cycle, reset edge at AXI edge 3, cycles with a response: 1, core cycles with cfg_mu_shift 31: 3, MU_SHIFT 0x00000001, 2 checks failed

and on the fixed block STATUS reads 0x00000006, no response follows and ``cfg_mu_shift`` never shows 31.

The first version gated the read-accept state by ARVALID too. The cluster testbench failed three runs on
it (``core_reset_read``, ``reset_timing``, ``axi_reset_in_flight``). Its held-response run drops ARVALID at
the falling edge inside the ARREADY cycle and expects the read data, so it fails whatever the simulator's
scheduling (it was not run in the event-driven simulator with the read gate). The read gate was taken out: a read's address is registered in the idle cycle and the read has no side
effect, so it is answered as before, and the interface document says so.

Sign-off's simulator
--------------------

With the write gate alone, ``axi_reset_in_flight`` still fails in sign-off's bench and coverage checks::

  fail run/test=axi_reset,then=axi_reset_in_flight: BENCH FAIL: axi_reset_in_flight with 2 errors, after:
  ERROR cycle 7830: no OKAY response to the write in the first AXI cycle after the release

The run drops AWVALID and WVALID with a nonblocking assignment at ``@(posedge axi_clk_out)``, just after the
handshake edge. Sign-off builds the bench in Verilator 5.046 with ``--timing``, which shows that value to
the design's ``axi_clk`` registers on the same edge. A two-flop case outside the design (a register on a
divided clock, the bench waiting on a buffered copy of it) printed ``seen=0`` in Verilator and ``seen=1`` in
the event-driven simulator, which follows the standard's scheduling. The same run passes in the
event-driven simulator on both revisions (``make bench-axi-reset``, in CI), and it fails there on a copy
whose write-accept state never reaches the response (``no BVALID one cycle after the write to 014``). The
gate-level runs and the mutants' run without a mutant, which sign-off builds from netlists and from the
RTL as Yosys writes it, pass it.

``signoff/pending`` holds the bench and coverage rows of ``wleq_cluster`` and ``wleq_cluster-eco`` with
reasons that start with "tool:". No coverage figure was measured for this design. The race was the cluster
testbench's, which dropped those VALIDs on the handshake edge itself. The testbench of release 4.1 drops
them 5 ps after that edge, and run record 034 gives its runs.

Layout
------

The partitions' netlists, DEFs and Liberty views are byte-identical to release 4.0's, built from a clean
clone of 9d76056 on the same machine (their GDS differ only in the time stamps), and their sign-off
figures are release 4.0's. The top's netlist differs. Four things stopped or missed on the way:

* The first layout (with the read gate) met sign-off slack, +16.1 ps.
* Without the read gate, synthesis left no inverter on the QN net of ``u_dispatch.update_pending_q``, and
  revision B's selection stopped the top's global routing (``FLW-1003 ECO: no copy of _02644_ of that
  polarity``). ``flow/eco_select.tcl`` now makes a missing polarity from a spare INVx1 of the dispatcher's
  group.
* Sign-off then read ``err_a_data[20]`` into the update partition at -5.0 ps (22 endpoints), where the
  flow's final report read +2.8 ps. The flow's constraints count the port budgets from the registers' mean
  clock arrival as measured at the clock tree stage; sign-off measures it on the final layout, 4.7 ps later
  on this path. Reading the constraints again in the routed repair (``ECO_CONSTRAINTS_TCL``) showed the
  cause: the repair saw +5.6 ps before its hold repair, which turned the path's port buffer from BUFx3 SLVT
  into BUFx2 RVT on global-route estimates and left -2.0 ps on the routed wires (sign-off -4.9 ps).
* With hold repair keeping 15 ps of setup in hand on global routes (``ECO_HOLD_SETUP_MARGIN``) and a 5 ps
  setup target for the routed repair (``ECO_SETUP_TARGET``), the buffer stayed and sign-off read +14.4 ps.

The partitions set neither variable, so their repair is unchanged, and their final DEFs stayed
byte-identical.

========================== ================== ================== ==================
Top, flow's figures        place              grt                final
========================== ================== ================== ==================
release 4.0 (record 031)   -4.8 / -1.3        -3.1 / +8.3        +3.6 / +8.9
this record                -5.5 / -3.6        -5.5 / +7.7        +2.8 / +8.0
========================== ================== ================== ==================

Setup / hold in ps, the flow's own timing with the constraints of the clock tree stage. Global routing
ended without overflow.

Sign-off
--------

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` on commit aa17570 renewed ``runs/signoff.csv``
(commit 16bfe05)::

  SIGNOFF PASS wleq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wleq_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wleq_cluster (not signed off): 27 passed; open: bench, coverage; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN wleq_cluster-eco (not signed off): 28 passed; open: bench, coverage; not applicable: antenna, rebuilt, faults, record
  PASS flat_timing: setup_wns_ps 8.8 hold_wns_ps 5.7 core_skew_ps 46.5 (skew limit 100)
  PASS slvt_share_pct 11.3 of 122483 cells (limit 32)
  power_match: PASS, revision A 174.31 mW, revision B 174.47 mW, difference +0.17 mW (within 0.5)

Every check that ``make signoff`` adds passed (checks, checks-eco with flat +8.8 / +6.2 ps, equiv-eco,
model-stops, pin-plans-fault, power-revisions) except ``make model-timing``, which failed on both
revisions::

  func slow: scan_out[10] hold fall +0.21 ps on the model, optimistic beyond the rounding of 0.01
  FAIL model_timing: worst_slack_ps 7.8 checks 10080 ports 843 largest_optimism_ps +0.21 largest_pessimism_ps +3.38 (rounding 0.01, pessimism bound 4.0; 39 s)

The top's chain-end wires changed with the layout, and the ``scan_out`` early term was still release 3.0's
1.30 ps. It is now 1.61 ps (the 0.21 ps and the 0.1 ps rounding step, commit 6183da4), and ``make
model-timing`` passed on both revisions (optimism -0.02 and -0.03 ps, pessimism at most 3.38 ps). The
models are not part of the sign-off runs, so the recorded figures stand.

=================================== ========================== ==========================
Figure                              Release 4.0 (record 032)   This record
=================================== ========================== ==========================
setup slack, top / revision B       +15.3 / +15.0 ps           +14.4 / +14.4 ps
hold slack, top / revision B        +8.6 / +8.6 ps             +7.9 / +7.9 ps
flat setup / hold / core skew       +8.7 / +7.4 / 42.3 ps      +8.8 / +5.7 / 46.5 ps
error-bin spare against flat        +21.8 setup, +5.4 hold     +22.6 setup, +3.1 hold
synthesized top cells               8,977                      9,060
placed cells (die)                  122,459                    122,483
SLVT share (top)                    11.2% (8.9%)               11.3% (9.6%)
static IR drop, top                 1.36%                      1.36%
power at TT, A / B                  174.30 / 174.47 mW         174.31 / 174.47 mW
revision B                          48 nets, 4 masks,          50 nets, 4 masks (V1, M2,
                                    changed registers +76.0    V2, M3), 0 cells changed,
                                                               changed registers +146.5
cluster models against flat         -0.07 / +3.41 ps           -0.02 / +3.38 ps
coverage                            99.8% / 99.8%              not measured (open)
=================================== ========================== ==========================

The partitions' figures are release 4.0's. The top's worst setup path in sign-off is an ``err_`` input to
the update partition's pin. The error-bin registers' hold spare against flat timing fell from 5.4 to
3.1 ps, because flat timing's worst hold of the class moved with the top's wires.

Clean build
-----------

On a clean clone of 16bfe05 beside the lock, with ``build/`` empty, ``make -j2 signoff NUM_CORES=4`` ran for
73 minutes::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN wleq_cluster (not signed off): 28 passed; open: bench, coverage; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN wleq_cluster-eco (not signed off): 29 passed; open: bench, coverage; not applicable: antenna, rebuilt, faults
  PASS model_timing: worst_slack_ps 7.8 checks 10080 ports 843 largest_optimism_ps -0.02 largest_pessimism_ps +3.38 (rounding 0.01, pessimism bound 4.0; 46 s)
  PASS model_timing: worst_slack_ps 7.9 checks 10080 ports 843 largest_optimism_ps -0.03 largest_pessimism_ps +3.38 (rounding 0.01, pessimism bound 4.0; 45 s)

The record check compared every figure with ``runs/signoff.csv`` and passed on all four. Every check that
``make signoff`` adds passed, and the final DEFs of all three levels and of revision B's top are
byte-identical to those of the record build. That make call ended with "every level of both revisions and
every check passed", which said nothing of the open rows; ``make signoff`` now names the configurations
whose sign-off is open.

Not checked
-----------

The read-gated RTL was not run in the event-driven simulator. The two-flop case that shows the simulators'
difference was run outside the repository and is not kept. No coverage figure exists for this design,
and no release run was made, since ``--release`` cannot pass with open rows.
