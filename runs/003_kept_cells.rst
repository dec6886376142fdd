Clock buffer removed at the floorplan
=====================================

The top's first global placement stopped while reading its constraints::

  [WARNING STA-0363] pin 'u_clocks.u_axi_clk_buf/Y' not found.
  [ERROR STA-7606] create_generated_clock: it names no pin.

Cause
-----

The floorplan step of the stock flow runs a timing repair with buffer
removal. It removed ``u_clocks.u_axi_clk_buf``, the kit buffer on which the
constraints define the divided clock ``axi_clk``, and the constraints written
after the floorplan then named a pin that no longer existed. The same repair
could also resize or remove the pair mask gates ``u_dispatch.u_mask_gate0``
to ``u_mask_gate3``, which the revision B change must find by name.

Fix
---

``flow/floorplan.tcl`` now marks as dont_touch, before any repair, every
cell that carries the source pin of a clock, and the cells that the level's
``KEEP_CELLS`` names (the four mask gates at the top). The step fails when a
``KEEP_CELLS`` pattern matches nothing. The next run kept five cells and the
constraints read without a warning::

  Outline: kept 5 cells (u_clocks.u_axi_clk_buf, u_dispatch.u_mask_gate0,
  u_dispatch.u_mask_gate1, u_dispatch.u_mask_gate2, u_dispatch.u_mask_gate3)
