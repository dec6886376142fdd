Spare cells off the keep-out
============================

The first top placement put the 32 spare cells around the centre of the
dispatcher's cells::

  Spares: 32 cells around (162.298, 59.721)

which lies inside the keep-out (160.552 to 190.552 um by 40 to 70 um). The
dispatcher's cells surround the keep-out, so their mean falls on it, and the
detailed placer would have scattered the spares along its edge.

Fix
---

``flow/spares.tcl`` now anchors the spare cluster on the dispatcher cell
nearest that centre, which global placement has already kept out of the
blockage. The next run placed them beside the dispatcher::

  Spares: 32 cells around (145.007, 51.546)

The spares are 8 NAND2, 8 NOR2, 4 XOR2 and 8 inverters, dont_touch with their
inputs tied low, and 4 scan flops on the core clock, with scan enable and a
tied data input, which are stitched into the chains and left free for the
clock tree.
