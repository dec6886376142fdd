WLEQ cluster releases
=====================

Each release is one commit, built and signed off from a clean clone of it. You can rebuild and sign off
any release the same way: clone the repository at its commit beside the same locked limits, leave
``build/`` empty and run ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release``. Every figure was made
at ``NUM_CORES=4``. The layout stages hash the thread count, because their results repeat exactly only
at a fixed count. The release run record of each release gives its full figures.

======= ======= =================== ================ ===================
Release Commit  Core clock          Release run      Other run records
======= ======= =================== ================ ===================
4.1     8579fe3 1.3 GHz (0.769 ns)  run record 034   033
4.0     319df9a 1.3 GHz (0.769 ns)  run record 032   030, 031
3.0     307536a 1.2 GHz (0.833 ns)  run record 029   027, 028
2.0     42d157d 1.12 GHz (0.892 ns) run record 026   025
1.2     6859bbb 1.06 GHz (0.943 ns) run record 024   021 to 023
1.1     94f8c3e 1.06 GHz (0.943 ns) run record 020   019
1.0     1bafb6c 1.06 GHz (0.943 ns) run record 018   017
======= ======= =================== ================ ===================

Two revisions are delivered in every release. Revision A is the design at RTL freeze (commit 685adc9).
Two later changes to simulation assertions only, 270d625 (from release 1.0) and dbdede4 (from release
1.1), left every netlist as it was. Release 1.2 made one change after the freeze (bf127c1): the register
file wrappers gate each port's clock with the port's enable. Release 4.1 makes a second (d89d644 and
67f7c3e): the AXI4-Lite slave takes a write only at its handshake. Revision B adds the specification's update
wait rule as an ECO on revision A's routed top (``eco/``), with the same partitions, pins, outline and
clock tree. From release 1.1 on it is a metal-only change that rewires spare cells of revision A and
adds, removes, moves or resizes no cell, filler or tap, so both revisions share their base layers and
the choice between them can be made as late as the metal masks.


Release 4.1
-----------

Release 4.1 is commit 8579fe3: release 4.0's 1.3 GHz grade (0.769 ns) with one change to revision A's top
RTL. The AXI4-Lite slave takes a write only when AWVALID and WVALID are high at the edge that ends its
READY cycle, so a write whose VALIDs a master reset by ``axi_rst_n`` drops in that cycle writes nothing and
gets no response (design review, row 71). A read is answered as the interface document gives. From a clean
clone of that commit, ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the
release bars on all four configurations, and every check that ``make signoff`` adds passed (run record
034). Run record 033 gives the fix and the top's layout.

The partitions' RTL is unchanged, and their final DEFs are byte-identical to release 4.0's (run record
033). The top was laid out again. Revision B's ECO, made again on it, rewires 50 signal nets on M1 to M3 with 0 cells added,
moved, removed or resized, and changes the same 4 masks (V1, M2, V2 and M3).

The flow and the checks changed at the top only:

- Revision B's selection makes an input polarity that synthesis left no copy of from a spare inverter.
- The routed repair reads the top's port budgets again on the extracted wires, keeps 5 ps of setup in
  hand for sign-off's reading of the clock's mean arrival, and lets hold repair keep 15 ps of setup on
  global routes.
- The cluster models' ``scan_out`` early margin is 1.61 ps.
- ``make axi-regs-handshake`` (in CI) tests the AXI corner of the top with a master that ``axi_rst_n``
  resets.
- The cluster testbench drops a VALID 5 ps after its handshake edge, not on it.

================================= ============================== ==============================
Figure                            Release 4.0                    Release 4.1
================================= ============================== ==============================
setup slack, lane / update / top  +14.6 / +0.2 / +15.3 ps        +14.6 / +0.2 / +14.4 ps
                                  (revision B's top +15.0 ps)    (revision B's top +14.4 ps)
hold slack, lane / update / top   +9.2 / +2.0 / +8.6 ps          +9.2 / +2.0 / +7.9 ps
                                  (revision B's top +8.6 ps)     (revision B's top +7.9 ps)
