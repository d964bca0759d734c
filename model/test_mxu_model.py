import bisect
import math
import random
from fractions import Fraction

from model.mxu_model import Accumulator, Lfsr, Slice, decode, is_nan, magnitude, product, writeback

ONE = 0x42
LARGEST = Fraction(3 * 4**7)
LIMIT = Fraction(4**8)


# EXACT REFERENCE

def exact(code):
    m = magnitude(code)
    value = Fraction(m & 7, 2) * Fraction(4) ** ((m >> 3) - 8)
    return -value if code & 0x80 else value


def negative(code):
    return code ^ 0xFF


def normalized(code):
    m = magnitude(code)
    return m != 0x7F and (m >> 3 == 0 or m & 7 >= 2)


# Two values past 0x7E are kept in the grid because results that round to them saturate.
POSITIVE = [(exact(m), m & 7) for m in range(0x7F) if normalized(m)]
POSITIVE += [(Fraction(7, 2) * 4**7, 7), (LIMIT, 2)]
VALUES = [value for value, _ in POSITIVE]
MAGNITUDES = {exact(m): m for m in range(0x7F) if normalized(m)}


def reference(x, stochastic=False, r=0):
    if x == 0:
        return 0x00
    size = abs(x)

    if size >= LIMIT:
        chosen = LARGEST
    else:
        index = bisect.bisect_right(VALUES, size) - 1
        (low, _), (high, high_mantissa) = POSITIVE[index], POSITIVE[index + 1]
        if stochastic:
            up = math.floor((size - low) * 256 / (high - low)) + r >= 256
        else:
            up = size - low > high - size or (size - low == high - size and high_mantissa % 2 == 0)
        chosen = min(high if up else low, LARGEST)

    mag = MAGNITUDES[chosen]
    return negative(mag) if x < 0 else mag


def accumulator_value(acc):
    return acc.s * Fraction(4) ** (acc.lb - 29)


def run(acc, pairs):
    for index, (a, b) in enumerate(pairs):
        acc.update(product(a, b), index == 0)
    return writeback(acc.s, acc.lb, acc.nan)


def random_code(rng, low, high):
    while True:
        mag = rng.randint(low, high) << 3 | rng.randint(0, 7)
        if mag != 0x7F:
            return negative(mag) if rng.random() < 0.5 else mag


# NUMBER FORMAT

def test_special_codes():
    assert decode(0x00) == 0.0
    assert decode(0xFF) == 0.0
    assert decode(0x08) == 0.0
    assert math.isnan(decode(0x7F))
    assert math.isnan(decode(0x80))
    assert [code for code in range(256) if is_nan(code)] == [0x7F, 0x80]
    assert decode(ONE) == 1.0
    assert decode(negative(ONE)) == -1.0
    assert decode(0x01) == 2.0**-17
    assert decode(0x7E) == 3 * 4**7
    assert decode(0x81) == -3 * 4**7


def test_decode_matches_exact_value():
    for code in range(256):
        if not is_nan(code):
            assert decode(code) == float(exact(code))


def test_normalized_codes_order_as_signed_integers():
    codes = sorted((c for c in range(256) if normalized(c)), key=lambda c: c - 256 if c & 0x80 else c)
    assert codes[0] == 0x81 and codes[-1] == 0x7E
    for low, high in zip(codes, codes[1:]):
        if (low, high) == (0xFF, 0x00):
            assert exact(low) == exact(high) == 0
        else:
            assert exact(low) < exact(high)


def test_unnormalized_codes_break_the_order():
    assert exact(0x1F) > exact(0x21)
    assert exact(0x08) < exact(0x01)


# PRODUCT

def test_product_exact_for_every_pair():
    values = [None if is_nan(c) else exact(c) for c in range(256)]
    scale = [Fraction(4) ** (e - 17) for e in range(31)]
    for a in range(256):
        for b in range(256):
            prod = product(a, b)
            assert prod.nan == (values[a] is None or values[b] is None)
            assert 0 <= prod.e <= 30
            if prod.nan:
                assert not prod.zero
                continue
            assert prod.zero == (values[a] * values[b] == 0)
            signed = -prod.p if prod.sign else prod.p
            assert signed * scale[prod.e] == values[a] * values[b]


# ACCUMULATE AND ROUND

def test_accumulate_exact_and_round():
    rng = random.Random(1)
    for _ in range(300):
        # Exponent sums stay within 12 of each other so no bit is truncated.
        low_a = rng.randint(0, 9)
        low_b = rng.randint(0, 9)
        pairs = [(random_code(rng, low_a, low_a + 6), random_code(rng, low_b, low_b + 6))
                 for _ in range(rng.randint(1, 64))]
        total = sum(exact(a) * exact(b) for a, b in pairs)

        acc = Accumulator()
        result = run(acc, pairs)
        assert accumulator_value(acc) == total
        assert result == reference(total)

        r = rng.randint(0, 255)
        assert writeback(acc.s, acc.lb, False, True, r) == reference(total, True, r)


