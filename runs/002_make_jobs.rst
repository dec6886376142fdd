Stages run in parallel under make -j
====================================

With ``make -j2`` the flow built a lane and the update partition side by
side, as intended, but the job server also reached the stock flow's step
targets, which the Makefile passes as one list (for example
``do-3_4_place_resized do-3_5_place_dp do-3_place``). The steps of one level
then ran at the same time. The update partition's log folder showed detailed
placement's log closed two seconds before the log of the resizing step
whose database it reads, and its abstract kept the old outline (``SIZE 100.656 BY 79.92``) although
the new floorplan had ``Die BBox ( 98.064 82.080 )``. The top then read a
wrong partition view.

Fix
---

The stock flow is now always called with ``-j1``, so the steps of one level
run in order while levels still run two at a time. Every level was rebuilt
from a clean build folder afterwards, and the figures in ``table.csv`` come
from that rebuild.
