WLEQ cluster interface
======================

The cluster takes two streams of frequency bins on its west edge and returns equalized bin pairs on its
east edge. Error bins come back from carrier recovery on the north edge, and you configure and monitor the
cluster over an AXI4-Lite slave on the south edge. All data ports run on the core clock ``clk``. The
AXI4-Lite slave runs on ``axi_clk``, the core clock divided by 2, which the cluster forwards on
``axi_clk_out``, and you time the AXI4-Lite ports against that pin. Data formats, pair numbering,
latency and the dispatcher rule are given in the specification.


Ports
-----

Budgets are the external delays of the functional mode, fixed in picoseconds whatever the clock period.
Scan ports are timed in shift mode only, and ``scan_en`` and ``scan_mode`` are held at 0 in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 12 44

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.3 GHz (0.769 ns), and the scan shift clock (100 MHz) in shift mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     -
     - AXI reset, active low
   * - ``axi_clk_out``
     - out
     - 1
     - ``axi_clk``
     -
     - forwarded AXI clock, 650.2 MHz (1.538 ns)
   * - ``bin_a_valid``
     - in
     - 1
     - ``clk``
     - 425 ps in
     - stream A carries a bin
   * - ``bin_b_valid``
     - in
     - 1
     - ``clk``
     - 425 ps in
     - stream B carries a bin
   * - ``bin_a_data``
     - in
     - 48
     - ``clk``
     - 425 ps in
     - bin at position 2t
   * - ``bin_b_data``
     - in
     - 48
     - ``clk``
     - 425 ps in
     - bin at position 2t+1
   * - ``bin_block_start``
     - in
     - 1
     - ``clk``
     - 425 ps in
     - high in valid cycle t = 0 of a block
   * - ``err_a_valid``
     - in
     - 1
     - ``clk``
     - 520 ps in
     - error stream A carries a bin
   * - ``err_b_valid``
     - in
     - 1
     - ``clk``
     - 520 ps in
     - error stream B carries a bin
   * - ``err_a_data``
     - in
     - 48
     - ``clk``
     - 520 ps in
     - error at position 2t (desired minus equalized)
   * - ``err_b_data``
     - in
     - 48
     - ``clk``
     - 520 ps in
     - error at position 2t+1
   * - ``err_block_start``
     - in
     - 1
     - ``clk``
     - 520 ps in
     - high in valid cycle t = 0 of an error block
   * - ``err_block_tag``
     - in
     - 4
     - ``clk``
     - 520 ps in
     - tag of the output block that the errors belong to, sampled with ``err_block_start``
   * - ``eq_valid``
     - out
     - 1
     - ``clk``
     - 380 ps out
     - one equalized pair
   * - ``eq_block_start``
     - out
     - 1
     - ``clk``
     - 380 ps out
     - first pair of a block to be output, whatever its index
   * - ``eq_block_tag``
     - out
     - 4
     - ``clk``
     - 380 ps out
     - tag of the pair's input block
   * - ``eq_pair``
     - out
     - 7
     - ``clk``
     - 380 ps out
     - pair index p
   * - ``eq_lower``
     - out
     - 48
     - ``clk``
     - 380 ps out
     - equalized bin at position p
   * - ``eq_upper``
     - out
     - 48
     - ``clk``
     - 380 ps out
     - equalized bin at position 255-p
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk_out``
     - 945 ps in
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk_out``
     - 945 ps out
     - write address accepted
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk_out``
     - 945 ps in
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk_out``
     - 945 ps in
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk_out``
     - 945 ps out
     - write data accepted
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk_out``
     - 945 ps in
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk_out``
     - 945 ps in
     - byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk_out``
     - 945 ps out
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk_out``
     - 945 ps in
     - write response taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk_out``
     - 945 ps out
     - always OKAY (0)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk_out``
     - 945 ps in
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk_out``
     - 945 ps out
     - read address accepted
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk_out``
     - 945 ps in
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk_out``
     - 945 ps out
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk_out``
     - 945 ps in
     - read data taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk_out``
     - 945 ps out
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk_out``
     - 945 ps out
     - always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift mode
     - scan enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - selects ``clk`` for the AXI clock domain during scan
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - shift mode
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - shift mode
     - scan chain outputs, 0 in the RTL, where the chains are not yet stitched

