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
2.0     42d157d 1.12 GHz (0.892 ns) run record 026   025
1.2     6859bbb 1.06 GHz (0.943 ns) run record 024   021 to 023
1.1     94f8c3e 1.06 GHz (0.943 ns) run record 020   019
1.0     1bafb6c 1.06 GHz (0.943 ns) run record 018   017
======= ======= =================== ================ ===================

Two revisions are delivered in every release. Revision A is the design at RTL freeze (commit 685adc9).
Two later changes to simulation assertions only, 270d625 (from release 1.0) and dbdede4 (from release
1.1), left every netlist as it was. Release 1.2 made one change after the freeze (bf127c1): the register
file wrappers gate each port's clock with the port's enable. Revision B adds the specification's update
wait rule as an ECO on revision A's routed top (``eco/``), with the same partitions, pins, outline and
clock tree. From release 1.1 on it is a metal-only change that rewires spare cells of revision A and
adds, removes, moves or resizes no cell, filler or tap, so both revisions share their base layers and
the choice between them can be made as late as the metal masks.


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

The main figures of each release run come from run records 018, 020, 024 and 026. Setup is at SS and
hold at FF on the routed levels, and each level's figure is given as lane / update / top. Revision B's
figure follows in parentheses where it differs from revision A's.

======================= ================== ================== ================== ==================
Figure                  1.0                1.1                1.2                2.0
======================= ================== ================== ================== ==================
setup slack (ps)        +24.7 / +28.0 /    +24.7 / +28.0 /    +24.4 / +23.2 /    +14.3 / +21.4 /
                        +46.8 (B +46.7)    +37.2              +56.5              +34.8 (B +35.0)
hold slack (ps)         +6.1 / +14.3 /     +6.1 / +14.3 /     +9.0 / +10.6 /     +9.8 / +10.2 /
                        +6.1               +11.5              +10.9              +10.9 (B +11.0)
flat setup / hold (ps)  +18.3 / +8.7       +18.3 / +11.1      +17.7 / +10.3      +9.9 / +10.8
                        (B hold +7.8)
flat core skew (ps)     37.1               40.7               40.9               39.3
placed cells            116,667            117,074            117,791            118,818
SLVT share              10.7%              10.5%              10.5%              10.0%
static IR drop (%)      1.34 / 0.87 /      1.34 / 0.87 /      0.64 / 0.71 /      0.65 / 0.75 /
                        1.19               1.19               1.27               1.23
cluster power (mW)      246.7 (B 246.9)    247.0 (B 247.1)    153.8 (B 154.0)    159.7 (B 159.9)
revision B's masks      not metal-only     12 (V1 to M7)      10 (V1 to M6)      12 (V1 to M7)
======================= ================== ================== ================== ==================

Sign-off's power at TT on the sustained workload, by level:

====================== ================= ================= ================= =================
Level                  1.1, 1.06 GHz     1.2, 1.06 GHz     2.0, revision A   2.0, revision B
====================== ================= ================= ================= =================
each lane partition    43.1 mW           25.6 mW           26.6 mW           the same
                                                                             partitions
update partition       49.1 mW           26.1 mW           26.6 mW           the same partition
top level, own cells   25.6 mW           25.5 mW           26.7 mW           26.8 mW
cluster                247.0 mW          153.8 mW          159.7 mW          159.9 mW
                       (revision B       (revision B
                       247.1 mW)         154.0 mW)
====================== ================= ================= ================= =================
