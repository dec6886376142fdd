Model margins traced to their causes
====================================

The cluster's Liberty models carried fixed margins per port class, each the largest gap to flat timing
seen on four layouts, and the shift model read some AXI4-Lite inputs up to 9.60 ps worse than flat
timing for a reason that was not known. This record traces each class's gap to the arc, wire or clock
arrival behind it, removes the one cause that the model step can remove, and sets every margin from its
cause. Every figure was measured on release 2.0's layout at 0.892 ns (revision A, both modes, slow,
typical and fast) with ``make model-timing NUM_CORES=4``. Revision B and the 0.833 ns layout were not run.

Method
------

The models were first compared without their margins. The delivered tables were taken back by the
margins, and the shift model was compared on the writer's own output. Where a class read better than
flat timing, the worst port was timed three ways with the same slews at its pins: flat, at the die on
the model, and in a session like the model writer's (the top on the partitions' models, an ideal ramp
at each port). The paths were then compared point by point, from the clock and data arrival at the
pins through the port wire, the cells and the capture clock.

Causes
------

The gaps below are the model's slack less the flat one, without margins, the worst of both modes and
three corners.

====================== ============ ========= ===================================================================
Class                  Table        Raw gap   Cause
====================== ============ ========= ===================================================================
``s_axi_`` inputs,     setup, hold  -7.80 ps  The writer's tables read above the worst check of its own session
shift                                         for the same pin, edge and slews, by the same amount at every slew
                                              (7.67 ps on setup rising of ``s_axi_arvalid``, 7.73 ps on setup
                                              falling of ``s_axi_araddr[10]``, 5.05 ps on hold falling of
                                              ``s_axi_awaddr[4]``, slow). Flat timing agrees with the session
                                              (160.42 against 160.59 ps of setup on ``s_axi_arvalid``).
``bin_`` inputs        hold         +2.64 ps  The port wire. The die's BUFx4 is 2.46 ps slower into
                                              ``bin_b_data[4]``'s lumped 8.3 fF than into its wire, and the
                                              writer's ramp at the pin reaches the first buffer with a 56.2 ps
                                              edge against 47.7 ps flat, which costs 2.0 ps there. The wire
                                              itself reads 1.85 ps shorter in the tables (5.00 against 6.85 ps).
``s_axi_`` inputs      hold         +1.20 ps  The same, on ``s_axi_wdata[8]`` (+0.98 ps in the shift model).
``scan_in``            hold         +0.82 ps  The same, on ``scan_in[15]``.
``scan_out``           early        +1.77 ps  The lane model's clock-to-output arc of a chain end drives the
                                              lane's and the top's wire as a lumped 7.1 fF. The data reaches
                                              the top's first buffer 1.2 ps later than flat, with a 49.9 ps
                                              edge against 47.7 ps, which costs 0.6 ps more in that buffer
                                              (``scan_out[4]``, slow).
``err_`` inputs        setup        +0.75 ps  The update partition's model holds the 12.7 ps of top wire in
                                              front of its pin as a lumped pin (``err_b_data[47]``, typical).
``eq_``, ``s_axi_``    early,       up to     The die's BUFx4 on ``clk`` drives a lumped 1.9 to 2.4 fF, and
outputs, resets,       setup        +0.14 ps  the tables see its edge, so the clock lands 0.04 to 0.07 ps later
``axi_clk_out``,                              at the pin and up to 0.25 ps later at the first clock buffer.
``s_axi_`` inputs                             Later capture reads setup better, and later launch the early
(setup)                                       output delays.
``s_axi_``, functional every table  +0.08 ps  The same clock pin, with the partitions' clock pins loading the
                                              tree as lumped capacitances (setup of ``s_axi_rvalid``, slow).
====================== ============ ========= ===================================================================

Every other kind of table reads worse than flat timing in every case without a margin: setup of
``bin_`` (0.12 ps at least), hold of ``err_``, and the late delays of ``scan_out``, ``axi_clk_out`` and
the shift model's ``s_axi_`` outputs. The late delays of ``eq_`` come within 0.01 ps, the rounding of the
tables.

Fixes
-----

The shift model's AXI4-Lite input checks are now measured in the model step itself
(``flow/shift_checks.tcl``). After the writer, the step sweeps ``clk`` and the inputs over the writer's own
slews, times each input against the pin without budgets or uncertainty, and writes those rows in place
of the writer's. It reports the change and stops on tables whose slews differ (FLW-0988), on a model
without AXI4-Lite tables (FLW-0989), on a table without a path in the session (FLW-0990) and on more
than one clock in the mode (FLW-0987). At slow it printed::

  Shift checks: 188 AXI4-Lite input tables measured, -7.73 to +1.03 ps against the writer's

