Reset synchronizers and the first capture after reset
=====================================================

A second reading of the plan found two faults that change the RTL (design
review cases 16 and 15). Every level was synthesized and laid out again on
the changed RTL.

RTL changes
-----------

The reset synchronizers drove the synchronous resets and the configuration
defaults straight from flops that the reset pin set at once. An AXI reset that
fell just before a clock edge therefore reached the configuration registers,
and the core logic that reads them, with no launching clock edge, so neither
simulation nor static timing saw the broken setup and hold. Each reset now
passes two flops that the pin sets at once and two plain flops behind them,
and every synchronous reset comes from the last one. The AXI reset's plain
flops run on the core clock (``wleq_axi_reset_sync``), because the AXI clock
stops while both resets are low and the core must still see the configuration
defaults. The slave's READY and VALID outputs come from its state alone: a
reset launched at a core edge half an AXI cycle before an AXI edge would
have left no time of the output budget.

The first form of the AXI synchronizer let its plain flops move at every core
edge. The bench then saw the AXI domain leave reset one AXI cycle early,
because in zero-delay simulation the AXI registers, whose clock comes from the
divider flop, sample a core register that changes on the same edge, while
static timing and the silicon capture it one AXI edge later. The plain flops
now move only at the core edge in the middle of an AXI cycle (``axi_clk_high``,
as the status samples do), which the divider holds high while it is stopped,
and both simulators agree with the interface document.

The update partition could start its first capture after a core reset at the
first block start, while error blocks of blocks output before the reset were
still returning with tags that the restarted counter hands out again. It now
starts no capture before the 16th block start after a core reset.

Cells after synthesis:

============== ========== ==========
level          before     after
============== ========== ==========
wleq_lane      15,317     15,317
wleq_update    15,475     15,533
wleq_cluster   8,992      8,958
============== ========== ==========

The lane's netlist did not change. The update partition gained the block
start counter, and the top lost the gating of the AXI outputs.

Update partition: overflow at the register file row
---------------------------------------------------

The changed netlist placed a little differently, and global routing of the
update partition left two gcell edges over capacity on M6, the top layer, at
the pin edge of ``u_err_park.u_ram_b``::

  M6              121400         24491           20.17%             1 /  0 /  2
  violation type: Horizontal congestion
        srcs: net:_03988_ net:_14742_ net:_14897_ net:_14899_ net:clknet_2_1_0_clk
        comment: capacity:6 usage:7 congestion:1
  [ERROR FLW-0945] Global routing left overflow, see .../congestion.rpt.

Horizontal nets that cross the row of register files can only pass over the
files on M6, which the grid's straps already narrow. M6 carries no cell or
register file pin, so the detailed router needs little of its reserve there.
The update partition now keeps 7% of M6 in reserve instead of 15%
(``TOP_LAYER_ADJUSTMENT``), and global routing ended with no overflow and
detailed routing with no violation.

Top: scan hop from the AXI clock divider
----------------------------------------

The new placement changed the serpentine order of the scan chains, and the
divider's chain successor became ``u_axi_regs.rdata_q[24]``, an AXI register.
The divider's output is the AXI clock net, which hold repair leaves alone, and
the AXI registers are clocked about 150 ps after the divider in the functional
clocks that the flow times with the scan enable free::

  u_clocks.u_divider/QN (SDFHx1_ASAP7_75t_R)           186.7
  u_axi_regs.rdata_q[24]$_DFFE_PP_/SI                  203.5   data arrival time
                                                        -95.8   slack (VIOLATED)
  Summary: stage 6_final wns 58.3 tns 0.0 hold -158.8

The stitching now takes a list of successors (``SCAN_SUCCESSORS``) and puts
``u_clocks.phase_q`` right after the divider, the register whose clock the
divider's lead is set against (record 014). The final hold slack by the flow
went from -158.8 to +11.8 ps.

Top: overflow above the merge registers
---------------------------------------

The synchronizer's enable changed the top's netlist once more (8,976 cells),
and global routing of the top then left one M2 edge at its capacity, in the
top region just below the horizontal channel::

  M2              507002         48407            9.55%             1 /  0 /  1
  violation type: Horizontal congestion
        srcs: net:clknet_leaf_5__03653_ net:net1156 net:net1483 ... net:net604
        comment: capacity:13 usage:13 congestion:1
        bbox = (173.2800, 88.3500) - (173.8500, 88.9200) on Layer -

The cells around it are the merge registers of lane 1's result channel and
the pair bus registers of the update partition, 68 instances in 7 x 7 um, with
their clock leaf and scan enable. The top region is filled to about a fifth,
but at the partitions' placement density of 0.62 the placer packs each group
of registers that tightly next to its partition pins. The top now places at a
density of 0.55. Global routing ended with no overflow and detailed routing
with no violation. Setup after global placement fell to -93 ps, since the
groups spread out, and the placement repair recovered it (+26.7 ps after
detailed placement, +46.6 ps on the final layout).

The layouts of this record were made with 4 threads (``NUM_CORES``, the
Makefile's default), at which the partitions gave the same results as at 8
and 12.

Update partition: the RTL check's register pairing
--------------------------------------------------

The ``rtl`` check of record 013, which left 216 multiplier registers of the
gradient unpaired, passed on the changed layout without a change to the
gradient. Runs of ``signoff run signoff/wleq_update.toml --only rtl`` on the
old layout with variants of the RTL found the cause:

=========================================================== ========
RTL variant (old layout)                                    rtl
=========================================================== ========
as committed                                                216 fail
before the assertions were armed                            pass
arming by an ``initial`` block, or with no initializer      216 fail
arming in ``wleq_gradient`` alone                           pass
arming everywhere but ``wleq_gradient``                     216 fail
as committed, arrays assigned element by element            pass
=========================================================== ========

The multipliers assigned whole arrays (``x_q <= x_next``, ``high_q <=
high_next``, and ``input_re``, ``error_re`` and ``error_im`` in the
gradient). The RTL reader turns each into one flat vector, in some cases under
another net's name (``b_re`` for ``input_re``, ``high_part`` for
``high_q``), while synthesis names every element (``high_q[i][j]``). The check
then pairs these registers only by their behaviour, and an unrelated change,
such as the arming, tips it either way. The arrays are now assigned element
by element in ``wleq_cmul`` and ``wleq_gradient``, the check pairs them by
name, and synthesis gives both partitions' netlists byte for byte as before.
About 690 points of the multiplier datapath are still decided only in the
check's random cycles, so the equivalence proof of the partition is the
check that covers them. ``make equiv-wleq_update`` proved the routed netlist
equal to the RTL with ``scan_en`` at 0, in 6 seconds.

Figures
-------

================================ ============ ============ ============
final layout, by the flow        wleq_lane    wleq_update  wleq_cluster
================================ ============ ============ ============
setup slack (slow)               18.3 ps      21.0 ps      46.6 ps
hold slack                       8.2 ps       14.4 ps      11.0 ps
global route overflow            0            0            0
router violations                0            0            0
================================ ============ ============ ============

Flat timing over all levels (``make flat-timing``) gave setup +18.3 ps at the
slow corner, hold +8.7 ps at the fast corner and 37.1 ps of core skew, and the
other project checks passed on the routed netlists (``make checks``: no broken
chain of 22, no unknown control output after reset, SLVT 10.7% of 116,667
cells). The worst hold path over the hierarchy at the slow corner is the AXI
reset's last flop to the slave's state register, a path that the change
created and repair padded.
