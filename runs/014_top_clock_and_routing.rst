Clock tree and routing of the top
=================================

The top now goes from placement through the clock tree, routing and the
routed repair to GDS and its hand-off files (``make top-views``), with the
partitions read as their final views (LEF, and Liberty of each corner, from
``build/wleq_lane/final`` and ``build/wleq_update/final``). Its own hooks are
in ``flow/wleq_cluster/``.

Clock plan
----------

The core clock has one tree for the top's registers and the five partition
clock pins. The tree builder reads each partition's insertion delay from its
view (145 to 190 ps in the lane's slow view) and clocks the pins that much
earlier than the top's registers, so that flat timing sees one tree. The park
register files hang on leaf buffers of their own, as in the partitions.

The stock tree clocked the AXI clock divider 200 ps ahead of the top's
registers, so that the AXI registers behind it lined up with the core's::

  Clock tree: clk slow skew 201.5 ps, mean 338.8 ps, latency 145.6 (u_clocks.u_divider/CLK) to 347.1 ps (u_bin_input.b_data_q[22]$_DFF_P_/CLK)

The divider is a register of the core clock, so flat timing counts it in the
core skew, which the specification bounds at 100 ps over all levels. The
divider is now fed from a branch of the tree at most ``DIVIDER_LEAD`` (40 ps)
ahead of the latest register. The AXI registers then come about 200 ps after
the core's, and hold repair pads the paths between the two clocks.

The forwarded clock's port buffer first hung on a leaf of the AXI tree, and
the pin came 25 ps after the AXI registers. It now hangs on the net of the
AXI tree that brings the pin nearest the registers' mean arrival (2 ps in the
slow corner, 1.5 ps in the fast). In the shift mode the AXI clock mux passes
the core clock, and the shift constraints time ``axi_clk_out`` as data
against the core registers' mean. The mux's core clock input is therefore
fed from the tree net that puts the AXI registers 15 ps
(``SHIFT_CLOCK_LAG``) after that mean.

Routing over the update partition
---------------------------------

Global routing first overflowed on 1,847 gcell edges, all in the 2.16 um
strip between the die's north edge and the update partition::

  Total          3393403        413976           12.20%            10 /  0 / 1847
  [INFO GRT-9011] Tightest area (139.1, 181.3) (141.4, 183.5) um: 149% of what detailed routing can fill

The 103 error stream pins stood right above the partition's own pins, but
their port buffers can stand only in the channels beside the partition, so
every net ran twice along the strip. Moving the die pins exactly over the
partition pins made it worse (2,447 edges). The pins now sit at the north
ends of the two channels, the A stream west and the rest east, in the
partition's pin order (``flow/wleq_cluster/pins.tcl``), and global routing
ends with no overflow. Detailed routing left no violation.

Sign-off between layouts
------------------------

========================================== ============== ============== ==============
item (``--only slack,electrical``)         first layout   second         third
========================================== ============== ============== ==============
hold, func, FF                             -7.1 ps        met            met
hold, shift, worst corner                  -43.0 ps       -23.8 ps       met
output hold of ``axi_clk_out``, shift      -14.7 ps       met            met
port buffers                               3 missing      met            met
setup / hold slack                         38.8 / -43.0   40.7 / -23.8   34.9 / +2.6
flat core skew (``flat_timing``)           67.6 ps        40.7 ps        40.8 ps
flat hold                                  -6.1 ps        +10.9 ps       +10.9 ps
========================================== ============== ============== ==============

The first layout missed hold on the scan hop from the divider to
``u_clocks.phase_q``, because the divider was then clocked 51 ps before
``phase_q`` in the fast corner and its output is a clock net that repair
leaves alone. A lead of 40 ps instead of 80 mended it. Three scan inputs had
no port buffer, since the chains were joined to them after the placement
buffered the ports, and the chain ends missed hold in the shift mode because
the functional constraints leave them false. The top's clock tree hook now
buffers the scan inputs and lifts those exceptions for repair alone.

The second layout missed hold in the shift mode from 56 AXI inputs, which
that mode times against the core registers' mean, 15 ps before the AXI
registers. The flow now asks repair for 25 ps of extra hold on the AXI inputs
(a functional minimum input delay of -25 ps at the forwarded clock's pin).

The skew in the stage reports' summary lines (about 200 ps) counts the
partitions' clock pins at their pin arrival and the divider, so at the top
the clock lines of the hooks and flat timing are the figures to read.

Final figures of the third layout: setup 27.1 ps and hold 11.3 ps by the
flow, no global route overflow, no router violation, and 4,859 buffers that
the router's repair put on nets into or over the partitions. Not checked
here: the rest of sign-off, which the whole run covers.

Whole sign-off of the third layout
----------------------------------

The whole run passed placement, grid, size, parasitics, electrical, slack,
design, corners, macros, routing, clocks, constrained, exceptions, bench,
sdc, coverage and mutants. Two faults came from the flow:

* The port buffer hook moved ``s_axi_bresp[0]`` onto a new net but left the
  tie cell's net under the port's name, so the DEF joined the two again::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_15577_)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": s_axi_bresp[0]

  The hook now renames that net (``portsource_*``).
* LVS found ``wleq_update is not drawn as in its library``. Both partitions'
  GDS hold a cell ``VIA_VIA56_3_2_66_58`` with other shapes, and the merge
  keeps the first. The top now merges copies with each partition's via cells
  prefixed by its name (``flow/wleq_cluster/unique_vias.py``). The layout
  with both fixes has the same timing (setup 27.1 ps, hold 11.3 ps) and was
  not run through sign-off again.

The other open items are not the layout's: the bench expects ``scan_out`` at
0 in the functional tests, which the stitched chains do not give (gatesim,
and with it power and ir), the partitions' rewired scan inputs differ in
equiv and rtl, and 18 unread AXI write data inputs lack an allowance
(structure).