With the measured tables the shift model's AXI4-Lite inputs come within 0.21 ps of flat timing, except
``s_axi_wdata[8]`` with its port wire.

The other causes lie in how a Liberty pin stands for a wire, and the model step cannot remove them, so
they stay as margins. ``flow/model_margins.tcl`` and ``flow/forwarded_clock.tcl`` now give each margin as the
raw gap of its cause rounded up to 0.1 ps, with the cause beside it. The die derates an output delay early
by 0.95, and its margin with it, so the early margins are divided by 0.95. A first run with
``scan_out`` at 1.8 ps read ``scan_out[4]`` 0.06 ps better than flat timing for that reason.

================================ ========================= ========================= ===========================
Ports                            Setup / hold, before      Setup / hold, now         Early / late, before / now
================================ ========================= ========================= ===========================
``bin_`` inputs                  1.7 / 3.7 ps              0 / 2.7 ps
``err_`` inputs                  2.5 / 0.9 ps              0.8 / 0 ps
``scan_in``                      1.8 / 1.4 ps              0.2 / 0.9 ps
``rst_n``, ``axi_rst_n``         1.8 / 0.9 ps              0.2 ps / none
``s_axi_`` ports, shift model    1.8 / 1.4 ps              0.2 / 1.0 ps              1.9 / 0.9, now 0.2 / 0 ps
``eq_`` outputs                                                                      1.9 / 0.9, now 0.2 / 0.1 ps
``scan_out``                                                                         3.1 / 0.9, now 1.9 / 0 ps
``axi_clk_out``, shift model                                                         1.5 / 0.9, now 0.2 / 0 ps
``s_axi_`` ports, functional     0.3 / 1.7 ps              0.1 / 1.3 ps              0.3 / 0.3, now 0.1 / 0.1 ps
================================ ========================= ========================= ===========================

The resets have no hold table, since the constraints cut their hold, so their unused hold margin went.

The copy of the constraints that the model step reads sourced ``constraints/clock.sdc`` beside itself,
where it is not. The step now writes the period file into the copy, as the synthesis copies do.

``scripts/model_timing.py`` kept wider pessimism bounds for ``bin_`` (6.0 ps), ``scan_out`` (5.5 ps) and the
shift model's AW, W and AR inputs (11.0 ps). Every group now reads within the common bound of 4.0 ps, so
these are gone. On release 2.0's delivered models the target now fails, as it should::

  shift slow: s_axi_arvalid setup rise -9.60 ps on the model, pessimistic beyond 4.0

Before and after
----------------

``make model-timing`` on the same layout, largest optimism and pessimism of each class over both modes
and three corners (a negative optimism is the least pessimism):

============================ ===================== =====================
Ports                        Release 2.0 models    Now
============================ ===================== =====================
``bin_`` inputs              -1.06 / +4.77 ps      -0.06 / +3.07 ps
``err_`` inputs              -1.09 / +2.57 ps      -0.05 / +0.87 ps
``eq_`` outputs              -0.93 / +2.34 ps      -0.05 / +1.06 ps
``scan_in``                  -0.58 / +2.77 ps      -0.07 / +1.17 ps
``scan_out``                 -1.09 / +3.85 ps      -0.04 / +2.91 ps
``rst_n``, ``axi_rst_n``     -1.70 / +1.76 ps      -0.10 / +0.16 ps
``s_axi_`` inputs, shift     -0.48 / +9.60 ps      -0.02 / +2.40 ps
``s_axi_`` outputs, shift    -1.07 / +2.18 ps      -0.05 / +0.81 ps
``axi_clk_out``, shift       -1.18 / +1.58 ps      -0.09 / +0.56 ps
``s_axi_`` inputs, func      -0.34 / +2.68 ps      -0.10 / +2.48 ps
``s_axi_`` outputs, func     -0.22 / +0.37 ps      -0.01 / +0.18 ps
============================ ===================== =====================

.. code-block:: text

  PASS model_timing: worst_slack_ps 1.7 checks 10080 ports 843 largest_optimism_ps -0.01 largest_pessimism_ps +3.07 (rounding 0.01, pessimism bound 4.0; 29 s)
  PASS model-stops: FLW-0974, FLW-0980, FLW-0982 and FLW-0985 each stopped the model step on its own bad input

The largest pessimism left is the setup of ``bin_b_data[4]``, where the die's later data reads 3.07 ps
worse than flat timing. The models were rebuilt from the views stamps of revision A only, with the
layout's stamps held as they were.

What was not traced
-------------------

- Why the writer's tables exceed its own session's checks. The excess is on the AXI4-Lite inputs that end
  on the top's own scan flops, in both modes, and the functional model's tables were already measured
  in the model step. Inside the writer it was not followed.