The AXI4-Lite slave has no PROT signals.


Bin input
---------

A valid cycle is a cycle with both ``bin_a_valid`` and ``bin_b_valid`` high. A block starts on a valid
cycle with ``bin_block_start`` high and has 128 valid cycles, which need not be contiguous. The cluster is
built for the FFT's framing of at most 15 valid cycles in every 16 cycles. Each accepted block gets a
4-bit tag, 0 for the first block after a core reset and one more (mod 16) for each later block. BLOCKS
counts the accepted blocks.


Equalized output
----------------

Every ``eq_`` output comes straight from the output register. ``eq_valid`` is high for one cycle for each
pair, and in every cycle in which it is low all other ``eq_`` outputs are 0. A pair granted in cycle g is
output in cycle g+17, and an uncontended pair 18 cycles after its second bin was on the input pins, as
the specification defines.

Pairs are output in the order in which they are granted. That is completion order, except where the
oldest pair's lane is busy with a tap update or masked, in which case a younger pair of another lane can
go first. ``eq_block_start`` is high on the first pair of each block to be output, which is usually pair
126. Every pair carries the tag of its own block, so you can tell apart the pairs of two blocks wherever
they interleave.


Error input
-----------

For every output block, the error bins hold desired minus equalized at each of its 256 positions, framed
like the bins on ``err_a_data`` (even positions) and ``err_b_data`` (odd positions). A valid error cycle
has both ``err_a_valid`` and ``err_b_valid`` high. An error block starts on a valid error cycle with
``err_block_start`` high, carries on ``err_block_tag`` the ``eq_block_tag`` of the block it belongs to,
and has 128 valid cycles. Valid error cycles may come in every cycle. The update partition registers the
error ports one cycle after the pins, and it sees a block start on its pair input 12 cycles before that
block's ``eq_block_start`` is on the output pins.

The cluster takes one error block at a time, that of the block it has captured. A capture starts at a
block start on the update partition's pair input while CONTROL.adapt_enable is 1, unless a complete
capture is still waiting for its errors or working through its updates. After a core reset no capture
starts before the 16th block start that the update partition sees, which is the block with tag 15, or a
later one when blocks were cut before their first completion. By the limit on the error source below,
every error block of a block output before the reset has then started, so none can be taken, whatever its
tag. Once a capture's error block is complete, every later error block is ignored until the next capture
starts, so an error block with the same tag from a later output block never replaces the stored errors
while the 128 updates are sent. A capture that is still filling is abandoned without a count by the next
block start, which then starts a new one.

A capture waits for its errors from its start until its error block is complete. An error block that
starts in that time with the capture's tag is taken, and its 128 valid cycles are stored. One with another
tag is dropped and counts once in ERR_DROPPED. While a capture waits, the error blocks of the blocks
output before it are dropped and counted in this way, about one for each block of loop delay, at every
capture and without a fault. Error blocks that start while no capture waits for errors are ignored
without a count. That is the common case, because one capture with its 128 updates takes at least 128 x
35 cycles, about 33 blocks.

An error block that starts on the ``err_`` pins 13 cycles or more before the ``eq_block_start`` of the
pair that starts a capture is judged by the state before that capture. If no capture was open, it is
ignored without a count, also when it carries the new capture's tag. One with the new capture's tag is
taken only from 12 cycles before that ``eq_block_start`` on. When the same pair abandons a filling
capture, an error block that starts 13 cycles before is judged by the abandoned capture. With that
capture's tag it is taken for one cycle and then dropped and counted, and with any other tag, the new
capture's included, it is dropped and counted.

A taken error block is also dropped and counted when another ``err_block_start`` cuts it short before its
128th valid cycle, or when its capture is abandoned or times out before the block is complete. The start
that cuts a block short is judged by its own tag. The capture keeps waiting after its error block is
cut short. When two drops fall in one cycle, the second counts one cycle later.

