"""Cycle model of the dispatcher and park buffer."""

from collections import deque

from . import faults

PAIRS = 128
VALID_PER_BLOCK = 128
LANES = 4
LANE_BUSY = 4
FRAME = 16
LATENCY_AFTER_GRANT = 17
MASK_AFTER_WAIT = 12


def frame_cycles(phase, blocks):
    """Input-register cycle of every valid cycle, the idle cycle at frame position phase."""
    cycles = []
    cycle = 0
    while len(cycles) < blocks * VALID_PER_BLOCK:
        if faults.on("full_rate_framing") or cycle % FRAME != phase:
            cycles.append(cycle)
        cycle += 1
    return cycles


def completions(t):
    """Pairs completed by valid cycle t of a block, in queue order."""
    if t < 64:
        return ()
    return (254 - 2 * t, 255 - 2 * t)


def simulate(revision, phase, blocks, update_offset=0, spacing=32, updates=True):
    """Run the dispatcher over back-to-back blocks and return its log."""
    written = frame_cycles(phase, blocks)
    busy_cycles = 3 if faults.on("lane_busy_3") else LANE_BUSY
    masking = revision == "B" and not faults.on("no_mask")

    # completion events by cycle
    arriving = {}
    for index, cycle in enumerate(written):
        block, t = divmod(index, VALID_PER_BLOCK)
        pairs = completions(t)
        if pairs:
            arriving[cycle] = [(block, pair) for pair in pairs]

    lane_free = [0] * LANES
    lane_queue = [deque() for _ in range(LANES)]
    sequence = 0
    waiting = 0
    pair_grant = {}
    lane_grants = [[] for _ in range(LANES)]
    update_grants = []
    update_waits = []
    max_backlog = 0
    pending = None
    next_request = update_offset
    next_update_pair = 0
    outstanding = blocks * PAIRS
    cycle = 0

    while outstanding:
        for block, pair in arriving.get(cycle, ()):
            lane_queue[pair % LANES].append((sequence, block, pair))
            sequence += 1
            waiting += 1

        # raise the next update request at the maximum rate
        if updates and pending is None and cycle >= next_request:
            pending = (next_update_pair, cycle)
            next_update_pair = (next_update_pair + 1) % PAIRS

        masked = -1
        if masking and pending is not None and cycle - pending[1] >= MASK_AFTER_WAIT:
            masked = pending[0] % LANES

        # oldest completed pair on a free, unmasked lane
        chosen = -1
        for lane in range(LANES):
            if lane == masked or lane_free[lane] > cycle or not lane_queue[lane]:
                continue
            if chosen < 0 or lane_queue[lane][0][0] < lane_queue[chosen][0][0]:
                chosen = lane

        if chosen >= 0:
            _, block, pair = lane_queue[chosen].popleft()
            pair_grant[(block, pair)] = cycle
            lane_free[chosen] = cycle + busy_cycles
            lane_grants[chosen].append(cycle)
            waiting -= 1
            outstanding -= 1
        elif pending is not None and lane_free[pending[0] % LANES] <= cycle:
            lane = pending[0] % LANES
            lane_free[lane] = cycle + busy_cycles
            lane_grants[lane].append(cycle)
            update_grants.append((cycle, pending[0]))
            update_waits.append(cycle - pending[1])
            next_request = cycle + spacing
            pending = None

        max_backlog = max(max_backlog, waiting)
        cycle += 1

    return {
        "revision": revision,
        "phase": phase,
        "blocks": blocks,
        "update_offset": update_offset,
        "written": written,
        "pair_grant": pair_grant,
        "lane_grants": lane_grants,
        "update_grants": update_grants,
        "update_waits": update_waits,
        "max_backlog": max_backlog,
        "end_cycle": cycle,
    }


def write_cycle(log, block, t):
    return log["written"][block * VALID_PER_BLOCK + t]