def test_writeback_against_grid():
    rng = random.Random(2)
    for _ in range(20000):
        s = rng.getrandbits(rng.randint(1, 38)) * rng.choice((1, -1))
        lb = rng.randint(0, 30)
        r = rng.randint(0, 255)
        x = s * Fraction(4) ** (lb - 29)
        assert writeback(s, lb, False, False, r) == reference(x)
        for value in (0, 255, r):
            code = writeback(s, lb, False, True, value)
            assert code == reference(x, True, value)
            assert normalized(code)


def test_round_to_nearest_ties():
    # 15.0 lies halfway between 14 (M = 7) and 16 (M = 2 at the next exponent)
    assert writeback(15, 29, False) == 0x52
    assert writeback(13, 29, False) == 0x4E
    assert writeback(-13, 29, False) == negative(0x4E)


# FIRST UPDATE

def test_zero_first_update_after_large_product():
    ones = [(0x00, ONE)] + [(ONE, ONE)] * 15
    acc = Accumulator()
    assert run(acc, [(0x7E, 0x7E)]) == 0x7E
    assert acc.lb == 30
    assert run(acc, ones) == 0x52
    assert run(Accumulator(), ones) == 0x52
    assert run(Accumulator(), [(ONE, 0x00)] + [(ONE, ONE)] * 15) == 0x52


def test_nan_first_update_after_large_product():
    acc = Accumulator()
    assert run(acc, [(0x7E, 0x7E)]) == 0x7E
    assert run(acc, [(0x7F, ONE)] + [(ONE, ONE)] * 15) == 0x7F
    assert (acc.s, acc.lb) == (60 << 24, 16)
    assert run(acc, [(0x00, ONE)] + [(ONE, ONE)] * 15) == 0x52


def test_nan_then_clean_product():
    acc = Accumulator()
    assert run(acc, [(ONE, ONE), (ONE, 0x80), (ONE, ONE)]) == 0x7F
    assert run(acc, [(ONE, ONE), (ONE, ONE)]) == 0x44
    assert not acc.nan


# CANCELLATION

CANCELLATION = [(0x7E, 0x7E), (0x7E, 0x81)] + [(0x01, 0xFE)] * 14


def test_cancellation_keeps_small_negative_products():
    acc = Accumulator()
    assert run(acc, CANCELLATION) == 0xA8
    assert (acc.s, acc.lb) == (-14, 30)
    assert accumulator_value(acc) == -56


def test_cancellation_with_magnitude_shift_loses_products():
    s = 0
    lb = 0
    for a, b in CANCELLATION:
        prod = product(a, b)
        new_lb = max(lb, prod.e)
        s >>= 2 * (new_lb - lb)
        lb = new_lb
        position = 24 + 2 * (prod.e - lb)
        placed = prod.p << position if position >= 0 else prod.p >> -position
        s += -placed if prod.sign else placed
    assert writeback(s, lb, False) == 0x00


# SATURATION

def test_saturation():
    assert run(Accumulator(), [(0x7E, 0x7E)]) == 0x7E
    assert run(Accumulator(), [(0x7E, 0x81)]) == 0x81
    assert run(Accumulator(), [(0x7E, ONE)] * 2) == 0x7E

    # 3.25, 3.375 and 3.5 times 4^7, at L = 0
    assert writeback(13 << 12, 29, False) == 0x7E
    assert writeback(27 << 11, 29, False) == 0x7E
    assert writeback(-(27 << 11), 29, False) == 0x81
    assert writeback(7 << 13, 29, False) == 0x7E
    assert writeback(13 << 12, 29, False, True, 255) == 0x7E
    assert writeback(-(13 << 12), 29, False, True, 255) == 0x81


def test_round_to_zero_keeps_sign():
    assert writeback(1, 0, False) == 0x00
    assert writeback(-1, 0, False) == 0xFF
    assert writeback(-1, 0, False, True, 255) == 0xFF
    assert writeback(0, 30, False) == 0x00
    assert writeback(5, 3, True) == 0x7F


# STOCHASTIC ROUNDING

def test_stochastic_extremes():
    # 1 + 2^-9 leaves f8 = 1 below the kept mantissa
    s = (1 << 24) + (1 << 15)
    assert writeback(s, 17, False, True, 0) == ONE
    assert writeback(s, 17, False, True, 254) == ONE
    assert writeback(s, 17, False, True, 255) == 0x43
    assert writeback(-s, 17, False, True, 255) == negative(0x43)

    # 1 + 2^-10 lies below the f8 bits and never rounds up
    assert writeback(s - (1 << 14), 17, False, True, 255) == ONE

    exact_one = 1 << 24
    assert writeback(exact_one, 17, False, True, 255) == ONE


