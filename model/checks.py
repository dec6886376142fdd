"""Self-checks of the arithmetic and the vector files."""

import os

import numpy as np

from . import arith, channel, vectors

TAP_EXTREMES = [-32768, -32767, -1, 0, 1, 32767]
DATA_EXTREMES = [-2048, -2047, -1, 0, 1, 2047, 2048]
RANDOM_PRODUCTS = 200000
FILE_LIMIT = 2 * 1024 * 1024


# Plain integer reference, written apart from the vectorized model

def ref_saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def ref_vector(lower, upper):
    lower = [int(x) for x in lower]
    upper = [int(x) for x in upper]
    return [complex(lower[0], lower[1]), complex(lower[2], lower[3]),
            complex(upper[0], -upper[1]), complex(upper[2], -upper[3])]


def ref_product(a, b):
    """Exact product of two Gaussian integers held as (re, im) int tuples."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def ref_filter(taps, lower, upper):
    vector = [(int(v.real), int(v.imag)) for v in ref_vector(lower, upper)]
    out = []
    for row in range(4):
        real = imag = 0
        for column in range(4):
            tap = (int(taps[row][column][0]), int(taps[row][column][1]))
            product = ref_product(tap, vector[column])
            real += product[0]
            imag += product[1]
        if row >= 2:
            imag = -imag
        out += [ref_saturate((real + 8192) >> 14, 12), ref_saturate((imag + 8192) >> 14, 12)]
    return out[0:4], out[4:8]


def ref_power(power, lower, upper, shift):
    total = sum(int(x) ** 2 for x in list(lower) + list(upper))
    level = min(total >> 10, 65535)
    return int(power) + ((level - int(power)) >> int(shift))


def ref_leading_one(power):
    return max(int(power).bit_length() - 1, 0)


def ref_gradient(lower, upper, error_lower, error_upper, power, mu_shift):
    vector = [(int(v.real), int(v.imag)) for v in ref_vector(lower, upper)]
    error = [(int(v.real), int(v.imag)) for v in ref_vector(error_lower, error_upper)]
    shift = int(mu_shift) + ref_leading_one(power)
    step = []
    for row in range(4):
        for column in range(4):
            product = ref_product(error[row], (vector[column][0], -vector[column][1]))
            step.append(tuple(ref_saturate((p << 4) >> shift, 16) for p in product))
    return step


# Checks

def check_multipliers(report):
    failures = []
    widths = {}
    for name, first, second in (("filter", TAP_EXTREMES, DATA_EXTREMES),
                                ("gradient", DATA_EXTREMES, DATA_EXTREMES)):
        a, b, c, d = [x.ravel() for x in np.meshgrid(first, first, second, second, indexing="ij")]
        rng = np.random.default_rng(11)
        span_first = max(abs(x) for x in first)
        span_second = max(abs(x) for x in second)
        a = np.concatenate([a, rng.integers(-span_first, span_first, RANDOM_PRODUCTS)])
        b = np.concatenate([b, rng.integers(-span_first, span_first, RANDOM_PRODUCTS)])
        c = np.concatenate([c, rng.integers(-span_second, span_second + 1, RANDOM_PRODUCTS)])
        d = np.concatenate([d, rng.integers(-span_second, span_second + 1, RANDOM_PRODUCTS)])
        stage = {}
        three = arith.cmul3(a, b, c, d, stage)
        four = arith.cmul4(a, b, c, d)
        extreme_count = len(first) ** 2 * len(second) ** 2
        if not (np.array_equal(three[0], four[0]) and np.array_equal(three[1], four[1])):
            failures.append(f"{name} operands: 3- and 4-multiplier products differ")
        widths[name] = stage
        report(f"multipliers, {name} operands: {extreme_count} extreme and {RANDOM_PRODUCTS} random, "
               f"k1/k2/k3 widths {stage['k1']}/{stage['k2']}/{stage['k3']} bits")
    return failures, widths


def filter_hand_cases():
    """Cases whose outputs were worked out by hand."""
    identity = arith.identity_taps()
    scaled = arith.identity_taps()
    scaled[2, 2] = (16876, 0)
    scaled[3, 3] = (16876, 0)
    half = np.zeros((4, 4, 2), dtype=np.int64)
    for row in range(4):
        half[row, row] = (8192, 0)
    return [
        (identity, [-2048, -2048, -2048, -2048], [-2048, -2048, -2048, -2048],
         [-2048, -2048, -2048, -2048], [-2048, -2048, -2048, -2048]),
        (scaled, [0, 0, 0, 0], [0, -2048, 0, 2047], [0, 0, 0, 0], [0, -2048, 0, 2047]),
        (scaled, [0, 0, 0, 0], [2047, 2047, -2048, -2048], [0, 0, 0, 0], [2047, 2047, -2048, -2048]),
        (half, [3, 5, -3, -5], [3, 5, -3, -5], [2, 3, -1, -2], [2, 3, -1, -2]),
    ]


def check_filter(report):
    failures = []
    for number, (taps, lower, upper, want_lower, want_upper) in enumerate(filter_hand_cases()):
        out_lower, out_upper = arith.filter_pair(taps, arith.augment(lower, upper))
        if list(out_lower) != want_lower or list(out_upper) != want_upper:
            got = [int(x) for x in out_lower] + [int(x) for x in out_upper]
            failures.append(f"filter hand case {number}: got {got}, expected {want_lower + want_upper}")

    rng = np.random.default_rng(12)
    taps = rng.integers(-32768, 32768, size=(20000, 4, 4, 2))
    bins = rng.integers(-2048, 2048, size=(2, 20000, 4))
    vector = arith.augment(bins[0], bins[1])
    three = arith.filter_pair(taps, vector, arith.cmul3)
    four = arith.filter_pair(taps, vector, arith.cmul4)
    if not all(np.array_equal(x, y) for x, y in zip(three, four)):
        failures.append("filter with 3 and 4 multipliers differs")
    for index in range(500):
        want = ref_filter(taps[index], bins[0, index], bins[1, index])
        if list(three[0][index]) != want[0] or list(three[1][index]) != want[1]:
            failures.append(f"filter random case {index} differs from the integer reference")
            break

    identity = arith.identity_taps()
    lower = np.concatenate([rng.integers(-2048, 2048, size=(2000, 4)), np.full((1, 4), -2048)])
    upper = np.concatenate([rng.integers(-2048, 2048, size=(2000, 4)), np.full((1, 4), 2047)])
    out = arith.filter_pair(identity, arith.augment(lower, upper))
    if not (np.array_equal(out[0], lower) and np.array_equal(out[1], upper)):
        failures.append("identity taps do not pass the bins through")
    report(f"filter: {len(filter_hand_cases())} hand cases, 20000 random in both forms, "
           "500 against the integer reference, 2001 identity cases")
    return failures


def check_power_and_gradient(report):
    failures = []
    rng = np.random.default_rng(13)
    hand = [(1024, 4, [0] * 4, [0] * 4, 960), (0, 0, [-2048] * 4, [-2048] * 4, 32768),
            (65535, 15, [0] * 4, [0] * 4, 65533), (1261, 4, [400] * 4, [-400] * 4, 1260),
            (100, 4, [0] * 4, [0] * 4, 93)]
    for power, shift, lower, upper, want in hand:
        got = int(arith.power_update(power, lower, upper, shift))
        if got != want:
            failures.append(f"power update of {power} with shift {shift}: {got}, expected {want}")
    for _ in range(2000):
        power = int(rng.integers(0, 65536))
        shift = int(rng.integers(0, 16))
        lower = rng.integers(-2048, 2048, size=4)
        upper = rng.integers(-2048, 2048, size=4)
        if int(arith.power_update(power, lower, upper, shift)) != ref_power(power, lower, upper, shift):
            failures.append("power update differs from the integer reference")
            break
    for power, want in ((0, 0), (1, 0), (2, 1), (3, 1), (1024, 10), (65535, 15)):
        if int(arith.leading_one(power)) != want:
            failures.append(f"leading one of {power} is not {want}")

    # e = j, v = j: e conj(v) = 1, so G << 4 = 16
    step = arith.gradient(arith.augment([0, 1, 0, 0], [0, 0, 0, 0]),
                          arith.augment([0, 1, 0, 0], [0, 0, 0, 0]), 0, 0)
    got = tuple(int(x) for x in step[0, 0])
    if got != (16, 0):
        failures.append(f"gradient of j times conj(j) is {got}, expected (16, 0)")
    step = arith.gradient(arith.augment([-2048] * 4, [-2048] * 4), arith.augment([-2048] * 4, [2047] * 4), 1, 0)
    if step.max() != 32767 or step.min() != -32768:
        failures.append("full-scale gradient does not saturate both ways")

    cases = vectors.gradient_cases()
    for _ in range(1000):
        cases.append((rng.integers(-2048, 2048, size=4), rng.integers(-2048, 2048, size=4),
                      rng.integers(-2048, 2048, size=4), rng.integers(-2048, 2048, size=4),
                      int(rng.integers(0, 65536)), int(rng.integers(0, 32))))
    for lower, upper, error_lower, error_upper, power, mu_shift in cases:
        step = arith.gradient(arith.augment(lower, upper), arith.augment(error_lower, error_upper),
                              power, mu_shift)
        want = ref_gradient(lower, upper, error_lower, error_upper, power, mu_shift)
        if [tuple(int(x) for x in entry) for entry in step.reshape(16, 2)] != want:
            failures.append("gradient differs from the integer reference")
            break

    taps = rng.integers(-32768, 32768, size=(1000, 4, 4, 2))
    steps = rng.integers(-32768, 32768, size=(1000, 4, 4, 2))
    want = np.vectorize(lambda x: ref_saturate(int(x), 16))(taps + steps)
    if not np.array_equal(arith.tap_update(taps, steps), want):
        failures.append("tap update differs from the integer reference")
    report(f"power: {len(hand)} hand and 2000 random cases; gradient: 2 hand and {len(cases)} reference cases; "
           "tap update: 1000 random cases")
    return failures


def check_files(folder, blocks, report):
    """Read every vector file back and recompute it with the integer reference."""
    failures = []
    names = ["channel_bins.hex", "eq_identity.hex", "filter_cases.hex", "gradient_cases.hex",
             "power_cases.hex", "tap_update_cases.hex"]
    data = {}
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            failures.append(f"{name} missing")
            continue
        with open(path) as handle:
            first = handle.readline()
        if not first.startswith("// Generated by model/vectors.py"):
            failures.append(f"{name}: no generator header")
        if os.path.getsize(path) > FILE_LIMIT:
            failures.append(f"{name}: larger than 2 MB")
        data[name] = vectors.read(path)
    if failures:
        return failures

    def signed_bins(words):
        return [[int(x) for x in arith.to_signed(vectors.fields(word, [12] * 4), 12)] for word in words]

    def matrix(word):
        entries = arith.to_signed(vectors.fields(word, [16] * 32), 16)
        return np.array(entries, dtype=np.int64).reshape(4, 4, 2)

    # channel blocks against the model stimulus, identity outputs against the bins
    lines = data["channel_bins.hex"]
    if len(lines) != len(blocks) * 128:
        failures.append(f"channel_bins.hex has {len(lines)} lines, expected {len(blocks) * 128}")
    identity = data["eq_identity.hex"]
    for index, word in enumerate(lines):
        block, t = divmod(index, 128)
        bin_a, bin_b, sent_a, sent_b = signed_bins(vectors.fields(word, [48] * 4))
        received, sent = blocks[block]
        if bin_a != list(received[2 * t]) or bin_b != list(received[2 * t + 1]) \
                or sent_a != list(sent[2 * t]) or sent_b != list(sent[2 * t + 1]):
            failures.append(f"channel_bins.hex line {index} differs from the stimulus")
            break
    for index, word in enumerate(identity):
        block, pair = divmod(index, 128)
        out_lower, out_upper = signed_bins(vectors.fields(word, [48] * 2))
        received = blocks[block][0]
        want = ref_filter(arith.identity_taps(), received[pair], received[255 - pair])
        if [out_lower, out_upper] != list(want):
            failures.append(f"eq_identity.hex line {index} differs from the reference")
            break

    for index, word in enumerate(data["filter_cases.hex"]):
        parts = vectors.fields(word, [512, 48, 48, 48, 48])
        lower, upper, out_lower, out_upper = signed_bins(parts[1:])
        if [out_lower, out_upper] != list(ref_filter(matrix(parts[0]), lower, upper)):
            failures.append(f"filter_cases.hex line {index} differs from the reference")
            break

    for index, word in enumerate(data["gradient_cases.hex"]):
        parts = vectors.fields(word, [48] * 4 + [16, 8] + [128] * 4)
        lower, upper, error_lower, error_upper = signed_bins(parts[0:4])
        want = ref_gradient(lower, upper, error_lower, error_upper, parts[4], parts[5])
        got = []
        for beat in parts[6:10]:
            entries = arith.to_signed(vectors.fields(beat, [16] * 8), 16)
            got += [(int(entries[2 * k]), int(entries[2 * k + 1])) for k in range(4)]
        if got != want:
            failures.append(f"gradient_cases.hex line {index} differs from the reference")
            break

    for index, word in enumerate(data["power_cases.hex"]):
        power, shift, lower_word, upper_word, new = vectors.fields(word, [16, 8, 48, 48, 16])
        lower, upper = signed_bins([lower_word, upper_word])
        if new != ref_power(power, lower, upper, shift):
            failures.append(f"power_cases.hex line {index} differs from the reference")
            break

    for index, word in enumerate(data["tap_update_cases.hex"]):
        old, step, new = [matrix(part) for part in vectors.fields(word, [512] * 3)]
        want = np.vectorize(lambda x: ref_saturate(int(x), 16))(old + step)
        if not np.array_equal(new, want):
            failures.append(f"tap_update_cases.hex line {index} differs from the reference")
            break

    report(f"vector files: {sum(len(v) for v in data.values())} lines read back and recomputed")
    return failures