flat timing setup / hold          +8.7 / +7.4 ps                 +8.8 / +5.7 ps (revision B +8.8
                                                                 / +6.2 ps)
flat core skew, slow corner       42.3 ps                        46.5 ps
synthesized cells, top (die)      8,977 (90,360)                 9,060 (90,443)
placed cells (die)                122,459                        122,483
SLVT share of the routed cells    11.2% (top 8.9%)               11.3% (top 9.6%)
static IR drop, top               1.36%                          1.36%
power, cluster                    174.30 mW (revision B 174.47)  174.31 mW (revision B 174.47)
revision B: nets rerouted, masks  48 nets, 4 masks (V1, M2, V2,  50 nets, 4 masks (V1, M2, V2,
changed                           M3)                            M3)
coverage, lines / branches        99.8% / 99.8%                  99.6% / 99.5%
models against flat timing,       -0.07 / +3.41 ps               -0.02 / +3.38 ps
largest optimism / pessimism
================================= ============================== ==============================

The top's worst setup path in sign-off is an ``err_`` input to the update partition's pin. Coverage
counts the write-accept state's new lines; its return to idle with a VALID low is the one new point that
the cluster testbench does not reach (verification notes).

Release 4.0
-----------

Release 4.0 is commit 319df9a, the 1.3 GHz grade: a core period of 0.769 ns at SS, 0.63 V, 100 C with
5% OCV and 30 ps setup uncertainty, with the same function, outline, pins and register files as release
3.0. The RTL is unchanged. From a clean clone of that commit, ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the release bars on all four configurations, each of
which holds a goal of a core period of at most 0.769 ns, and every check that ``make signoff`` adds
passed (run record 032). Before it, the ``--record`` runs of the same design renewed ``runs/signoff.csv``
and passed on all four (28, 28, 29 and 30 checks); their ``make signoff`` failed only ``make
model-timing``, on the ``err_`` setup margin, which the commit before the release commit raised. Run
record 030 gives the measurement at the new period and run record 031 the closure.

Synthesis and repair against the shorter period again took back most of the 64 ps: flat timing of release
3.0's design met at 0.769 ns, and no class of flat timing needed a lever. The partitions' own sign-off
and revision B did:

- The update partition's error-bin budget was two fixed numbers, 615 ps and 0 ps. Its 0 ps minimum cost
  101 hold misses at 0.769 ns. The budget now follows from the top's measured arrival, by comparing the
  partition's own timing of its error-bin registers with flat timing's: 610 ps at most and 18 ps at least,
  in both modes, checked by ``make flat-timing`` on every build. The hold buffers in front of those
  registers fell from 306 (release 3.0) to 98.
- The lane's tap-update row gates take their enables from ``lane_id``, which the partition's channel
  budget times as an input although the top ties it. The routed repair now gives a clock gate whose
  enable is within its setup margin the SLVT gate of the same footprint; it swapped four.
- Revision B's changed registers missed by 23.0 ps through three RVT spares. The dispatcher's spare
  group, which revision B draws on, is now SLVT; the changed registers read +76.0 ps in the ECO's own
  timing, with the same four masks.

The flow and the checks changed as follows:

- Each stage's inputs are derived from the files that its command and scripts read
  (``flow/stage_inputs.py``), and the stage runner hashes the command too. The hand lists are gone.
- Flat timing puts every endpoint in a class, register-file inputs and clock-gate enables included,
  and fails on an endpoint outside every class.
- ``make checks`` compares the partitions' supply feed points with the top's straps.
- Revision B's ECO step has a report mode (``ECO_REPORT=1``) for measurement and closure runs.
- The cluster models' ``err_`` setup margin rose from 0.15 to 0.30 ps.

Release 4.0 also carries the fixes for the findings of the release 3.0 review (design review, rows 58 to
60), for the faults that the review of the 1.3 GHz plan found (rows 61 to 68) and the checks of the new
grade (rows 69 and 70).

