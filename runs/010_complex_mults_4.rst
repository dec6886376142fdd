Four real multipliers and the registered AXI read address
=========================================================

This run rebuilt all three levels from synthesis after two RTL changes:
``COMPLEX_MULTS`` went from 3 to 4 (the first synthesis gave 79,907 cells over
the die with 3 and 85,701 with 4, and 4 is nearest the planned 111,000), and
the AXI read mux now selects on the address held from acceptance, so that the
status sample on the core clock starts from an AXI-domain register. The
functional constraints also stopped timing the die's scan pins, which carry
chain data only in the shift mode.

The 16 top endpoints at ``u_axi_regs.core_read_q`` (-332 ps in
``004_placement_timing.rst``) and the four scan outputs (-51 ps) are gone.
The top's worst path at global placement is now an unbuffered register in
the bin input stage, which placement repair buffers::

  Startpoint: u_bin_input.next_position_q[1]$_SDFFE_PP0P_
  Endpoint: u_park.held_a_q[98]$_SDFFE_PP0P_
     4   40.0  642.0  295.4  295.4 ^ u_bin_input.next_position_q[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     ...
                            -106.1   slack (VIOLATED)

  Summary: stage 3_place wns 127.0 tns 0.0 hold -4.6 cell_area 1984.4 instances 16201

The larger lanes and update partition moved the shared partition height to
84.24 um and the die to 300.7 x 184.7 um (1.63:1). ``make lane-check
update-check top-check`` passed on all three levels (utilization 52.6%,
keep-out empty, 374 lane pins on the top's M4 tracks in every copy, 3 + 3 +
16 chains balanced).

============ ============== ============== ============== ==============
level        global before  global after   detail before  detail after
============ ============== ============== ============== ==============
wleq_lane    -22.3 ps       -18.0 ps       -1.8 ps        +23.8 ps
wleq_update  -41.8 ps       -41.8 ps       +11.4 ps       +10.4 ps
wleq_cluster -324.1 ps      -106.1 ps      -319.7 ps      +127.0 ps
============ ============== ============== ============== ==============

Every level meets the placement target (-47 ps) after detailed placement.
The top misses it at global placement, before any repair, by the one
unbuffered fan-out above. Not checked here: clock tree, routing and hold
repair; the top's figures rest on the partitions' placed abstracts and the
register files' typical-only models, so they are estimates.
