First synthesis and the choice of COMPLEX_MULTS
===============================================

Each level was synthesized at the slow corner (SS, 0.63 V, 100 C) against the
943 ps core clock, with RVT, LVT and SLVT cells, scan-ready flops and kept
registers (``make synth-counts``). The top was synthesized with the lanes and
the update partition as black boxes, so its figure is its own logic. Area is
standard-cell area without the register files.

================ ====== ================ ================ ============= ===========
level            copies cells, 3 mults   cells, 4 mults   area, 4 (um2) SLVT, 4
================ ====== ================ ================ ============= ===========
``wleq_lane``    4      14,081           15,317           2,317.5       14.3%
``wleq_update``  1      14,694           15,475           2,359.1       11.8%
``wleq_cluster`` 1      8,889            8,992            1,358.9       1.4%
die                     79,907           85,735           12,988.0      12.5%
================ ====== ================ ================ ============= ===========

The plan's estimate is 111,000 cells (lane 20,000, update 19,000, top 12,000).
Four real multipliers per complex product come nearest to it, so
``COMPLEX_MULTS`` is 4. Both values give identical results (the reference
model's arithmetic run and the lane's own checks), and the rate and latency
do not depend on it. The die stays below the estimate because the RTL holds
only the logic the function needs; nothing is added to reach a size.

The SLVT share over all levels (12.5%) is well within the specification's
32%. Every level met 943 ps by the synthesis estimate with 2 to 3 ps to
spare; placement timing is in ``010_complex_mults_4.rst``. The counts with
three multipliers come from the RTL before the AXI read address was
registered, which changed the top by about 100 cells.