A capture times out at the 16th block start that the update partition sees after the capture's own, or
at any later one, unless its error block is complete or being taken at that block start. An error block
that was cut short does not hold the time-out off. The timed-out capture is abandoned and counts once in
CAPTURE_TIMEOUTS. The 16th block has the same tag as the captured one, so the next capture starts at the
block start after it (while adapt_enable is 1), and a late error block of the timed-out capture is
ignored. The time-out is also the limit for the error source. The start of each error block must be on
the ``err_`` pins at least 14 cycles before the ``eq_block_start`` of the 16th block after its own. An
error block that starts 13 cycles before it is taken for one cycle and then dropped. An error block can
start only after the last pair of its block is output, so the loop delay from that pair to the error
block start must stay below about 15 blocks (2,000 cycles).


AXI4-Lite slave and registers
-----------------------------

The slave takes one transfer at a time, and its cycles below are ``axi_clk`` cycles. A write is waiting
when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and a read when ``s_axi_arvalid`` is high.
When the slave is idle in cycle n and sees a waiting transfer that it may take, it accepts it as follows.

- A write raises ``s_axi_awready`` and ``s_axi_wready`` together for cycle n+1 only. The register takes
  the address, data and strobes of cycle n+1 at the end of that cycle. ``s_axi_bvalid`` is high from
  cycle n+2 until the cycle in which ``s_axi_bready`` is high.
- A read registers ``s_axi_araddr`` at the end of cycle n and raises ``s_axi_arready`` for cycle n+1
  only. ``s_axi_rvalid`` is high from cycle n+2, with the data held, until the cycle in which
  ``s_axi_rready`` is high.

The slave is idle again in the cycle after the response is taken, so the next transfer gets its READY
two cycles after the response cycle at the earliest. When a write and a read are both waiting in an idle
cycle, the write is taken first. A configuration register reads as its value at the end of cycle n+1. A
core status register (0x080 and above) reads as the value that it holds in the first core cycle of
cycle n+1, because it is sampled at the core clock edge in the middle of that AXI cycle.

``s_axi_wstrb`` selects the bytes written, and the other bytes keep their value. Addresses are byte
addresses and are decoded in full. An address that the table does not list, including one whose two low
bits are not 0, is unmapped. It reads 0, and a write to it is ignored. Bits that the table does not list
read 0 and ignore writes, and a write to a read-only register is ignored. Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 54

   * - Address
     - Name
     - Reset value
     - Access
     - Effect
   * - 0x000
     - ID
     - 0x574C4551
     - RO
     - identifies the cluster ("WLEQ" in ASCII)
   * - 0x004
     - CONTROL
     - 0x00000001
     - RW
     - [0] adapt_enable. While 0, no capture starts and no tap update is requested.
   * - 0x008
     - MU_SHIFT
     - 0x00000001
     - RW
     - [4:0] step size shift of the gradient. The specification's adaptation section derives the reset
       value.
   * - 0x00C
     - POWER_SHIFT
     - 0x00000004
     - RW
     - [3:0] smoothing shift of the power tracking
   * - 0x010
     - NOMINAL_POWER
     - 0x00000400
     - RW
     - [15:0] power written into every entry after a core reset
   * - 0x014
     - UPDATE_SPACING
     - 0x00000020
     - RW
     - [15:0] least spacing, in cycles, from a tap update's grant to the next request, counted as the
       specification gives. After the byte strobes are applied, a value below 32 is stored as 32.
   * - 0x080
     - STATUS
     - 0x00000000
     - RO, W1C
     - [0] park_overrun, sticky, write 1 to clear. [1] frame_error, sticky, write 1 to clear.
       [2] init_done, read-only, 1 once initialization after a core reset has ended.
   * - 0x084
     - BLOCKS
     - 0x00000000
     - RO
     - [15:0] accepted input blocks, cut blocks included
   * - 0x088
     - UPDATES
     - 0x00000000
     - RO
     - [15:0] tap updates granted
   * - 0x08C
     - ERR_DROPPED
     - 0x00000000
     - RO
     - [15:0] error block starts that were not taken, and taken error blocks that were cut short or
       left by their capture, as the error input section lists
   * - 0x090
     - CAPTURE_TIMEOUTS
     - 0x00000000
     - RO
     - [15:0] captures abandoned because their error block did not start in time
   * - 0x094
     - FRAME_ERRORS
     - 0x00000000
     - RO
     - [15:0] malformed input events, as listed under malformed input
   * - 0x098
     - PARK_OVERRUNS
     - 0x00000000
     - RO
     - [15:0] cycles in which a write hit an entry that had been written and not read or released by a cut
       since
   * - 0x09C
     - CAPTURES_DONE
     - 0x00000000
     - RO
     - [15:0] captures whose 128 tap updates were all granted