def test_stochastic_fraction_at_small_shift():
    # sh = 1: one fraction bit, f8 = 0x80
    assert writeback(15, 30, False, True, 127) == 0x57
    assert writeback(15, 30, False, True, 128) == 0x5A

    # sh = 3: f8 = 0xE0
    assert writeback(63, 30, False, True, 0x1F) == 0x5F
    assert writeback(63, 30, False, True, 0x20) == 0x62

    # sh < 0: exact, nothing to round
    assert writeback(3, 21, False, True, 255) == 0x06


# LFSR

def test_lfsr_sequence():
    lfsr = Lfsr()
    assert lfsr.value == 0x1D872B41
    assert [lfsr.step() for _ in range(4)] == [0x8EE395A3, 0xC751CAD2, 0x63A8E569, 0xB1F472B7]
    assert [lfsr.byte(lane) for lane in range(4)] == [0xB7, 0x72, 0xF4, 0xB1]

    lfsr.load(0)
    assert lfsr.step() == 0
    lfsr.load(0x1_0000_0002)
    assert lfsr.step() == 1
    lfsr.reset()
    assert lfsr.value == 0x1D872B41


# SLICE

def random_rows(rng, count):
    return [[rng.choice([c for c in range(256) if not is_nan(c)]) for _ in range(16)] for _ in range(count)]


def test_swap_transposes_grid():
    rng = random.Random(3)
    chip = Slice()
    for _ in range(4):
        fill = rng.randint(1, 24)
        activations = random_rows(rng, fill)
        weights = random_rows(rng, fill)
        k = rng.randint(1, 24)
        swapped = chip.run_product(activations, weights, k, fill, swap=True)
        columns = chip.run_product(activations, weights, k, fill, column=True)
        rows = chip.run_product(activations, weights, k, fill)
        assert swapped == columns
        assert [list(beat) for beat in zip(*rows)] == columns


def test_grid_element():
    rng = random.Random(4)
    activations = random_rows(rng, 8)
    weights = random_rows(rng, 8)
    beats = Slice().run_product(activations, weights, 8, 8)
    for i, j in ((0, 0), (5, 11), (15, 2)):
        pairs = [(activations[k][i], weights[k][j]) for k in range(8)]
        assert beats[i][j] == run(Accumulator(), pairs)


def test_zero_fill_past_fill_length():
    rng = random.Random(5)
    activations = random_rows(rng, 3)
    weights = random_rows(rng, 3)
    padded_activations = activations + [[0x00] * 16] * 5
    padded_weights = weights + [[0x00] * 16] * 5
    short = Slice().run_product(activations, weights, 3, 3, stochastic=True)
    assert Slice().run_product(activations, weights, 8, 3, stochastic=True) == short
    assert Slice().run_product(padded_activations, padded_weights, 8, 8, stochastic=True) == short
    assert Slice().run_product(activations, weights, 2, 3) == Slice().run_product(activations[:2], weights[:2], 2, 2)


def test_zero_first_update_in_both_orders():
    large = [[0x7E] * 16]
    zero_then_ones = [[0x00] * 16] + [[ONE] * 16] * 15
    ones = [[ONE] * 16] * 16
    for swap in (False, True):
        chip = Slice()
        assert chip.run_product(large, large, 1, 1, swap=swap) == [[0x7E] * 16] * 16
        assert chip.run_product(zero_then_ones, ones, 16, 16, swap=swap) == [[0x52] * 16] * 16


def test_lfsr_steps_four_times_per_product():
    chip = Slice()
    rows = [[ONE] * 16]
    expected = Lfsr()
    for stochastic in (False, True):
        chip.run_product(rows, rows, 1, 1, stochastic=stochastic)
        for _ in range(4):
            expected.step()
        assert all(lfsr.value == expected.value for lfsr in chip.lfsrs)

    chip.reset()
    assert all(lfsr.value == Lfsr.RESET for lfsr in chip.lfsrs)


def test_stochastic_bytes_by_tile_and_lane():
    # Every element is 1.25, so f8 = 0x80 and the result shows the top bit of its byte.
    activations = [[0x45] * 16]
    weights = [[0x41] * 16]
    rng = random.Random(6)
    seeds = [rng.getrandbits(32) for _ in range(16)]
    for column in (False, True):
        chip = Slice()
        for tile, value in enumerate(seeds):
            chip.seed(tile, value)

        sequences = []
        for value in seeds:
            lfsr = Lfsr()
            lfsr.load(value)
            sequences.append([lfsr.value] + [lfsr.step() for _ in range(7)])

        for index in range(2):
            beats = chip.run_product(activations, weights, 1, 1, stochastic=True, column=column)
            for n, beat in enumerate(beats):
                for byte, code in enumerate(beat):
                    i, j = (byte, n) if column else (n, byte)
                    random_value = sequences[4 * (i // 4) + j // 4][4 * index + n % 4]
                    up = (random_value >> 8 * (byte % 4)) & 0x80
                    assert code == (0x43 if up else ONE)
