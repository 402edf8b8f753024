# ============================================================================
# vbf_model.py
# Bit-exact reference model of the beamformer
# ============================================================================

from dataclasses import dataclass, field
from math import isqrt

SAMPLES         = 1024
LAST_INDEX      = 1022
D2_FRACTION     = 24
MAX_STEP        = 4
ELEMENTS        = 64
LANES           = 4
PARTITIONS      = 4
SUM_BITS        = 26
CONTRIB_BITS    = 24
VOXEL_BITS      = 32


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Geometry table
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Element:
    ex: int
    ey: int
    r: int

    @classmethod
    def on_ring(cls, ex, ey):
        return cls(ex, ey, ex * ex + ey * ey)

    @classmethod
    def from_word(cls, word):
        return cls(signed(bits_of(word, 0, 16), 16),
                   signed(bits_of(word, 16, 16), 16),
                   bits_of(word, 32, 32))

    def word(self):
        return (self.ex & 0xFFFF) | (self.ey & 0xFFFF) << 16 | (self.r & 0xFFFFFFFF) << 32


def table_elements(table):
    return [entry if isinstance(entry, Element) else Element.from_word(entry)
            for entry in table]


# ----------------------------------------------------------------------------
# Pass settings
# ----------------------------------------------------------------------------

@dataclass
class Pair:
    tx_element: int = 0
    rx_element: int = 0
    active: bool = False
    weight: int = 0
    offset: int = 0

    @classmethod
    def from_registers(cls, pair_select, pair_gain):
        return cls(bits_of(pair_select, 0, 6),
                   bits_of(pair_select, 8, 6),
                   bool(bits_of(pair_select, 31, 1)),
                   signed(bits_of(pair_gain, 0, 16), 16),
                   signed(bits_of(pair_gain, 16, 16), 16))

    def select_word(self):
        return self.tx_element | self.rx_element << 8 | int(self.active) << 31

    def gain_word(self):
        return (self.weight & 0xFFFF) | (self.offset & 0xFFFF) << 16


@dataclass
class PassSettings:
    first: bool = True
    cols: int = 1
    rows: int = 1
    depths: int = 1
    tx0: int = 0
    dtx: int = 0
    ty0: int = 0
    dty: int = 0
    z0: int = 0
    dz: int = 0
    pairs: list = field(default_factory=list)

    @classmethod
    def from_registers(cls, pass_shape, tangent_x, tangent_y, depth,
                       pair_select, pair_gain):
        pairs = [Pair.from_registers(select, gain)
                 for select, gain in zip(pair_select, pair_gain)]
        return cls(first=bool(bits_of(pass_shape, 0, 1)),
                   cols=bits_of(pass_shape, 8, 6) + 1,
                   rows=bits_of(pass_shape, 16, 6) + 1,
                   depths=bits_of(pass_shape, 24, 8) + 1,
                   tx0=signed(bits_of(tangent_x, 0, 16), 16),
                   dtx=signed(bits_of(tangent_x, 16, 16), 16),
                   ty0=signed(bits_of(tangent_y, 0, 16), 16),
                   dty=signed(bits_of(tangent_y, 16, 16), 16),
                   z0=bits_of(depth, 0, 16),
                   dz=bits_of(depth, 16, 16),
                   pairs=pairs)

    def registers(self):
        return {
            "PASS_SHAPE":  (int(self.first) | (self.cols - 1) << 8
                            | (self.rows - 1) << 16 | (self.depths - 1) << 24),
            "TANGENT_X":   (self.tx0 & 0xFFFF) | (self.dtx & 0xFFFF) << 16,
            "TANGENT_Y":   (self.ty0 & 0xFFFF) | (self.dty & 0xFFFF) << 16,
            "DEPTH":       self.z0 | self.dz << 16,
            "PAIR_SELECT": [pair.select_word() for pair in self.pairs],
            "PAIR_GAIN":   [pair.gain_word() for pair in self.pairs],
        }

    def last_tx(self):
        return self.tx0 + (self.cols - 1) * self.dtx

    def last_ty(self):
        return self.ty0 + (self.rows - 1) * self.dty

    def last_z(self):
        return self.z0 + (self.depths - 1) * self.dz


def pass_pairs(settings, pair_channels):
    count = PARTITIONS * pair_channels
    pairs = list(settings.pairs[:count])
    return pairs + [Pair() for _ in range(count - len(pairs))]


def voxel_count(settings):
    return settings.cols * settings.rows * settings.depths


# ----------------------------------------------------------------------------
# Settings rules
# ----------------------------------------------------------------------------

RULE_REASONS = {
    1: "tangent beyond 2 at the first or last ray",
    2: "last depth at or beyond 1,024 units",
    3: "first depth inside the ring of an active element",
    4: "distance may grow by more than 4 units a step",
}


