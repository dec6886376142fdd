WLEQ cluster specification
==========================

The WLEQ cluster equalizes 128 bin pairs of one digital subcarrier slice in an 800G coherent receiver.
Receiver IQ imbalance and skew leak each subcarrier into its mirror image, so every frequency bin is
equalized together with its mirror bin. The cluster is built in ASAP7 for 1.3 GHz, a core period of
0.769 ns, at the slow corner (SS, 0.63 V, 100 C), the grade of release 4.0. Release 3.0 (commit
307536a) was built for 1.2 GHz (0.833 ns), release 2.0 for 1.12 GHz (0.892 ns), and the releases up to
1.2 for 1.06 GHz (0.943 ns), with the same function, cycle for cycle. The receiver's DSP holds 64 of these clusters.

The RTL, the reference model, the testbench and the layout are checked against this specification. You
will find the ports and registers, and what you see at them when two requests meet, in the interface
document (``doc/interface.rst``), and the chip integrator's view in ``doc/integration.rst``.

The RTL of revision A is frozen at commit 685adc9. A later change to ``rtl/`` needs a reason from a
sign-off or layout report, a review finding or a failing test, and the run record in ``runs/`` that
gives it. Commit 270d625 is the one such change so far: it arms the simulation assertions only after a
reset of 6 cycles, for the failing gate-level run in ``runs/016_first_full_signoff.rst``, and leaves
every netlist unchanged. Revision B comes as an ECO on the frozen design.


Function
--------

A pair consists of the bin at position p and its mirror at position 255-p. For each pair the cluster
forms the augmented input vector

   v = [x\ :sub:`p`, y\ :sub:`p`, conj(x\ :sub:`m`), conj(y\ :sub:`m`)]

from both polarizations (x, y) of the lower bin p and of the mirror bin m = 255-p, and multiplies it by
the pair's own 4x4 complex tap matrix H. Rows 0 and 1 of the product are the equalized lower bin. Rows 2
and 3, conjugated, are the equalized mirror bin. This is the widely linear structure of "Widely Linear
Equalization for IQ Imbalance and Skew Compensation in Optical Coherent Receivers" (section IV), applied
per frequency bin with a single tap per matrix element.

The taps adapt by LMS, with the step normalized by the pair's smoothed input power. The error bins that
return from carrier recovery are paired in the same way as the input bins, and the gradient of a pair is
the outer product of its augmented error and the conjugate of its augmented input.

The cluster is hardened as three levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - First synthesis (cells)
     - Cell limit
     - Macros
     - Contents
   * - ``wleq_cluster`` (top)
     - 1
     - 12,000 of its own
     - 8,889 of its own
     - 24,000
     - 2 x fakeregfile_128x64
     - bin input, park buffer, dispatcher, output merge, AXI4-Lite registers, clock divider, reset
       synchronizers
   * - ``wleq_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 20,000 each
     - 15,317 each
     - 40,000
     - 4 x fakeregfile_64x64 each
     - tap banks, tap update, 4x4 complex filter
   * - ``wleq_update``
     - 1 (``u_update``)
     - 19,000
     - 15,544
     - 38,000
     - 5 x fakeregfile_128x64
     - error pairing, input capture, power tracking, gradient, update requests

The cluster was planned at about 111,000 cells and holds 23 macros. The number of real multipliers per
complex product (``COMPLEX_MULTS`` in ``wleq_pkg``) could be 3 or 4 and was set once, from the first
synthesis, to the value that comes nearest the plan. That synthesis counted 79,907 cells for the whole
cluster with 3 and 85,701 with 4, so ``COMPLEX_MULTS`` is 4. The first synthesis column gives those
synthesis counts with 4, before scan insertion and layout. The top does not depend on the parameter.
Both values give identical results, and the rate and latency do not depend on it.


Data formats
------------

A bin is 48 bits and holds two complex samples in 12-bit two's complement. Error bins and equalized bins
use the same format.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:36]
     - X polarization, I
   * - [35:24]
     - X polarization, Q
   * - [23:12]
     - Y polarization, I
   * - [11:0]
     - Y polarization, Q

A block holds 256 bins at positions j = 0 to 255 in ascending frequency. Valid cycle t (0 to 127) of a
block carries position 2t on stream A (``bin_a_data``) and position 2t+1 on stream B (``bin_b_data``).
Error blocks are framed the same way on ``err_a_data`` and ``err_b_data``.

Taps are 16-bit two's complement I and Q in Q2.14, so 1.0 is 16384. H[r][b] is the tap of output row r
and input column b. After a core reset the taps are the identity (H[r][r] = 1.0 for r = 0 to 3, every
other tap 0).


Pair numbering and completion order
-----------------------------------

Pair p (0 to 127) is named by its lower position p. Its mirror position 255-p is always on the other
stream. The lower bin arrives in valid cycle floor(p/2) of the first half of the block, and the mirror
bin in valid cycle 127 - floor(p/2) of the second half. Pair p belongs to lane p mod 4, slot p div 4
(0 to 31).

No pair completes in the first half of a block. In every valid cycle t of the second half (t = 64 to
127), pairs 254-2t and 255-2t complete, and the lower-numbered one counts as the older. A block
therefore completes pairs in the order 126, 127, 124, 125, and so on down to 0, 1, and its completions
visit the lanes in the order 2, 3, 0, 1. The position of pair p in this order is
s(p) = 2 (63 - floor(p/2)) + (p mod 2).

