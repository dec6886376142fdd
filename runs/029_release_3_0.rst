Release 3.0: the 1.2 GHz grade with the release bars
====================================================

Release 3.0 is commit 307536a. It closes release 2.0's design at a core period of 0.833 ns in both revisions,
with the same RTL, outline, pins, register files and function, and closes the findings of the release 2.0
review. Run record 028 gives the measurement, which needed no timing fix; run record 027 the model margins.
This record covers the ``--record`` runs, the release run and CI. Every run used ``NUM_CORES=4``.

What changed after release 2.0
------------------------------

- The period has one source, ``constraints/clock.sdc``, which every functional SDC and the top's shift SDC
  read; ``make period-source`` (in CI) checks the design files and the SDCs against it.
- Revision A holds the nets that revision B's change cuts, taps or lifts on M2 and M3
  (``flow/eco_select.tcl``, ``flow/wleq_cluster/hold_nets.tcl``), and revision B changes 4 masks, not 12.
- The outline step keeps the released partition height (84.24 um), which larger netlists had moved.
- ``make checks`` compares every level's final pins with the pin plans (``make pin-plans-fault`` shows it
  failing).
- The model step measures the shift model's AXI4-Lite input checks again and the clock pin's drive term
  on each layout, and the other margins follow their traced causes.
- Flat timing has classes for the AXI4-Lite inputs and outputs and the ``eq_`` outputs.
- No RTL, no threshold-flavor rule, no clock skew and no floorplan change was needed for timing.

Record runs
-----------

On the final design, ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` in the working build gave SIGNOFF
PASS on all four configurations (28, 28, 29 and 30 checks; ``record`` not applicable) and renewed
``runs/signoff.csv``, committed as 307536a, the release commit. In that run ``model-timing`` read cluster
models written before the measured clock term was added and failed (+0.92 ps optimistic); the models were
written again and ``make model-timing`` passed on both revisions (worst slack 10.0 ps, optimism -0.01 ps,
pessimism 3.66 ps). Every other check of that run passed.

Release run
-----------

From a clean clone of 307536a beside the lock, with ``build/`` an empty cache folder,
``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` took 40 minutes. The summary
lines::

  SIGNOFF PASS wleq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wleq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS wleq_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: setup_wns_ps 19.2 hold_wns_ps 7.4 core_skew_ps 51.6 (skew limit 100)
  PASS slvt_share_pct 11.0 of 119207 cells (limit 32)
  PASS pin-plans: 3 levels
  PASS checks                                       (revision A, and again under checks-eco)
  (equivalence of revision B's netlist with its RTL): No difference was found, EQUIVALENT (exit 0)
  PASS model_timing: worst_slack_ps 10.0 checks 10080 ports 843 largest_optimism_ps -0.01
       largest_pessimism_ps +3.66 (rounding 0.01, pessimism bound 4.0)   (each revision)
  PASS model-stops: FLW-0974, FLW-0980, FLW-0982, FLW-0985 and FLW-0991 each stopped the model step
  pin-plans-fault: PASS, the check failed on the moved clk and on nothing else
  power_match: PASS, revision A 166.08 mW, revision B 166.23 mW, difference +0.15 mW (within 0.5)
  make signoff: every level of both revisions and every check passed

The final DEFs of the three levels and of revision B's top are byte-identical to those of the record runs,
so every figure of the record runs holds for the release.

CI ran ``.ci/run`` with an empty HOME on a clean clone of 307536a, beside the release run, and passed in
643 s (``CI PASS``).

Figures
-------

Setup at SS and hold at FF from sign-off, ps; flat timing over all levels from ``make checks``:

=========================== ====================== ======================
Figure                      Release 2.0 (0.892 ns) Release 3.0 (0.833 ns)
=========================== ====================== ======================
lane setup / hold           +14.3 / +9.8           +21.0 / +10.1
update setup / hold         +21.4 / +10.2          +3.5 / +11.7
top setup / hold            +34.8 / +10.9          +15.0 / +7.7
revision B top              +35.0 / +11.0          +15.0 / +7.7
flat setup / hold           +9.9 / +10.8           +19.2 / +7.4
flat core skew (SS)         39.3                   51.6
synthesized cells           86,614                 88,199
placed cells                118,818                119,207
cell area lane / update /   2,940.4 / 2,964.3 /    2,941.7 / 3,036.2 /
top, um2                    2,413.9                2,402.2
SLVT share                  10.0%                  11.0% (lane 12.2, update 10.3, top 6.3)
IR drop lane / update / top 0.65 / 0.75 / 1.23%    0.67 / 0.56 / 1.29%
power at TT, A / B (mW)     159.73 / 159.86        166.08 / 166.23
power lane / update (mW)    26.60 / 26.64          27.60 / 27.45
revision B masks            12 (V1 to M7)          4 (V1, M2, V2, M3)
revision B changed          +62.5 (ECO timing)     +22.8 (ECO timing and flat)
registers, setup
=========================== ====================== ======================

The worst paths at 0.833 ns and what limits each (run record 028): the update partition's own slack is
its error-bin inputs, whose 615 ps budget leaves 218 ps inside and whose path carries the hold buffers of
the port's least delay; flat timing's worst setup path is the update partition's complex product, 18
cells of multiplier logic from ``y_q`` to ``low_q`` with its launch clock 15.5 ps after its capture clock;
the top's hold is the scan hop from the AXI clock divider.

Power rose by 6.35 mW, within the 222.3 mW goal (``make power-flavors`` against release 2.0's sign-off):
the register files +2.92 mW, RVT cells +0.74, LVT +1.64 and SLVT +1.05 mW. The clock rate alone
(892/833) would raise release 2.0's 54.60 mW of logic by 3.87 mW; the logic rose by 3.43 mW, so the new
netlists and their flavor mix saved about 0.44 mW net, SLVT and LVT cells adding about 0.67 and 0.17 mW
above the rate and RVT cells about 1.28 mW below it.

Revision B took the same spares, added, removed, moved and resized no cell, rewired 49 nets on M2 and M3,
and passed sign-off's frozen and equiv checks and ``make equiv-eco``; its power is 0.15 mW over revision A's.