def latencies(log):
    """Pins-to-output latency of every pair."""
    result = []
    for (block, pair), grant in log["pair_grant"].items():
        complete = write_cycle(log, block, 127 - pair // 2)
        result.append(grant + LATENCY_AFTER_GRANT - (complete - 1))
    return result


def park_margins(log):
    """Overwrite cycle minus grant cycle for first-bin and second-bin entries."""
    first = []
    second = []
    for block in range(log["blocks"] - 1):
        for pair in range(PAIRS):
            grant = log["pair_grant"][(block, pair)]
            first.append(write_cycle(log, block + 1, 64 + pair // 2) - grant)
            second.append(write_cycle(log, block + 1, 63 - pair // 2) - grant)
    return first, second


def sustained_rate(log, first_block, periods):
    """Pairs granted per 16 cycles over whole framing periods of 15 blocks."""
    start = write_cycle(log, first_block, 0)
    end = write_cycle(log, first_block + 15 * periods, 0)
    granted = sum(1 for cycle in log["pair_grant"].values() if start <= cycle < end)
    return granted * FRAME / (end - start)


def check_log(log):
    """Independent checks of one run; returns a list of failures."""
    failures = []
    for lane, grants in enumerate(log["lane_grants"]):
        for earlier, later in zip(grants, grants[1:]):
            if later - earlier < LANE_BUSY:
                failures.append(f"lane {lane} granted at {earlier} and {later}")
                break

    cycles = sorted(log["pair_grant"].values()) + [c for c, _ in log["update_grants"]]
    if len(cycles) != len(set(cycles)):
        failures.append("two grants in one cycle")

    for (block, pair), grant in log["pair_grant"].items():
        if grant < write_cycle(log, block, 127 - pair // 2):
            failures.append(f"pair {pair} of block {block} granted before it completed")
            break

    expected = log["blocks"] * PAIRS
    if len(log["pair_grant"]) != expected:
        failures.append(f"{len(log['pair_grant'])} of {expected} pairs granted")

    order = [pair for _, pair in log["update_grants"]]
    if any((b - a) % PAIRS != 1 for a, b in zip(order, order[1:])):
        failures.append("updates out of ascending pair order")
    return failures


def sweep(revision, blocks=47, update_offsets=range(0, 32, 4), spacing=32):
    """Figures of one revision over every framing phase and several update offsets."""
    figures = {
        "sustained_pairs_per_16_cycles": None,
        "max_backlog": 0,
        "max_update_wait": 0,
        "updates_per_block": None,
        "max_latency_cycles": 0,
        "park_margin_first_bins": None,
        "park_margin_second_bins": None,
        "park_overwrites_undispatched": 0,
        "park_read_write_same_cycle": 0,
    }
    failures = []
    periods = (blocks - 2) // 15
    for phase in range(FRAME):
        for offset in update_offsets:
            log = simulate(revision, phase, blocks, offset, spacing)
            failures += [f"phase {phase} offset {offset}: {text}" for text in check_log(log)]
            first, second = park_margins(log)
            rate = sustained_rate(log, 1, periods)
            updates = len(log["update_grants"]) / blocks
            figures["sustained_pairs_per_16_cycles"] = _lowest(figures["sustained_pairs_per_16_cycles"], rate)
            figures["updates_per_block"] = _lowest(figures["updates_per_block"], updates)
            figures["max_backlog"] = max(figures["max_backlog"], log["max_backlog"])
            figures["max_update_wait"] = max([figures["max_update_wait"]] + log["update_waits"])
            figures["max_latency_cycles"] = max([figures["max_latency_cycles"]] + latencies(log))
            figures["park_margin_first_bins"] = _lowest(figures["park_margin_first_bins"], min(first))
            figures["park_margin_second_bins"] = _lowest(figures["park_margin_second_bins"], min(second))
            margins = first + second
            figures["park_overwrites_undispatched"] += sum(1 for m in margins if m <= 0)
            figures["park_read_write_same_cycle"] += sum(1 for m in margins if m == 1)
    return figures, failures


def uncontended_latency(revision):
    """Latency of the first pair of a lone block with no updates."""
    log = simulate(revision, 0, 1, updates=False)
    return min(latencies(log))


def _lowest(current, value):
    return value if current is None else min(current, value)


def output_trace(blocks=16):
    """Output cycle of every pair with no updates, for each idle-cycle offset 1..15.

    Cycles count from the cycle in which the first block's first bins are on the pins,
    and the idle cycles are at offset, offset + 16, .. in that count.
    """
    trace = []
    for offset in range(1, FRAME):
        log = simulate("A", offset, blocks, updates=False)
        grants = sorted((cycle, block, pair) for (block, pair), cycle in log["pair_grant"].items())
        first = log["written"][0]
        trace += [(offset, block, pair, cycle + LATENCY_AFTER_GRANT + 1 - first)
                  for cycle, block, pair in grants]
    return trace


def first_output_cycle(offset):
    """Output cycle of pair 126 of the first block, counted like output_trace."""
    valid = 0
    cycle = 0
    while True:
        if cycle % FRAME != offset:
            if valid == 64:
                return cycle + 18
            valid += 1
        cycle += 1
