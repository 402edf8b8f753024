# ============================================================================
# test_model.py
# Checks of the beamformer reference model
# ============================================================================

import random
import sys
from fractions import Fraction
from math import isqrt
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import vbf_model as vbf  # noqa: E402

STEPS        = 256
RAYS         = 300
DELAY_RAYS   = 200
EXACT_BITS   = 48


# ----------------------------------------------------------------------------
# Random legal settings
# ----------------------------------------------------------------------------

def random_tangents(rng, count):
    first = rng.randint(-512, 512)
    if count == 1:
        return first, rng.randint(-512, 512)
    last = rng.randint(-512, 512)
    return first, (last - first) // (count - 1)


def random_element(rng, z0):
    ex = rng.randint(-z0, z0)
    span = isqrt(z0 * z0 - ex * ex)
    ey = rng.randint(-span, span)
    return vbf.Element.on_ring(ex, ey)


def random_pass(rng, pair_channels=4, cols=None, rows=None, depths=STEPS):
    settings = vbf.PassSettings(first=True,
                                cols=cols or rng.randint(1, 8),
                                rows=rows or rng.randint(1, 8),
                                depths=depths)
    settings.tx0, settings.dtx = random_tangents(rng, settings.cols)
    settings.ty0, settings.dty = random_tangents(rng, settings.rows)

    # Half of the passes take the largest legal depth step, where m reaches 4
    dz_limit = isqrt((1 << 28) // vbf.max_s16(settings))
    dz_limit = min(dz_limit, 16383 // max(depths - 1, 1))
    settings.dz = dz_limit if rng.random() < 0.5 else rng.randint(0, dz_limit)

    z0_limit = 16383 - (depths - 1) * settings.dz
    settings.z0 = rng.choice([rng.randint(0, min(z0_limit, 64)),
                              rng.randint(0, z0_limit)])

    table = [random_element(rng, settings.z0) for _ in range(vbf.ELEMENTS)]
    if rng.random() < 0.2:
        table[0] = vbf.Element.on_ring(settings.z0, 0)
    return settings, table


def random_pairs(rng, settings, pair_channels=4, active=0.8):
    settings.pairs = [vbf.Pair(tx_element=rng.randrange(vbf.ELEMENTS),
                               rx_element=rng.randrange(vbf.ELEMENTS),
                               active=rng.random() < active,
                               weight=rng.randint(-32768, 32767),
                               offset=rng.randint(-32768, 32767))
                      for _ in range(vbf.PARTITIONS * pair_channels)]


def random_rays(seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        settings, table = random_pass(rng)
        assert vbf.check_rules(settings, table) is None
        i = rng.randrange(settings.cols)
        j = rng.randrange(settings.rows)
        tx, ty = vbf.ray_tangents(settings, i, j)
        yield settings, table, tx, ty, rng


def depth_of(settings, k):
    return settings.z0 + k * settings.dz


# ----------------------------------------------------------------------------
# Leg recursion
# ----------------------------------------------------------------------------

def test_recursion_matches_direct_root():
    largest = {"n": 0, "e": 0, "f": 0, "m": 0}
    for settings, table, tx, ty, rng in random_rays(1, RAYS):
        element = rng.choice(table)
        leg = vbf.Leg(vbf.leg_seed(tx, ty, settings.z0, settings.dz, element))

        for k in range(STEPS):
            if k > 0:
                largest["m"] = max(largest["m"], leg.step())
            d2 = vbf.distance_squared(tx, ty, depth_of(settings, k), element)
            assert (leg.n, leg.e) == vbf.direct_distance(d2)
            assert vbf.distance_fraction(leg.n, leg.e) == vbf.direct_fraction(d2)
            largest["n"] = max(largest["n"], leg.n)
            largest["e"] = max(largest["e"], leg.e + leg.f)
            largest["f"] = max(largest["f"], leg.f)

    assert largest["m"] == vbf.MAX_STEP
    assert largest["n"] < 1 << 13
    assert largest["e"] < 1 << 41
    assert largest["f"] < 1 << 40


def test_seed_matches_definition():
    for settings, table, tx, ty, rng in random_rays(2, 100):
        element = rng.choice(table)
        seed = vbf.leg_seed(tx, ty, settings.z0, settings.dz, element)
        d2_first = vbf.distance_squared(tx, ty, depth_of(settings, 0), element)
        d2_second = vbf.distance_squared(tx, ty, depth_of(settings, 1), element)
        d2_third = vbf.distance_squared(tx, ty, depth_of(settings, 2), element)

        assert seed.c0 == d2_first
        assert seed.f0 == d2_second - d2_first
        assert seed.g == d2_third - 2 * d2_second + d2_first
        assert seed.c0 == (seed.n0 * seed.n0 << 24) + seed.e0
        assert 0 <= seed.e0 < (2 * seed.n0 + 1) << 24


def test_distance_from_exact_geometry():
    for settings, table, tx, ty, rng in random_rays(3, 50):
        element = rng.choice(table)
        for k in (0, 1, STEPS - 1):
            z = Fraction(depth_of(settings, k), 16)
            point = (z * Fraction(tx, 256), z * Fraction(ty, 256), z)
            offset = (Fraction(element.ex, 16), Fraction(element.ey, 16), 0)
            d2 = sum((a - b) ** 2 for a, b in zip(point, offset))
            model = vbf.distance_squared(tx, ty, depth_of(settings, k), element)
            assert Fraction(model, 1 << 24) == d2


# ----------------------------------------------------------------------------
# Delay accuracy
# ----------------------------------------------------------------------------

def delay_errors():
    scale = 1 << (12 + EXACT_BITS)
    lowest = highest = None

    for settings, table, tx, ty, rng in random_rays(4, DELAY_RAYS):
        tx_element, rx_element = rng.choice(table), rng.choice(table)
        offset = rng.randint(-32768, 32767)

        for k in range(STEPS):
            z = depth_of(settings, k)
            d2 = [vbf.distance_squared(tx, ty, z, element)
                  for element in (tx_element, rx_element)]
            pair_delay = vbf.delay(vbf.direct_fraction(d2[0]),
                                   vbf.direct_fraction(d2[1]), offset)

            # Bracket the exact sum in units of 2^-60 sample
            roots = [isqrt(value << 2 * EXACT_BITS) for value in d2]
            inexact = sum(root * root != value << 2 * EXACT_BITS
                          for root, value in zip(roots, d2))
            exact_low = sum(roots) + offset * (scale >> 6)
            exact_high = exact_low + inexact
            tau = pair_delay.tau4 * (scale >> 4)

            error_low = Fraction(tau - exact_high, scale)
            error_high = Fraction(tau - exact_low, scale)
            lowest = error_low if lowest is None else min(lowest, error_low)
            highest = error_high if highest is None else max(highest, error_high)

    return lowest, highest


@pytest.fixture(scope="module")
def error_range():
    lowest, highest = delay_errors()
    print(f"\ndelay error over {DELAY_RAYS} rays of {STEPS} depths: "
          f"{float(lowest):+.6f} to {float(highest):+.6f} sample "
          f"({float(lowest * 64):+.3f} to {float(highest * 64):+.3f} x 1/64)")
    return lowest, highest


def test_delay_within_stated_interval(error_range):
    lowest, highest = error_range
    assert lowest > Fraction(-3, 64)
    assert highest <= Fraction(1, 32)


@pytest.mark.xfail(strict=True,
                   reason="each leg floor loses up to 1/64 sample, so the sum "
                          "can fall more than 1/32 below the exact delay")
def test_delay_within_one_thirty_second(error_range):
    lowest, highest = error_range
    assert lowest >= Fraction(-1, 32)
    assert highest <= Fraction(1, 32)


def test_worked_example():
    d6_tx = vbf.direct_fraction(10125 << 24)
    d6_rx = vbf.direct_fraction(40250 << 24)
    pair_delay = vbf.delay(d6_tx, d6_rx, 0)

    assert pair_delay.tau4 == 4820
    assert Fraction(pair_delay.tau4, 16) == Fraction(30125, 100)
    assert (pair_delay.index, pair_delay.frac) == (301, 4)


def test_delay_rounding_and_range():
    assert vbf.delay(0, 0, -3).tau4 == -1
    assert not vbf.delay(0, 0, -3).in_range
    assert vbf.delay(0, 0, -2).tau4 == 0
    assert vbf.delay(0, 0, 1).tau4 == 0
    assert vbf.delay(0, 0, 2).tau4 == 1

    last = vbf.delay(1022 * 64 + 60, 0, 0)
    assert (last.index, last.frac, last.in_range) == (1022, 15, True)
    beyond = vbf.delay(1022 * 64 + 62, 0, 0)
    assert (beyond.index, beyond.frac, beyond.in_range) == (1023, 0, False)


# ----------------------------------------------------------------------------
# Settings rules
# ----------------------------------------------------------------------------

def legal_pass():
    table = [vbf.Element.on_ring(16 * (e % 8) - 64, 16 * (e // 8) - 64)
             for e in range(vbf.ELEMENTS)]
    settings = vbf.PassSettings(first=True, cols=48, rows=48, depths=256,
                                tx0=-470, dtx=20, ty0=-470, dty=20,
                                z0=1600, dz=16)
    settings.pairs = [vbf.Pair(p, 63 - p, True, 16384, 0) for p in range(16)]
    return settings, table


def test_rules_accept_legal_pass():
    settings, table = legal_pass()
    assert vbf.check_rules(settings, table) is None
    assert vbf.check_rules(settings, table, pair_channels=3) is None


@pytest.mark.parametrize("rule, change", [
    (1, {"dtx": 21}),
    (2, {"depths": 256, "z0": 16384 - 255 * 16}),
    (3, {"z0": 90}),
    (4, {"dz": 28}),
])
def test_rules_reject(rule, change):
    settings, table = legal_pass()
    for name, value in change.items():
        setattr(settings, name, value)
    assert vbf.check_rules(settings, table) == rule
    assert vbf.broken_rules(settings, table) == [rule]
    assert vbf.run_pass(settings, table, {}) == []


def test_rule_three_skips_inactive_pairs():
    settings, table = legal_pass()
    table[5] = vbf.Element.on_ring(2000, 0)
    assert vbf.check_rules(settings, table) == 3
    settings.pairs[5].active = False
    assert vbf.check_rules(settings, table) is None


def test_rule_edges_are_legal():
    settings, table = legal_pass()
    settings.tx0, settings.dtx, settings.cols = -512, 1024 // 63, 64
    settings.tx0 = 512 - 63 * settings.dtx
    settings.ty0, settings.dty, settings.rows = 0, 0, 1
    settings.dz = isqrt((1 << 28) // vbf.max_s16(settings))
    settings.depths = 256
    settings.z0 = 16383 - 255 * settings.dz
    assert vbf.check_rules(settings, table) is None

    settings.z0 += 1
    assert vbf.check_rules(settings, table) == 2


def test_legal_rays_never_fall_and_step_at_most_four():
    largest = 0
    for settings, table, tx, ty, rng in random_rays(5, RAYS):
        element = rng.choice(table)
        previous = None
        for k in range(STEPS):
            d2 = vbf.distance_squared(tx, ty, depth_of(settings, k), element)
            n, _ = vbf.direct_distance(d2)
            if previous is not None:
                assert d2 >= previous[0]
                assert 0 <= n - previous[1] <= vbf.MAX_STEP
                largest = max(largest, n - previous[1])
            previous = (d2, n)
    assert largest == vbf.MAX_STEP


# ----------------------------------------------------------------------------
# Banks and ingest
# ----------------------------------------------------------------------------

def random_traces(rng, count):
    return [[rng.randint(-32768, 32767) for _ in range(vbf.SAMPLES)]
            for _ in range(count)]


def test_bank_words():
    samples = list(range(-512, 512))
    words = vbf.bank_words(samples)
    assert len(words) == vbf.SAMPLES
    assert words[1023] is None
    for index in (0, 511, 1022):
        assert vbf.signed(words[index] & 0xFFFF, 16) == samples[index]
        assert vbf.signed(words[index] >> 16, 16) == samples[index + 1]


@pytest.mark.parametrize("pair_channels", [4, 3])
def test_ingest_mapping(pair_channels):
    assert vbf.ingest_target(2, 3, 3) == (11, 3, 2)
    assert vbf.ingest_target(1, 0, 3) == (4, 1, 1)
    assert vbf.ingest_target(3, 2, 4) == (14, 3, 2)

    rng = random.Random(6)
    traces = random_traces(rng, vbf.PARTITIONS * pair_channels)
    beats = vbf.load_beats(traces, pair_channels)
    assert len(beats) == pair_channels * vbf.SAMPLES
    assert vbf.bits_of(beats[1024 + 7], 16, 16) == traces[5][7] & 0xFFFF

    banks = vbf.ingest_load(beats, pair_channels)
    for pair, samples in enumerate(traces):
        partition, channel = divmod(pair, pair_channels)
        assert banks[partition][channel] == vbf.bank_words(samples)


# ----------------------------------------------------------------------------
# Interpolation, weight and sums
# ----------------------------------------------------------------------------

def test_interpolation_and_weight():
    word = vbf.bank_word(-100, 300)
    assert vbf.interpolate(word, 0) == 4800
    assert vbf.interpolate(word, 8) == 4800 + 8 * (-400)
    assert vbf.weigh(4800, 16384) == 19200
    assert vbf.weigh(-1, 1) == -1

    extreme = vbf.interpolate(vbf.bank_word(-32768, -32768), 0)
    assert extreme == -(1 << 19)
    assert vbf.weigh(extreme, -32768) == 1 << 22
    assert vbf.fits_signed(vbf.weigh(extreme, -32768), vbf.CONTRIB_BITS)

    in_range = vbf.delay(64 * 10, 0, 0)
    assert vbf.channel_contribution([word] * 1024, in_range, 4096) == 4800
    assert vbf.channel_contribution([word] * 1024, in_range, 4096, False) == 0


def test_partial_add_wraps():
    assert vbf.add_partial(5, (1 << 31) - 1, False) == -(1 << 31) + 4
    assert vbf.add_partial(5, 0x80000000, False) == -(1 << 31) + 5
    assert vbf.add_partial(-7, 123, True) == -7


# ----------------------------------------------------------------------------
# Whole pass
# ----------------------------------------------------------------------------

def exact_voxel(settings, table, traces, i, j, k, pair_channels):
    tx = Fraction(settings.tx0 + i * settings.dtx, 256)
    ty = Fraction(settings.ty0 + j * settings.dty, 256)
    z = Fraction(depth_of(settings, k), 16)
    total = 0

    for p, pair in enumerate(settings.pairs[:vbf.PARTITIONS * pair_channels]):
        if not pair.active:
            continue
        d6 = []
        for index in (pair.tx_element, pair.rx_element):
            element = table[index]
            ex, ey = Fraction(element.ex, 16), Fraction(element.ey, 16)
            d2 = (z * tx - ex) ** 2 + (z * ty - ey) ** 2 + z * z
            d6.append(isqrt(int(d2 * 4096)))
        tau4 = (d6[0] + d6[1] + pair.offset + 2) // 4
        index, frac = divmod(tau4, 16)
        if tau4 < 0 or index > 1022:
            continue
        s = traces[p]
        v = 16 * s[index] + frac * (s[index + 1] - s[index])
        total += (v * pair.weight) // 4096

    return total


def sample_pass(rng, pair_channels, first):
    settings = vbf.PassSettings(first=first, cols=3, rows=2, depths=40,
                                tx0=-200, dtx=150, ty0=100, dty=-180,
                                z0=2400, dz=40)
    table = [random_element(rng, settings.z0) for _ in range(vbf.ELEMENTS)]
    random_pairs(rng, settings, pair_channels)
    for pair in settings.pairs:
        pair.offset = rng.randint(-400 * 64, 500 * 64)
    settings.pairs[0].offset = -32768
    settings.pairs[1].active = False
    settings.pairs[2].offset = 32767
    settings.pairs[0].active = settings.pairs[2].active = True
    traces = random_traces(rng, vbf.PARTITIONS * pair_channels)
    return settings, table, traces


@pytest.mark.parametrize("pair_channels", [4, 3])
def test_pass_stream(pair_channels):
    rng = random.Random(7 + pair_channels)
    settings, table, traces = sample_pass(rng, pair_channels, first=False)
    assert vbf.check_rules(settings, table, pair_channels) is None

    count = vbf.voxel_count(settings)
    partials = [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(count)]
    stream = vbf.run_pass(settings, table, traces, partials, pair_channels)
    assert len(stream) == count
    assert [last for _, last in stream] == [False] * (count - 1) + [True]

    direct = vbf.run_pass(settings, table, traces, partials, pair_channels,
                          stepped=False)
    assert direct == stream

    number = 0
    in_range = below = beyond = 0
    for j in range(settings.rows):
        for i in range(settings.cols):
            for k in range(settings.depths):
                expected = exact_voxel(settings, table, traces, i, j, k,
                                       pair_channels)
                assert stream[number][0] == vbf.signed(expected + partials[number], 32)
                number += 1

    records = list(vbf.voxel_records(settings, table, traces, pair_channels))
    assert all(len(record.partition_sums) == vbf.PARTITIONS for record in records)
    assert [(r.i, r.j, r.k) for r in records][:3] == [(0, 0, 0), (0, 0, 1), (0, 0, 2)]
    assert (records[settings.depths].i, records[settings.depths].j) == (1, 0)

    for record in records:
        tx, ty = vbf.ray_tangents(settings, record.i, record.j)
        z = depth_of(settings, record.k)
        for pair in settings.pairs[:vbf.PARTITIONS * pair_channels]:
            d6 = [vbf.direct_fraction(vbf.distance_squared(tx, ty, z, table[e]))
                  for e in (pair.tx_element, pair.rx_element)]
            pair_delay = vbf.delay(d6[0], d6[1], pair.offset)
            if pair.active and pair_delay.in_range:
                in_range += 1
            elif pair.active and pair_delay.tau4 < 0:
                below += 1
            elif pair.active:
                beyond += 1
    assert in_range and below and beyond


def test_first_pass_ignores_partials():
    rng = random.Random(11)
    settings, table, traces = sample_pass(rng, 4, first=True)
    stream = vbf.run_pass(settings, table, traces, None)
    count = vbf.voxel_count(settings)
    assert len(stream) == count
    assert stream[-1][1]

    settings.first = False
    added = vbf.run_pass(settings, table, traces, [1000] * count)
    assert [voxel for voxel, _ in added] == [voxel + 1000 for voxel, _ in stream]


def test_registers_round_trip():
    rng = random.Random(12)
    settings, table, _ = sample_pass(rng, 4, first=False)
    words = settings.registers()
    decoded = vbf.PassSettings.from_registers(
        words["PASS_SHAPE"], words["TANGENT_X"], words["TANGENT_Y"],
        words["DEPTH"], words["PAIR_SELECT"], words["PAIR_GAIN"])
    assert decoded == settings
    assert [vbf.Element.from_word(element.word()) for element in table] == table


def test_seed_bus_words():
    seed = vbf.Seed(c0=0, f0=(1 << 41) - 1, g=5 << 24, n0=4095, e0=(1 << 42) - 1)
    word = vbf.leg_seed_word(seed)
    assert vbf.bits_of(word, 0, 13) == 4095
    assert vbf.bits_of(word, 13, 42) == (1 << 42) - 1
    assert vbf.bits_of(word, 55, 41) == (1 << 41) - 1
    assert word >> 96 == 0
    assert vbf.ray_constant_word(32 << 24) == 1 << 29

    pair = vbf.Pair(weight=-2, offset=-64, active=True)
    assert vbf.pair_settings_word(pair) == 0x1_FFC0_FFFE


# ----------------------------------------------------------------------------
# Volume time
# ----------------------------------------------------------------------------

def test_volume_time():
    settings, _ = legal_pass()
    voxels = vbf.voxel_count(settings)
    assert voxels == 589_824

    # Three pair channels a partition: 12 pairs a pass, three groups a load
    pairs = 4 * 3
    reload_cycles = 1024 * pairs // 4 / 100e6 * 102.4e6
    assert abs(reload_cycles - 3_150) < 10

    pass_cycles = voxels + reload_cycles + 119
    assert abs(pass_cycles - 593_100) < 100

    passes = -(-128 // pairs)
    assert passes == 11
    volume_cycles = passes * pass_cycles
    assert abs(volume_cycles - 6.52e6) < 0.01e6
    assert abs(volume_cycles / 102.4e6 * 1e3 - 63.7) < 0.05