- The partition models' own arcs. The gaps of ``err_`` and ``scan_out`` were traced to the partition's pin
  and the wire at it, not into the partition models.
- The ``eq_`` outputs, the resets, ``axi_clk_out`` and the output delays of ``s_axi_``, each within
  0.14 ps, were put down to the clock pin from their size and sign and were not followed point by point.
- Only the worst port of each class was traced, mostly at one corner. Each margin covers the worst of
  every port, mode and corner on this layout alone, without spare, so a later layout that moves a gap
  fails ``make model-timing`` on that class. The stops FLW-0987 and FLW-0990 were not seen to fire.
- A driver weaker than BUFx4 widens the port-wire gaps of ``bin_``, ``scan_in`` and ``s_axi_`` hold.

The 0.833 ns measurement layout
-------------------------------

On the 0.833 ns measurement layout (run record 028) the margins above left both revisions optimistic in
every class that reads better with a later clock: setup of the inputs, the resets' recovery and the
early output delays.

.. code-block:: text

  shift typical: axi_clk_out hold fall +0.92 ps on the model, optimistic beyond the rounding of 0.01
  func typical: bin_block_start setup rise +0.71 ps on the model, optimistic beyond the rounding of 0.01
  FAIL model_timing: worst_slack_ps 10.2 checks 10080 ports 843 largest_optimism_ps +0.92 largest_pessimism_ps +3.66 (rounding 0.01, pessimism bound 4.0; 29 s)

The term that moved is the wire from the ``clk`` port to the first clock buffer. On release 2.0's layout
``clkbuf_0_clk`` sat beside the port (0.13 fF, 108 Ω of wire). Now the wire has 5.87 fF and 849 Ω, and the
model's ``clk`` pin grew from 2.56 to 8.30 fF (typical). The die's BUFx4 takes 9.17 ps into that lumped
pin, against 7.90 ps into the wire in flat timing. The writer's ideal ramp at the pin then crosses the
whole wire and reaches ``clkbuf_0_clk`` with a 33.8 ps edge against 30.0 ps flat (late), and that buffer
is slower for it. Past the first buffer the difference stays within 0.01 ps over all 2851 registers of
``clk``, so every class sees the same clock term. It accounts for the resets exactly: their recovery at
typical read 0.77 ps better than flat timing without a margin, which is the clock's 0.85 ps less the
0.07 ps of the reset's own port wire.

Fix
~~~

The clock term is now measured in the model step (``flow/clock_drive.tcl``). After the writer and the
AXI4-Lite steps, the step times the register clock pins of ``clk`` three ways: with an ideal ramp at the
port at each of the writer's related slews, with the constraints' driving cell on the routed wire (as
flat timing has it), and with the same cell into the pin's lumped capacitance range (low end early, high
end late, as the die loads it). The die's way is the lumped arrival plus the ramp arrival read between
the writer's slews at the lumped slew, and the term is its difference to the flat way, by edge. It
stops when the constraints give no driving cell on all inputs (FLW-0991), when the model gives ``clk`` no
capacitance range or slews (FLW-0992), when no register clock pin is reached by ``clk`` alone
(FLW-0994) and when a side or edge has no sink timed both ways (FLW-0995).

=========  ==========================  ==========================
Corner     Early, rise / fall          Late, rise / fall
=========  ==========================  ==========================
slow       +0.71 / +0.91 ps            +1.02 / +1.09 ps
typical    +0.85 / +1.15 ps            +1.05 / +1.42 ps
fast       +0.80 / +1.07 ps            +1.04 / +1.41 ps
=========  ==========================  ==========================

Both revisions and both modes read the same figures. ``flow/model_margins.tcl`` now builds each margin from
the clock term of the table's ``clk`` edge and the class's own term, rounded up to 0.1 ps and never below
zero: setup adds the early term, hold takes off the late one, an early output delay adds the early term
divided by 0.95 and a late one takes off the late term divided by 1.05. The own terms are the gaps that the
clock term left on this layout, the largest over both revisions, both modes and three corners:

===================== ========== ====================================================================
Tables                Own term   Cause
===================== ========== ====================================================================
hold of ``bin_``      3.14 ps    The port wire, on ``bin_b_data[41]`` (slow)
hold of ``scan_in``   0.66 ps    The port wire, on ``scan_in[15]`` (slow)
hold of ``s_axi_``,   0.85 ps    The port wire, on ``s_axi_wdata[10]`` (slow)
shift
setup of ``err_``     0.15 ps    The update partition's lumped pin, on ``err_a_data[26]`` (slow)
early of              1.30 ps    The lane model's chain-end arc into a lumped load, on ``scan_out[4]``
``scan_out``                     (slow)
hold of ``err_``,     0.29,      Not traced. The late clock term covers them on this layout.
late of ``eq_`` and   0.18 and
``scan_out``          0.11 ps
===================== ========== ====================================================================

