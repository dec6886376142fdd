Revision B as a metal-only change, and the release review's findings
====================================================================

Revision B of release 1.0 added four NOR3x1 cells and removed tie cells and tie buffers, so it needed
base layers of its own, and only four of the 32 spare gates beside the dispatcher were left unused. This
record covers the spare field of revision A's top, the opening for the process monitor, the metal-only
ECO and the findings of the release review, with the sign-off runs that recorded the new figures.
Every run used ``NUM_CORES=4``.

Spare field and monitor opening
-------------------------------

``flow/spares.tcl`` now places 161 spare cells in four groups after the first global placement, with a
tie cell for at most 16 inputs. The specification's floorplan section gives the mix and the reason. The
first placement put them at::

  Spares: dispatch, 86 cells around (155.587, 67.876)
  Spares: pair_bus, 25 cells around (146.082, 68.136)
  Spares: merge, 25 cells around (198.090, 61.334)
  Spares: axi_regs, 25 cells around (151.447, 29.818)
  Spares: 161 cells and 23 tie cells

The keep-out gets routing blockages on M6 and M7 over a 9 x 9 um opening from (166.336, 46) to
(175.336, 55). The power grid generator cuts the M6 strap pair at y = 50.2 um around them, and each
piece ends on an M7 strap. The routed floorplan check counts shapes on M6 and M7 inside the opening. On
release 1.0's final DEF it failed, as it must::

  check_floorplan: FAIL opening.signal: 196 signal wires and vias on M6-M7 inside the monitor opening
  check_floorplan: FAIL opening.supply: 2 supply wires and vias on M6-M7 inside the monitor opening VDD VSS

On the new layout it passed 36 checks at the top. The abstract now leaves the opening free on M6 and M7.

Shift-mode hold of axi_clk_out
------------------------------

The first routed top met setup, but sign-off's slack check failed in the shift mode::

  fail output_hold/shift/SS: -0.000194 ns (at least 0), clk to axi_clk_out
  fail output_hold/shift/FF: -0.002798 ns (at least 0), clk to axi_clk_out

In the shift mode the AXI clock mux passes the core clock, and the pin needs the lag that
SHIFT_CLOCK_LAG asks for behind the core registers. The clock tree hook picks the mux's feed by the
nearest arrival plus a distance cost, and with the spares on the leaves the pick changed::

  release 1.0:  AXI clock mux fed ... from clknet_5_6__f_clk (277.5 ps, 21.0 um away) for a target of 261.2 ps
  first run:    AXI clock mux fed ... from clknet_5_2_0_clk (255.9 ps, 37.4 um away) for a target of 270.9 ps

The feed came 15 ps early and took the lag away. Only nets at or after the target now qualify. The next
run fed the mux at 296.3 ps, and the AXI inputs' shift-mode hold fell to +3.0 ps, since hold repair was
still asked for the nominal lag. The hook now asks repair for the lag that the chosen net gives
(``Clock tree: AXI registers 40.4 ps after the core registers' mean in the shift mode``).

====================================== ============== ============== ==============
Run of revision A's top                 setup (ps)     hold (ps)      failing items
====================================== ============== ============== ==============
first, nearest feed                     +53.7          -2.8           3 (axi_clk_out)
feed no earlier than the target         +56.0          +3.0           0
repair asked for the actual lag         +37.2          +11.5          0
====================================== ============== ============== ==============

The figures are sign-off's slack check at its worst corner. In the last run the worst setup path is
inside the dispatcher (``read_pointer_q[2][0]`` to ``grant_tag_q[1]``), beside which the largest spare
group sits. The padded AXI inputs keep more than 160 ps of setup slack at the interface budget.

Metal-only ECO
--------------

``flow/eco_revb.tcl`` now puts the wait counter on the four spare flops of the dispatcher's group
nearest the mask register and each of the 28 gates on the nearest unused spare of its kind. It renames
nothing and removes nothing, and it stops unless the counts of added, removed, moved and resized cells
are all 0. Its first run stopped when it tried to take a spare's input off its tie net
(``ODB-0372 ... dont_touch net spare_dispatch_tie_lo_2``); the stage now clears the flag around the
edit. The run then gave::

  ECO: after, changed registers setup 90.2 ps, hold 59.2 ps
  ECO: cells added 0, removed 0, moved 0, resized 0
  eco_wires: signal nets rerouted 48 of 19655
  eco_wires: metal layers touched: M1 M2 M3 M4 M5 M6 M7
  eco_wires: supply nets changed 0

Sign-off's frozen check, with ``base_layers`` kept and no exception, passed 6 of 6 items with
cells_added, cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 48. Its equiv check
passed. The project's own proof (``make equiv-eco``) found no partner for the counter's flops under
their spare names and ended after 16 minutes without an answer, also with the resets named. It now
gives the changed registers their synthesized names in its copy of the netlist and passes in 3 s, and
revision A's netlist against revision B's RTL fails with a difference.

Models, bench time and checks
-----------------------------

``make model-timing`` times a die with the cluster's model against the interface budget on a generated
clock at ``axi_clk_out``. On this layout it passed for both revisions with a worst slack of +54.7 ps and
the model within 2.8 ps of flat timing. On release 1.0's models it failed with 84 AXI4-Lite pins still
on ``clk`` and -883.5 ps.

Verilator had copied every task of the bench into each call, and the run dispatcher was called from two
places, so revision B's bench was 33.7 MB of C++ and took 2,346 s to compile, against 14 s now. The
runs print the same lines as before. ``make bench-eq-x``, ``make eco-mask-clear-late`` and ``make
update-req-spacing`` each fail their bad input as the verification notes describe.

Sign-off runs
-------------

The partitions, whose RTL changed only in the request-spacing assertion and whose final DEFs were
byte-identical to release 1.0's, passed again (``signoff run``, 9.5 minutes each, against 26 before).
Both tops then ran with ``--record`` side by side::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS wleq_cluster-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each top took 31 minutes, most of it in DRC (1,836 and 1,866 s). Revision B's bench check took 145 s
and its gate simulation 323 s, against 2,389 and 4,140 s in release 1.0.

Cost of the field and the opening
---------------------------------

================================ ==================== ====================
Figure of revision A's top       Release 1.0          This layout
================================ ==================== ====================
placed cells                     18,351               18,758
cell area (um2)                  2,350.1              2,397.9
setup slack, slow (ps)           +46.8                +37.2
hold slack, fast (ps)            +6.1                 +11.5
power at TT (mW)                 246.7                247.0
static IR drop                   1.19%                1.19%
wire length (um)                 223,583              224,104
flat setup / hold / skew (ps)    +18.3 / +8.7 / 37.1  +18.3 / +11.1 / 40.7
================================ ==================== ====================

Of the 407 added cells, 161 are spares and 23 are their tie cells, and the rest come from repair.
Revision B reads +37.2 ps setup, +11.5 ps hold and 247.1 mW on the same layout.

What was not run
----------------

The wiring of revision B touches every metal layer from M1 to M7, so the change needs all seven metal
masks and their via masks. A router limited to fewer layers was not tried. DRC still samples 118 of the
top's 589 windows.
