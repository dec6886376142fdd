Measurement at 0.833 ns: release 2.0's design at the 1.2 GHz grade
===================================================================

Release 2.0's RTL and flow were built at a core period of 0.833 ns, every level to routing and both revisions
to their views, with flat timing by path class. Every run used ``NUM_CORES=4``. The grade keeps the
specification's port delays in picoseconds, so the core ports lose the full 59 ps inside the die and the
AXI4-Lite ports 118 ps; the partition channels (60% of the period, 499.8 ps) and the functional-mode scan
ends (half the period, 416.5 ps) keep their shares, and the error-bin budget stays 615 ps.

Constraints and goals
---------------------

The period now has one source, ``constraints/clock.sdc`` (833 ps). Every functional SDC and the top's shift
SDC source it, and the shift mode's bound on the reset wire reads it in place of a literal 892 ps. The
flow's copies of the SDCs and the model step's copy take the file in (the model step could not read its
constraints from a work folder until then). ``make period-source`` checks that the design files and every SDC
agree with it. Each configuration's goal is ``period_clk_ns`` at most 0.833. Run with ``--only slack,goals``
on release 2.0's build and constraints, all four failed it::

  wleq_lane          fail period_clk_ns: 0.892 (at most 0.833)   setup_slack_ns=0.014252
  wleq_update        fail period_clk_ns: 0.892 (at most 0.833)   setup_slack_ns=0.021395
  wleq_cluster       fail period_clk_ns: 0.892 (at most 0.833)   setup_slack_ns=0.034846
  wleq_cluster-eco   fail period_clk_ns: 0.892 (at most 0.833)   setup_slack_ns=0.03504

Revision B's nets in revision A
-------------------------------

From this run on, the top holds the nets that the revision B change cuts, taps or lifts on M2 to M3 (the
ECO's own top layer) before global and detailed routing and in the routed repair. The change's choice of
registers, spares and input nets moved to ``flow/eco_select.tcl``, which both revisions read. On release
2.0's layout it selects 20 nets, exactly the existing nets among the ECO's 48 rewired ones. Here the global
route held 21 nets and the detailed route the same 21 that the ECO later rewired (one copy of the core reset
was renamed by the repair between the two). The update grant's D net (``_07654_`` in this netlist) now has
wire on M1 to M3 only, where release 2.0 routed it to M7.

First attempt: the outline moved
--------------------------------

The partitions were synthesized against 0.833 ns and grew by about 1% (lane cells 2,342.9 to 2,364.3 um2,
update 2,384.0 to 2,410.7 um2). The outline step rounds the partition height to groups of eight rows, and the
larger netlists crossed a step: 84.24 um became 86.40 um, which gives a 296.9 x 189.0 um die. The top then
stopped in global routing::

  [ERROR DRT-0073] No access point for u_update/err_a_data[0] (wleq_update). 103 pins have none

since the top's planned pins no longer met the taller update partition's north edge. The outline is released
and fixed, so ``PARTITION_HEIGHT`` now keeps 84.24 um, as the partitions already keep their core widths; the
step prints the height that the netlists alone would give. Both partitions were built again. At the released
outline the lane starts at 52.7% and the update partition at 52.6% of its core, against the floorplan rule's
52% for a new outline; the die, the pins and the channels are release 2.0's.

Stage reports
-------------

========== ===================== ===================== ===================== =====================
Level      placed setup / hold   tree setup / hold     global route          final setup / hold
========== ===================== ===================== ===================== =====================
lane       -5.8 / -8.5           +6.0 / +11.3          +7.7 / +12.1          +18.5 / +10.3
update     +12.7 / -4.6          +5.0 / +9.8           +4.9 / +5.5           +2.2 / +12.4
top        -6.2 / -2.5           +6.4 / +7.2           -0.2 / +7.0           +20.4 / +7.4
========== ===================== ===================== ===================== =====================

Every global route ended without overflow, and every detailed route without violations. The top's routed
repair found nothing to mend.

Sign-off, ``--only slack,clocks,electrical`` (ps, setup at SS, hold at FF, both modes):

================== =========== ========= ==========================================================
Configuration      setup       hold      worst setup path
================== =========== ========= ==========================================================
wleq_lane          +21.0       +10.1     multiplier stage of the filter
wleq_update        +3.5        +11.7     ``err_b_data`` input to its register, behind the hold
                                         buffers that the port's least delay needs
wleq_cluster       +15.0       +7.7
wleq_cluster-eco   +15.0       +7.7
================== =========== ========= ==========================================================

Flat timing by class
--------------------

``make checks`` (flat timing over all levels, revision A): setup +19.2 ps at SS, hold +7.4 ps at FF, core skew
51.6 ps at SS (39.3 ps in release 2.0, limit 100). The prediction is release 2.0's class less 59 ps (118 ps for
the AXI4-Lite ports), as the plan read it from run record 026.