At typical the step now moves the setup tables by 0.9 ps (``err_`` 1.0 ps), the hold tables of ``bin_`` by
2.1 ps and those of ``scan_in`` and ``s_axi_`` by none, the early tables by 0.9 ps (``scan_out`` 2.3 ps,
``axi_clk_out`` falling 1.3 ps), and no late table. The functional model's AXI4-Lite tables, which
``flow/forwarded_clock.tcl`` measures at an ideal ``clk``, take 0.2 ps in place of 0.1 ps, since setup of
``s_axi_rvalid`` read 0.15 ps better than flat timing at slow.

The same three-way timing was tried on the data inputs, at the output of each input's first buffer. Its
early side read 3.02 ps for ``bin_b_data[41]`` at slow where 3.14 ps was needed, and its late side read
6.01 ps where the model reads about 3.6 ps later than flat timing. The writer's data tables do not follow
its own session's ramp on a long port wire, so the port-wire terms stay fixed numbers.

Before and after
~~~~~~~~~~~~~~~~

``make model-timing``, largest optimism and pessimism of each class over both modes and three corners
(a negative optimism is the least pessimism). Before is the margins above, now is this fix, both on the
same views of the 0.833 ns measurement layout.

========================== ================= ================= =================
Ports                      Before, A and B   Now, revision A   Now, revision B
========================== ================= ================= =================
``bin_`` inputs            +0.71 / +3.66 ps  -0.06 / +3.66 ps  -0.05 / +3.66 ps
``err_`` inputs            +0.17 / +1.30 ps  -0.03 / +1.30 ps  -0.03 / +1.30 ps
``eq_`` outputs            +0.66 / +1.91 ps  -0.01 / +1.80 ps  -0.01 / +1.80 ps
``scan_in``                +0.61 / +1.94 ps  -0.09 / +1.04 ps  -0.09 / +1.04 ps
``scan_out``               +0.20 / +3.28 ps  -0.08 / +3.28 ps  -0.08 / +3.28 ps
``rst_n``, ``axi_rst_n``   +0.57 / -0.38 ps  -0.13 / +0.21 ps  -0.13 / +0.21 ps
``s_axi_`` inputs, shift   +0.60 / +2.04 ps  -0.10 / +1.69 ps  -0.10 / +1.69 ps
``s_axi_`` outputs, shift  +0.65 / +1.81 ps  -0.01 / +1.81 ps  -0.01 / +1.81 ps
``axi_clk_out``, shift     +0.92 / +1.66 ps  -0.04 / +1.66 ps  -0.04 / +1.66 ps
``s_axi_`` inputs, func    -0.14 / +1.70 ps  -0.24 / +1.80 ps  -0.24 / +1.80 ps
``s_axi_`` outputs, func   +0.05 / +0.23 ps  -0.06 / +0.33 ps  -0.06 / +0.33 ps
========================== ================= ================= =================

.. code-block:: text

  PASS model_timing: worst_slack_ps 10.0 checks 10080 ports 843 largest_optimism_ps -0.01 largest_pessimism_ps +3.66 (rounding 0.01, pessimism bound 4.0; 33 s)
  PASS model_timing: worst_slack_ps 10.0 checks 10080 ports 843 largest_optimism_ps -0.01 largest_pessimism_ps +3.66 (rounding 0.01, pessimism bound 4.0; 32 s)
  PASS model-stops: FLW-0974, FLW-0980, FLW-0982, FLW-0985 and FLW-0991 each stopped the model step on its own bad input

The first line is revision A, the second revision B (``MODEL_TIMING_REVISION=revision_b``). The largest
pessimism is now the setup of ``bin_b_data[41]``, whose long port wire makes the die's data later while the
setup margin carries the whole clock term. The closest checks are the early delays of ``eq_`` and of the
shift model's ``s_axi_`` outputs, 0.01 ps pessimistic at typical. The models of both revisions were rebuilt
from the views stamps with the layout's stamps held as they were. The new ``model-stops`` case drives only
``clk`` in a copy of the functional constraints.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Release 2.0's models were not timed again. The views of its 0.892 ns layout no longer run against the
  constraints' period (``the views' func SDC has clk at 892.0000 ps and the constraints clk at 833.0000 ps``),
  so the check's failure on optimistic models is shown by the run before this fix.
- The clock term assumes that the die drives ``clk`` with the constraints' driving cell, as the die of
  ``make model-timing`` does. A weaker driver makes the term larger than the step measures.
- The own terms are again fixed per class from one layout. A layout that lengthens a port wire or moves
  a partition pin fails ``make model-timing`` on that class, and the FLW-0992, FLW-0994 and FLW-0995 stops
  were not seen to fire.
