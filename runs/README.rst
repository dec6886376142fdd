Layout runs
===========

This folder keeps the runs of the layout flow that decided something. Each
row of ``table.csv`` is one run of one level, and each run that changed the
flow, the floorplan or the constraints has a short record here (``NNN_*.rst``)
with the report lines, the diagnosis, the fix and the figures before and
after.

The table has these columns.

========== ============================================================
column     meaning
========== ============================================================
run        record that the row belongs to
level      ``wleq_lane``, ``wleq_update``, ``wleq_cluster`` or
           ``wleq_cluster-eco`` (revision B's top)
stage      last stage reached (``gplace`` is global placement, ``place``
           is detailed placement, ``cts`` the clock tree, ``grt``
           global routing, ``route`` detailed routing, ``final``
           the extracted layout)
wns_ps     worst setup slack at SS, 0.63 V, 100 C with 5% derates and
           30 ps uncertainty, placement parasitics
tns_ps     total negative setup slack, same conditions
hold_ps    worst hold slack at FF, before hold repair
overflow   final density overflow of global placement (routing overflow
           once the level is routed)
drc        router violations, ``n/a`` before detailed routing
area_um2   standard cell area, macros left out
========== ============================================================

Timing figures come from ``reports/asap7/LEVEL/base/STAGE.timing.rpt`` of the
level's build folder, which the flow writes after global and after detailed
placement, after the clock tree (``cts``), after global routing (``grt``) and
for the final layout (``final``). From the clock tree on, clocks are
propagated and ``hold_ps`` is the hold slack after repair. At ``grt`` the
parasitics come from the global routes, at ``final`` from extraction. A row of
stage ``signoff`` gives the sign-off command's figures for the final layout.
The register file and partition views are abstracts, so every figure at the
top is an estimate until the partitions are routed.