def max_s16(settings):
    tx_square = max(settings.tx0 ** 2, settings.last_tx() ** 2)
    ty_square = max(settings.ty0 ** 2, settings.last_ty() ** 2)
    return 65536 + tx_square + ty_square


def broken_rules(settings, table, pair_channels=4):
    elements = table_elements(table)
    broken = []

    tangents = (settings.tx0, settings.last_tx(), settings.ty0, settings.last_ty())
    if any(abs(tangent) > 512 for tangent in tangents):
        broken.append(1)

    if settings.last_z() >= 16384:
        broken.append(2)

    used = set()
    for pair in pass_pairs(settings, pair_channels):
        if pair.active:
            used.update((pair.tx_element, pair.rx_element))
    if any(settings.z0 ** 2 < elements[index].r for index in used):
        broken.append(3)

    if settings.dz ** 2 * max_s16(settings) > 1 << 28:
        broken.append(4)

    return broken


def check_rules(settings, table, pair_channels=4):
    broken = broken_rules(settings, table, pair_channels)
    return broken[0] if broken else None


# ----------------------------------------------------------------------------
# Distances and seeds
# ----------------------------------------------------------------------------

def ray_tangents(settings, i, j):
    return settings.tx0 + i * settings.dtx, settings.ty0 + j * settings.dty


def ray_s16(tx, ty):
    return 65536 + tx * tx + ty * ty


def ray_l12(tx, ty, element):
    return tx * element.ex + ty * element.ey


def distance_squared(tx, ty, z, element):
    return (z * z * ray_s16(tx, ty) - 512 * z * ray_l12(tx, ty, element)
            + 65536 * element.r)


@dataclass(frozen=True)
class Seed:
    c0: int
    f0: int
    g: int
    n0: int
    e0: int


def ray_constant(tx, ty, dz):
    return 2 * dz * dz * ray_s16(tx, ty)


def leg_seed(tx, ty, z0, dz, element):
    s16 = ray_s16(tx, ty)
    l12 = ray_l12(tx, ty, element)
    c0 = z0 * z0 * s16 - 512 * z0 * l12 + 65536 * element.r
    f0 = (2 * z0 * dz + dz * dz) * s16 - 512 * dz * l12
    n0 = isqrt(c0 >> D2_FRACTION)
    e0 = c0 - (n0 * n0 << D2_FRACTION)
    return Seed(c0, f0, ray_constant(tx, ty, dz), n0, e0)


def ray_seeds(settings, table, i, j, pair_channels=4):
    elements = table_elements(table)
    tx, ty = ray_tangents(settings, i, j)
    seeds = []
    for pair in pass_pairs(settings, pair_channels):
        for index in (pair.tx_element, pair.rx_element):
            seeds.append(leg_seed(tx, ty, settings.z0, settings.dz, elements[index]))
    return seeds


def direct_distance(d2):
    n = isqrt(d2 >> D2_FRACTION)
    return n, d2 - (n * n << D2_FRACTION)


# ----------------------------------------------------------------------------
# Leg recursion
# ----------------------------------------------------------------------------

class Leg:
    def __init__(self, seed):
        self.n = seed.n0
        self.e = seed.e0
        self.f = seed.f0
        self.g = seed.g
        self.terms = [0] + [2 * self.n * m + m * m for m in range(1, MAX_STEP + 1)]
        self.last_m = 0

    def step(self):
        e_next = self.e + self.f
        self.f += self.g

        whole = e_next >> D2_FRACTION
        m = max(k for k in range(MAX_STEP + 1) if self.terms[k] <= whole)

        self.n += m
        self.e = e_next - (self.terms[m] << D2_FRACTION)
        for k in range(1, MAX_STEP + 1):
            self.terms[k] += 2 * m * k
        self.last_m = m
        return m


# ----------------------------------------------------------------------------
# Distance fraction and delay
# ----------------------------------------------------------------------------

def distance_fraction(n, e):
    root = n
    remainder = e
    for _ in range(6):
        remainder <<= 2
        trial = (4 * root + 1) << D2_FRACTION
        if remainder >= trial:
            remainder -= trial
            root = 2 * root + 1
        else:
            root = 2 * root
    return root


def direct_fraction(d2):
    return isqrt(d2 >> 12)


@dataclass(frozen=True)
class Delay:
    tau6: int
    tau4: int
    index: int
    frac: int
    in_range: bool


def delay(d6_tx, d6_rx, offset):
    tau6 = d6_tx + d6_rx + offset
    tau4 = (tau6 + 2) >> 2
    index = tau4 >> 4
    frac = tau4 & 15
    return Delay(tau6, tau4, index, frac, tau4 >= 0 and index <= LAST_INDEX)


# ----------------------------------------------------------------------------
# Trace banks and ingest
# ----------------------------------------------------------------------------

def bank_word(sample, previous):
    return (sample & 0xFFFF) << 16 | (previous & 0xFFFF)