Revision B's ECO rewires spare cells only. It reroutes 48 signal nets on M1 to M3 with 0 cells added,
moved, removed or resized, and changes 4 masks (V1, M2, V2 and M3).

================================= ============================== ==============================
Figure                            Release 3.0, 0.833 ns          Release 4.0, 0.769 ns
================================= ============================== ==============================
setup slack, lane / update / top  +21.0 / +3.5 / +15.0 ps        +14.6 / +0.2 / +15.3 ps
                                  (revision B's top +15.0 ps)    (revision B's top +15.0 ps)
hold slack, lane / update / top   +10.1 / +11.7 / +7.7 ps        +9.2 / +2.0 / +8.6 ps
                                  (revision B's top +7.7 ps)     (revision B's top +8.6 ps)
flat timing setup / hold          +19.2 / +7.4 ps                +8.7 / +7.4 ps
flat core skew, slow corner       51.6 ps                        42.3 ps
synthesized cells, lane / update  15,781 / 16,134 / 8,941        16,199 / 16,587 / 8,977
/ top (die)                       (88,199)                       (90,360)
placed cells, lane / update /     19,886 / 20,862 / 18,801       20,672 / 20,872 / 18,899
top (die)                         (119,207)                      (122,459)
placed cell area, lane / update   2,942 / 3,036 / 2,402 um2      3,001 / 3,022 / 2,410 um2
/ top
routed utilization, lane /        55.8 / 55.7%                   57.3 / 56.2% (starting at 53.2
update                                                           and 53.0%)
SLVT share of the routed cells    11.0% (lane 12.2%, update      11.2% (lane 11.0%, update
                                  10.3%, top 6.3%)               14.0%, top 8.9%)
static IR drop, lane / update /   0.67 / 0.56 / 1.29%            0.69 / 0.47 / 1.36%
top
power, lane / update / top's own  27.6 / 27.5 / 28.2 mW          29.0 / 28.3 / 30.1 mW
cells
power, cluster                    166.1 mW (revision B 166.2)    174.3 mW (revision B 174.5)
revision B: nets rerouted, masks  49 nets, 4 masks (V1, M2, V2,  48 nets, 4 masks (V1, M2, V2,
changed                           M3)                            M3)
models against flat timing,       -0.01 / +3.66 ps               -0.07 / +3.41 ps
largest optimism / pessimism
================================= ============================== ==============================

Sign-off's power at TT on the sustained workload, split by threshold flavor with ``make power-flavors``
on this release's sign-off folders; release 3.0's split is from its history above:

========================= ========== ========== ========= ======================
Part of the cluster       3.0        4.0        change    clock rate alone
========================= ========== ========== ========= ======================
RVT cells                 29.27 mW   28.38 mW   -0.89 mW  +2.43 mW
LVT cells                 22.39 mW   27.29 mW   +4.90 mW  +1.86 mW
SLVT cells                6.37 mW    6.95 mW    +0.58 mW  +0.52 mW
register files, pins      47.04 mW   50.69 mW   +3.65 mW  +3.67 mW
register files, fixed     61.00 mW   61.00 mW   0         0
cluster, revision A       166.08 mW  174.30 mW  +8.22 mW
cluster, revision B       166.23 mW  174.47 mW  +8.24 mW
========================= ========== ========== ========= ======================

The clock rate alone raises the dynamic power of release 3.0's activity by a factor of 0.833 / 0.769 =
1.0832, taken here on each flavor's power less its leakage at TT (0.01, 0.03 and 0.13 mW in release 4.0;
release 3.0's leakage split was not kept). On the 58.03 mW of the logic cells that gives about +4.81 mW,
and the logic rose 4.59 mW, so the new netlists and their threshold mix net about -0.22 mW: the LVT cells
come out about 3.04 mW and the SLVT cells 0.06 mW above the rate, with 3,635 more LVT cells (35,558) and
679 more SLVT cells (13,739), and the RVT cells about 3.32 mW below it, with 1,062 fewer (73,162). The
closure's own flavor changes, four clock gates and the dispatcher's 86 spares, are in the SLVT figure;
the spares are idle and draw leakage only. The SLVT cells' leakage at TT is 0.13 mW. The register files'
pin power rose with the rate. Both tops meet their goal of at most 222.3 mW, and revision B draws
0.16 mW more than revision A.


