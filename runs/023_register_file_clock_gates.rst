Clock gates on the register files' ports
========================================

Run record 021 found 131.2 mW of release 1.1's 247.0 mW in the register files' clock pins, which the
kit's view charges on every edge, while most ports are enabled in few cycles. This record covers the
change that gates those clocks and the layout runs that followed. Every run used ``NUM_CORES=4``.

RTL change
----------

``wleq_ram_64x64`` and ``wleq_ram_128x64`` now put a ``wleq_clock_gate`` in front of ``rclk`` and one in
front of ``wclk``, enabled by ``read_enable`` and ``write_enable`` and forced on by ``scan_en``. The
wrappers gain a ``scan_en`` input, and so does ``wleq_err_park``, which had none. The 128x64 wrapper has
a ``CLOCK_GATING`` parameter, which ``wleq_park`` sets to 0 for the top's two park memories, since both
their ports run in 93% of cycles (expected saving 0.8 mW). The macro model writes and reads only when
its enable is set at the clock edge, and the gate passes exactly those edges, so the ports' function is
unchanged. The gates' latches are new state elements, so the change is judged by the locked bench, the
port trace, coverage and mutants, not by an equivalence proof against release 1.1. The top's
synthesized netlist is byte-identical to release 1.1's, because the park keeps its free clock, and
``make equiv-wleq_cluster`` proved release 1.1's top netlist equal to the new RTL of the top, with the
partitions as black boxes (5 s).

The lever was judged from record 021's estimate, the enable duties times the clock pins' energy, and
not from a power estimate at placement or after the tree: a partition runs from synthesis to GDS in
under two minutes here, so each attempt below went through routing and was judged by sign-off's power
and electrical checks.

Layout
------

The first layout hung each gate's clock input on the tree as the hooks had hung the register files'
clock pins before, and kept the RTL's ICGx1. Sign-off's electrical check failed at both partitions::

  fail slew/func/SS: 16 pins over; worst gen_bank[2].u_bank.u_write_gate.u_icg/GCLK 0.3925 ns (at most 0.2)

The ICGx1 drove the macro's 25 fF clock pin from up to 30 um away. The clock tree hook now moves each of
these gates to its clock pin and swaps it for a stronger one. An ICGx4 in RVT cleared the slew, but put
the register files 30 to 45 ps behind the latest register, and the partitions' views then gave the top a
maximum clock insertion of 219 to 234 ps, against 187 to 189 ps before. An ICGx8DC in LVT was fast, but
its 5.7 fF clock pin loaded the tree's branch, and the skew check stopped the tree step at 40.3 ps (limit
35). The ICGx5 in SLVT, with a clock pin of 2.2 fF, passed:

============================ ============================== ============================
Gate at the register files   lane: skew, view's max insertion update: skew, max insertion
============================ ============================== ============================
ICGx1 (RTL)                  slew failed (0.39 ns)          328 ps, slew failed
ICGx4, RVT                   24.6 ps, 234 ps                23.2 ps, 219 ps
ICGx8DC, LVT                 40.3 ps, stopped               35.5 ps, stopped
ICGx5, SLVT                  25.3 ps, 202 ps                23.8 ps, 189 ps
release 1.1 (no gate)        189 ps                         187 ps
============================ ============================== ============================

The new netlist also widened the lane's outline. The floorplan sized each partition from its netlist, and
the lane's 6.7 um\ :sup:`2` of extra cells took its core width over a 0.432 um step, from 84.672 to
85.104 um, which would have moved the die past its area goal. The partitions' core widths are now fixed at
release 1.1's values in their flow settings (``PARTITION_CORE_WIDTH``), and the lane starts at 52.1%
utilization instead of 52.0%.

Results
-------

Sign-off runs of the partitions on the final layout, against release 1.1 (run record 020). Both passed
every check but ``record``, whose power figure had moved.

======================= ============= ============= ============= =============
Figure                  lane, 1.1     lane, now     update, 1.1   update, now
======================= ============= ============= ============= =============
power                   43.06 mW      25.55 mW      49.13 mW      26.12 mW
register files (macro)  33.46 mW      16.03 mW     44.18 mW      21.11 mW
setup slack             +24.7 ps      +24.4 ps      +28.0 ps      +23.2 ps
hold slack              +6.1 ps       +9.0 ps       +14.3 ps      +10.6 ps
synthesized cells       15,317        15,375        15,533        15,569
placed cells            19,573        19,672        20,024        20,076
cell area               2,906.4 um2   2,912.1 um2   2,958.3 um2   2,963.3 um2
mutants (all, control)  29/30, 17/20  29/30, 17/20  29/30, 18/20  30/30, 17/20
======================= ============= ============= ============= =============

The lane saved 17.5 mW and the update partition 23.0 mW, against the 17.4 and 23.1 mW that record 021
expected. In the update partition the mutant that holds ``write_enable`` of ``u_power.u_ram`` high during
the power sweep survives as before, now counted among the control mutants because it reaches the new
gate's enable. The release run of both tops is in run record 024.
