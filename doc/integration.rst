WLEQ cluster integration
========================

The WLEQ cluster is delivered as a hard block in ASAP7, 300.672 x 184.68 um, that routes on M1 to M7 and
leaves M8 and M9 to the chip. It contains four copies of the lane partition and one update partition,
placed inside the top level. You place it 64 times, and it comes in two revisions with the same outline,
pins and constraints. Revision A is the design at netlist freeze. Revision B adds the dispatcher rule
that holds pairs off a lane once a tap update has waited 12 cycles for it, made as an ECO on the routed
top. Both revisions are delivered until the changed schedule is approved, and you choose one for each
build.

The outline and the figures below are planning estimates until the first layout. No hand-off view has
been produced yet.


Hand-off views
--------------

Each view comes from the Makefile's hand-off build from a clean checkout, which has not run yet.
Partitions are untouched by the revision B change, so their views are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Each
     - Revision A
     - Revision B
     - Status
   * - GDS of the cluster, partitions merged
     - revision
     - frozen layout
     - frozen layout with the ECO
     - not produced yet
   * - LEF abstract of the cluster and of each partition
     - level
     - one view for both revisions
     - same as revision A
     - not produced yet
   * - Liberty timing model, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C)
     - corner, level
     - top and partition models
     - own top model, partition models of revision A
     - not produced yet
   * - Netlist, with scan chains stitched
     - level
     - top and partition netlists
     - own top netlist, partition netlists of revision A
     - not produced yet
   * - SPEF, slow and fast
     - corner, level
     - top and partition parasitics
     - own top parasitics, partition parasitics of revision A
     - not produced yet
   * - SDC, ``func`` and ``shift``
     - mode, level
     - die constraints and partition port budgets
     - same as revision A
     - not produced yet

Each Liberty model is written for its own corner alone, from constraints without a driving cell on the
clock port, so that the fast model gives the fast clock-to-output. Sizes and timing that rest on the
abstract macro models (fakeregfile) are estimates.


Clocks
------

The cluster takes one clock and forwards a divided copy of it to your AXI4-Lite master.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Frequency
     - Source and use
   * - ``clk``
     - ``clk``
     - 1.06 GHz
     - your core clock. The cluster builds its own tree from this pin, within 100 ps of skew over all its
       levels.
   * - ``axi_clk_out``
     - ``axi_clk``
     - 530 MHz
     - made inside by dividing ``clk`` by 2, and synchronous to it. Clock your AXI4-Lite master's
       interface from this pin. The AXI4-Lite ports are timed against it with 945 ps each way.
   * - ``clk``
     - ``scan_clk``
     - 100 MHz
     - your tester's shift clock, with ``scan_mode`` and ``scan_en`` at 1

``axi_clk_out`` runs whenever ``clk`` runs and either reset is high. While ``rst_n`` and ``axi_rst_n``
are both low it stops high, and it starts again within 4 ``clk`` cycles of the release of either. Its
phase relative to ``clk`` is not defined for you, which is why the master must take its clock from
``axi_clk_out``.


Reset sequencing
----------------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave and the configuration registers. Both are
active low, asynchronous to the clocks and synchronized inside on both edges, as the interface
document's Resets section gives cycle by cycle. Drive them glitch-free, and hold each low for
at least 4 cycles of its clock with ``clk`` running.

A typical start is:

1. Start ``clk`` with both resets low. ``axi_clk_out`` stays high until a reset is released.
2. Release ``axi_rst_n``, and write the configuration registers while ``rst_n`` is still low.
3. Release ``rst_n``.
4. Read STATUS. The read is held off until initialization ends, 160 ``clk`` cycles after the release,
   and then returns init_done = 1.
5. Start the bin streams with a block start. From the end of initialization on, bin input outside a
   block counts as a frame error.

While ``axi_rst_n`` is low the core sees the configuration defaults. A core reset alone keeps the
configuration, and an AXI reset alone leaves the traffic running with the default configuration. Reset
your AXI4-Lite master with ``axi_rst_n``, because a transfer in flight is abandoned without a response.

Your error source closes the adaptation loop, and the cluster bounds its delay. Each error block must
start on the ``err_`` pins at least 14 cycles before the ``eq_block_start`` of the 16th output block
after its own, or the capture that waits for it times out, and a later start can be paired with the
wrong block. That leaves about 15 blocks (2,000 cycles) from the last output pair of a block to the
start of its error block. After a core reset the same limit holds for the error blocks of output from
before the reset, with the new output blocks counted after them. The cluster starts no capture before the
16th block after the reset, so none of those error blocks is taken, whatever its tag, and your error
source need not flush its loop on a core reset.


Process monitor keep-out
------------------------

The keep-out for your process monitor is a 30 x 30 um square from (160.336, 40) to (190.336, 70) in the
cluster's coordinates, 10 um east of the die's center line in the south half. It holds no cells of the
cluster and no wires on M1 to M5. The cluster routes over it on M6 and M7, with the pair and grant buses
to ``u_lane1`` and the top's M7 supply straps. No opening in M6 and M7 is reserved over the keep-out for
the monitor's own connections yet, so their route must be agreed before the top's layout.


Power grid
----------

The cluster has one supply (VDD) and one ground (VSS). Its supply pins are the top's M7 straps, which
connect to the partitions' M6 straps. Connect your M8 grid to every M7 strap. The strap pitch is not
fixed yet.

Static IR drop is held to 3% of the supply on each rail inside the cluster, 1.5% in the top and 1.5% in a
partition (10.5 mV each at the typical 0.70 V), measured from the M7 straps. The drop of your own grid
above M7 comes on top of that. The 23 macros draw 61 mW in the analysis. The logic's power comes from the
sustained workload and has not been measured yet.


Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``bin_a_valid``, ``bin_a_data[47:0]``, ``bin_b_valid``, ``bin_b_data[47:0]``,
       ``bin_block_start``
     - 99
   * - north
     - ``err_a_valid``, ``err_a_data[47:0]``, ``err_b_valid``, ``err_b_data[47:0]``,
       ``err_block_start``, ``err_block_tag[3:0]``
     - 103
   * - east
     - ``eq_valid``, ``eq_block_start``, ``eq_block_tag[3:0]``, ``eq_pair[6:0]``, ``eq_lower[47:0]``,
       ``eq_upper[47:0]``
     - 109
   * - south
     - ``s_axi_*`` (106), ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``axi_clk_out``, ``axi_rst_n``, and ``clk`` and ``rst_n`` near the middle
     - 144

Pin layers and positions are set by the floorplan script and come with the LEF abstract. The port
timing and meaning are in the interface document.


Scan
----

Every flop except the reset synchronizers is a scan flop, and every clock gate's test enable follows
``scan_en``. The cluster has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each partition has 3
chains, so the 15 partition chains continue 15 of the top's chains and the top's own flops head every
chain and make up the 16th. Chain lengths are balanced within 20% of the mean. In shift mode
(``scan_mode`` = 1, ``scan_en`` = 1) the AXI clock domain shifts on ``clk`` too, at 100 MHz. The chains
are stitched in layout, so the RTL ties ``scan_out`` to 0. The stitched netlists and their chain lengths
are not produced yet.