Release 3.0
-----------

Release 3.0 is commit 307536a, the 1.2 GHz grade: a core period of 0.833 ns at SS, 0.63 V, 100 C with
5% OCV and 30 ps setup uncertainty, with the same function, outline, pins and register files as release
2.0. The RTL is unchanged. From a clean clone of that commit, ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the release bars on all four configurations (29, 29, 30 and
31 checks), each of which holds a goal of a core period of at most 0.833 ns, and every check that ``make
signoff`` adds passed, ``make model-timing`` on both revisions among them, in 40 minutes (run record 029).
Before it, the ``--record`` runs of the same design renewed ``runs/signoff.csv``; their ``make signoff`` read
cluster models written before the model step measured the clock term, and its model timing failed on them
(up to 0.92 ps optimistic) while every other check passed. The release run's final DEFs are byte-identical
to the record runs', so the figures below hold for both. Run record 028 gives the measurement at the new
period, and run record 027 the model margins.

The new grade needed no change to the design. Synthesis and repair against the shorter period took back
the 59 ps, and no lever of the plan (threshold flavors, placement, useful skew or RTL) was taken. The
flow and the checks changed as follows:

- The core period has one source, ``constraints/clock.sdc``. Every functional SDC and the top's shift SDC
  source it, the flow's and the model step's copies of the constraints take it in, and ``make
  period-source`` checks that the design files and every SDC agree with it.
- Revision A holds the nets that revision B's change cuts, taps or lifts on M2 and M3, the ECO's top
  layer, in global and detailed routing and in the routed repair. Both revisions pick these nets with
  ``flow/eco_select.tcl``. Revision B now takes away no wire above M3 and changes 4 masks instead of 12.
- ``make checks`` compares every signal pin of each level's final DEF with the level's pin plan, and
  ``make pin-plans-fault`` shows that the comparison fails on a lane DEF with ``clk`` moved one track.
- Flat timing gives the AXI4-Lite inputs and outputs and the ``eq_`` outputs classes of their own.
- Each model margin follows the cause of its class's gap to flat timing. The model step measures the
  shift model's AXI4-Lite input checks in place of the writer's tables, and it measures the clock term,
  the die's later clock on the lumped ``clk`` pin, on each layout. Every margin is that term plus its
  class's own term, and every port group is held to the common pessimism bound of 4 ps.
- The outline step keeps the released partition height of 84.24 um (``PARTITION_HEIGHT``). The larger
  netlists would have rounded it to 86.40 um, which changed the die and left the update partition's
  north pins without access at the top.
- The README was shortened, and the release history moved to this document.

Release 3.0 also carries the fixes for the findings of the release 2.0 review (design review, rows 44 to
48), for the faults that the review of the 1.2 GHz plan found (rows 49 to 54) and the checks of the new
grade (rows 55 to 57).

Revision B's ECO rewires spare cells only. It reroutes 49 signal nets on M1 to M3 with 0 cells added,
moved, removed or resized, and changes 4 masks (V1, M2, V2 and M3). Its M1 statements change only where
the mask stays the same. Its changed registers read +22.8 ps of setup in flat timing, and the
dispatcher's class +48.4 ps, against +50.7 ps in revision A.

================================= ============================== ==============================
Figure                            Release 2.0, 0.892 ns          Release 3.0, 0.833 ns
================================= ============================== ==============================
setup slack, lane / update / top  +14.3 / +21.4 / +34.8 ps       +21.0 / +3.5 / +15.0 ps
                                  (revision B's top +35.0 ps)    (revision B's top +15.0 ps)
hold slack, lane / update / top   +9.8 / +10.2 / +10.9 ps        +10.1 / +11.7 / +7.7 ps
                                  (revision B's top +11.0 ps)    (revision B's top +7.7 ps)
