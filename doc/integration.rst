WLEQ cluster integration
========================

The WLEQ cluster is delivered as a hard block in ASAP7, 300.672 x 184.68 um, that routes on M1 to M7 and
leaves M8 and M9 to the chip. It contains four copies of the lane partition and one update partition,
placed inside the top level, and 23 register files. You place it 64 times. It is built for a core clock
of 0.769 ns (1.3 GHz), the grade of releases 4.0 and 4.1, and the constraints below are those of that period.
Release 3.0 was built for 0.833 ns (1.2 GHz), release 2.0 for 0.892 ns (1.12 GHz), and release 1.2 and
the releases before it for 1.06 GHz.

The outline and the pins are those of release 2.0 and are fixed. The partitions keep their core widths
and their height of 84.24 um, so a netlist synthesized against a shorter period changes only the
utilization that a partition starts from, never the outline or the die. Synthesized against 0.769 ns, the
netlists grew by 2 to 3%, and the lane now starts at 53.2% and the update partition at 53.0% of its core,
against the 52% that sized the outline (run records 030 and 031). The figures below that were measured on a
layout are release 4.0's, from its ``--record`` sign-off runs and the project's checks in the same ``make
signoff`` run (run record 032), where the text says so. Release 4.1's top, whose AXI4-Lite slave
takes a write only at its handshake, was laid out again with the same partitions, and run records 033
and 034 give its figures. The tables of the models' AXI4-Lite timing, of
their margins and of their distance to flat timing are release 3.0's (commit 307536a, run records 027 and
029), as their captions say: release 4.0's models passed ``make model-timing`` on both revisions, but
those tables were not written again for it. A figure that comes from an earlier release says so.

Choosing a revision
-------------------

The cluster comes in two revisions with the same outline, pins, partitions and constraints. You choose
one for each build.

.. list-table::
   :header-rows: 1

   * - Revision
     - Content
     - Views folder
   * - A
     - the design at netlist freeze, in which a pending tap update can wait for its lane until the
       backlog of a second half has drained, up to 128 cycles in the schedule run at 15 valid cycles in 16
       and longer at sparser framing
     - ``build/views/revision_a``
   * - B
     - revision A with the update wait rule, made as a metal-only ECO on the routed top. Once a tap
       update has waited 12 cycles, pairs are held off its lane until the grant.
     - ``build/views/revision_b``

Revision B rewires spare cells of revision A's top on metal and via layers only. Every cell, filler and
tap of revision A stays in its place, so the two revisions share their base layers, and wafers of one base
can be finished as either revision as late as the metal masks. Revision A already holds every net that the
change cuts, taps or lifts on M2 and M3, the layers that the change routes on, so the change draws and
takes away wires on M1 to M3 only. In release 4.1 it rewires 50 signal nets (48 in release 4.0), and
changes 4 masks (V1, M2, V2 and M3), and the M1 mask and every layer above M3 stay as they were. Its partitions are revision A's,
so the partitions' LEF, Liberty, netlists, SPEF and port budget SDC are copied from the same partition
builds into both folders. The views that differ are the cluster's GDS, netlist, SPEF, Liberty models
and SDC. Because the pins do not move, you can swap one revision for the other without touching the
chip's floorplan or routing to the cluster. The specification gives the behaviour of both rules and
their rates.


Hand-off views
--------------

