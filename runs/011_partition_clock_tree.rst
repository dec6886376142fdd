Clock tree of the partitions
============================

The partitions now go on from detailed placement through the clock tree,
global and detailed routing to GDS (``make lane-views update-views``). The
tree is built with these settings (``flow/backend.mk``):

* LVT buffers from BUFx4 to BUFx12f, leaf clusters of at most 16 sinks
  within 20 um, and the leaf wires priced at M5 (19 ohm/mm) instead of the
  platform's clock value of 51 ohm/mm.
* The register files' ``wclk`` and ``rclk`` pins are taken off the clock
  before the tree and put back on the register tree after it.
* The tree's cells are kept out of timing repair, and the stage (and global
  routing) fails when the spread of the registers' clock arrivals exceeds the
  limit at either corner.
* The constraints are read again after the tree (port budgets from the mean
  arrival), with ``scan_en`` left free so that hold repair sees the shift
  paths. Hold is repaired to 12 ps, so that the 4 to 6 ps that flat timing
  at the top takes off still leave a margin.

Register file clocks on a shared leaf
-------------------------------------

The first run hung each register file clock pin on the nearest leaf net of
the tree. The tree itself came out even, but the stage's skew check failed::

  [INFO CTS-0901]  Latency 192.0 - 199.7 ps, skew 7.8 ps, largest slew at a register 36.0 ps, wire 6028 um
  Clock tree: clk slow skew 49.8 ps, latency 185.1 (u_filter.last_row[1][28]$_DFFE_PP_/CLK) to 234.9 ps (u_filter.last_row[3][9]$_DFFE_PP_/CLK)
  [ERROR FLW-0942] Clock clk has more than 25 ps of skew.

The late register sat on the leaf that had taken the two clock pins of
``gen_bank[3]``::

     14   55.8  124.5   75.1 1151.0 ^ clkbuf_leaf_15__03418_/Y (BUFx6f_ASAP7_75t_L)
               125.9    7.1 1158.1 ^ u_filter.last_row[3][9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

Each register file clock pin is 25 fF, as much as some 50 flop clock pins,
so the leaf's slew went from about 35 to 125 ps and its registers came 40 ps
late. The leaf was also behind a clock gate (``_03418_`` is the output net of
``u_filter.u_hold_gate``), which would have gated the register file's clock.
In the update partition the same choice gave 71.4 ps of skew.

Fix
---

``flow/post_cts.tcl`` now walks only the ungated part of the tree, from the
clock port through buffers, and gives each register file a BUFx12f of its
own beside its clock pins, driven by the net that drives the nearest register
leaf. The register file is then clocked at the registers' depth::

  Clock tree: clkbuf_regfile_gen_bank__3___u_bank_u_macro (wclk, rclk) on clknet_3_1__f_clk beside the leaf clkbuf_leaf_17_clk, 6.6 um away
  Clock tree: clk slow skew 14.8 ps, latency 185.1 (u_filter.last_row[1][28]$_DFFE_PP_/CLK) to 199.9 ps (grad_data_q[125]$_DFF_P_/CLK)

=========== ============== ============== ============== ==============
level       skew, shared   skew, own leaf skew, fast     setup after
            leaf (slow)    (slow)         corner         repair
=========== ============== ============== ============== ==============
wleq_lane   49.8 ps        14.9 ps        13.2 ps        +26.4 ps
wleq_update 71.4 ps        24.0 ps        21.6 ps        +22.2 ps
=========== ============== ============== ============== ==============

The update partition's tree spreads wider because its registers sit on both
sides of the register file row, and the clock gates' branches are balanced
against the rest only coarsely. Its skew reached 31.9 ps at global routing
once the grid of ``013_partition_signoff.rst`` was in, and a smaller leaf
cluster (15 um) made it worse (34.2 ps). The limit is therefore 35 ps. With
the mean arrival in between, the registers stay well inside the 30 ps around
it that sign-off allows the port registers, and sign-off's clocks check passed
on both partitions. The lane stays near 26 ps.

Hold buffers
------------

With ``scan_en`` free, hold repair inserted 1,810 buffers in the lane and
1,828 in the update partition (about 4% of cell area), most of them on the
shift paths from a flop's QN to the next flop's SI, which missed hold by up to
47 ps before repair. These paths were invisible to the repair while the
functional constraints held ``scan_en`` at 0, but the shift mode times them
at sign-off.

Not checked here: the register files' own hold after routing, which the
sign-off runs in ``013_partition_signoff.rst`` check.