Every counter saturates at 0xFFFF. STATUS.frame_error is set by every event of FRAME_ERRORS, and
STATUS.park_overrun by every event of PARK_OVERRUNS, also while the counter is saturated. A core event
reaches its counter or status bit within 8 core cycles. A write of 1 to STATUS bit 0 or 1 clears that bit
in the first core cycle after the write's handshake, and an event that counts in that cycle or later
leaves the bit at 1.

The registers from 0x000 to 0x07F are the configuration, which the AXI reset alone resets. The registers
from 0x080 up hold core status, which the core reset alone resets. The core takes configuration as
static. Count core cycles from the first core cycle after a write's handshake cycle (cycle 1), as for
the STATUS clear. The write acts in the core from cycle 2, and a write of MU_SHIFT or UPDATE_SPACING,
which the update partition registers once more, from cycle 3. At the update partition's ports,
adapt_enable then decides on block starts that reach ``pair_`` from cycle 1 and on requests raised from
cycle 3, MU_SHIFT on gradient beats on ``grad_`` from cycle 5, and UPDATE_SPACING on requests raised from
cycle 4. NOMINAL_POWER is used only by the initialization after a core reset.
When adapt_enable is cleared, a request already raised is still granted, and a capture in progress goes
on capturing and pairing its errors but raises no request until the bit is set again.


Resets
------

Each reset pin passes a synchronizer of four flops. The first two are set at once by the pin and
released by edges of the domain's clock, so that a reset is kept while that clock is stopped. The last
two are plain flops, which synchronize both the assertion and the release, and every synchronous reset
of the domain comes from the last one. Keep each reset low for at least 4 cycles of its own clock.

All four flops of the core reset are on ``clk``. The core is in reset from the second rising edge of
``clk`` after ``rst_n`` falls, its registers take their reset values at the third, and it leaves reset in
the cycle that begins at the fourth rising edge of ``clk`` at which ``rst_n`` is sampled high.

The first two flops of the AXI reset are on ``axi_clk`` and the last two on ``clk``. These two move only at
the ``clk`` edge in the middle of an AXI cycle, or at every ``clk`` edge while the AXI clock is stopped, so
the configuration defaults reach the core even while the AXI clock is stopped. The AXI registers take
their reset values at the second rising edge of ``axi_clk`` after ``axi_rst_n`` falls when the pin falls
while ``axi_clk`` is high, and at the third when it falls while ``axi_clk`` is low. The AXI domain leaves
reset in the cycle that begins at the third rising edge of ``axi_clk`` at which ``axi_rst_n`` is sampled
high.

The AXI clock runs whenever ``clk`` runs and either reset is high. While both resets are low it stops with
``axi_clk_out`` high, and its first rising edge afterwards falls on the sixth rising edge of ``clk`` at
which either reset pin is sampled high. A reset that was asserted while the AXI clock was stopped is held
by the first two flops, so the AXI registers take their reset values at the first edges of the restarted
clock, before the synchronizer releases.

While the AXI domain is in reset, the slave accepts no transfer, and its READY and VALID outputs are low
from the edge at which the AXI registers take their reset values (the reset edge). Until that edge the
slave works on as usual. A transfer in flight at the reset edge ends as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Transfer at the reset edge
     - Outcome
   * - write or read whose handshake falls on the reset edge
     - Abandoned. No register is written, and no response follows.
   * - write whose VALIDs fall before its handshake, as a master reset by ``axi_rst_n`` drops them
     - Not taken. No register is written, and no response follows.
   * - read whose ARVALID falls in its ARREADY cycle, as a master reset by ``axi_rst_n`` drops it
     - Answered all the same, because the slave registers a read's address in the cycle before ARREADY.
       RVALID rises in the next cycle with the read data, as the rows below give, and no register changes.
   * - write accepted before the reset edge, response not taken by that edge
     - The register was written at the end of the handshake cycle. A configuration register holds the
       written value up to the reset edge and its reset value from then on. A STATUS clear has acted and
       stays, because the AXI reset does not reach the core status. BVALID is high up to the reset edge
       and low from it, and no response follows, also when ``s_axi_bready`` rises later.
   * - read accepted before the reset edge, response not taken by that edge
     - RVALID is high with the read data up to the reset edge and low from it, and no response follows.
       No register changes, because a read has no side effect.
   * - response taken on the reset edge or earlier
     - Completes normally.