``make views`` builds the partitions' views and the views of both revisions, revision B's from the
ECO's final database. ``make views-revision_a`` and ``make views-revision_b`` build one revision. Every stage is redone only when the content of its inputs changes. Each
folder holds ``manifest.txt``, which lists every file with its size, its SHA-256 sum and the command
that made it. No view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files in the revision's folder
     - Made by
     - Make target
   * - GDS of the cluster, partitions merged
     - ``gds/wleq_cluster.gds``
     - the top's final GDS, which already holds the partitions' layouts
     - ``views-revision_a``, ``views-revision_b``
   * - LEF abstract of the cluster
     - ``lef/wleq_cluster.lef``
     - the abstract of the top's final layout, with the keep-out opened below M6
     - ``views-revision_a``, ``views-revision_b``
   * - LEF abstract of each partition
     - ``lef/wleq_lane.lef``, ``lef/wleq_update.lef``
     - the partition's own views stage
     - ``lane-views``, ``update-views``
   * - Liberty model of the cluster at slow, typical and fast, functional mode
     - ``lib/wleq_cluster_CORNER.lib``
     - one session a corner, with the partitions' models of that corner loaded as macros
     - ``views-revision_a``, ``views-revision_b``
   * - Liberty model of the cluster at slow, typical and fast, shift mode
     - ``lib/wleq_cluster_shift_CORNER.lib``
     - one session a corner, as the functional model but from the shift mode's constraints
     - ``views-revision_a``, ``views-revision_b``
   * - Liberty model of each partition at slow, typical and fast
     - ``lib/wleq_lane_CORNER.lib``, ``lib/wleq_update_CORNER.lib``
     - one session a corner, in the partition's own views stage
     - ``lane-views``, ``update-views``
   * - Final netlist of each level, scan chains stitched
     - ``verilog/LEVEL.v``
     - the level's final netlist
     - ``views-revision_a``, ``views-revision_b``
   * - SPEF of each level and corner
     - ``spef/LEVEL_CORNER.spef``
     - the level's extraction
     - ``views-revision_a``, ``views-revision_b``
   * - SDC of the cluster, ``func`` and ``shift``
     - ``sdc/wleq_cluster.MODE.sdc``
     - the mode's constraints read on the routed tree and written out resolved
     - ``views-revision_a``, ``views-revision_b``
   * - Port budget SDC of each partition, ``func`` and ``shift``
     - ``sdc/wleq_lane.MODE.sdc``, ``sdc/wleq_update.MODE.sdc``
     - the partition's own constraints of the mode, with the budgets that the top leaves it, read on
       its routed tree and written out resolved
     - ``views-revision_a``, ``views-revision_b``

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). Each
Liberty model is written in a session with that corner alone, from constraints without a driving cell
on the inputs, so that the fast model gives the fast clock-to-output and the clock port's driver is not
counted into every arc. The partitions' models keep the shift arcs, because the top times its chains
through them.

The cluster has a Liberty model for each mode, because the two modes clock the AXI4-Lite registers
differently. Time your functional mode with ``wleq_cluster_CORNER.lib``, which holds ``scan_en`` and
``scan_mode`` at 0 and times the AXI4-Lite ports against ``axi_clk_out`` as described below. Time the
scan shift with ``wleq_cluster_shift_CORNER.lib``, in a session of its own with your shift constraints,
``scan_mode`` and ``scan_en`` at 1 and the tester's clock on ``clk``. That model is written from the
cluster's shift constraints (``sdc/wleq_cluster.shift.sdc``). The clock mux passes ``clk`` to the
AXI4-Lite registers, so every arc of the shift model, the AXI4-Lite ports' included, is related to
``clk``, and ``axi_clk_out`` follows ``clk`` through a combinational arc. Load only one of the two
models for an instance in a session. The top's shift model needs nothing more from the partitions'
models. These carry the shift arcs of their chain ends, and their functional arcs as well, which
can only make the shift model more pessimistic.

The kit has one set of extraction rules for every corner, so the three SPEF files of a level hold the
same extraction. Use each with its corner's Liberty.

The SDC files are written from the loaded layout, so the port budgets count from the registers' mean
clock arrival of the routed tree, as at sign-off. They name register clock pins inside the level
(``-reference_pin``), so you read them with that level's netlist. The views build compares every port
delay in them with the sign-off configuration's budgets and stops on a difference. In ``func`` a
partition's budget is 60% of the period as external delay on every port (461.4 ps at 0.769 ns), except
on the update partition's ``err_`` inputs, which take 610 ps at most and 18 ps at least, the die's 520 ps
and 0 ps as the top delivers them. In ``shift`` it is 6 ns, with the same 18 ps at least on ``err_``. The
specification's Budgets section derives them.

AXI4-Lite timing on the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's Liberty models time the AXI4-Lite ports against the forwarded clock, as the interface
document does. ``axi_clk_out`` has an arc from ``clk`` of the rising_edge type, which covers the divider
register, the clock mux and the tree to the pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk_out`` rising
     - ``clk`` to ``axi_clk_out`` falling
   * - slow
     - 445 ps
     - 461 ps
   * - typical
     - 321 ps
     - 328 ps
   * - fast
     - 250 ps
     - 253 ps

