Revision B on fewer metal masks
===============================

Revision B is a metal-only ECO on revision A's routed top, and its cost is the set of masks that it
changes. The ECO of run record 019 rewired spare cells without moving one, but its router was free on
M1 to M7 and drew new wires on every one of them. This record counts the masks that the change needs,
limits the ECO's routing to the lowest layers that connect it, and holds every other wire in place.
Every run used ``NUM_CORES=4``.

Counting the masks
------------------

``flow/eco_wires.py`` compares revision A with revision B twice. The final DEFs give the wiring by
net: each routing statement (a segment, a via or a patch) that differs is counted on the layers that it
draws on, a via on its cut layer and both of its metal layers. The merged GDS files give the masks.
KLayout flattens each metal and via drawing layer of both files and takes their XOR, and a layer whose
XOR is not empty needs a new mask. The GDS count is the one that decides, since a mask is made from the
merged shapes of its layer and the GDS also holds the cells and the partitions. The DEF count names the
nets and shows a held wire that moved. The two differ on M1, where every shape of the change is the
enclosure of a V1 via inside a cell's pin.

The layout of record 019, made again from the stage script as it stood (the same slacks and the same 48
nets), gave::

  eco_wires: signal nets rerouted 48 of 19655
  eco_wires: DEF layers changed 13 (metal 7, via 6): M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  eco_wires: masks changed 12 (metal 6, via 6): V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  eco_wires: DEF changes that leave the mask as it was: M1

Cause
-----

The 48 rerouted nets are the 28 new nets of the spare gates and 20 nets of revision A whose pins
changed. Nine of these gained spare inputs, and eleven lost pins: the seven tie nets of the spares and
the four tie nets of the mask register's D pins. The stage destroys the wires of all 20 and routes them
again, and with the whole layer range the router took the new nets up to M7.

A lower top layer cannot undo one part of this. The old wires of the 20 nets go from every layer that
they used, and four of them reached M6 in revision A (``_07649_``, ``net8475``, ``net9824`` and
``spare_dispatch_tie_lo_1``). V3 to M6 therefore change whatever the top layer, but only by losing
shapes.

The router also moves nets that the ECO did not touch. Limited to M3, with nothing held, it moved
``_02088_`` on M2 and ``net2916`` on M3 to M5. A dont_touch on every other net changed nothing.

Fix
---

``ECO_TOP_LAYER`` (``eco/layout.mk``, M3 by default) sets the highest layer of the rewired nets by
``set_net_routing``. M3 is the lowest top that the router keeps to: with M2 it still ran wires on M3 to
reach the spares' pins. The stage makes every other routed net special for the detailed route and
clears the flag afterwards, since the router leaves special wiring alone, and it stops on any
violation that the route leaves, because a held wire cannot make way. It writes the rewired nets to
``5_5_revb_nets.txt``.

The wiring difference in revision B's views stage now fails on a changed wire of a net outside that
list, on new shapes above ``ECO_TOP_LAYER``, and on a GDS layer that differs where the DEFs do not. It
failed as it should on the route with nothing held::

  eco_wires: held nets changed 2 _02088_ net2916
  eco_wires: FAIL, 2 nets outside the ECO's list changed their wires

and on the layout of record 019 with ``--top-layer M3``::

  eco_wires: FAIL, new shapes above M3 on V3 M4 V4 M5 V5 M6 V6 M7

It also fails on a DEF without a NETS section, on an unknown via and on a list that names no net. The
stage's new check stopped a route that was cut short by ``-quick`` with one round at
``ECO_TOP_LAYER=M2`` (``[ERROR FLW-1010] ECO: the route left violations``).

Result
------

``make eco-views`` ran the layout, final, GDS and views stages of revision B again and no stage of
revision A::

  ECO: 48 nets routed on M2 to M3
  ECO: 19554 routed nets held
  ECO: after, setup 23.0 ps, hold 11.6 ps
  ECO: after, changed registers setup 53.4 ps, hold 66.7 ps
  ECO: cells added 0, removed 0, moved 0, resized 0
  eco_wires: held nets changed 0
  eco_wires: DEF layers with new shapes: M1 V1 M2 V2 M3
  eco_wires: DEF layers with shapes taken away only: V3 M4 V4 M5 V5 M6
  eco_wires: masks changed 10 (metal 5, via 5): V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