The core goes on with the configuration defaults while traffic continues. A transfer that the master
presents in the first ``axi_clk`` cycle after the AXI domain leaves reset is accepted and completes
normally, and a read of a configuration register then returns its reset value.

While the core reset is asserted, and during the initialization that follows it, the configuration
registers stay readable and writable. A transfer to 0x080 or above is held off, which means that its
READY stays low until the slave has seen STATUS.init_done at 1. A transfer that is held off does not
hold off an allowed transfer on the other channel. This lets you configure the cluster with ``rst_n``
held low and then release it.

The core reset does not reach the slave's own state, so a transfer that it has accepted completes
normally, and its response waits for the master's READY as usual. A read of 0x080 or above is accepted
when its ARREADY cycle begins at the third rising edge of ``clk`` after ``rst_n`` falls or earlier. It
returns the value that the register held in the first core cycle of the ARREADY cycle, so a read whose
ARREADY cycle begins at the third edge returns the reset value, and an earlier one the value from before
the reset. A write to 0x080 or above is accepted when its AWREADY cycle begins at that third edge or
earlier. Any later transfer to 0x080 or above is held off until initialization has ended. A configuration
transfer that the master presents in the first ``axi_clk`` cycle after the core leaves reset is accepted
at once.

Count core cycles from the first cycle after the core reset is released (cycle 0, which begins at the
fourth rising edge of ``clk`` at which ``rst_n`` is sampled high). The lanes write their initial taps and
the update partition writes NOMINAL_POWER into every power entry. STATUS.init_done is 1 from cycle 160
on. A held-off transfer that is waiting then gets its READY in core cycle 162 or 163, depending on the
phase of ``axi_clk``, and a read of STATUS returns init_done = 1. Bins are taken from cycle 160 on, and a
``bin_block_start`` on the pins in a valid cycle at cycle 160 or later starts the first block. Bin inputs
before cycle 160 are ignored and not counted. From cycle 160 on, bin input outside a block is malformed
and counts as the next section lists, so the first read of STATUS gives 0x00000004 with every counter at
0 only when the bin inputs from cycle 160 on begin with a block start.

