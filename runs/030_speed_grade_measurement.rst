Measurement at 0.769 ns: release 3.0's design at the 1.3 GHz grade
===================================================================

Release 3.0's RTL and flow were built at a core period of 0.769 ns, every level to routing and both revisions
to their views, with flat timing by path class. Every run used ``NUM_CORES=4``, and revision B ran its ECO step
with ``ECO_REPORT=1`` (a timing miss of the changed registers is stated and every output written). The grade
keeps the specification's port delays in picoseconds, so the core ports lose the full 64 ps inside the die and
the AXI4-Lite ports 128 ps; the partition channels (60% of the period, 461.4 ps), the top's functional-mode
scan ends (half the period, 384.5 ps) and the reset wire (one period) keep their shares, read from
``constraints/clock.sdc``. The update partition's error-bin budget stayed release 3.0's 615 ps and 0 ps.

Constraints and goals
---------------------

``constraints/clock.sdc`` holds 769 ps, the design files 0.769 ns, and every configuration's
``period_clk_ns`` goal is at most 0.769; ``make period-source`` passed (769 ps in 3 design files, 7
constraint files checked). To see the goal fail once, release 3.0 (commit 307536a) was built unchanged from a
clean clone in a build folder of its own, with only the goals set to 0.769, and run with
``--only slack,goals`` (its figures repeat release 3.0's: +21.0, +3.5, +15.0 and +15.0 ps of setup)::

  wleq_lane         fail period_clk_ns: 0.833 (at most 0.769)   setup_slack_ns=0.020979
  wleq_update       fail period_clk_ns: 0.833 (at most 0.769)   setup_slack_ns=0.003464
  wleq_cluster      fail period_clk_ns: 0.833 (at most 0.769)   setup_slack_ns=0.015045
  wleq_cluster-eco  fail period_clk_ns: 0.833 (at most 0.769)   setup_slack_ns=0.015045

Stage reports
-------------

Setup at SS and hold at FF in ps, from the flow's own timing of each stage (runs/table.csv):

========== ===================== ===================== ===================== =====================
Level      placed setup / hold   tree setup / hold     global route          final setup / hold
========== ===================== ===================== ===================== =====================
lane       -1.8 / -9.5           -13.7 / +5.4          -8.6 / +12.1          -2.2 / +11.5
update     +5.9 / -6.1           +6.3 / -29.0          +4.8 / -18.7          +1.6 / -14.8
top        +0.2 / -0.2           -51.2 / +8.2          -6.2 / +10.0          +8.6 / +9.7
========== ===================== ===================== ===================== =====================

Every global route ended without overflow and every detailed route without violations.

Sign-off, ``--only slack,clocks,electrical,goals`` (ps, setup at SS, hold at FF, both modes):

================== =========== ========= ==========================================================
Configuration      setup       hold      worst path
================== =========== ========= ==========================================================
wleq_lane          +0.4        +11.5     setup: ``lane_id[1]`` to the enable of the tap update's row
                                         clock gate (``u_tap_update.gen_row[3].u_row_gate``)
wleq_update        +4.9        -15.1     hold: ``err_b_data[38]`` to its register; 101 to 103
                                         endpoints miss, all error-bin inputs
wleq_cluster       +21.1       +6.8      hold: the AXI4-Lite configuration registers
wleq_cluster-eco   +21.9       +7.0
================== =========== ========= ==========================================================

The slack, clocks and electrical groups passed on the lane and both tops; the update partition failed slack on
hold only. The flow's own timing of the lane reads -2.2 ps on the same clock gate enable, which its routed
repair could not mend (the clock gates are on the repair's don't-use list).

Flat timing by class
--------------------

``make checks`` (flat timing over all levels, revision A): setup +9.2 ps at SS, hold +8.0 ps at FF, core skew
41.0 ps (51.6 ps in release 3.0, limit 100). The prediction is release 3.0's class (run record 028) less
64 ps (128 ps for the AXI4-Lite ports). Every path falls in a class: flat timing now has classes for the
register files' address, data and enable pins and for the clock gates' enables of each level, and fails when
the design's worst setup or hold is no class's worst (it was each class's worst here at every corner).

======================================= ========= ========= ====== ===================================================
Class (worst setup at SS, hold at FF)   predicted measured  hold   cause of the worst path
======================================= ========= ========= ====== ===================================================
lane, filter products                   -42.5     +9.2      +11.9  logic depth: ``y_q`` to ``high_q``, the half
                                                                   product and its carry chain
lane, tap sum                           +2.9      +36.0     +12.1  register-file clock-to-output (``rdata_out``) and
                                                                   the adder
lane, register-file inputs              n/a       +254.0    +16.0  address from ``u_ctrl``; hold: the write enable
lane, clock-gate enables                n/a       +190.5    +62.6  the filter's row stage to its column gates
lane, other                             n/a       +150.0    +13.8  the dispatcher's slot to ``op_slot``
update, complex products                -44.8     +17.5     +13.8  logic depth, ``y_q`` to ``high_q``
update, power                           -38.8     +16.3     +16.2  logic depth, ``cross_1`` to ``square_2``
update, error-bin inputs                -36.0     +26.6     +9.0   port budget and the top's buffer and wire; hold:
                                                                   the partition's hold buffers
update, register-file inputs            n/a       +188.6    +21.0  the power sweep's write address
update, clock-gate enables              n/a       +173.1    +69.4  the power sweep's count to the write gate
update, other                           n/a       +63.3     +14.1  the AXI reset to ``nominal_power_q``
dispatcher and grants                   -13.3     +17.0     +11.1  logic depth, ``write_pointer_q`` to
                                                                   ``grant_address_a_q``
revision A's changed registers          n/a       +571.4    +22.3  ``pair_mask_q`` (scan input); revision B below
top, register-file inputs               n/a       +115.8    +22.5  the bin input's position to the park's read
                                                                   enable
top, clock-gate enables                 n/a       +169.6    +123.0  the gradient's lane to the top's gates
AXI4-Lite inputs                        -19.3     +106.2    +53.7  port budget against the forwarded clock
AXI4-Lite outputs                       +290.3    +284.3    +53.9  port budget and port buffer
``eq_`` outputs                         +13.2     +65.0     +33.1  port budget (380 ps), wire and port buffer
top, other                              +21.6     +60.9     +8.0   hold: ``bin_a_data`` to its register
======================================= ========= ========= ====== ===================================================

Every class meets in flat timing, and each core class did 38 to 61 ps better than the prediction: as at 0.833
ns, synthesis against the shorter period took most of the loss back. Synthesized cells: lane 16,203 (15,781
at 0.833 ns), update 16,485 (16,134), top 8,984 (8,941). The routed SLVT share is 10.9% of 122,023 cells
(lane 11.0%, update 11.6%, top 9.2%), against 11.0% in release 3.0 and the 32% limit. The lane starts at
53.2% of its fixed core (52.7% in release 3.0) and routes at 57.3%; the update partition routes at 56.2%
(the floorplan check's bound is 60%).

Error-bin arrival frame
-----------------------

Flat timing now measures the arrival behind the update partition's ``err_`` pins, counted from the mean clock
arrival of the partition's 3,367 registers through the top's tree and its own:

====== ================== ====================== ============ ========================== ===============
Corner arrival at pin     partition's mean clock input delay  die's pins                 buffer and wire
====== ================== ====================== ============ ========================== ===============
SS     884.0 ps, latest   277.3 ps               606.7 ps     823.1 ps: 520 ps, +25.8 ps 60.9 ps
                                                              offset
FF     169.1 ps, earliest 155.7 ps               13.4 ps      151.1 ps: 0 ps, -4.5 ps    17.9 ps
                                                              offset
====== ================== ====================== ============ ========================== ===============

The offset is the top's reference (its mean clock arrival) against the partition's. Release 3.0's split
budgeted 50 ps of port buffer, 15 ps of wire and 30 ps of skew (615 ps), and 0 ps at least. The 0 ps minimum
is what the update partition misses: its error-bin registers sit on ungated leaves whose clock arrives 26 ps
after the partition's mean at FF (the mean is pulled by the registers behind RVT clock gates, which slow down
more at SS than the LVT tree buffers), so each input needs about 42 ps of hold delay at FF, which at SS does
not fit in front of the 615 ps maximum.

Revision B
----------

The ECO on this revision A took the same spares, rewired 48 nets on M2 and M3, and added, moved, removed and
resized no cell. Its changed registers read +2.1 ps setup and +75.0 ps hold in the ECO's own timing (+22.8 ps at
0.833 ns; the prediction was -41.2 ps), and sign-off read +21.9 ps setup and +7.0 ps hold over the whole top.
The wiring difference changes four masks, as in release 3.0::

  masks changed 4 (metal 2, via 2): V1 M2 V2 M3

Planned fixes
-------------

* Update partition, error-bin hold: derive its error-bin budget from this frame, with a 5 ps margin for the
  change of the top's wire, buffers and tree between layouts: 612 ps at most (606.7 + 5) and 8 ps at least
  (13.4 - 5). The measured offset of the clock references replaces the 30 ps skew allowance. Flat timing
  checks the two numbers on every build. The 8 ps minimum leaves about 34 ps of hold delay to add at FF,
  which fits in front of the 612 ps maximum at SS.
* Lane, clock-gate enable from ``lane_id``: the gate's clock pin is near the tree's root (78 ps against the
  reference register's 200 ps at SS) and the RVT gate's enable setup is 57 to 64 ps at SS. The routed repair
  gives each clock gate whose enable misses the SLVT gate of the same footprint (34 to 41 ps of setup), and
  repairs the rest. ``lane_id`` is tied at the top, so flat timing has no such path.
* No other class misses, so no RTL, floorplan, skew or further threshold-flavor lever is taken.