The figures are read from release 3.0's functional models (both revisions give the same), for an ideal
edge on ``clk`` and 5.76 fF on the pin.
Every ``s_axi_`` input has its setup and hold and every ``s_axi_`` output its delay against the rising
edge of ``axi_clk_out``. These tables are looked up by the slew at ``axi_clk_out``, which stands for its
load, so they stay right for whatever load your master and wiring put on the pin, up to its limit of
92.16 fF. The setup and hold figures hold the cluster's 5% on-chip variation, as the models' other checks
do. ``s_axi_bresp`` and ``s_axi_rresp`` are constant, and ``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]``
reach no register, so these pins have no arcs.

To time the interface on a model, you define a clock on the ``clk`` pin and a generated clock at the
instance's ``axi_clk_out`` pin, divided by 2 from the instance's ``clk`` pin, and make both propagated.
The generated clock must be defined there, because no clock passes the arc from ``clk`` by itself. Then
you give the ``s_axi_`` ports the budgets of the interface document (945 ps each way) against the
generated clock. ``scripts/model_die.v`` is a die with one cluster and all its ports brought out, and
``scripts/model_die.func.sdc`` holds the generated clock with the uncertainty, derates, input drivers
and output loads of the cluster's own SDC. ``scripts/model_die.shift.sdc`` holds the same for the shift
model, which needs no generated clock.

A port group is the inputs or the outputs of one AXI4-Lite channel (AW inputs are ``s_axi_awvalid`` and
``s_axi_awaddr``). The table gives the worst slack of each group, over setup and hold and both edges, as
``make model-timing`` (described below) printed it for revision A's functional models and for flat
timing of the same views. Revision B's models give the same figures. Each cell holds the model's slack,
then the flat one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow
     - Typical
     - Fast
   * - AW inputs
     - 108.4 / 108.7 ps
     - 118.6 / 119.8 ps
     - 83.0 / 84.0 ps
   * - AW output
     - 162.4 / 162.6 ps
     - 104.2 / 104.4 ps
     - 72.0 / 72.2 ps
   * - W inputs
     - 109.5 / 110.2 ps
     - 110.2 / 111.5 ps
     - 76.6 / 77.8 ps
   * - W output
     - 160.9 / 161.1 ps
     - 103.1 / 103.3 ps
     - 71.2 / 71.4 ps
   * - B input
     - 185.6 / 186.1 ps
     - 132.0 / 133.1 ps
     - 91.5 / 92.7 ps
   * - B outputs
     - 166.0 / 166.3 ps
     - 106.0 / 106.3 ps
     - 73.1 / 73.4 ps
   * - AR inputs
     - 142.2 / 142.7 ps
     - 109.8 / 110.9 ps
     - 75.5 / 76.7 ps
   * - AR output
     - 181.8 / 182.0 ps
     - 119.7 / 119.9 ps
     - 84.4 / 84.5 ps
   * - R input
     - 191.8 / 193.1 ps
     - 122.5 / 123.7 ps
     - 85.4 / 86.6 ps
   * - R outputs
     - 124.6 / 124.8 ps
     - 80.3 / 80.6 ps
     - 55.0 / 55.2 ps

On every AXI4-Lite port and edge, at all three corners, the functional model reads 0.06 to 1.80 ps less
slack than flat timing. The margins behind that are given under Limits of the views.

Checking the models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-timing`` times every port of a revision's models, in both modes and at the slow, typical
and fast corners, and compares each with flat timing of the same views. For each mode and corner it
runs two sessions. The flat one links the netlists of all levels with each partition copy's
parasitics and reads the mode's constraints. The other times the die above on the model, with
``scripts/model_die.MODE.sdc``. Both take the core clock's period from the mode's constraints and every
port budget from the revision's ``sdc/wleq_cluster.MODE.sdc``, read against the clock at the ``clk``
pin. A budget that the constraints count from the registers' mean clock arrival is moved by the mean
arrival of the flat session, so that both sessions see each port at the same time. Flat timing also
takes back two exceptions that the model does not hold: the false paths to ``scan_out`` in the
functional mode, and the bound on the wire from the resets. The resets are then compared on the
recovery check that the model holds, with a budget of 0 at the mean arrival.

