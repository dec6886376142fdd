"""Transaction-level adaptation of the cluster."""

import numpy as np

from . import arith, channel, faults

CYCLES_PER_BLOCK = 128 * 16 / 15
ERROR_RETURN_BLOCKS = 2
SETTLE_BLOCKS = 16


def run(stimulus, blocks, mu_shift, update_interval=32, power_shift=4, nominal_power=0x400):
    """Equalize `blocks` blocks (stimulus reused cyclically) while the taps adapt.

    Returns the mean squared error per component (LSB squared) of every block
    against the transmitted symbols, and the count of wrong decisions per block.
    """
    taps = arith.identity_taps((channel.PAIRS,))
    power = np.full(channel.PAIRS, nominal_power, dtype=np.int64)
    scheduled = []
    armed = True
    squared_error = np.zeros(blocks)
    symbol_errors = np.zeros(blocks, dtype=np.int64)

    for block in range(blocks):
        start = block * CYCLES_PER_BLOCK

        # apply updates granted before this block starts
        while scheduled and scheduled[0][0] <= start:
            _, pair, step = scheduled.pop(0)
            if not faults.on("frozen_taps"):
                taps[pair] = arith.tap_update(taps[pair], step)
            if not scheduled:
                armed = True

        received, sent = stimulus[block % len(stimulus)]
        lower, upper = channel.pair_bins(received)
        vector = arith.augment(lower, upper)
        out_lower, out_upper = arith.filter_pair(taps, vector)
        power = arith.power_update(power, lower, upper, power_shift)

        want_lower, want_upper = channel.pair_bins(sent)
        miss = np.concatenate([want_lower - out_lower, want_upper - out_upper])
        squared_error[block] = np.mean(miss.astype(float) ** 2)
        decided = np.concatenate([channel.slice_qam(out_lower), channel.slice_qam(out_upper)])
        symbol_errors[block] = np.count_nonzero(decided != np.concatenate([want_lower, want_upper]))

        # capture this block, form its errors and queue its gradients
        # After a core reset no capture opens before the 16th block, when every older error block is in.
        if armed and block >= SETTLE_BLOCKS - 1:
            armed = False
            error = arith.augment(arith.saturate(decided[:channel.PAIRS] - out_lower, arith.BIN_BITS),
                                  arith.saturate(decided[channel.PAIRS:] - out_upper, arith.BIN_BITS))
            steps = arith.gradient(vector, error, power, mu_shift)
            first = (block + ERROR_RETURN_BLOCKS) * CYCLES_PER_BLOCK
            scheduled = [(first + pair * update_interval, pair, steps[pair]) for pair in range(channel.PAIRS)]

    return squared_error, symbol_errors


def to_db(squared_error):
    """Error power relative to the signal power per component."""
    return 10 * np.log10(np.asarray(squared_error) / channel.SIGNAL_POWER)