The input framing is 15 valid cycles in 16, so a block lasts 128 x 16/15 = 136.5 cycles. The dispatcher
grants at most one pair or tap update per cycle, and a grant occupies a lane for 4 cycles. Each lane
filters its 32 pairs in 128 of the 136.5 cycles, which leaves 8.5 cycles per lane and block, room for
about 8 tap updates per block in all. That is spare capacity and not the rate at which updates are
granted, which the dispatcher section gives.
The 128 completions of a second half arrive within about 68 cycles, during which about 68 pairs are
granted, so a backlog of about 60 pairs builds up by the end of the block. It drains during the next
block's first half, shortly before that block completes its first pair.


Pipeline and latency
--------------------

When you measure latency, count from the cycle in which a pair's second bin is on the input pins
(cycle 0) to the cycle in which both equalized bins are on the output pins. A pair is uncontended when it
is the older pair of its completion cycle, no older pair is waiting, and its lane is free, so that it is
granted in cycle 1. Its latency is then exactly 18 cycles, the specification's limit. In general, a pair
granted in cycle g is on the outputs in cycle g + 17.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 1
     - input register, park write of every accepted bin, completion, grant decision
     - top
   * - 2
     - grant register, park read address
     - top
   * - 3
     - park read data
     - top
   * - 4
     - top output register of the pair bus (``pair_``)
     - top
   * - 5
     - channel register of the pair bus, one copy for each destination partition
     - top (channel)
   * - 6
     - partition input register
     - lane, update
   * - 7 to 10
     - tap read (bank addresses in cycles 6 and 7, data in 7 and 8) and rows sent to the multipliers,
       row r in cycle 7+r
     - lane
   * - 11 to 14
     - sum of the four products of row r in cycle 11+r, conjugated (rows 2 and 3), rounded and saturated
     - lane
   * - 15
     - lane output register (``result_``)
     - lane
   * - 16
     - result channel register
     - top (channel)
   * - 17
     - merge register
     - top
   * - 18
     - output register (``eq_``)
     - top

The pipeline uses all 18 cycles and has no spare stage. The restructured dispatcher must give the trial
RTL's port trace, so the latency was fixed by the trial RTL and no stage can be added later. Inside the
lane, each complex multiplier registers its operands, its partial products and its result, so the
products of row r are registered in cycle 10+r for either value of ``COMPLEX_MULTS``. The lane timing
section gives the same stages counted from the grant.


Dispatcher
----------

The dispatcher's state is a busy counter for each lane, the queue of completed pairs that have not been
granted (in completion order), a 4-bit pair mask register, and at most one pending tap update. A lane
granted in cycle g can be granted again in cycle g+4. In each cycle, over the pairs completed up to and
including those in this cycle's input register, the dispatcher grants:

1. the oldest completed pair whose lane is neither busy nor masked, or else
2. the pending tap update, if its lane (q mod 4 for pair q) is not busy, or else
3. nothing.

Filtering therefore has priority. After a core reset every lane counts as busy until initialization
ends (cycle 160 after the release, as the interface document counts it), which is before the first
block can complete a pair.

Completed pairs wait in one queue per lane. Each queue holds the pairs of up to 4 blocks, and blocks are
ordered by a 3-bit sequence number that advances only for a block that completes at least one pair.
Within a block the completion order above decides. The queues cannot overflow at 15 valid cycles in 16,
because the backlog stays below one block. A simulation assertion in ``wleq_dispatch`` fails if a queue
would take a fifth block, and the grant order is not defined beyond that point.

A tap update is requested by the update partition with a one-cycle pulse on ``upd_req_valid`` and the
pair index on ``upd_req_pair``. The top registers the request at its input and holds it pending from that
cycle until it is granted. It is eligible in that first cycle. For an update granted in cycle g, the top
drives a one-cycle ``upd_grant`` pulse from a register in cycle g+1. The update partition never raises a
second request before it has seen the grant.

**Revision A** is the design at netlist freeze. Its mask register exists, is reset to 0, is kept through
synthesis and sits on a scan chain, but its next state is constant 0. The mask enters the pair
eligibility of each lane through the kit cells ``u_mask_gate0`` to ``u_mask_gate3`` (eligible = pending
and not masked), which are kept by name.

**Revision B** is the later functional change, made as a metal-only ECO on revision A's routed top. It
rewires spare cells and the mask register's input and adds, removes, moves or resizes no cell, so wafers
of revision A's base layers can be finished as either revision. A counter counts the
cycles in which the pending update has waited without a grant. Once it has waited 12 cycles, the mask bit
of its lane is set, so pairs of that lane are masked from the update's 13th pending cycle up to and
including the cycle of its grant. The mask register is therefore loaded at the end of the 12th pending
cycle, and it clears at the end of the grant cycle. Simulation assertions in revision B's
``wleq_dispatch`` check both cycles and that the mask is never set otherwise. Revision B changes only the mask register's input
logic (the counter, a compare and a lane decode), which is off the one-cycle grant path. Filtering can
otherwise starve updates in fast polarization-tracking traffic, because during a backlog every lane is
granted again as soon as it is free. Both revisions are delivered.

The first pair of each block that is granted carries ``pair_block_start``, whatever its index, and every
pair carries its block's tag on ``pair_block_tag``. Pairs 126 and 127 complete first, and pair 126
counts as the older, so it normally carries the flag. When a tap update holds lane 3 at that moment,
pairs 126 to 124 are granted before 127, and the flag stays with pair 126. When lane 2 is held instead
(busy with an update, or masked in revision B), pair 127 is granted first and carries the flag. Pairs are output in grant order, so the flag marks the first output pair of the block on
``eq_block_start``, and the update partition starts its capture on that same pair.