flat timing setup / hold          +9.9 / +10.8 ps                +19.2 / +7.4 ps
flat core skew, slow corner       39.3 ps                        51.6 ps
synthesized cells, lane / update  15,467 / 15,741 / 9,005        15,781 / 16,134 / 8,941
/ top (die)                       (86,614)                       (88,199)
synthesized cell area, lane /     2,342.9 / 2,384.0 / 1,363.7    2,364.3 / 2,410.7 / 1,362.8
update / top                      um2                            um2
placed cells, lane / update /     19,922 / 19,993 / 19,137       19,886 / 20,862 / 18,801
top (die)                         (118,818)                      (119,207)
placed cell area, lane / update   2,940 / 2,964 / 2,414 um2      2,942 / 3,036 / 2,402 um2
/ top
SLVT share of the routed cells    10.0%                          11.0% (lane 12.2%, update
                                                                 10.3%, top 6.3%)
static IR drop, lane / update /   0.65 / 0.75 / 1.23%            0.67 / 0.56 / 1.29%
top
power, lane / update / top's own  26.6 / 26.6 / 26.7 mW          27.6 / 27.5 / 28.2 mW
cells
power, cluster                    159.7 mW (revision B 159.9)    166.1 mW (revision B 166.2)
revision B: nets rerouted, masks  48 nets, 12 masks (V1 to M7)   49 nets, 4 masks (V1, M2, V2,
changed                                                          M3)
models against flat timing,       -0.22 / +9.60 ps, with wider   -0.01 / +3.66 ps, one bound
largest optimism / pessimism      bounds for four groups         of 4 ps
================================= ============================== ==============================

Synthesis against the shorter period added 314 cells to each lane and 393 to the update partition and
took 64 from the top, 1,585 over the die, with more LVT and SLVT cells in the partitions (synthesized
SLVT cells: lane 1,782 to 2,151, update 1,816 to 2,039, top 134 to 183). After placement and repair
each lane holds 36 cells fewer, the update partition 869 more and the top 336 fewer, 389 more over the
die. The lane's setup rose by 6.7 ps and the top's fell by 19.8 ps. The update partition's fell by
17.9 ps to +3.5 ps, the smallest margin of the release, on an ``err_b_data`` input behind the hold
buffers that the port's least delay needs. Flat setup rose by 9.3 ps on the update partition's complex
products, and flat hold fell by 3.4 ps to +7.4 ps on the scan hop from the AXI clock divider. The core
skew grew from 39.3 to 51.6 ps, within the limit of 100 ps.

Sign-off's power at TT on the sustained workload, with ``make power-flavors`` against release 2.0's
sign-off folders (``POWER_FLAVORS_BEFORE``) splitting the cluster's figure by threshold flavor:

========================= ========== ========== ========= ======================
Part of the cluster       2.0        3.0        change    clock rate alone
========================= ========== ========== ========= ======================
RVT cells                 28.53 mW   29.27 mW   +0.74 mW  +2.02 mW
LVT cells                 20.75 mW   22.39 mW   +1.64 mW  +1.47 mW
SLVT cells                5.32 mW    6.37 mW    +1.05 mW  +0.38 mW
register files, pins      44.12 mW   47.04 mW   +2.92 mW
register files, fixed     61.00 mW   61.00 mW   0         0
cluster, revision A       159.73 mW  166.08 mW  +6.35 mW
cluster, revision B       159.86 mW  166.23 mW  +6.36 mW
========================= ========== ========== ========= ======================

The clock rate alone raises the dynamic power of release 2.0's activity by a factor of 0.892 / 0.833 =
1.0708. On the 54.60 mW of the logic cells that gives +3.87 mW, and the cells added 3.43 mW, so the new
netlists and their threshold mix net about -0.44 mW. The SLVT cells come out about 0.67 mW and the LVT
cells 0.17 mW above the rate, with 1,158 more SLVT cells (13,060) and 3,346 more LVT cells (31,923), and
the RVT cells about 1.28 mW below it, with 4,115 fewer (74,224). The register files' pin power rose with
the rate (+2.91 mW on their 41.16 mW of dynamic power). Both tops meet their goal of at most 222.3 mW,
and revision B draws 0.15 mW more than revision A.


