Register file pins off the M4 tracks
====================================

A trial run of the lane through clock tree and global routing, made to see
that the later stages work with the floorplan, stopped in pin access::

  [ERROR DRT-0073] No access point for gen_bank\[3\].u_bank.u_macro/rdata_out[0] (fakeregfile_64x64).
  650 pins have none (fakeregfile_64x64/raddr_in[0] FN: 4, ...). 650 pins of
  blocks lie on no track of their layer, or fixed metal shuts them in.

Cause
-----

The register file pins are M4 stripes whose centres sit 0.108 um above the
macro's origin plus a multiple of 0.096 um. The top's M4 tracks are at
0.012 um plus a multiple of 0.048 um, so the origin must be a multiple of
0.048 um. The macros were placed exactly at the rows' vertical centre, which
was on that grid for a partition height of 79.92 um (origin 25.92 um) but
not for 82.08 um (origin 27.00 um), and every pin then lay 24 nm off its
track.

Fix
---

``flow/macros.tcl`` no longer forces the exact position: the macro placer
moves each macro by up to a track pitch so that its pins land on tracks. The
banks moved from 27.000 to 27.024 um::

  Macros: gen_bank\[0\].u_bank.u_macro at 1.080 27.024 MY (asked 1.080 27.000)

The lane then routed with no violation::

  [INFO DRT-0199]   Number of violations = 0.

The hardened blocks at the top are placed the same way; their origins are
computed on the track grid beforehand and the floorplan check confirms every
lane pin on a top M4 track.