In the trial RTL each lane keeps its own busy counter, reports it on ``lane_busy`` from a register and
takes the grant combinationally from the top's arbiter. That path crosses two partition boundaries in one
cycle. The restructured RTL keeps an exact copy of every lane's busy counter in the top, updated from its
own grants and from the fixed initialization time. Grants leave the top from the grant register (cycle 2)
and are registered at the lane input (cycle 3), and the lane has no ``lane_busy`` port. Both versions
must give identical port traces on the sustained workload, and the trial RTL's trace is kept as a
generated test case together with its generator.


Schedule figures
----------------

The reference model's schedule run (``python3 -m model.run schedule``) runs the dispatcher over 47
back-to-back blocks at 15 valid cycles in 16, for each of the 16 positions of the idle cycle in the
16-cycle frame and 8 offsets of the first update request. Update requests come at the highest rate. Each
is eligible 32 cycles after the grant of the one before, and the sweep runs in both revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - sustained pairs per 16 cycles
     - 15.000
     - 14.997
   * - largest backlog (pairs)
     - 60
     - 62
   * - longest wait of a pending update (cycles)
     - 128
     - 15
   * - tap updates granted per block, lowest
     - 1.02
     - 3.06
   * - uncontended latency (cycles)
     - 18
     - 18
   * - longest latency (cycles)
     - 79
     - 82
   * - least park margin, first bins (cycles)
     - 9
     - 5
   * - least park margin, second bins (cycles)
     - 7
     - 4
   * - park entries overwritten before their read
     - 0
     - 0

Revision A grants only about one tap update per block at the highest request rate. Filtering has
priority, so in revision A a pending update can wait until the backlog of a second half has drained,
which took up to 128 cycles in the schedule run at 15 valid cycles in 16 and takes longer at sparser
framing. Revision B grants about three per block. The figure of about 8 updates per block in the plan is
the spare lane capacity, not a grant rate. The
revision B rate is below 15 pairs in 16 cycles only because one more pair is queued at the end of the
counting window than at its start, and the backlog stays bounded over 300 blocks in both revisions.

The model requests a little faster than the RTL can. After a grant in cycle g, the next request reaches the
top's input register in cycle g + UPDATE_SPACING + 3 at the earliest (the adaptation section gives the
request timing), which is 35 cycles at the smallest spacing against the model's 32.


Park buffer
-----------

The park buffer holds one block of each stream in two fakeregfile_128x64 macros (park A for stream A,
park B for stream B). Each entry holds one bin in bits [47:0], and bits [63:48] are written 0. Block k has
a half bit h\ :sub:`k`, which is 0 for the first block after a core reset and toggles with every accepted
block. The bin of valid cycle t of block k is written at address {h\ :sub:`k`, t[5:0]} for t < 64 and
{not h\ :sub:`k`, t[5:0]} for t >= 64. A granted pair reads both of its bins at once, one from each
macro, in the cycle after its grant.

The two halves of the address space thus swap roles from block to block. Block k+1's first bins are
written over block k's second bins, in the order in which those were written, and block k+1's second bins
are written over block k's first bins. A pair's own second bin is never read in the cycle it is written,
because the read of a pair granted in cycle g comes in cycle g+1 and the bin was written in its
completion cycle, at the latest g.

The overwrite margin is the least time from a pair's grant to the write that replaces one of its bins,
counted as the cycle of the write minus the grant cycle. The tightest pairs are 0 and 1, the last of each block's backlog. Their second bins (valid cycle
127) are overwritten in the next block's valid cycle 63, and their first bins (valid cycle 0) in the next
block's valid cycle 64. Revision B lowers the margin, because each update that it forces in during a
backlog delays every later pair by one cycle. The read comes in the cycle after the grant, so a margin
of 2 is the least that works. The schedule run gives a least margin of 7 cycles in revision A and 4 cycles
in revision B at the highest update rate, over every framing phase (the table above has the figures for
first and second bins).

An entry is held from a write until the next read of that entry, normally the read of its pair in the
cycle after the grant. A write to a held entry, including a write in the cycle of the read, is an
overrun. The write takes place, and in the next cycle PARK_OVERRUNS counts once and the sticky
STATUS.park_overrun bit is set, whether the held bin was in one macro or in both. After an overrun the
older pair's read ends the hold, so a later write over the newer bin is not counted. When the write falls
in the cycle of the read, the read of that macro is skipped to avoid reading an entry in the cycle it is
written, and the pair goes out with undefined data. When a block is cut short, the first bins of its
pairs that can no longer complete are released in the cycle of the cutting block start, so a later write
over them is not an overrun.


Lane timing and tap layout
--------------------------

A lane holds the taps of its 32 pairs in four fakeregfile_64x64 banks. Bank b holds column b of every
pair's matrix. The pair in slot s uses addresses 2s (word 0, rows 0 and 1) and 2s+1 (word 1, rows 2 and
3) of each bank. Word w of bank b is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Tap
   * - [63:48]
     - H[2w][b], I
   * - [47:32]
     - H[2w][b], Q
   * - [31:16]
     - H[2w+1][b], I
   * - [15:0]
     - H[2w+1][b], Q

After a core reset every bank writes its 64 addresses with the identity taps in 64 cycles, during which
no grant arrives. Counted as in the interface document, the writes fall in cycles 3 to 66 after the
release of the core reset.

