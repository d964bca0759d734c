import functools
import math
from collections import namedtuple

Product = namedtuple("Product", "sign p e nan zero")

SIZE = 16
TILE = 4
ACCUMULATOR_BITS = 40
SATURATED = 0x7E


# NUMBER FORMAT

def magnitude(code):
    return (~code if code & 0x80 else code) & 0x7F


def is_nan(code):
    return magnitude(code) == 0x7F


def decode(code):
    m = magnitude(code)
    if m == 0x7F:
        return math.nan
    value = math.ldexp(m & 7, 2 * (m >> 3) - 17)
    return -value if code & 0x80 else value


def encode(sign, mag):
    return 0x80 | (~mag & 0x7F) if sign else mag


@functools.cache
def product(a, b):
    ma = magnitude(a)
    mb = magnitude(b)
    nan = ma == 0x7F or mb == 0x7F
    p = (ma & 7) * (mb & 7)
    return Product(sign=(a ^ b) >> 7, p=p, e=(ma >> 3) + (mb >> 3), nan=nan, zero=p == 0 and not nan)


# ACCUMULATOR

class Accumulator:
    def __init__(self):
        self.s = 0
        self.lb = 0
        self.nan = False

    def update(self, prod, first):
        if first:
            self.s, self.lb, self.nan = 0, 0, False

        self.nan = self.nan or prod.nan
        if prod.zero or prod.nan:
            return

        # align
        lb = max(self.lb, prod.e)
        self.s >>= 2 * (lb - self.lb)
        self.lb = lb

        # The product is negated before it is placed, so a small negative product
        # truncates toward minus infinity and still adds -1.
        signed = -prod.p if prod.sign else prod.p
        position = 24 + 2 * (prod.e - lb)
        self.s += signed << position if position >= 0 else signed >> -position

        assert -(1 << ACCUMULATOR_BITS - 1) <= self.s < 1 << ACCUMULATOR_BITS - 1


# WRITEBACK

def writeback(s, lb, nan, stochastic=False, rnd8=0):
    if nan:
        return 0x7F
    if s == 0:
        return 0x00

    # normalize once
    v = abs(s)
    exponent = max(0, -((43 - 2 * lb - (v.bit_length() - 1)) // 2))
    shift = 2 * exponent - 2 * lb + 41
    if shift <= 0:
        mantissa = v << -shift
        half = sticky = fraction = 0
    else:
        mantissa = v >> shift
        half = (v >> shift - 1) & 1
        sticky = (v & ((1 << shift - 1) - 1)) != 0
        fraction = (v << 8 >> shift) & 0xFF

    # round
    if stochastic:
        up = fraction + rnd8 >= 256
    else:
        up = half and (sticky or mantissa & 1)
    mantissa += up
    if mantissa == 8:
        exponent += 1
        mantissa = 2

    # saturate, including the code that would read as NaN
    if exponent > 15 or (exponent == 15 and mantissa == 7):
        mag = SATURATED
    else:
        mag = exponent << 3 | mantissa
    return encode(s < 0, mag)


# RANDOM SOURCE

class Lfsr:
    RESET = 0x1D872B41
    MASK = 0x80200003

    def __init__(self):
        self.value = self.RESET

    def reset(self):
        self.value = self.RESET

    def load(self, seed):
        self.value = seed & 0xFFFFFFFF

    def step(self):
        self.value = (self.value >> 1) ^ (self.MASK if self.value & 1 else 0)
        return self.value

    def byte(self, lane):
        return (self.value >> 8 * lane) & 0xFF


# SLICE

def tile_of(i, j):
    return TILE * (i // TILE) + j // TILE


class Slice:
    def __init__(self):
        self.lfsrs = [Lfsr() for _ in range(SIZE)]

    def reset(self):
        for lfsr in self.lfsrs:
            lfsr.reset()

    def seed(self, tile, value):
        self.lfsrs[tile].load(value)

    def run_product(self, activations, weights, k, fill_length, swap=False, stochastic=False, column=False):
        """Return the 16 result beats of one product of k updates (cmd[7:0] + 1)."""
        zero_row = [0x00] * SIZE
        grid = [[Accumulator() for _ in range(SIZE)] for _ in range(SIZE)]

        # updates
        for address in range(k):
            a = activations[address] if address < fill_length else zero_row
            b = weights[address] if address < fill_length else zero_row
            x, y = (b, a) if swap else (a, b)
            for i in range(SIZE):
                for j in range(SIZE):
                    grid[i][j].update(product(x[i], y[j]), address == 0)

        # drain
        beats = []
        for n in range(SIZE):
            beat = []
            tiles = set()
            for byte in range(SIZE):
                i, j = (byte, n) if column else (n, byte)
                tile = tile_of(i, j)
                acc = grid[i][j]
                rnd8 = self.lfsrs[tile].byte(byte % TILE)
                beat.append(writeback(acc.s, acc.lb, acc.nan, stochastic, rnd8))
                tiles.add(tile)
            for tile in tiles:
                self.lfsrs[tile].step()
            beats.append(beat)
        return beats