The target compares the slack of every port for setup and hold and for a rising and a falling edge. It
fails where the model reads a check more than 0.01 ps better than flat timing, the rounding of the model's
tables, or more than 4 ps worse, the bound of every group. It also fails on a port or check timed on one
side only, a negative slack, a missing view or corner, a session that ends without its result, and in the
functional mode on a missing arc from ``clk`` to ``axi_clk_out`` or an AXI4-Lite pin still related to
``clk``. It prints the worst slack, optimism and pessimism of each port group for each mode and corner.
``MODEL_TIMING_REVISION`` chooses the revision (``revision_a`` by default), ``MODEL_TIMING_CORNERS`` and
``MODEL_TIMING_MODES`` narrow the run, and ``MODEL_TIMING_VIEWS`` times another views folder. It reads the
views that ``make views`` wrote, builds none, and takes about a minute for a revision.

The models carry margins on the model writer's tables, except the functional model's AXI4-Lite tables,
which carry their own (see Limits of the views). Setup and hold margins are added to the checks. Early
margins are taken off the minimum output delays and late ones added to the maximum delays.

Each margin is built from two terms, rounded up to 0.1 ps and never below zero. The clock term is how
much later the die's clock reaches the registers through the lumped ``clk`` pin than flat timing's does
through the routed wire. The model step measures it on each layout (``flow/clock_drive.tcl``), with the
constraints' BUFx4 on the pin, by corner and by edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - Early, rise / fall
     - Late, rise / fall
   * - slow
     - +0.71 / +0.91 ps
     - +1.02 / +1.09 ps
   * - typical
     - +0.85 / +1.15 ps
     - +1.05 / +1.42 ps
   * - fast
     - +0.80 / +1.07 ps
     - +1.04 / +1.41 ps

These are release 3.0's figures, the same in both revisions and both modes within 0.01 ps. The own
term of a class is the gap to flat timing that the clock term leaves, the largest over both revisions,
both modes and the three corners of release 3.0's layout (run record 027). It is a fixed number in
``flow/model_margins.tcl``, and 0 where a kind of table reads worse than flat timing without it:

.. list-table::
   :header-rows: 1

   * - Tables
     - Own term
     - Cause
   * - hold of ``bin_`` inputs
     - 3.14 ps
     - the port wire (``bin_b_data[41]``, slow)
   * - hold of ``scan_in``
     - 0.66 ps
     - the port wire (``scan_in[15]``, slow)
   * - hold of ``s_axi_`` inputs, shift model
     - 0.85 ps
     - the port wire (``s_axi_wdata[10]``, slow)
   * - setup of ``err_`` inputs
     - 0.15 ps (0.30 ps from release 4.0)
     - the update partition's lumped pin (``err_a_data[26]``, slow). On release 4.0's layout the top's
       buffers and wire in front of the pins grew, and the term rose by the 0.05 ps that the models then
       read optimistic (``err_a_data[42]``, typical) and a 0.1 ps rounding step
   * - early delay of ``scan_out``
     - 1.30 ps (1.61 ps from release 4.1)
     - the lane model's chain-end arc into a lumped load (``scan_out[4]``, slow). On release 4.1's layout
       the top's chain-end wires changed, and the term rose by the 0.21 ps that the models then read
       optimistic (``scan_out[10]`` hold, slow) and a 0.1 ps rounding step
   * - hold of ``err_``, late delays of ``eq_`` and ``scan_out``
     - 0.29, 0.18 and 0.11 ps
     - not traced, and covered by the late clock term on this layout

Setup adds the early clock term to the own term, and hold takes the late one off. An early output delay
adds the early term and a late one takes off the late term, and both are divided by the die's derate of
the delay (0.95 early, 1.05 late), because the die derates the margin with the delay. The resets have no
hold table, because the constraints cut their hold. The model step moved the tables of release 3.0's
models by these margins:

.. list-table::
   :header-rows: 1

   * - Tables
     - Slow
     - Typical
     - Fast
   * - setup of ``bin_``, ``scan_in`` and the shift model's ``s_axi_`` inputs, recovery of ``rst_n``
       and ``axi_rst_n``
     - 0.8 ps
     - 0.9 ps
     - 0.9 ps
   * - setup of ``err_``
     - 0.9 ps
     - 1.0 ps
     - 1.0 ps
   * - hold of ``bin_``
     - 2.2 ps
     - 2.1 ps
     - 2.2 ps
   * - hold of ``err_``, ``scan_in`` and the shift model's ``s_axi_`` inputs
     - 0
     - 0
     - 0
   * - early delays of ``eq_``, the shift model's ``s_axi_`` outputs and ``axi_clk_out`` rising
     - 0.8 ps
     - 0.9 ps
     - 0.9 ps
   * - early delay of ``axi_clk_out`` falling, shift model
     - 1.0 ps
     - 1.3 ps
     - 1.2 ps
   * - early delays of ``scan_out``
     - 2.2 ps
     - 2.3 ps
     - 2.3 ps
   * - late delays
     - 0
     - 0
     - 0