The gradient of an update reaches the target lane before the grant. It comes on the gradient bus as four
beats, one matrix row each. The top registers the bus once on its way to each lane and passes on only the
beats whose ``grad_lane`` names that lane, so a beat on the update partition's port in cycle b is on the
lane's port in cycle b+1 and in its input register in cycle b+2. The lane loads beat ``grad_row`` into
its 512-bit staging register together with ``grad_slot``.

The lane handles filters and tap updates in the same slots. For an operation granted in cycle g (top
view), the lane sees the following.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Filter
     - Tap update
   * - g+1
     - grant on the lane's ``grant_`` port, from the top's grant register
     - same
   * - g+2
     - grant in the lane's input register
     - same
   * - g+4
     - pair on the lane's ``pair_`` port
     -
   * - g+5
     - bank read of word 0, pair in the lane's input register
     - bank read of word 0
   * - g+6
     - bank read of word 1, row 0 issued from the word 0 data
     - bank read of word 1, word 0 plus the staged rows 0 and 1
   * - g+7
     - row 1 issued
     - write of word 0, word 1 plus the staged rows 2 and 3
   * - g+8, g+9
     - rows 2 and 3 issued
     - write of word 1 in g+8
   * - g+10 to g+13
     - row sums, one row per cycle
     -
   * - g+14
     - result on the lane's ``result_`` port
     -

The next operation in that lane is granted at g+4 at the earliest and reads in cycles g+9 and g+10, so a
filter of the same pair sees the new taps and no address is ever read in the cycle it is written.

The lane asserts in simulation that an update grant finds all four rows staged for the granted slot,
that beats of one update do not interleave with another's, and that no beat arrives between an update
grant in its input register and the write of word 1. Beats for a lane must therefore not reach its input
register from cycle g+2 to g+7 of an update that it is applying.


Arithmetic
----------

Conjugation of an input or error sample negates Q at 13 bits, without saturation, so -2048 becomes
+2048.

The filter computes z\ :sub:`r` = sum over b of H[r][b] v\ :sub:`b` exactly (16 x 13-bit products,
sums at 32 bits or more). Rows 0 and 1 give I = sat12((acc\ :sub:`I` + 2\ :sup:`13`) >>> 14) and the
same for Q. Rows 2 and 3 are conjugated at accumulator width before rounding, so Q =
sat12((-acc\ :sub:`Q` + 2\ :sup:`13`) >>> 14). sat12 clamps to [-2048, 2047], and >>> is an arithmetic
shift. The equalized lower bin is {z0.I, z0.Q, z1.I, z1.Q} and the equalized mirror bin is the conjugated
rows 2 and 3 in the same order.

With 3 real multipliers the complex product (a + jb)(c + jd) uses the Gauss form (k1 = c(a+b), k2 =
a(d-c), k3 = b(c+d), real part k1 - k3, imaginary part k1 + k2). Every term is exact, so the result
equals that of 4 multipliers bit for bit.

The power of a pair is tracked for every dispatched pair:

- inst(p) is the sum of the squares of the 8 components of the pair's two raw bins (at most 26 bits),
- q = min(inst >> 10, 65535),
- P\ :sub:`new` = P\ :sub:`old` + ((q - P\ :sub:`old`) >>> POWER_SHIFT), signed, with the shift
  rounding toward minus infinity.

P is 16 bits unsigned, one entry per pair. For a pair granted in cycle g, the update partition reads
P\ :sub:`old` in cycle g+8 and writes P\ :sub:`new` back in cycle g+11, the cycle in which the capture
stores it with the lower bin. The same pair comes back a block later at the earliest. After a core reset
the update partition writes NOMINAL_POWER into entries 0 to 127 in cycles 2 to 129 after the release,
before the first pair can be dispatched. msb(P) is the index of the leading one of P, and 0 when P is 0
or 1.

The augmented error of pair p is e = [ex\ :sub:`p`, ey\ :sub:`p`, conj(ex\ :sub:`m`),
conj(ey\ :sub:`m`)], from the error bins at the pair's two positions. Its gradient is

- G[r][b] = e\ :sub:`r` conj(v\ :sub:`b`), exact and complex, with 27-bit components,
- g[r][b] = sat16((G <<< 4) >>> (MU_SHIFT + msb(P\ :sub:`c`))) for each component,

where P\ :sub:`c` is the power stored with the pair's capture, the value after that dispatch's power
update. The shift by msb(P\ :sub:`c`) stands for the division by the input power of normalized LMS. The
tap update is H[r][b] = sat16(H[r][b] + g[r][b]) for each component. Beat r of the gradient bus carries
{g[r][0], g[r][1], g[r][2], g[r][3]}, each as {I[15:0], Q[15:0]}, with g[r][0] in bits [127:96].


Adaptation
----------

The update partition captures one input block at a time. Once armed, and while CONTROL.adapt_enable is
1, it starts a capture on the next pair that arrives with ``pair_block_start`` set and keeps that block's
tag. After a core reset it starts no capture before the 16th block start, so that no error block of a
block output before the reset can be taken. It stores that pair and every later pair with the same tag by index, the lower bin with
P\ :sub:`new` in one macro and the mirror bin in the other. The capture is complete when 128 pairs are
stored. A block start on ``pair_`` before that abandons the capture without a count, and while
adapt_enable is 1 a new capture starts on that same pair.

Errors are then paired with the captured block by tag. How error blocks are taken, dropped, timed out or
cut short is specified with the error ports in the interface document. A capture that times out is
abandoned in the same way. Its 16th block carries its tag again, so the next capture starts one block
later.