While the AXI domain is in reset, the core sees the configuration defaults at once, whether or not the
AXI clock runs. The registers themselves return to their defaults on the AXI clock's edges. The two
resets may therefore be released in either order.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - two pairs complete in one cycle
     - The lower-numbered pair (254-2t) is older and is considered first. The other is granted one cycle
       later at the earliest, so its latency is at least 19 cycles.
   * - a pair and a tap update want one grant
     - Only one grant is made per cycle. Revision A grants the oldest eligible pair, and the update only
       in a cycle in which no pair is eligible and its own lane is free. In revision B, once the update
       has waited 12 cycles, pairs of its lane are masked, and the update is granted in the first cycle in
       which its lane is free and no pair of another lane is eligible.
   * - a tap word written by an update and read by a filter
     - Never in the same cycle. A filter granted 4 or more cycles after the update of its pair uses the
       new taps, and one granted before the update uses the old taps.
   * - gradient beats and the staged gradient in a lane
     - Beats for the next update go out only after the previous update's grant, and they go to another
       lane, because updates go to the lanes in turn. A lane's staged gradient is never replaced before
       its grant has applied it.
   * - a park entry reused by the next block
     - In normal operation every entry has been read before it is written again. The least margin is
       given in the specification.
   * - a park entry written while still held
     - The write takes place. In the next cycle PARK_OVERRUNS counts once and STATUS.park_overrun is
       set. The pair is still granted in its turn and output with its own index and tag, but its data are
       undefined. When the write falls in the cycle of the pair's read, that read of the macro is skipped,
       so the RAM wrapper's assertion does not fail, and the data are undefined all the same.
   * - an AXI write and read of one register in the same cycle
     - The write is accepted first. The read is accepted after the write's response and returns the
       written value. A write waits only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, so a
       read that waits while only one of them is high is taken first.
   * - a W1C write and a new event on one STATUS bit
     - The bit is cleared in the first core cycle after the write's handshake. An event that counts in
       that cycle or later wins, and the bit stays 1.
   * - an AXI read and a counter increment
     - The read returns the count held in the first core cycle of the ARREADY cycle. An increment at the
       end of that core cycle or later is not included.
   * - an AXI reset in the middle of a transfer
     - A transfer whose response the master has not taken by the edge at which the AXI registers take
       their reset values (the second or third rising edge of ``axi_clk`` after ``axi_rst_n`` falls, as
       the Resets section gives) is abandoned without a response. A response taken on that edge
       completes. READY and VALID outputs are low from that edge, and
       configuration returns to its reset values. Reset the AXI master with the
       same reset. Core traffic is not interrupted.
   * - a core reset in the middle of a transfer
     - Bins, pairs in flight, queued pairs, the pending update, the capture and the error park are
       cleared. ``eq_valid`` is low from the third rising edge of ``clk`` after ``rst_n`` falls. An accepted AXI
       transfer completes normally. A core status read returns the value sampled in the middle of its
       ARREADY cycle, which is the reset value if the core reset has reached the register by then.
       Configuration is kept. After the initialization the cluster waits for the next
       ``bin_block_start``, and the first block again gets tag 0. Error blocks of blocks output before
       the reset may still arrive, with any tag. No capture starts before the 16th block start that the
       update partition sees after the reset, so none of them is taken.
   * - a capture's time-out and the start of its error block
     - The time-out falls in the cycle in which the 16th later block start is in the update partition's
       input register, 12 cycles before that block's ``eq_block_start`` is on the pins. An error block
       start on the pins 14 or more cycles before that ``eq_block_start`` holds the time-out off. One 13
       cycles before is taken for a cycle and then dropped and counted, and the capture times out.
   * - a configuration write while the core uses the value
     - The write acts from the cycle that the AXI4-Lite section gives. MU_SHIFT is taken for each gradient
       row, so the rows of one tap update can use the old and the new value.


Malformed input
---------------

Each event below counts once in FRAME_ERRORS and sets STATUS.frame_error, except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Input
     - Outcome
   * - ``bin_a_valid`` and ``bin_b_valid`` differ
     - The cycle is ignored, with its block start. One count.
   * - ``bin_block_start`` in a cycle that is not a valid cycle
     - Ignored. One count (one only, if the valids also differ).
   * - ``bin_block_start`` before valid cycle 128 of a block (early start)
     - The current block is cut. Its pairs that have not completed are never output, and those that have
       completed are still output. One count. The new block starts at t = 0 with the next tag and counts
       in BLOCKS. The park writes of the new block can overrun held entries of the cut block or of the
       block before it, which then count as overruns.
   * - valid cycles without ``bin_block_start`` after a block's 128 valid cycles (missing start)
     - Each such valid cycle is ignored and counts once, until the next ``bin_block_start``.
   * - any bin input before cycle 160 after a core reset
     - Ignored and not counted, whatever the valids and the block start.
   * - bin input from cycle 160 on, before the first block
     - Counted as in the rows above. Each valid cycle without ``bin_block_start`` counts as a missing
       start.
   * - more than 15 valid cycles in 16
     - Accepted. The backlog grows beyond the park buffer's margin, and overruns follow. The dispatcher
       queues hold the completed pairs of 4 blocks for each lane, and the grant order is not defined once
       a fifth would be needed.
   * - ``err_a_valid`` and ``err_b_valid`` differ
     - The error cycle is ignored, with its block start. Not counted.
   * - ``err_block_start`` in a cycle that is not a valid error cycle
     - Ignored. Not counted.
   * - valid error cycles after an error block's 128 valid cycles
     - Ignored. Not counted.