Release 2.0
-----------

Release 2.0 is commit 42d157d, the 1.12 GHz grade: a core period of 0.892 ns at SS, 0.63 V, 100 C with
5% OCV and 30 ps setup uncertainty, with the same function, outline, pins and register files as release
1.2. The RTL is unchanged. From a clean clone of it, ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--release`` built both revisions and gave SIGNOFF PASS with the release bars at 0.892 ns on
all four configurations (``wleq_lane``, ``wleq_update``, ``wleq_cluster`` and revision B's
``wleq_cluster-eco``), each of which holds a goal of a core period of at most 0.892 ns. The project's
checks, the ECO's equivalence proof, the timing of both revisions' models in both modes, the model
step's stops and the revisions' power check passed in the same run (run record 026). Its figures equal
those recorded in ``runs/signoff.csv``, and the README gives them against the targets. The commits after
42d157d up to baaf822 changed only the documents and run records.

The new grade needed no change to the design. Synthesis and repair against the shorter period took back
the 51 ps (run record 025). The flow gained a skew bound and a spread of the register files' clock gates
over the tree's branches, a buffer for a hold endpoint that routed repair leaves alone, and a pin plan
that keeps every pin of every level where release 1.2 had it. The budgets that are shares of the period
keep their share, and the die's port delays and the update partition's error-bin budget stay in
picoseconds (specification, Budgets). Release 2.0 also closes the findings of the release 1.2 review
(design review, rows 35 and 36). Every port of both modes' cluster models is compared with flat timing
at all three corners, and the register files' clock gates and the power sweep's writes are checked in
every bench run.

Revision B's ECO rewires spare cells only. It reroutes 48 signal nets with new shapes on M1 to M3 only,
and its changed registers read +62.5 ps of setup after the ECO's route. It changes 12 masks (V1 to M7),
because it takes away old wires up to M7. One of them is the update grant's net, which revision A now
routes up to M7.

Against release 1.2 at 0.943 ns, the setup slack fell by 10.1 ps in the lane, 1.8 ps in the update
partition and 21.7 ps at the top, and flat setup by 7.8 ps. Hold moved by less than 1 ps at each level.
The closure added 92 synthesized cells to each lane, 172 to the update partition and 29 to the top
(1,027 placed cells over the die), and the SLVT share fell from 10.5% to 10.0%. The cluster's power rose
from 153.8 to 159.7 mW. About 5.1 mW of that comes from the clock rate on the same activity and 0.8 mW
from the changed netlists and threshold mix. ``make power-flavors`` against release 1.2's sign-off
folders (``POWER_FLAVORS_BEFORE``) gives LVT cells +3.2 mW with 3,137 more of them and SLVT cells
+0.2 mW with 435 fewer.


Release 1.2
-----------

Release 1.2 is commit 6859bbb, at 1.06 GHz (0.943 ns). It cuts the cluster's power at TT on the
sustained workload from 247.0 to 153.8 mW (38%) against a target of 222.3 mW, at the same clock, outline
and function. Nearly all of the saving is the register files' clock-pin energy, which the kit's view
charges on every edge whether the port is enabled or not. The fixed per-macro figure is unchanged. A real
register file draws less on a disabled edge than the view says, so in silicon the saving would be
smaller. Run record 021 gives the measurement that called for the clock gates, and run record 023 the
change. Revision B's new wires moved to M1 to M3 (run record 022).