Once both the capture and its error block are complete, the update partition computes gradients for pairs
0 to 127 in ascending order. For each pair it sends the four beats (rows 0 to 3) on ``grad_`` in four
consecutive cycles and raises ``upd_req_valid`` for one cycle, then waits for ``upd_grant``. Count cycles
at the update partition's ports, and let G be the cycle in which ``upd_grant`` is on its port and B the
cycle of the last beat of the next pair. The beats of the next pair are on the port in cycles G+11 to
G+14, and its request is raised in cycle

   R = max(B + 1, G + 1 + UPDATE_SPACING).

Between the updates of one capture the spacing term decides, because UPDATE_SPACING is at least 32. The
first request of a capture follows the same rule, with B the last beat of pair 0 and G the grant of the
previous capture's last update. Pair 0's beats are on ``grad_`` in cycles C+18 to C+21 or E+12 to
E+15, whichever is later, where C is the cycle in which the pair that completes the capture is on
``pair_`` and E the error block's 128th valid cycle on ``err_``. After the grant of pair 127 the capture
counts as done (one pulse on ``stat_capture_done`` in cycle G+2), and the partition re-arms, so that a
block start on ``pair_`` in cycle G+1 or later starts the next capture.

While CONTROL.adapt_enable is 0, no capture starts, no gradient is started and no request is raised. A
request already raised is still granted, beats already under way still go out, and a capture in progress
goes on storing pairs and taking its error block. A capture whose error block is complete then waits,
without a time-out, until adapt_enable is set again.

Ascending order means that any four consecutive updates go to four different lanes. The next request
reaches the top UPDATE_SPACING + 3 cycles after a grant at the earliest, so there are at most
136.5 / 35 = 3.9 updates per block, and a lane takes at most about one of the two that its spare cycles
could hold.

MU_SHIFT resets to 1. The reference model's convergence run (``python3 -m model.run converge``) adapts
the taps from identity on a channel with receiver IQ imbalance, IQ skew and a polarization rotation, with
decision-directed errors, POWER_SHIFT 4 and NOMINAL_POWER 0x400. As in the RTL, its first capture is the
16th block after reset. Its figures below give the error power
of the equalized bins relative to the signal power, averaged over windows of blocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - One update per 32 cycles
     - Revision A rate (one update per 131 cycles)
   * - error power in the first window
     - -10.8 dB
     - -11.1 dB
   * - error power floor (last 4 windows)
     - -24.1 dB
     - -24.5 dB
   * - blocks to come within 1 dB of the floor
     - 640
     - 2,432
   * - wrong decisions in the last window
     - 0
     - 0

The optimum linear estimate on that channel gives -25.9 dB. With MU_SHIFT at 6, the normalized step is
about 0.02, and the error power only moves from -10.8 dB to -12.0 dB in 1,024 blocks at one update per
32 cycles, which is why the register resets to 1.


Memories
--------

Every macro sits behind a wrapper (``wleq_ram_128x64``, ``wleq_ram_64x64``) with one read and one write
port on one clock. Read data come one cycle after the address, and every write writes all 64 bits. The
wrapper asserts in simulation that no address is read in the cycle it is written, because the macro's
result is undefined then.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Content
   * - park A and B (top)
     - 128x64
     - 2
     - one block of each stream, addressed by half bit and valid cycle
   * - tap banks (each lane)
     - 64x64
     - 4 per lane, 16 in all
     - one tap column of 32 pairs, two words per pair
   * - error park (update)
     - 128x64
     - 2
     - the error block of the capture, streams A and B by valid cycle
   * - capture (update)
     - 128x64
     - 2
     - the captured block by pair, lower bin and power in one, mirror bin in the other
   * - power (update)
     - 128x64
     - 1
     - smoothed power per pair, read and written back for every dispatched pair

Each port of a register file is clocked only in the cycles that use it. The wrapper puts a clock gate
(``wleq_clock_gate``) in front of ``rclk`` and one in front of ``wclk``, enabled by the port's own
read or write enable, so the macro sees the same reads and writes as with a free clock. The kit's view
of the macro charges its clock-pin energy on every edge, whether or not the port is enabled, and the
ports are idle in most cycles. The lanes' banks read in 47% of cycles and write in 0.5%, and the
update partition's capture and error park memories are enabled in under 1%. The park memories at the
top keep a free clock (``CLOCK_GATING`` set to 0 in ``wleq_park``), because both their ports run in
93% of cycles. The layout moves each of these gates beside its clock pin and hangs it on the branch of
the clock tree that drives the nearest register leaf, so the register file is clocked at the
registers' depth. Run record 021 gives the measured enable duties.


Clocks, resets and modes
------------------------

The cluster has two functional clocks and a scan clock, and all of them come from the ``clk`` port.

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``
     - 0.769 ns
     - func
   * - ``axi_clk``
     - ``clk`` divided by 2, defined on the buffer ``u_axi_clk_buf`` after the divider register
     - 1.538 ns
     - func
   * - ``axi_clk_out``
     - ``axi_clk`` forwarded on port ``axi_clk_out``
     - 1.538 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - shift

The two functional clocks come from one source with a fixed phase, and every rising edge of
``axi_clk`` falls on a rising edge of ``clk``. Configuration registers therefore feed the core logic as
ordinary timed paths, without synchronizers. In the other direction, core status is sampled into
registers on ``clk`` only at the core edge in the middle of an AXI cycle (the falling edge of
``axi_clk``), so the AXI domain reads only values that are held for a whole core cycle before its edge.