def bank_words(samples):
    assert len(samples) == SAMPLES
    words = [bank_word(samples[n], samples[n - 1]) for n in range(1, SAMPLES)]
    return words + [None]


def ingest_target(group, lane, pair_channels=4):
    pair = LANES * group + lane
    return pair, pair // pair_channels, pair % pair_channels


def load_beats(traces, pair_channels=4):
    beats = []
    for group in range(pair_channels):
        for beat in range(SAMPLES):
            word = 0
            for lane in range(LANES):
                sample = traces[LANES * group + lane][beat]
                word |= (sample & 0xFFFF) << (16 * lane)
            beats.append(word)
    return beats


def ingest_load(beats, pair_channels=4):
    assert len(beats) == pair_channels * SAMPLES
    banks = [[[None] * SAMPLES for _ in range(pair_channels)]
             for _ in range(PARTITIONS)]
    previous = [[0] * pair_channels for _ in range(PARTITIONS)]

    for number, word in enumerate(beats):
        group, index = divmod(number, SAMPLES)
        for lane in range(LANES):
            _, partition, channel = ingest_target(group, lane, pair_channels)
            sample = bits_of(word, 16 * lane, 16)
            if index > 0:
                banks[partition][channel][index - 1] = bank_word(
                    sample, previous[partition][channel])
            previous[partition][channel] = sample

    return banks


# ----------------------------------------------------------------------------
# Interpolation, weight and sums
# ----------------------------------------------------------------------------

def interpolate(word, frac):
    current = signed(bits_of(word, 0, 16), 16)
    following = signed(bits_of(word, 16, 16), 16)
    return 16 * current + frac * (following - current)


def weigh(v, weight):
    return (v * weight) >> 12


def channel_contribution(words, pair_delay, weight, active=True):
    if not active or not pair_delay.in_range:
        return 0
    return weigh(interpolate(words[pair_delay.index], pair_delay.frac), weight)


def partition_sum(contributions):
    total = sum(contributions)
    assert fits_signed(total, SUM_BITS)
    return total


def add_partial(total, partial, first):
    voxel = total if first else total + partial
    return signed(voxel, VOXEL_BITS)


# ----------------------------------------------------------------------------
# Seed bus words
# ----------------------------------------------------------------------------

def mask(bits):
    return (1 << bits) - 1


def leg_seed_word(seed):
    return ((seed.n0 & mask(13))
            | (seed.e0 & mask(42)) << 13
            | (seed.f0 & mask(41)) << 55)


def ray_constant_word(g):
    return g & mask(30)


def pair_settings_word(pair):
    return pair.gain_word() | int(pair.active) << 32


# ----------------------------------------------------------------------------
# Whole pass
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class VoxelRecord:
    i: int
    j: int
    k: int
    partition_sums: tuple
    total: int


def voxel_records(settings, table, traces, pair_channels=4, stepped=True):
    elements = table_elements(table)
    pairs = pass_pairs(settings, pair_channels)
    words = {p: bank_words(traces[p]) for p, pair in enumerate(pairs) if pair.active}

    for j in range(settings.rows):
        for i in range(settings.cols):
            tx, ty = ray_tangents(settings, i, j)
            legs = {}
            for p, pair in enumerate(pairs):
                if pair.active:
                    legs[p] = [Leg(leg_seed(tx, ty, settings.z0, settings.dz,
                                            elements[index]))
                               for index in (pair.tx_element, pair.rx_element)]

            for k in range(settings.depths):
                z = settings.z0 + k * settings.dz
                contributions = [[0] * pair_channels for _ in range(PARTITIONS)]

                for p, pair_legs in legs.items():
                    pair = pairs[p]
                    if stepped:
                        if k > 0:
                            for leg in pair_legs:
                                leg.step()
                        d6 = [distance_fraction(leg.n, leg.e) for leg in pair_legs]
                    else:
                        d6 = [direct_fraction(distance_squared(tx, ty, z, elements[index]))
                              for index in (pair.tx_element, pair.rx_element)]

                    pair_delay = delay(d6[0], d6[1], pair.offset)
                    contribution = channel_contribution(words[p], pair_delay, pair.weight)
                    assert fits_signed(contribution, CONTRIB_BITS)
                    contributions[p // pair_channels][p % pair_channels] = contribution

                sums = tuple(partition_sum(channel) for channel in contributions)
                yield VoxelRecord(i, j, k, sums, sum(sums))


def run_pass(settings, table, traces, partials=None, pair_channels=4, stepped=True):
    if check_rules(settings, table, pair_channels) is not None:
        return []

    count = voxel_count(settings)
    if not settings.first:
        assert partials is not None and len(partials) >= count

    stream = []
    for number, record in enumerate(voxel_records(settings, table, traces,
                                                  pair_channels, stepped)):
        partial = 0 if settings.first else partials[number]
        voxel = add_partial(record.total, partial, settings.first)
        stream.append((voxel, number == count - 1))
    return stream
