Sign-off of the partitions
==========================

Both partitions were taken to GDS and their views with the flow of
``011_partition_clock_tree.rst`` and ``012_update_routing.rst``, then judged
by the sign-off command, first on timing and electrical rules alone and then
in whole runs. Four faults turned up, each mended by the flow or the
configuration.

Bare scan output
----------------

The first timing run of the lane failed one electrical item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The scan outputs were joined to the chains' last flops after placement had
buffered the ports, and chain 0's last flop also feeds a NOR2. The other two
scan outputs had picked up buffers in timing repair. ``flow/post_cts.tcl``
now puts a BUFx4 of its own on every output port that logic drives directly
(``portbuf_scan_out_0_`` in the lane, none in the update partition), and
keeps every port buffer out of later repair, which in the update partition
had rebuilt one as an inverter (``rebuffer2898``, INVx1, on ``scan_out[1]``).

Register files missing from the bench
-------------------------------------

The whole run of the lane could not build the bench::

  error run: the bench does not build: %Error-MODMISSING: rtl/wleq_ram_128x64.sv:13:3:
  Cannot find file containing module: 'fakeregfile_128x64'

The partition is tested where it stands, by the cluster bench, which also
holds the update partition's and the top's register files. Each partition's
configuration now names the other register file with its model as well.

Static drop at the register files
---------------------------------

The supplies are fed where the top's M7 straps cross the partition's M6
pins, at the place of ``u_lane0`` and ``u_update`` in the top's placed
layout (``flow/feed_points.py`` writes the points into ``[power]``). Both
partitions then missed the 1.5% budget, with the worst drop at a register
file each::

  fail drop/VDD: 2.1361 % (at most 1.5), 15 mV at u_capture.u_ram_lower.u_macro (5.26, 42.096)
  fail drop/VSS: 2.9934 % (at most 1.5), 21 mV at gen_bank[0].u_bank.u_macro (5.26, 42)

The drop was at the register files and not among the cells around them (1
to 3 mV). Each register file takes 2.5 or 3.0 mW through M4 rails that the
core grid reaches with one M5 strap of each net, and the largest currents of
the grid (1.9 mA) were in the M5 to M6 vias of those straps. The file nearest
the west edge also lies farthest from a feed point.

``flow/partition_pdn.tcl`` adds to the partitions' grid M5 straps over the
register files at 1.08 um (a fifth of the core pitch), joined to M6, and a
second set of M6 straps halfway between the core grid's, which doubles the
supply pins and the feed points.

=============== ================ ================ ================
level           first grid       M5 over macros   and M6 doubled
=============== ================ ================ ================
wleq_lane       2.99% (VSS)      not run          1.34%
wleq_update     2.14% (VDD)      1.60% (VDD)      0.87%
=============== ================ ================ ================

The register files' power is only what the specification's ``macro_mw``
gives, so the drop is an estimate. Only ``u_lane0``'s feed points were
judged; the other three lane copies meet the top's straps at other offsets.

Whole runs
----------

The lane passed every check::

  figures: ... cell_area_um2=2906.4 wire_length_um=98651 power_mw=43.165 period_ns=0.943 setup_slack_ns=0.024685 hold_slack_ns=0.006068 ...
  SIGNOFF PASS wleq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The update partition passed every check but ``rtl``, which is open in the
pending list::

  fail registers: 216 of 2151 registers' next states differ from the RTL: u_gradient.gen_product[0].u_cmul.p_im[0], ...
  note: 1212 registers of the RTL have no partner: u_gradient.gen_product[0].u_cmul.b_re[11], ...
  note: 1212 registers of the final netlist have no partner: u_gradient.error_im[0][0], ...
  SIGNOFF OPEN wleq_update (not signed off): 26 passed; open: rtl

The 216 are the product registers ``p_re`` and ``p_im`` of the four
multipliers and some of ``u_power``, which read registers that the check
could not pair: the RTL's ``u_cmul.b_re``, ``high_part`` and ``low_part``
against the netlist's ``u_gradient.error_re``, ``error_im``, ``high_q`` and
``low_q``. The layout is not older than the RTL: synthesis of the current
RTL gives the netlist that the layout was built from, byte for byte, and
``equiv`` passed. The same check passed on the update partition's first
whole run, before the RTL's assertions were armed on the first reset.

================= ============ ============ ============ ============
level             setup (ps)   hold (ps)    IR drop      cell area
================= ============ ============ ============ ============
wleq_lane         +24.7        +6.1         1.34%        2906 um2
wleq_update       +24.8        +10.8        0.87%        2955 um2
================= ============ ============ ============ ============

The lane's worst hold (6.1 ps) is on an input path, from ``grad_data[106]``
with no input delay into ``grad_data_q[106]``, and just covers the 4 to
6 ps that flat timing at the top takes off. Both runs were made with
``--record``, which wrote the figures into ``signoff.csv``.

Listing the multiplier registers under ``[[retimed]]`` did not help: the
check then found that nothing behind them changed in its random cycles
(``u_gradient.scale_valid``, ``scaled_im`` and 246 more), so the entry was
taken out again and the item stays open with its cause in the pending list.
Each rerun of the GDS step writes a new time stamp into the GDS, so the
whole runs were repeated after the last rerun of the flow, on the files that
are in the build folders now.

The ECO stage (``flow/eco.tcl``) extracts the routed database and repairs
it only where setup misses or hold falls under 6 ps. In one of the runs
before the grid change the lane's routed hold came out at 5.4 ps; the ECO
added hold buffers, rerouted the 1,788 nets around the moved cells with no
router violation and left 13.7 ps. In the final layouts of both partitions
it found nothing to repair.

Not checked here: flat timing of the partitions inside the top, and hold at
the top with these views.