The divider has its own reset synchronizer on ``clk``, which is released while either ``rst_n`` or
``axi_rst_n`` is high. The AXI clock therefore runs while either domain alone is in reset, so the AXI domain's
synchronous resets take effect and the configuration stays accessible while the core is held in reset.
While both resets are asserted the divider stops with ``axi_clk`` high. It starts again when either is
released, and its first rising edge falls on the sixth rising edge of ``clk`` at which that reset pin
is sampled high. In scan mode a clock mux in ``wleq_clocks`` replaces ``axi_clk`` by ``clk``, so every
flop shifts on ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift at 100 MHz

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and asynchronous
to the clocks. Each passes through a synchronizer of four flops (``wleq_reset_sync`` on ``clk`` for the
core and the divider, ``wleq_axi_reset_sync`` for the AXI domain). The first two are set at once by the
pin and released by the domain's clock, so that a reset asserted while the AXI clock is stopped is still
seen when it starts. The last two are plain flops, which synchronize the assertion as well as the
release. The AXI reset's plain flops are on ``clk`` and move only at the core edge in the middle of an
AXI cycle, like the status samples, so the configuration defaults reach the core while the AXI clock is
stopped and the AXI registers never sample them on the edge that launches them. Every other flop that is reset at all takes a
synchronous reset from the last flop, because the ASAP7 scan flops have no asynchronous reset. A reset
that reached the synchronous resets straight from the pin would break their setup and hold times while
the other domain runs on, and some configuration bits could take their defaults while others kept their
values. Through the plain flops both edges of the reset are launched by a clock edge, so static timing
covers them. The core reset reaches each partition on its ``reset`` port from a top register, and
the partition registers it once more, so a partition leaves reset 2 cycles after the top.

After the core reset is released the lanes write their initial taps (64 cycles) and the update partition
writes NOMINAL_POWER into all 128 power entries (128 cycles). The top takes no bins for 160 cycles
(INIT_CYCLES), which covers the partitions' 2-cycle delay and the 128-cycle sweep with 30 cycles to
spare. The exact rule at the ports is in the interface document. A core reset alone keeps the AXI
registers, and an AXI reset alone leaves traffic running.

Every flop except the reset synchronizers is a scan flop. The top has 16 chains. Each partition declares
3 chains on its ports (``scan_in[2:0]``, ``scan_out[2:0]``) and its chains are stitched in layout. Clock
gates are only instantiated through ``wleq_clock_gate``, and their test enable follows ``scan_en``.


Floorplan
---------

The first table gives the plan's estimate from the planned cell counts. The flow derives the real outlines
from the synthesized netlists, and the second table gives them. The ASAP7 figures used in the estimate are a 0.054 x 0.27 um site (7.5-track
rows), an average placed cell of 0.15 um\ :sup:`2` (between a NAND2xp5 at 0.058 um\ :sup:`2` and a scan
flop SDFHx1 at 0.36 um\ :sup:`2`), 234 um\ :sup:`2` for a fakeregfile_64x64 (8.36 x 28.0 um) and 281 um\
:sup:`2` for a fakeregfile_128x64 (8.36 x 33.6 um). Partitions start at 52% utilization of the area
outside their macros.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um\ :sup:`2`)
     - Rows at 52% (um\ :sup:`2`)
     - Macros and keep-out (um\ :sup:`2`)
     - Needed (um\ :sup:`2`)
     - Outline (um)
   * - lane
     - 20,000
     - 3,000
     - 5,769
     - 936
     - 6,705
     - 84 x 80 (6,720)
   * - update partition
     - 19,000
     - 2,850
     - 5,481
     - 1,404
     - 6,885
     - 88 x 80 (7,040)
   * - top region
     - 12,000
     - 1,800
     - 3,462
     - 562 + 900
     - 4,924
     - 88 x 80 (7,040)

The die is a grid of three columns and two rows with 12 um channels and a 2 um margin at each edge. Its
width is 84 + 88 + 84 + 2 x 12 + 2 x 2 = 284 um and its height 80 + 80 + 12 + 2 x 2 = 176 um, a ratio of
1.61. The cluster's 16,650 um\ :sup:`2` of cells fill 33% of the 49,984 um\ :sup:`2` die, and the top
region runs at 32%, which leaves room for the channel registers and the buffers of the long buses.

