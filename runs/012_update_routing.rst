Routing the update partition
============================

The lane routed with no overflow and no router violation at the first try.
The update partition did neither.

Overflow at global route
------------------------

Global routing ended with one gcell edge over capacity, at the pin edge of
``u_err_park.u_ram_b``::

  Total           909771        179262           19.70%             1 /  0 /  1
  [INFO GRT-9011] Tightest area (55.9, 38.8) (58.1, 41.0) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.
  violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
  [ERROR FLW-0945] Global routing left overflow, see .../congestion.rpt.

The router went on without an error, so ``flow/post_global_route.tcl`` now
fails the stage on a congestion report that is not empty. More congestion
iterations (100 instead of 30) left the same edge. The platform reserves 25%
of every layer for detailed routing; at 15% (``ROUTING_LAYER_ADJUSTMENT``,
set in ``flow/pre_global_route.tcl``) global routing ended with no overflow
in both partitions.

Router violations at the register file pins
-------------------------------------------

Detailed routing of the update partition then left 724 violations (315
metal spacing, 196 end-of-line spacing, 110 end-of-line keep-out, 96 corner
spacing, 6 cut spacing, 1 short), all on M4 and M5 along the pin edges of two
register files::

  violation type: Corner Spacing
        srcs: net:_03558_ net:VDD
        bbox = (25.7520, 25.5120) - (25.7650, 25.5360) on Layer M4

====================== ============= ==================== ==========
register file          pin edge (um) edge mod 0.048 um    violations
====================== ============= ==================== ==========
u_capture.u_ram_lower  9.440         0.032                0
u_capture.u_ram_upper  25.800        0.024                395
u_err_park.u_ram_a     42.160        0.016                324
u_err_park.u_ram_b     58.520        0.008                5
u_power.u_ram          74.880        0.000                0
====================== ============= ==================== ==========

The register files stand 16.36 um apart (8.36 um of macro and an 8 um gap),
which is no multiple of the track pitches, so each pin edge lies at another
offset from the vertical tracks. The faults gather at the offsets of 0.016
and 0.024 um, while the files at 0 and 0.032 um route clean. The lane's
smaller register files stand at the same offsets and route clean, so the
128x64 file's pin pattern plays a part too.

Fix
---

``MACRO_GAP`` of the update partition is 8.056 um, which makes the macro
pitch 16.416 um, a multiple of 0.432 um (the placement site, 0.054 um, and
the M3 and M5 pitches, 0.036 and 0.048 um). Every pin edge now has the
offset of the first one. Detailed routing then ended with no violation::

  Macros: u_err_park.u_ram_a.u_macro at 33.912 25.152 MY (asked 33.912 25.110)
  [INFO DRT-0199]   Number of violations = 0.

================================= ============== ==============
figure (update partition)         before         after
================================= ============== ==============
global route overflow             1              0
router violations                 724            0
global placement, worst slack     -41.8 ps       -58.7 ps
detailed placement, worst slack   +10.4 ps       +8.5 ps
================================= ============== ==============

The new macro positions changed the placement: global placement now misses
the -47 ps target by 11.7 ps, which the placement repair recovers. The
tightest global routing area is at 104% of what the detailed router can
fill, which it did fill. The top's park memories are placed with the same
8 um gap and may need the same pitch.
