First placement of the three levels
===================================

All three levels were placed from the netlists of the first synthesis, with
the scan flops swapped in after the floorplan, the chains stitched after
global placement and the clock gates in place. Timing is at SS, 0.63 V,
100 C with 5% derates, 30 ps setup uncertainty, ideal clocks and placement
parasitics. The target is a worst slack of -47 ps (5% of 943 ps) or better
at both stages.

============ =============== =============== ==================
level        global place    detailed place  result
============ =============== =============== ==================
wleq_lane    -29.3 ps        +5.5 ps         meets
wleq_update  -42.4 ps        +15.6 ps        meets
wleq_cluster -338.0 ps       -332.3 ps       misses, 20 endpoints
============ =============== =============== ==================

The partitions need nothing more at this stage. The top misses on two groups
of endpoints, neither of which the layout can repair.

AXI read address into the core domain
-------------------------------------

Sixteen endpoints are the bits of ``u_axi_regs.core_read_q``, registers on
the core clock that take the AXI read address straight from the pins::

  Startpoint: s_axi_araddr[11] (input port clocked by axi_clk_out)
  Endpoint: u_axi_regs.core_read_q[10]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
        945.0  945.0 v input external delay
     1   18.0  964.7 v input207/Y (BUFx3_ASAP7_75t_SL)
     2   38.1 1002.8 v _12672_/Y (OR4x1_ASAP7_75t_SL)
     ...
     1   12.6 1202.1 ^ _12860_/Y (OAI22x1_ASAP7_75t_SL)
        943.0  943.0   clock clk (rise edge)
        -30.0  913.0   clock uncertainty
        -43.1  869.9   library setup time
              -332.3   slack (VIOLATED)

The AXI inputs arrive 945 ps after the forwarded clock's edge, and the
capturing register is on the core clock, whose next edge comes 943 ps after
that same edge. The path has no time left before its first gate, so no
placement, sizing or buffering can close it. It needs the address decode for
core registers to start from a register on ``axi_clk`` (a change in the
AXI register block), or, if ``core_read_q`` only ever loads in the core
cycle that ends with an AXI clock edge, a two-cycle setup exception on these
paths with that reason written beside it.

Scan outputs timed in the functional mode
-----------------------------------------

Four endpoints are top scan outputs fed by the north lanes' chains::

  Startpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[7] (output port clocked by clk)
     1   13.6  208.3  208.3 ^ u_lane2/scan_out[1] (wleq_lane)
     1   12.5   79.2  287.5 ^ load_slew4279/Y (BUFx3_ASAP7_75t_R)
     1   12.2   82.4  370.0 ^ load_slew4280/Y (BUFx3_ASAP7_75t_R)
     1   15.2  102.5  472.5 ^ load_slew4281/Y (BUFx2_ASAP7_75t_R)
              -472.0  441.0   output external delay
               -50.9   slack (VIOLATED)

The top's chains 6 to 11 end in ``u_lane2`` and ``u_lane3``, whose scan
outputs sit at the middle channel, and the scan pins are on the south edge,
so the last stage of these chains crosses the whole south row. The functional
constraints give the scan outputs 472 ps of output delay at the core clock
although ``scan_en`` is 0 in that mode. In the shift mode (10 ns) these paths
have several nanoseconds to spare. Timing the scan ports in the shift mode
only removes the misses; buffering after the clock tree would also recover
the 51 ps.

Other findings
--------------

* The functional constraints hold ``scan_en`` at 0 by case analysis, so the
  flow's hold repair never sees the shift paths. Leaving it free in the
  flow's constraints lets the repair fix hold on the chains as well.
* Hold at FF before any hold repair is -8.8 ps (lane), -5.9 ps (update) and
  -2.2 ps (top), all into register file pins, which the clock tree stage
  repairs.
* scan_en reaches its 2,900 to 3,200 loads in each level through a buffer tree that
  the resizer built for the constraints' fan-out limit of 20.

Not checked: clock tree, routing, hold after repair, and the top with routed
partition views.