Release 1.2 also closes the findings of the release 1.1 review (design review, findings 27 to 31). The
cluster models are never optimistic against flat timing, shift-mode models are delivered, the model
step's stops are seen to fire, every design list compiles alone, and revision B changes 10 masks instead
of 12. Each level gave up little slack for the power: setup 0.3 ps in the lane and 4.8 ps in the update
partition, and hold 3.7 ps in the update partition and 0.6 ps at the top. The top's setup gained 19.3 ps
and the lane's hold 2.9 ps. Flat timing gave up 0.6 ps of setup and 0.8 ps of hold.


Release 1.1
-----------

Release 1.1 is commit 94f8c3e, at 1.06 GHz (0.943 ns). It holds the spare field of revision A's top, the
opening for the process monitor over the keep-out, the metal-only revision B and the findings of the
release 1.0 review (design review, findings 22 to 26), with the figures that run record 019 renewed in
``runs/signoff.csv``. Its release run is run record 020.


Release 1.0
-----------

Release 1.0 is commit 1bafb6c, at 1.06 GHz (0.943 ns), the first release. Both revisions were signed
off with the release bars (run records 017 and 018). Its revision B was a functional ECO that added
four NOR3x1 cells and removed tie cells and tie buffers, so it needed base layers of its own.


Figures by release
------------------

The main figures of each release run come from run records 018, 020, 024 and 026, and those of release
3.0 from the release run of 307536a (run record 029). Setup is at
SS and hold at FF on the routed levels, and each level's figure is given as lane / update / top.
Revision B's figure follows in parentheses where it differs from revision A's.

======================= ================== ================== ================== ================== ==================
Figure                  1.0                1.1                1.2                2.0                3.0
======================= ================== ================== ================== ================== ==================
setup slack (ps)        +24.7 / +28.0 /    +24.7 / +28.0 /    +24.4 / +23.2 /    +14.3 / +21.4 /    +21.0 / +3.5 /
                        +46.8 (B +46.7)    +37.2              +56.5              +34.8 (B +35.0)    +15.0
hold slack (ps)         +6.1 / +14.3 /     +6.1 / +14.3 /     +9.0 / +10.6 /     +9.8 / +10.2 /     +10.1 / +11.7 /
                        +6.1               +11.5              +10.9              +10.9 (B +11.0)    +7.7
flat setup / hold (ps)  +18.3 / +8.7       +18.3 / +11.1      +17.7 / +10.3      +9.9 / +10.8       +19.2 / +7.4
                        (B hold +7.8)
flat core skew (ps)     37.1               40.7               40.9               39.3               51.6
placed cells            116,667            117,074            117,791            118,818            119,207
SLVT share              10.7%              10.5%              10.5%              10.0%              11.0%
static IR drop (%)      1.34 / 0.87 /      1.34 / 0.87 /      0.64 / 0.71 /      0.65 / 0.75 /      0.67 / 0.56 /
                        1.19               1.19               1.27               1.23               1.29
cluster power (mW)      246.7 (B 246.9)    247.0 (B 247.1)    153.8 (B 154.0)    159.7 (B 159.9)    166.1 (B 166.2)
revision B's masks      not metal-only     12 (V1 to M7)      10 (V1 to M6)      12 (V1 to M7)      4 (V1 to M3)
======================= ================== ================== ================== ================== ==================

Sign-off's power at TT on the sustained workload, by level:

====================== ================= ================= ================= ================= =================
Level                  1.1, 1.06 GHz     1.2, 1.06 GHz     2.0, revision A   2.0, revision B   3.0, 1.2 GHz
====================== ================= ================= ================= ================= =================
each lane partition    43.1 mW           25.6 mW           26.6 mW           the same          27.6 mW
                                                                             partitions
update partition       49.1 mW           26.1 mW           26.6 mW           the same          27.5 mW
                                                                             partition
top level, own cells   25.6 mW           25.5 mW           26.7 mW           26.8 mW           28.2 mW
                                                                                               (revision B
                                                                                               28.4 mW)
cluster                247.0 mW          153.8 mW          159.7 mW          159.9 mW          166.1 mW
                       (revision B       (revision B                                           (revision B
                       247.1 mW)         154.0 mW)                                             166.2 mW)
====================== ================= ================= ================= ================= =================
