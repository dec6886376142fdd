Complex multiplier paths in the partitions
==========================================

After the register file fix (``007_regfile_tracks.rst``) the update
partition missed the -47 ps target at global placement::

  Summary: stage 3_3_place_gp wns -57.2 tns -155.1 hold -5.1 cell_area 2631.4 instances 18366

  Startpoint: u_gradient.gen_product[0].u_cmul.high_q[0][6]$_DFF_P_
  Endpoint: u_gradient.gen_product[0].u_cmul.p_re[26]$_DFF_P_
     3   20.4  326.1  203.6  203.6 ^ ...high_q[0][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    2.5   93.3   86.6  290.2 v _19979_/Y (INVx1_ASAP7_75t_R)
     1    1.8  111.7  113.5  403.7 ^ _19980_/SN (FAx1_ASAP7_75t_R)
     ...
     2    1.6   18.1   28.2  717.3 v _20032_/Y (MAJx2_ASAP7_75t_SL)
     2    1.6   18.6   28.3  745.6 v _20034_/Y (MAJx2_ASAP7_75t_SL)
     2    1.6   19.6   28.3  773.9 v _20040_/Y (MAJx2_ASAP7_75t_SL)
     ...
     1    0.6   13.7   37.9  929.8 ^ _20060_/Y (XOR2x2_ASAP7_75t_SL)
                             -57.2   slack (VIOLATED)

Diagnosis
---------

The worst paths of both partitions lie in the shared complex multiplier
``wleq_cmul``: in the update partition its second stage (``high_q`` and
``low_q`` into the 27-bit ``p_re`` and ``p_im``), in the lane its first stage
(``y_q`` into ``low_q``) and its second. Two causes add up.

* The final sum is mapped as a carry chain of full adders and majority
  cells, about 700 ps of cells at SS, so either stage of the multiplier has
  only tens of picoseconds left.
* The launching flop is an SDFHx1 with 20 fF of load, 204 ps from clock to
  output. The constraints' dont-use list came from the platform and barred
  every SDF* cell, so repair could never size a scan flop up.

Fix
---

The flow now bars only SDFL*, so that repair may size the SDFH flops that
the scan swap put in (``DONT_USE_CELLS`` in ``flow/common.mk``). The
multiplier itself is left as synthesized. The slack of this path class
varies by some 15 ps from one global placement to the next, so a faster
final adder in synthesis, or a pipeline cut before the final sum inside
``wleq_cmul``, is what would give it margin for the clock tree and routing.

================ ============== ============== ============== ==============
level            global before  global after   detail before  detail after
================ ============== ============== ============== ==============
wleq_lane        -1.6 ps        -22.3 ps       +1.4 ps        -1.8 ps
wleq_update      -57.2 ps       -41.8 ps       +4.8 ps        +11.4 ps
wleq_cluster     -331.4 ps      -324.1 ps      -330.1 ps      -319.7 ps
================ ============== ============== ============== ==============

Both partitions meet the target at both stages after the change, the lane
by a smaller margin than before at global placement, which shows the spread
between placements rather than an effect of the change. The top's misses are
those of ``004_placement_timing.rst`` and are unchanged.