Error block faults
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - error block with the capture's tag, 128 valid cycles
     - Taken. Gradients and tap updates follow, and CAPTURES_DONE counts once the update of pair 127 is
       granted.
   * - error block lost
     - The capture times out at the 16th block start after its own and counts in CAPTURE_TIMEOUTS. A new
       capture starts on the next block start while adapt_enable is 1.
   * - extra or mistagged error block while a capture waits
     - Dropped and counted in ERR_DROPPED. The capture keeps waiting.
   * - error block with the capture's tag cut short by another ``err_block_start``
     - Dropped and counted in ERR_DROPPED. The capture keeps waiting, and the start that cut it is judged
       by its own tag.
   * - second error block with the capture's tag after the first was taken
     - Ignored, not counted.
   * - error block while no capture waits for errors
     - Ignored, not counted.
   * - error block being taken when its capture is abandoned or times out
     - Dropped and counted in ERR_DROPPED. Its remaining valid cycles are ignored.
   * - error blocks in flight at a core reset
     - Ignored, whatever their tag, because no capture starts before the 16th block start that the update
       partition sees after the reset. The error source keeps the limit of the error input section for
       them.


Partition ports
---------------

The lane and update partitions are verified at their own ports as well. Every partition output comes
from a register, and every input is registered at the partition boundary. Count cycles from the grant
cycle g in the top, as the specification does. Data fields of an input are meaningful only with their
valid and may hold any value otherwise. Every output field other than a valid is 0 while its valid is 0.

.. list-table:: ``wleq_lane``
   :header-rows: 1
   :widths: 26 6 10 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - core clock, and the core reset from a top register, active high and synchronous
   * - ``lane_id``
     - in
     - 2
     - tied at the top, 0 to 3 for ``u_lane0`` to ``u_lane3``
   * - ``grant_valid``, ``grant_kind``, ``grant_slot``
     - in
     - 1, 1, 5
     - grant of cycle g, on the port in cycle g+1. Kind 0 is a filter and kind 1 a tap update.
   * - ``pair_valid``, ``pair_index``, ``pair_block_start``, ``pair_block_tag``
     - in
     - 1, 7, 1, 4
     - a pair of this lane, on the port in cycle g+4 for a filter granted in cycle g
   * - ``pair_lower``, ``pair_upper``
     - in
     - 48, 48
     - raw bins at positions p and 255-p
   * - ``grad_valid``, ``grad_lane``, ``grad_slot``, ``grad_row``, ``grad_data``
     - in
     - 1, 2, 5, 2, 128
     - gradient beat addressed to this lane, one cycle after the update partition's port
   * - ``result_valid``, ``result_pair``, ``result_block_start``, ``result_block_tag``
     - out
     - 1, 7, 1, 4
     - result of a filter granted in cycle g, in cycle g+14
   * - ``result_lower``, ``result_upper``
     - out
     - 48, 48
     - equalized bins at positions p and 255-p
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - scan, with ``scan_out`` 0 in the RTL

.. list-table:: ``wleq_update``
   :header-rows: 1
   :widths: 26 6 10 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - as for the lane
   * - ``pair_valid``, ``pair_index``, ``pair_block_start``, ``pair_block_tag``, ``pair_lower``,
       ``pair_upper``
     - in
     - 1, 7, 1, 4, 48, 48
     - every granted pair, on the port in cycle g+4
   * - ``err_a_valid``, ``err_a_data``, ``err_b_valid``, ``err_b_data``, ``err_block_start``,
       ``err_block_tag``
     - in
     - 1, 48, 1, 48, 1, 4
     - the die's ``err_`` pins, with no register in the top
   * - ``grad_valid``, ``grad_lane``, ``grad_slot``, ``grad_row``, ``grad_data``
     - out
     - 1, 2, 5, 2, 128
     - four beats of one pair in four consecutive cycles, rows 0 to 3, to all lanes
   * - ``upd_req_valid``, ``upd_req_pair``
     - out
     - 1, 7
     - one-cycle request, raised as the specification's adaptation section gives
   * - ``upd_grant``
     - in
     - 1
     - one-cycle pulse in cycle g+1 for a tap update granted in cycle g
   * - ``cfg_adapt_enable``, ``cfg_mu_shift``, ``cfg_power_shift``, ``cfg_nominal_power``,
       ``cfg_update_spacing``
     - in
     - 1, 5, 4, 16, 16
     - configuration registers, taken as static
   * - ``stat_err_dropped``, ``stat_capture_timeout``, ``stat_capture_done``
     - out
     - 1, 1, 1
     - one-cycle pulses, one for each event, counted in the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - scan, with ``scan_out`` 0 in the RTL