The flow's outline step reads all three synthesized netlists, sizes each partition's core at 52% (cells,
scan flop growth, 5% for the clock tree and port buffers, and macros) and picks the one partition height
that puts the grid at 1.6:1. The released outline was sized that way once. Its partitions' core widths
(``PARTITION_CORE_WIDTH`` in each partition's flow settings) and their common height of 84.24 um
(``PARTITION_HEIGHT``) are now fixed, so that a later netlist changes only the utilization that a
partition starts from, never the outline or the die. The step still prints the height that the netlists
alone would give. Channels are 11.664 um between columns (27 sites) and 11.88 um between rows
(44 rows), the largest steps of those grids under 12 um. With four real multipliers per complex product
the first synthesis gives these outlines (run ``010_complex_mults_4`` in ``runs/``).

.. list-table::
   :header-rows: 1

   * - Region
     - Synthesized cells
     - Outline (um)
   * - lane
     - 15,317
     - 86.832 x 84.24
   * - update partition
     - 15,475
     - 99.36 x 84.24
   * - die
     - 85,735 in all
     - 300.672 x 184.68 (1.63:1)

The partitions come out larger than the estimate although they hold fewer cells, because the estimate
left out the growth from swapping every flop for a scan flop and the allowance for the clock tree and port
buffers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
   * - ``u_lane0``
     - south-west
     - R0
     - (2.16, 2.16)
   * - top region
     - south-center
     -
     - (100.656, 2.16)
   * - ``u_lane1``
     - south-east
     - MY
     - (211.68, 2.16)
   * - ``u_lane2``
     - north-west
     - MX
     - (2.16, 98.28)
   * - ``u_update``
     - north-center
     - R0
     - (100.656, 98.304)
   * - ``u_lane3``
     - north-east
     - R180
     - (211.68, 98.28)

One lane is hardened and placed four times, mirrored so that every copy's pins face the center column.
A lane's signal pins are on M4 (horizontal, 48 nm pitch) on its east edge in R0. Its 374 signal pins
take 36 um of the 80 um edge at one pin every second track. Each copy's origin is snapped so that its
mirrored pins land on the top's M4 tracks. The update partition sits against the error pins on the north
edge, and the top region against the AXI pins on the south edge. The top region holds the park macros at
its north-west, where the bin bus arrives along the middle channel from the west edge, the dispatcher at
its north-center, and the output merge at its north-east, from which the output bus leaves along the
middle channel to the east edge.

The process monitor keep-out is 30 x 30 um with its lower-left corner at (160.336, 40), which is die width
/ 2 + 10 um. It lies inside the top region, between the dispatcher and ``u_lane1``, and holds no cells and no
routing on M1 to M5. The pair and grant buses to ``u_lane1`` pass north of it or over it on M6 and M7.
An opening of 9 x 9 um on M6 and M7, from (166.336, 46) to (175.336, 55), is kept free over the keep-out
for the monitor's own signals and supply, as the integration notes describe.

Spare cells are placed after the first global placement, in four groups where the top's logic lies, so
that a metal-only fix anywhere in the top finds them within a short wire. The dispatcher's group is sized
from the update wait rule of revision B, which needs 4 flops, 7 NAND2, 7 NOR2, 6 inverters, 4 XOR2 and
4 NOR3, and holds that twice over, so that one later fix of the same size still finds its gates there.
The other groups hold a smaller share of the same kinds. Every spare input is tied low, with one tie
cell for at most 16 inputs so that no repair buffers the tie nets, and every output is left free. The
spare flops are scan flops on the core clock and scan enable, so that they sit on a clock leaf and a scan
chain like the design's own flops. A spare's kind is its function and drive, and its threshold flavor is
revision A's: from release 4.0 the dispatcher's group is SLVT, since at 0.769 ns revision B's path through
three RVT spares missed by 23 ps, and the other groups stay RVT.

.. list-table::
   :header-rows: 1

   * - Group
     - Mean place of its cells in release 4.0 (um)
     - Cells
   * - dispatcher
     - (148.4, 72.6)
     - 8 SDFHx1, 14 NAND2x1, 14 NOR2x1, 12 INVx1, 8 XOR2x1, 8 NOR3x1, 4 NAND3x1, 4 AOI21x1, 4 OAI21x1,
       2 AOI22x1, 2 OAI22x1, 2 XNOR2x1, 4 BUFx2 (86)
   * - pair bus
     - (143.1, 65.1)
     - 2 SDFHx1, 4 NAND2x1, 4 NOR2x1, 4 INVx1, 2 XOR2x1, 2 NOR3x1, 2 NAND3x1, 2 AOI21x1, 2 OAI21x1,
       1 BUFx2 (25)
   * - gradient merge
     - (192.2, 65.6)
     - as the pair bus (25)
   * - AXI registers
     - (145.5, 19.4)
     - as the pair bus (25)

The field is 161 cells and 23 tie cells. Each group is centered on the module's cell nearest the mean
place of its cells after global placement, and detailed placement legalizes it.

Partitions route on M1 to M6 and have their supply pins on M6 straps. The top routes on M1 to M7, and its
M7 straps connect to the partitions' M6 pins.


Budgets
-------

Timing holds at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Clock uncertainty is 30 ps for setup
and 8 ps for hold. At the die's ports the external delays are the specification's, and the time left
inside the die is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External delay
     - Left inside the die
   * - ``bin_`` inputs
     - west
     - ``clk``
     - 425 ps
     - 378 ps
   * - ``err_`` inputs
     - north
     - ``clk``
     - 520 ps
     - 283 ps
   * - ``eq_`` outputs
     - east
     - ``clk``
     - 380 ps
     - 423 ps
   * - ``s_axi_`` inputs and outputs
     - south
     - ``axi_clk_out`` at its pin
     - 945 ps
     - 691 ps

The die's port delays are fixed in picoseconds by the neighbouring blocks, so they do not shrink with the
period. A budget that the project derives as a share of the period keeps its share when the period
moves, and a budget built from fixed delays stays in picoseconds. The period is set once, as
``core_period`` in ``constraints/clock.sdc``, which every functional SDC and the top's shift SDC read,
and the SDCs derive the shares from it. The sign-off configurations give the same rules as shares
(``input_pct``, ``output_pct``).

Every partition port is registered at both ends. Each side of a partition boundary gets 40% of the
period, 307.6 ps at 0.769 ns, so a partition's SDC sets 60% of the period (461.4 ps) of external delay on
every registered port. The two sides together use 615.2 ps, and the remaining 153.8 ps covers the clock
skew between the levels (at most 100 ps) and leaves 53.8 ps for variation between the two levels' clock
paths.

The error inputs are the exception, because their die pins lead straight to the update partition's input
registers. A 40% budget there would leave the top 769 - 520 - 308 = -59 ps for its port buffer and wire.
The update partition's budget on ``err_`` is therefore the project's own split of the die's 520 ps (and 0
ps at least), not a specification port budget, and flat timing judges the die's budget. It follows from
the top's measured arrival at the partition's pins: flat timing and the partition's own timing both time
every error-bin register, at SS for setup and at FF for hold, and the budget keeps the partition's own
timing no better than flat timing. The comparison carries the offset between the two levels' clock
references (the top counts from its registers' mean clock arrival, the partition from its own, with the
top's insertion delay to the partition's clock pin between them), the derates on both and the clock paths
that flat timing shares. The numbers were set register by register on the closure layouts, with a 3 ps
margin for the change of the top's wire, buffers and tree between layouts: the partition's own setup read
at least 5.8 ps and its own hold at least 13.3 ps below flat timing's, which gives 610 ps at most and 18 ps
at least (run records 030 and 031). Register by register the difference spreads over about 20 ps and moved
with each new top tree, so ``make flat-timing`` compares the worst own slack of the class with its worst
flat slack on every build, and fails when the budget lets the partition's worst read better. On the
release layout the partition's worst own slack reads 21.8 ps (setup) and 5.4 ps (hold) below flat
timing's worst (run record 032). There the arrivals behind the pins read 599.7 ps (SS, latest) and 4.5 ps
(FF, earliest) after the partition's mean clock arrival: the die's 520 ps and 0 ps, +17.1 ps and -11.7 ps
between the clock references, and 62.6 ps and 16.3 ps of port buffer and wire. In the shift mode the
error bins keep the same 18 ps at least, since they come through the same top buffers, wire and tree.
Releases up to 3.0 used a fixed split, 615 ps and 0 ps (520 ps plus 50 ps of port buffer, 15 ps of wire and
30 ps of skew allowance); at 0.769 ns its 0 ps minimum cost the partition 101 hold misses.