Every cause lies in how a Liberty pin stands for a wire:

- The ``clk`` pin is one lumped capacitance. The die's driver is slower into it than into the wire, and
  the writer's ramp at the pin then crosses the wire from the ``clk`` port to the first clock buffer, so
  the clock lands later on the model. Setup and the early output delays read better, hold and the late
  delays worse. This is the clock term.
- An input pin is one lumped capacitance, which the writer drives with a ramp, while flat timing drives
  the port wire behind it. On a long port wire the data lands later on the model, so the hold of the
  ``bin_``, ``scan_in`` and ``s_axi_`` inputs reads better.
- The update partition's model holds the top's wire in front of its ``err_`` pins as a lumped pin, so
  their setup reads better.
- The lane model's clock-to-output arc of a chain end drives the lane's and the top's wire as one lumped
  load, so ``scan_out`` reaches the top's first buffer later and its early delay reads later.

The shift model's AXI4-Lite inputs had a gap of another kind. The writer's setup and hold tables of some
of them read above the worst check that its own session timed for the same pin, edge and slews, by the
same amount at every slew (up to 7.8 ps on release 2.0's layout), and flat timing agreed with the
session. The model step therefore measures these checks itself, as it already did for the functional
model's AXI4-Lite tables. After the writer it sweeps ``clk`` and the inputs over the writer's own slews,
times each input against the pin without budgets or uncertainty, and writes those rows in place of the
writer's. On release 3.0's layout the measured rows differ from the writer's by -7.18 to +0.65 ps over
the three corners. The shift model's ``s_axi_`` margins are then added to the measured rows. Why the
writer's tables exceed its own session's checks was not followed.

Only the clock term is measured on each layout. The own terms carry no spare and cover the worst port,
mode and corner of their class on release 3.0's layout alone, so a later layout that lengthens a port
wire or moves a partition pin fails ``make model-timing`` on that class.

The table below gives, for each group over both modes, the three corners and both revisions, how close
release 3.0's models come to flat timing and how far below it they read, as ``make model-timing``
printed them. No check reads better than flat timing. The closest come within 0.01 ps (the early delays
of ``eq_`` and of the shift model's ``s_axi_`` outputs at the typical corner), and the farthest is the
setup of ``bin_b_data[41]`` at the slow corner, 3.66 ps below flat timing, where the long port wire
makes the die's data later while the setup margin carries the whole clock term.

.. list-table::
   :header-rows: 1

   * - Ports
     - Least pessimism
     - Largest pessimism
   * - ``bin_`` inputs
     - 0.05 ps
     - 3.66 ps
   * - ``err_`` inputs
     - 0.03 ps
     - 1.30 ps
   * - ``eq_`` outputs
     - 0.01 ps
     - 1.80 ps
   * - ``scan_in`` (shift model)
     - 0.09 ps
     - 1.04 ps
   * - ``scan_out``
     - 0.08 ps
     - 3.28 ps
   * - ``rst_n``, ``axi_rst_n``
     - 0.13 ps
     - 0.21 ps
   * - ``s_axi_`` inputs, shift model
     - 0.10 ps
     - 1.69 ps
   * - ``s_axi_`` outputs, shift model
     - 0.01 ps
     - 1.81 ps
   * - ``axi_clk_out`` (shift model)
     - 0.04 ps
     - 1.66 ps
   * - ``s_axi_`` ports, functional model
     - 0.06 ps
     - 1.80 ps

Release 2.0's models, whose margins were fitted per class before their causes were traced, read up to
9.60 ps below flat timing (the shift model's ``s_axi_arvalid``), and ``make model-timing`` fails on them
under the common bound of 4 ps (run record 027).

Limits of the views
~~~~~~~~~~~~~~~~~~~

The register files have a typical Liberty view only, which serves every corner with its delays derated
by 10% either way. Every figure that passes through a register file is therefore an estimate: the slow
and fast arcs of the models that start or end at a register file, the setup and hold slack of those
paths, and the power of the register files, which is the kit view's pin energies plus a fixed 2.5 mW
per 64x64 and 3 mW per 128x64 macro. The static IR drop figures rest on that power too. The register files have no layout, so the GDS
holds their 23 cells empty, and you must merge the real macros' layouts into them before your own
checks.

The cluster's Liberty models leave out path exceptions with ``-to``, which keeps the functional arcs of
``scan_out`` where the SDC makes them false. They carry the margins of ``scan_out`` and are checked
like the other arcs.

The margins of the models were measured with the constraints' BUFx4 on every input, ``clk`` included.
Your driver sees a model pin as one lumped capacitance, while flat timing drives the wires behind it.
With BUFx4 on release 3.0's layout the die's clock reaches the registers 0.71 to 1.42 ps later than flat
timing's, because the writer's ramp crosses the wire from the ``clk`` port to the first clock buffer. The
model step measures that term with BUFx4 and builds the setup, hold and output delay margins on it. The
model writer's tables read the hold of a ``bin_`` input up to 3.1 ps better than flat timing before the
clock term. A weaker driver widens both, so give the ports more margin if yours is weaker than BUFx4.

Release 3.0's Liberty models give a clock tree path from ``clk`` (max_clock_tree_path) of 449 ps at the
slow corner for an ideal rising edge (519 ps in release 2.0). It runs to the AXI4-Lite registers, which
``clk`` reaches through the divider, the clock mux and the divided clock's own tree. Sign-off's timing
of release 3.0's top puts the mean clock arrival of the AXI4-Lite port registers at 465 ps at the slow
corner. In a flat timing session of release 2.0's layout without derates, the core clock reached the
divider at 298 to 309 ps, the divided clock's root at 426 to 443 ps and the AXI4-Lite registers at 504
to 529 ps. That session was not repeated on release 3.0's layout. The core clock's registers see the
much shorter insertion delay given in the Clocks section, and your tree must be balanced to that
figure, not to the model's. Your AXI4-Lite master is clocked from ``axi_clk_out``, whose own arc is described above.

The output delays against ``axi_clk_out`` are flat timing's derated delays, divided by the cluster's
derates (1.05 late, 0.95 early). Your derates scale each delay as one piece, while flat timing derates
the registers' branch of the AXI clock tree late and the branch to the pin early, so with the cluster's
derates the die reads flat timing's figures. Use those derates on the model. A wider derate of yours
scales the whole delay but not the pin's branch, and then reads the outputs better than flat timing with
the same derate, by about 0.28 ps for each added percent at the slow corner of release 2.0's layout (the
branch from the last buffer shared with the registers is 28 ps there).

Every AXI4-Lite table of the functional model carries a margin of 0.2 ps against flat timing, and the
inputs' hold tables carry 1.3 ps. The model step times the top on the partitions' models, whose clock
pins load the tree as lumped capacitances, and the die's clock lands later on the lumped ``clk`` pin.
On release 3.0's layout the two together read the setup of ``s_axi_rvalid`` 0.15 ps better than flat
timing without the margin (slow corner, run record 027). An input pin is one lumped capacitance to your
timer, which puts a ramp from your driver on it. Flat timing drives the wires behind the pin from the
driver itself, and with the BUFx4 of the cluster's constraints read an input's hold up to 1.20 ps worse
than the model without its margin (``s_axi_wdata[8]``, slow corner, release 2.0's layout). Release 3.0's
functional models read the AXI4-Lite checks at most 1.80 ps worse than flat timing (setup of
``s_axi_wdata[10]``, slow corner). ``make model-timing`` checks the margins with that driver only.

The AXI4-Lite tables cover a ``clk`` slew of 0 to 160 ps, 2.88 to 92.16 fF on ``axi_clk_out``, input
slews of 0 to 160 ps and output loads of 2.88 to 92.16 fF. The die-level run reads the early output
delays from the timing groups that the model writer marks with ``sdf_cond``, its own convention, and
was tried with one timer only.

``make model-stops`` runs the model step at revision A's slow corner on five bad inputs, and passes
only when each ends on its own stop: an unknown mode (FLW-0974), loads on ``axi_clk_out`` given in
falling order (FLW-0980), a raw model without the pin group of ``s_axi_bready`` (FLW-0982),
constraints whose cell and net derates differ (FLW-0985), and constraints that drive ``clk`` alone, so
that the die's drive on the clock pin cannot be measured (FLW-0991).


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
     - 1.3 GHz (0.769 ns)
     - your core clock. The cluster builds its own tree from this pin, within 100 ps of skew over all its
       levels (42.3 ps measured flat at the slow corner in release 4.0).
   * - ``axi_clk_out``
     - ``axi_clk``
     - 650.2 MHz (1.538 ns)
     - made inside by dividing ``clk`` by 2, and synchronous to it. Clock your AXI4-Lite master's
       interface from this pin. The AXI4-Lite ports are timed against it with 945 ps each way.
   * - ``clk``
     - ``scan_clk``
     - 100 MHz
     - your tester's shift clock, with ``scan_mode`` and ``scan_en`` at 1

In release 4.0's flat timing at the slow corner, the clock reaches the clock pins of the cluster's
registers and register files 246 to 338 ps after a rising edge at ``clk``, early and late with the
cluster's derates, and 243 to 345 ps after a falling one. For a rising edge the earliest is a lane's
filter register and the latest a park register file. The core skew of 42.3 ps is the spread of the
registers' mean clock arrival, from 268 ps at that filter register to 310 ps at a lane's pair register.
Sign-off of each level puts the mean arrival at its port registers at 298 ps in the top, and at 180 ps in
the lane and 189 ps in the update partition from their own ``clk`` pins. The split of the range between the
top and the partitions was measured on release 2.0's layout only. There the top's own registers saw the
clock at 283 to 348 ps, and the partitions' registers at 122 to 143 ps on their ``clk`` pins plus 144 to
212 ps in their own trees. Your clock tree must allow for that insertion delay.

``axi_clk_out`` runs whenever ``clk`` runs and either reset is high. While ``rst_n`` and ``axi_rst_n``
are both low it stops high, and it restarts a few ``clk`` cycles after either reset is released. Its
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


Power and IR drop
-----------------

The cluster has one supply (VDD) and one ground (VSS). Its supply pins are the top's M7 straps, 0.544 um
wide, one VDD and one VSS strap every 10.8 um across the die, which connect to the partitions' M6 straps.
Connect your M8 grid to every M7 strap.

Static IR drop is held to 3% of the supply on each rail inside the cluster, 1.5% in the top and 1.5% in a
partition (10.5 mV each at the typical 0.70 V). Each level was analyzed on its own grid, fed at its own
supply pins (the M6 straps of a partition, the M7 straps of the top), with the power of the sustained
workload at the typical corner. The drop of a partition adds to that of the top above it, and the drop
of your own grid above M7 comes on top of both.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Power each
     - Share of the cluster
     - Register files in it, fixed figure
     - Static IR drop (limit 1.5%)
   * - lane partition
     - 4
     - 29.0 mW
     - 115.9 mW (66.5%)
     - 10 mW
     - 0.69%
   * - update partition
     - 1
     - 28.3 mW
     - 28.3 mW (16.2%)
     - 15 mW
     - 0.47%
   * - top level, own cells
     - 1
     - 30.1 mW
     - 30.1 mW (17.3%)
     - 6 mW
     - 1.36%
   * - cluster
     -
     -
     - 174.3 mW
     - 61 mW
     - at most 2.05% (lane and top)

The figures are release 4.0's at 1.3 GHz, from its sign-off runs (run record 032), with the power at TT on
the sustained workload. Revision B's top draws 0.16 mW more.
The top's sign-off counts each partition copy with the power of its own run, and the top's own share is
the cluster's 174.3 mW less those. A register file's power is the kit view's pin energies at the
workload's activity plus the fixed figure in the table, and neither is a measurement. The view charges
its clock pins on every edge, so the clock gates in front of the register files' ports (see the
specification's memories section) saved 93 mW at 1.06 GHz in release 1.2. A real register file draws less on a
disabled edge, and on silicon the saving would be smaller.


Process monitor keep-out
------------------------

The keep-out for your process monitor is a 30 x 30 um square from (160.336, 40) to (190.336, 70) in the
cluster's coordinates, 10 um east of the die's center line in the south half. It holds no cells of the
cluster and no wires on M1 to M5, and the LEF abstract leaves it open on those layers and the implant
layers. In release 2.0 the cluster routed 123 signal nets over it on M6 and M7, among them the pair
buses to ``u_lane1`` and ``u_lane3`` and the grant bus to ``u_lane1``, and its supply straps cross it on
both layers. In release 4.0 the routed floorplan check found no cell of the cluster inside it, no wire,
via, supply or port shape on M1 to M5, and none on M6 and M7 in the opening. That check does not count
the nets that cross above, so their number is not given for release 4.0.

Inside the keep-out, an opening from (166.336, 46) to (175.336, 55) is free on M6 and M7 for the
monitor's own signals and supply, so that they can reach your routing and grid above M7. The abstract
leaves it open on M6 and M7, and blocks no cut layer. Place the monitor so that its pins lie under the opening,
and stack its connections straight up through it.

The opening is 9 x 9 um. Its width is the space between two of the cluster's M7 strap pairs (at x = 165.1
and 175.9 um), so no M7 strap is cut. Its height takes in one M6 strap pair (at y = 50.2 um), which the
cluster's grid cuts around it, and stops short of the pairs at y = 45.2 and 55.6 um. At the 64 nm pitch of
M6 and M7 it holds 140 tracks each way. A VDD and a VSS strap at the cluster's own M7 width (0.544 um) take
about 18 of them, and the rest are left for the monitor's signals. A larger opening would cut M7 straps
or a second M6 pair and push more of the cluster's nets around the keep-out.

The routed floorplan check (``make routed-floorplan``) fails on any wire, strap, via or pin of the
cluster on M6 or M7 inside the opening. On the layout of release 1.0, which had no opening, it reported
196 signal shapes and 2 supply shapes there.


Pins
----

Every signal pin is a 24 x 84 nm rectangle on the die's edge, on M4 on the west and east edges and on M5
on the north and south edges, one pin every 96 nm within each group. Positions are in the cluster's
coordinates, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span (um)
     - Pins
   * - west
     - M4
     - ``bin_a_data[47:0]``, ``bin_a_valid``, ``bin_b_data[47:0]``, ``bin_b_valid``, ``bin_block_start``
     - y 86.412 to 95.820
     - 99
   * - north
     - M5
     - ``err_a_data[47:0]``, ``err_a_valid``
     - x 90.012 to 94.620
     - 49
   * - north
     - M5
     - ``err_b_data[47:0]``, ``err_b_valid``, ``err_block_start``, ``err_block_tag[3:0]``
     - x 201.036 to 206.124
     - 54
   * - east
     - M4
     - ``eq_block_start``, ``eq_block_tag[3:0]``, ``eq_lower[47:0]``, ``eq_pair[6:0]``, ``eq_upper[47:0]``,
       ``eq_valid``
     - y 86.412 to 96.780
     - 109
   * - south
     - M5
     - ``s_axi_aw*``, ``s_axi_b*``, ``s_axi_w*`` (56 pins), then ``clk``, ``rst_n``
     - x 141.036 to 149.292
     - 58
   * - south
     - M5
     - ``axi_clk_out``, ``axi_rst_n``, ``s_axi_ar*``, ``s_axi_r*`` (50 pins), ``scan_en``,
       ``scan_in[15:0]``, ``scan_mode``, ``scan_out[15:0]``
     - x 154.380 to 162.540
     - 86

That makes 455 signal pins, with 99 on the west, 103 on the north, 109 on the east and 144 on the south
edge. The LEF abstract gives each pin's exact place. Every pin of every level is where it was in
release 1.2, since the flow places the pins from each level's pin plan (``flow/LEVEL/pins.txt``). The
port timing and meaning are in the interface document.


Scan
----

Every flop except the reset synchronizers is a scan flop, and every clock gate's test enable follows
``scan_en``. The cluster has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each partition has 3
chains, so the 15 partition chains continue 15 of the top's chains and the top's own flops head every
chain and make up the 16th. In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) the AXI clock domain
shifts on ``clk`` too, at 100 MHz. The chains are stitched in layout, so the RTL ties ``scan_out`` to 0,
and the final netlists hold the stitched chains. In release 4.0, as in releases 2.0 and 3.0, chains 0 to 14 are
1,180 flops long and chain 15 is 1,176, so a full load takes 1,180 shift cycles (11.8 us at 100 MHz).