================================ ========================== ==========================
Figure of revision B             Record 019 (M1 to M7)      ``ECO_TOP_LAYER=M3``
================================ ========================== ==========================
signal nets rerouted             48                         48
other nets with changed wires    0                          0
DEF layers with new shapes       M1 to M7                   M1 to M3
masks changed (GDS)              12 (6 metal, 6 via)        10 (5 metal, 5 via)
masks of M1 to M7 kept           M1                         M1, V6, M7
changed registers setup / hold   +90.2 / +59.2 ps           +53.4 / +66.7 ps
ECO stage setup / hold           +28.1 / +11.6 ps           +23.0 / +11.6 ps
================================ ========================== ==========================

The stage figures are the router's own timing at the end of the ECO stage. ``make equiv-eco`` passed
again (the netlist equals the patched RTL, in 4 s), and the routed floorplan check
passed 36 checks on revision B's final DEF.

Sign-off
--------

The full run (``signoff run signoff/wleq_cluster-eco.toml --out build/so_eco_layers``) judged every
check and failed two, both for want of the partitions' own runs in this build folder::

  PASS  frozen       6 of 6 items passed, 47 s
  PASS  routing      6 of 6 items passed, 203 s
  PASS  slack        42 of 42 items passed, 366 s
  PASS  drc          3 of 3 items passed, 2671 s
  FAIL  levels       0 of 2 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 25.747, recorded as 247.13 (within 4.94)
  SIGNOFF FAIL wleq_cluster-eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The levels check needs each partition's own run on the same GDS, and the top takes each partition's
power from that run, so without them the partitions counted with their Liberty power alone. Both
partitions then passed on their own (``SIGNOFF PASS wleq_lane: 29 passed`` and ``SIGNOFF PASS
wleq_update: 29 passed``), and the top's levels and power checks gave::

  note: each wleq_lane counts with the 43.06 mW of its own run
  note: each wleq_update counts with the 49.13 mW of its own run
  PASS  levels       2 of 2 items passed, 0 s
  figures: power_mw=247.13

A run of every check but drc (``--out build/so_eco_layers_nodrc``) then passed all 30 of them, the
record check included::

  PASS  frozen       6 of 6 items passed, 66 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PARTIAL wleq_cluster-eco (not signed off): 30 passed; not applicable: antenna, rebuilt, faults; not run: drc

Every check has therefore passed on this layout, drc in the full run and the rest in the second, but no
single run gave ``SIGNOFF PASS``.

The frozen check kept ``base_layers`` with no exception, and the goals held cells added, removed, moved
and resized at 0. The worst setup slack fell from the recorded +37.2 ps to +31.9 ps on the same path
(``read_pointer_q[2][0]`` to ``grant_tag_q[1]`` in the dispatcher), within the record's tolerance.
Hold (+11.5 ps), power (247.13 mW) and wire length (224,480 um against 224,465) are as recorded. DRC
ran on 118 of the die's 589 windows. ``make eco-views`` ran once more after the full run, for the
stage's new violation check and the GDS comparison. It gave the same DEF, netlist, SPEF and SDC byte
for byte, and a GDS whose every layer XORs empty against the one that DRC judged.

On release 1.2's revision A
---------------------------

The same stage with ``ECO_TOP_LAYER`` at M3 ran on the revision A of release 1.2, whose register files
have clock gates (run record 023), and its views stage gave::

  eco_wires: cells added 0, removed 0, moved or resized 0
  eco_wires: signal nets rerouted 48 of 19924
  eco_wires: held nets changed 0
  eco_wires: DEF layers with new shapes: M1 V1 M2 V2 M3
  eco_wires: DEF layers with shapes taken away only: V3 M4 V4 M5 V5 M6
  eco_wires: masks changed 10 (metal 5, via 5): V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

``signoff run signoff/wleq_cluster-eco.toml --record`` then gave ``SIGNOFF PASS wleq_cluster-eco: 30
passed`` with setup +56.5 ps, hold +10.9 ps and 153.97 mW, and ``make checks-eco`` and ``make
equiv-eco`` passed. The M3 default therefore served both layouts. The release run of record 024 repeats
it from a clean clone.

What was not run
----------------

The masks from V3 to M6 change only because wire is taken away. Keeping the old wires of the nine nets
that only gained pins, and joining the new pins to a segment of each at M3 or below, was tried outside
the flow. The tie nets still lose their branches to the spare inputs that the ECO takes, and the branch
of ``spare_dispatch_tie_lo_1`` runs on M6, so M4 to M6 still change unless those branches are left as
dead ends, which the router's wiring check counts as faults. That trial is not part of the flow and
was not signed off.

On release 1.1's layout no single sign-off run of the whole top passed, as said above. On release
1.2's layout one run passed every check. Where M3 is too crowded on another layout, the stage stops on unrouted nets or on violations, and a higher top
layer can be given.