In the functional mode the top's scan chain ends are timed at the core clock, and each end gets half the
period (384.5 ps of external delay at 0.769 ns).

The wire from ``rst_n`` and ``axi_rst_n`` to the set pins of their synchronizers' first two flops is
bounded at one core period (769 ps) in both modes. The shift mode reads that bound from the same period
file, although its own clock runs at 10 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation or measure
   * - partition ports
     - 307.6 ps each side, 461.4 ps external delay
     - 40% of the period inside, 60% outside
   * - update partition ``err_`` inputs
     - 610 ps external delay at most, 18 ps at least
     - the die's 520 ps and 0 ps as the top delivers them, from flat timing with a 3 ps margin
   * - top scan ends, functional mode
     - 384.5 ps external delay
     - 50% of the period
   * - reset pins to their synchronizers
     - 769 ps, both modes
     - one core period
   * - core skew
     - 100 ps over all levels, flat
     - own flat timing script
   * - static IR drop
     - 1.5% in the top plus 1.5% in a partition (10.5 mV each at the typical 0.70 V)
     - 3% per rail in all, split because the levels' drops add
   * - macro power for IR analysis
     - 2.5 mW per 64x64, 3 mW per 128x64
     - 61 mW for the 23 macros (16 x 2.5 + 7 x 3)
   * - SLVT share
     - 32% of all cells, at most 35,520 of 111,000
     - own script over all levels, each lane counted four times
   * - cells, lane
     - 20,000 planned, limit 40,000
     - twice the estimate
   * - cells, update partition
     - 19,000 planned, limit 38,000
     - twice the estimate
   * - cells, top
     - 12,000 planned, limit 24,000
     - twice the estimate
   * - throughput
     - 15 pairs per 16 cycles, sustained
     - testbench, sustained workload
   * - latency
     - 18 cycles, uncontended
     - testbench
   * - revision B change
     - at most 150 cells added or moved, partitions untouched, clock tree frozen
     - sign-off of revision B

At 1.3 GHz a cycle holds about 9 to 12 simple gate levels at the slow corner, so a 16 x 13-bit
multiplier takes two pipeline stages and a four-input adder tree one.


Results
-------

The first synthesis and the reference model gave the first figures. The figures below come from the
``--record`` sign-off runs of release 4.0 at 0.769 ns and the project's checks in the same ``make
signoff`` run, and the release run from a clean checkout of the release commit repeated them (run record
032). Release 3.0's figures at 0.833 ns are in the release history.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - sustained throughput
     - 15 pairs per 16 cycles
     - 15.000 in both revisions (``test=workload``, and ``test=starvation`` in revision B); 15.000 in
       revision A and 14.997 in revision B in the reference model's schedule run
   * - uncontended latency
     - 18 cycles
     - 18 (``test=latency``)
   * - setup and hold, all modes and corners, 0.769 ns
     - met
     - setup slack +14.6 ps (lane), +0.2 ps (update), +15.3 ps (top; +15.0 ps in revision B); hold
       slack +9.2, +2.0 and +8.6 ps (+8.6 ps in revision B); flat over all levels +8.7 ps setup and +7.4 ps
       hold
   * - core skew, flat
     - 100 ps
     - 42.3 ps
   * - static IR drop, top and partition
     - 1.5% each
     - top 1.36%, lane 0.69%, update 0.47%
   * - SLVT share
     - 32%
     - 11.2% of the routed cells
   * - cells (cluster)
     - 111,000 planned
     - 90,360 after synthesis and 122,459 placed, spares included
   * - power, sustained workload at TT, 1.3 GHz
     - 222.3 mW (release target)
     - 174.3 mW in revision A and 174.5 mW in revision B
   * - park overwrite margin
     - at least 2 cycles
     - 7 cycles in revision A and 4 in revision B in the reference model's schedule run; at least 4
       cycles in revision B's ``test=starvation``
