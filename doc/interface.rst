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

Budgets are the external delays of the functional mode. Scan ports are timed in shift mode only, and
``scan_en`` and ``scan_mode`` are held at 0 in functional mode.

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
     - core clock, 1.06 GHz, and the scan shift clock (100 MHz) in shift mode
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
     - forwarded AXI clock, 530 MHz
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
     - first pair of a block to be output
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
and has 128 valid cycles.

The cluster uses one error block at a time, that of the block it has captured. A capture starts when the
update partition sees a block start on its pair input (while CONTROL.adapt_enable is 1 and no other
capture is in progress) and waits for the error block with its tag. While it waits, every error block
that starts with another tag is dropped and counted in ERR_DROPPED. Error blocks that start while no
capture waits are ignored and not counted, which is the common case, because one capture with its 128
updates takes at least 128 x 32 cycles, about 30 blocks.

A capture that has not seen its error block start before the update partition sees the 16th block start
after its own is abandoned, counted in CAPTURE_TIMEOUTS and re-armed. The update partition sees a block
start 12 cycles before the block's ``eq_block_start`` is on the output pins, and an error block start one
cycle after it is on the ``err_`` pins. The time-out keeps the 4-bit tags unique, because the next block
with the same tag is the 16th. It also bounds the loop. An error block can start only after the last pair
of its block is output, so the delay from that pair to the error block start must stay below about 15
blocks (2,000 cycles), or every capture times out.


AXI4-Lite slave and registers
-----------------------------

The slave takes one transfer at a time. A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid``
are both high, and then ``s_axi_awready`` and ``s_axi_wready`` are high together for one cycle.
``s_axi_bvalid`` follows in the next cycle and stays high until ``s_axi_bready``. A read is accepted with
``s_axi_arready`` high for one cycle while ``s_axi_arvalid`` is high, and ``s_axi_rvalid`` follows in the
next cycle with the data and stays high, with the data held, until ``s_axi_rready``. The next transfer is
accepted at the earliest in the cycle after the response is taken. Read data are the register's value at
the clock edge that accepts the read.

``s_axi_wstrb`` selects the bytes written, and the other bytes keep their value. Addresses are byte
addresses, and the two low bits are ignored. Bits that the table does not list read 0 and ignore writes.
A write to a read-only register or to an unmapped address is ignored, and an unmapped address reads 0.
Every response is OKAY.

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
     - 0x00000006
     - RW
     - [4:0] step size shift of the gradient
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
     - [15:0] error blocks dropped while a capture waited, cut-short ones included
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
     - [15:0] cycles in which a write replaced a bin that was still held in the park buffer
   * - 0x09C
     - CAPTURES_DONE
     - 0x00000000
     - RO
     - [15:0] captures whose 128 tap updates were all granted

Every counter saturates at 0xFFFF. STATUS.frame_error is set whenever FRAME_ERRORS counts, and
STATUS.park_overrun whenever PARK_OVERRUNS counts. A core event reaches its counter or status bit within
8 core cycles.

The registers from 0x000 to 0x07F are the configuration, which the AXI reset alone resets. The registers
from 0x080 up hold core status, which the core reset alone resets. The core takes configuration as
static. A write takes effect in the core a few cycles after it is accepted, and which pair or update
first uses the new value is free. NOMINAL_POWER is used only by the initialization after a core reset.
When adapt_enable is cleared, a request already raised is still granted, and a capture in progress goes
on capturing and pairing its errors but raises no request until the bit is set again.


Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer, so the logic of a
domain leaves reset in the cycle that begins at the second rising edge of its clock at which the reset
pin is sampled high. Keep each reset low for at least 4 cycles of its own clock, with the clock running.
``axi_clk`` runs whenever ``clk`` runs, whatever the state of either reset.

While the AXI reset is asserted, the slave accepts no transfer and all its READY and VALID outputs are
low. Configuration registers return to their reset values, and the core goes on with them while traffic
continues. A transfer that the master presents in the first ``axi_clk`` cycle after the AXI reset is
released is accepted and completes normally, and a read of a configuration register then returns its
reset value.

While the core reset is asserted, and during the initialization that follows it, the configuration
registers stay readable and writable. Core status registers are held off: a transfer to 0x080 or above is
not accepted (its READY stays low) until STATUS.init_done is 1. A transfer that is held off does not hold
off a transfer on the other channel that is allowed. This lets you configure the cluster with
``rst_n`` held low and then release it.

Count core cycles from the first cycle after the core reset is released (cycle 0). The lanes write their
initial taps and the update partition writes NOMINAL_POWER into every power entry. From cycle 160 on,
STATUS.init_done reads 1, core status accesses are accepted, and bins are taken. A ``bin_block_start``
on the pins in a valid cycle at cycle 160 or later starts the first block, and valid cycles before it are
ignored without being counted. The first read of STATUS gives 0x00000004, and every counter reads 0.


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
     - The write takes place. PARK_OVERRUNS counts the cycle and STATUS.park_overrun is set. The pair is
       still granted in its turn and output with its own index and tag, but its data are undefined. When
       the write falls in the cycle of the pair's read, the RAM wrapper's assertion also fails in
       simulation, so a test that forces an overrun must overwrite the entry before that cycle.
   * - an AXI write and read of one register in the same cycle
     - The write is accepted first. The read is accepted after the write's response and returns the
       written value.
   * - a W1C write and a new event on one STATUS bit in the same cycle
     - The event wins, and the bit stays 1.
   * - an AXI read and a counter increment in the same cycle
     - The read returns the count at the edge that accepts it, and whether that includes this increment
       is free.
   * - an AXI reset in the middle of a transfer
     - The transfer is abandoned without a response, READY and VALID outputs go low at the next
       ``axi_clk`` edge, and configuration returns to its reset values. Reset the AXI master with the
       same reset. Core traffic is not interrupted.
   * - a core reset in the middle of a transfer
     - Bins, pairs in flight, queued pairs, the pending update, the capture and the error park are
       cleared. ``eq_valid`` is low from the first ``clk`` edge after ``rst_n`` falls. An accepted AXI
       transfer completes normally, and a core status read returns the value sampled when it was
       accepted. Configuration is kept. After the initialization the cluster waits for the next
       ``bin_block_start``, and the first block again gets tag 0.
   * - a capture's time-out and the start of its error block in the same cycle
     - Which wins is free. Keep error block starts more than 2 cycles away from the time-out.
   * - a configuration write while the core uses the value
     - Which pair or update first uses the new value is free.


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
   * - any bin input before the first block after a core reset
     - Ignored and not counted, whatever the valids and the block start.
   * - more than 15 valid cycles in 16
     - Accepted. The backlog grows beyond the park buffer's margin, and overruns follow.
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
     - The capture times out, counts in CAPTURE_TIMEOUTS and re-arms on the next block start.
   * - extra or mistagged error block while a capture waits
     - Dropped and counted in ERR_DROPPED. The capture keeps waiting.
   * - error block with the capture's tag cut short by another ``err_block_start``
     - Dropped and counted in ERR_DROPPED. The capture keeps waiting, and the start that cut it is judged
       by its own tag.
   * - second error block with the capture's tag after the first was taken
     - Ignored and not counted.
   * - error blocks in flight at a core reset
     - No capture waits until block 0 after the reset is dispatched, at the earliest about 230 cycles
       after the release, so an older error block that starts before then is ignored. One that starts
       later with tag 0 would be taken as block 0's errors, so the error source must not return blocks
       from before the reset after that point.
