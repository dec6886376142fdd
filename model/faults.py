"""Deliberate faults for testing the self-checks."""

NAMES = {
    "cmul3_sign": "three-multiplier form adds k3 instead of subtracting it",
    "saturate_then_conjugate": "mirror rows saturated before conjugation",
    "power_shift_round": "power update rounds its shift instead of flooring",
    "gradient_no_conjugate": "gradient uses v instead of conj(v)",
    "lane_busy_3": "dispatcher frees a lane after 3 cycles",
    "full_rate_framing": "input framing at 16 valid cycles in 16",
    "no_mask": "revision B without its pair mask",
    "frozen_taps": "adaptation applies no gradient",
    "corrupt_vectors": "one digit of a written vector file is changed",
}

active = set()


def enable(name):
    if name not in NAMES:
        raise SystemExit(f"unknown fault {name}; known: {', '.join(sorted(NAMES))}")
    active.add(name)


def on(name):
    return name in active