======================================= ========= ========= ===== ===================================================
Class (worst setup at SS, hold at FF)   predicted measured  hold  cause of the worst path
======================================= ========= ========= ===== ===================================================
lane, filter products                   -49       +21.5     +10.3 logic depth: y_q to low_q, the 16 x 7-bit half
                                                                  product and its carry chain
update, complex products                -42       +19.2     +14.0 logic depth (18 cells from y_q to low_q) and
                                                                  clock arrival: the launch's gated branch is
                                                                  15.5 ps later than the capture's, net of CRPR
update, power                           -32       +25.2     +15.4 logic depth: square_2 to pair_sum_3
dispatcher and grants                   -26       +50.7     +14.2 logic depth: read_pointer_q to
                                                                  grant_address_b_q (+48.4 in revision B)
update, error-bin inputs from the die   -19       +28.0     +26.0 port budget (615 ps) and wire, with the hold
                                                                  buffers of the port's least delay
lane, tap sum                           -17       +66.9     +11.7 register-file clock-to-output (rdata_out) and
                                                                  the adder
revision B's changed registers          +18       +22.8     +20.1 logic depth behind ``in_block_q``, with the grant
                                                                  net on M1 to M3 (revision B's top)
AXI4-Lite inputs                        n/a       +108.7    +76.7 port budget against the forwarded clock and the
                                                                  shift mode's hold buffers
AXI4-Lite outputs                       n/a       +418.3    +55.2 port budget and port buffer
``eq_`` outputs                         n/a       +77.2     +43.8 port budget (380 ps), wire and port buffer
top, other                              +42       +85.6     +7.4  hold: the scan hop from the AXI clock divider
======================================= ========= ========= ===== ===================================================

Every class meets with room, and the plan's prediction missed by 60 to 77 ps in each core class. As at
0.892 ns, synthesis against the shorter period took the loss back: the die's synthesized cells rose from
86,614 to 88,199 (lane 15,467 to 15,781, update 15,741 to 16,134, top 9,005 to 8,941), with more LVT and SLVT
cells in the partitions (lane SLVT 1,782 to 2,151, update 1,816 to 2,039). The routed SLVT share is 11.0% of
119,207 cells (lane 12.2%, update 10.3%, top 6.3%), against 10.0% in release 2.0 and the 32% limit.

Planned fixes: none. No class misses, so no lever of the plan (threshold flavors, placement, useful skew,
RTL) was taken, and the RTL is unchanged. The update partition's own sign-off slack (+3.5 ps, on the error-bin
inputs) is the smallest margin; the routed layout repeats exactly at ``NUM_CORES=4``, which the release run
relies on.

Revision B
----------

The ECO on this revision A took the same spares, rewired 49 nets on M2 and M3 and added, moved, removed and
resized no cell. Its changed registers read +22.8 ps setup and +64.5 ps hold in the ECO's own timing, and
+22.8 ps setup in flat timing. The wiring difference changes four masks::

  DEF layers with new shapes: M1 V1 M2 V2 M3
  DEF layers with shapes taken away only:
  masks changed 4 (metal 2, via 2): V1 M2 V2 M3

against 12 (V1 to M7) in release 2.0. The M1 statements change only where the mask stays the same.

Cluster models
--------------

``make model-timing`` on revision A's models failed: up to 0.92 ps optimistic (shift mode, typical,
``axi_clk_out`` hold fall), and 0.5 to 0.7 ps in several classes at typical and fast, since the margins that
run record 027 derived on release 2.0's layout carried no spare. Record 027 continues with the fix.
