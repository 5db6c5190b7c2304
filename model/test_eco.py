# ------------------------------------------------------------------------------
# test_eco.py
# Model tests of the two late changes
# ------------------------------------------------------------------------------

import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import snare_ofr_model as model

ECO1_FOLDER = make_cases.REVISION_OUT["eco1"]
BASE_FOLDER = make_cases.DEFAULT_OUT
UNIT_TABLE = (1,) * 32
FULL_TABLE = (63,) * 32
OCC_COUNT = 0x040
OCC_LAST = 0x044


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def stripe(width, height, forward, table=UNIT_TABLE, luma=None):
    # Beats from a [row][column] forward grid, each vector's own backward match
    config = model.Config(width, height, 3, 128, tuple(table), 0)
    if luma is None:
        luma = [[100] * width for _ in range(height)]
    beats = []
    for row in range(height + model.REACH_ROWS):
        y = row - model.REACH_ROWS
        for x in range(width):
            backward = (0, 0)
            if row < height:
                backward = (-forward[row][x][0], -forward[row][x][1])
            live = forward[y][x] if y >= 0 else (0, 0)
            level = luma[y][x] if y >= 0 else 0
            beats.append(model.Beat(backward[0], backward[1], live[0], live[1],
                                    level))
    return config, beats


def spec_engine(values, weights, doubled):
    # Bit-plane rule of the specification, the centre counted twice in S0 and T
    extra = weights[model.CENTRE_TAP] if doubled else 0
    remaining = (sum(weights) + extra + 1) >> 1
    codes = [(value & 0xFFFF) ^ 0x8000 for value in values]
    candidates = [True] * len(values)
    result = 0
    for bit in range(15, -1, -1):
        zero_sum = 0
        for tap, (code, weight) in enumerate(zip(codes, weights)):
            if candidates[tap] and not (code >> bit) & 1:
                zero_sum += 2 * weight if doubled and tap == model.CENTRE_TAP else weight
        chosen = 0 if zero_sum >= remaining else 1
        if chosen:
            remaining -= zero_sum
        candidates = [live and ((code >> bit) & 1) == chosen
                      for code, live in zip(codes, candidates)]
        result |= chosen << bit
    return model.to_signed(result ^ 0x8000, 16)


def spec_stripe(config, beats, doubled):
    # Each window from the base weights and the specification's engine
    backward, forward, luma = model.split_beats(config, beats)
    width = config.width
    height = config.height
    flags = [[model.occlusion_flag(config, backward, x, y, *forward[y][x])
              for x in range(width)] for y in range(height)]
    stored = [[model.forward_word(*forward[y][x], flags[y][x], config.parity_inject)
               for x in range(width)] for y in range(height)]
    vectors = []
    for centre_y in range(height):
        for centre_x in range(width):
            weights, _ = model.window_weights(config, flags, stored, luma,
                                              centre_x, centre_y)
            centre = forward[centre_y][centre_x]
            flag = flags[centre_y][centre_x]
            if sum(weights) == 0:
                vectors.append(model.Vector(centre[0], centre[1], flag, 1))
                continue
            values = []
            for tap in range(25):
                tap_x = centre_x - 2 + tap % 5
                tap_y = centre_y - 2 + tap // 5
                inside = 0 <= tap_x < width and 0 <= tap_y < height
                values.append(forward[tap_y][tap_x] if inside else (0, 0))
            vectors.append(model.Vector(
                spec_engine([value[0] for value in values], weights, doubled),
                spec_engine([value[1] for value in values], weights, doubled),
                flag, 0))
    return vectors


def changed_vectors(config, beats):
    base = model.run_stripe(config, beats).vectors
    eco1 = model.run_stripe(config, beats, eco="eco1").vectors
    return sum(1 for before, after in zip(base, eco1) if before != after)


@pytest.fixture(scope="module")
def eco1_cases():
    return {name: (config, beats)
            for name, _, config, beats in make_cases.eco1_cases()}


# ------------------------------------------------------------------------------
# ECO 1: centre weight doubled
# ------------------------------------------------------------------------------

def test_eco1_two_taps_by_hand():
    # Two taps of equal weight: the base takes the lower value, ECO 1 the centre
    config, beats = stripe(2, 1, [[(5, 0), (-3, 0)]])
    base = model.run_stripe(config, beats).vectors
    eco1 = model.run_stripe(config, beats, eco="eco1").vectors
    assert [vector.u for vector in base] == [-3, -3]
    assert [vector.u for vector in eco1] == [5, -3]


def test_eco1_largest_total():
    weights = [63] * 25
    doubled = model.vote_weights(weights, {"eco1"})
    assert doubled[model.CENTRE_TAP] == 126
    assert sum(doubled) == 1638
    assert model.half_total(doubled) == 819
    assert sum(doubled) < 2 ** 11 and model.half_total(doubled) < 2 ** 10
    assert model.half_total(model.vote_weights(weights, set())) == 788


def test_eco1_largest_total_moves_median():
    # Every tap at 63, the centre lowest: the 13th unit is 6 in the base
    # and -5 once the centre counts twice
    values = [-5] * 11 + [6] * 13
    random.Random(3).shuffle(values)
    forward = []
    for y in range(5):
        row = []
        for x in range(5):
            if (x, y) == (2, 2):
                row.append((-8, -8))
            else:
                row.append((values.pop(), 0))
        forward.append(row)
    config, beats = stripe(5, 5, forward, table=FULL_TABLE)
    assert model.run_stripe(config, beats).vectors[12].u == 6
    assert model.run_stripe(config, beats, eco="eco1").vectors[12].u == -5


def test_eco1_windows_against_specification():
    random_source = random.Random(11)
    extremes = (-32768, -32767, -1, 0, 1, 32766, 32767)
    changed = 0
    for _ in range(3000):
        values = [random_source.choice(extremes) if random_source.random() < 0.2
                  else random_source.randint(-200, 200) for _ in range(25)]
        weights = [random_source.choice((0, 0, 1, 2, 31, 32, 63))
                   for _ in range(25)]
        if sum(weights) == 0:
            continue
        doubled = model.vote_weights(weights, {"eco1"})
        result = model.weighted_median(values, doubled, model.half_total(doubled))
        assert result == spec_engine(values, weights, True)
        if result != spec_engine(values, weights, False):
            changed += 1
    assert changed > 100


@pytest.mark.parametrize("name", [name for name, _, _, _ in make_cases.eco1_cases()])
def test_eco1_cases_against_specification(eco1_cases, name):
    config, beats = eco1_cases[name]
    assert model.run_stripe(config, beats, eco="eco1").vectors == \
        spec_stripe(config, beats, True)


@pytest.mark.parametrize("name", ["centre_max_20x10", "centre_sparse_24x12",
                                  "centre_light_16x8"])
def test_eco1_directed_cases_change_results(eco1_cases, name):
    config, beats = eco1_cases[name]
    assert changed_vectors(config, beats) >= 20


def test_eco1_keeps_flags(eco1_cases):
    # Only u and v can change, and an empty vote stays empty
    for name, (config, beats) in eco1_cases.items():
        base = model.run_stripe(config, beats)
        eco1 = model.run_stripe(config, beats, eco="eco1")
        assert [(vector.occluded, vector.unfilled) for vector in base.vectors] == \
            [(vector.occluded, vector.unfilled) for vector in eco1.vectors], name
        assert base.parity_error == eco1.parity_error
    config, beats = eco1_cases["zero_table_16x12"]
    assert changed_vectors(config, beats) == 0


def test_eco1_base_unchanged():
    # The default is the base function
    for name, _, config, beats in make_cases.base_cases():
        if config.width * config.height > 400:
            continue
        assert model.run_stripe(config, beats).vectors == \
            spec_stripe(config, beats, False), name


def test_eco1_committed_cases_match_generation(tmp_path):
    make_cases.main(["--revision", "eco1", "--out", str(tmp_path)])
    fresh = sorted(os.listdir(tmp_path))
    assert fresh == sorted(os.listdir(ECO1_FOLDER))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, ECO1_FOLDER, fresh,
                                               shallow=False)
    assert mismatch == [] and errors == []
    size = 0
    for name in fresh:
        path = os.path.join(ECO1_FOLDER, name)
        size += os.path.getsize(path)
        with open(path) as handle:
            assert handle.readline() == make_cases.HEADER + "\n"
    assert size < 200_000


def test_eco1_case_files_hold_eco1_results(eco1_cases):
    for name, (config, beats) in eco1_cases.items():
        words = model.read_hex_words(os.path.join(ECO1_FOLDER, name + ".expected.hex"))
        expected = [model.pack_vector(vector)
                    for vector in model.run_stripe(config, beats, eco="eco1").vectors]
        assert words == expected, name


# Faults an ECO 1 patch could make, each to be caught by some case
def six_bit_centre(weights, changes):
    doubled = list(weights)
    doubled[model.CENTRE_TAP] = (2 * weights[model.CENTRE_TAP]) & 0x3F
    return doubled


def total_not_doubled(weights):
    return (sum(weights) - weights[model.CENTRE_TAP] // 2 + 1) >> 1


def total_ten_bits(weights):
    return ((sum(weights) & 0x3FF) + 1) >> 1


def votes_not_doubled(weights, changes):
    return weights


def total_only_doubled(weights):
    return (sum(weights) + weights[model.CENTRE_TAP] + 1) >> 1


ECO1_FAULTS = {
    "six_bit_centre": {"vote_weights": six_bit_centre},
    "total_not_doubled": {"half_total": total_not_doubled},
    "total_ten_bits": {"half_total": total_ten_bits},
    "votes_not_doubled": {"vote_weights": votes_not_doubled,
                          "half_total": total_only_doubled},
}


@pytest.mark.parametrize("name, fault", [
    ("centre_max_20x10", "six_bit_centre"),
    ("centre_max_20x10", "total_not_doubled"),
    ("centre_max_20x10", "total_ten_bits"),
    ("centre_max_20x10", "votes_not_doubled"),
    ("centre_sparse_24x12", "six_bit_centre"),
    ("centre_sparse_24x12", "total_not_doubled"),
    ("centre_sparse_24x12", "votes_not_doubled"),
    ("centre_light_16x8", "total_not_doubled"),
    ("random_weights_32x16", "votes_not_doubled"),
])
def test_eco1_case_detects_fault(eco1_cases, monkeypatch, name, fault):
    config, beats = eco1_cases[name]
    reference = model.run_stripe(config, beats, eco="eco1")
    for attribute, replacement in ECO1_FAULTS[fault].items():
        monkeypatch.setattr(model, attribute, replacement)
    assert model.run_stripe(config, beats, eco="eco1") != reference


# ------------------------------------------------------------------------------
# ECO 2: OCC_COUNT and OCC_LAST
# ------------------------------------------------------------------------------

OCCLUDED = model.Vector(0, 0, 1, 1)
CLEAR = model.Vector(0, 0, 0, 0)


def run_vectors(counter, vectors, end=True):
    counter.take()
    for index, vector in enumerate(vectors):
        counter.accept(vector, end and index == len(vectors) - 1)


def reads(counter):
    return counter.read(OCC_COUNT), counter.read(OCC_LAST)


def test_eco2_full_stripe_256x256():
    # 65,536 occluded vectors read 65,535 in both, never 0
    width = 256
    height = 256
    config = model.Config(width, height, 3, 128, make_cases.DEFAULT_TABLE, 0)
    beats = [model.Beat(0, 0, 32767, 0, 0)] * ((height + 7) * width)
    result = model.run_stripe(config, beats, eco="eco2")
    assert all(vector.occluded for vector in result.vectors)
    assert result.occluded_count == 65535
    counter = model.OccludedCounter("eco2")
    counter.run(result.vectors)
    assert reads(counter) == (65535, 65535)


def test_eco2_largest_stripe():
    # 256 x 4,096, every vector occluded
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * (256 * 4096))
    assert reads(counter) == (65535, 65535)


def test_eco2_count_below_limit():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 65535 + [CLEAR])
    assert reads(counter) == (65535, 65535)
    run_vectors(counter, [OCCLUDED] * 65534 + [CLEAR])
    assert reads(counter) == (65534, 65534)


def test_eco2_mid_stripe():
    counter = model.OccludedCounter("eco2")
    vectors = [OCCLUDED, CLEAR, OCCLUDED, OCCLUDED, CLEAR]
    run_vectors(counter, [CLEAR, OCCLUDED])
    counter.take()
    seen = []
    for index, vector in enumerate(vectors):
        counter.accept(vector, index == len(vectors) - 1)
        seen.append(reads(counter))
    assert seen == [(1, 1), (1, 1), (2, 1), (3, 1), (3, 3)]


def test_eco2_clear_at_take():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 7 + [CLEAR])
    assert reads(counter) == (7, 7)
    counter.take()
    assert reads(counter) == (0, 7)


def test_eco2_back_to_back():
    # OCC_LAST of stripe n read while stripe n + 1 runs
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 5 + [CLEAR] * 3)
    counter.take()
    assert reads(counter) == (0, 5)
    counter.accept(OCCLUDED)
    counter.accept(OCCLUDED)
    assert reads(counter) == (2, 5)
    counter.accept(OCCLUDED, final=True)
    assert reads(counter) == (3, 3)


def test_eco2_last_vector_counted():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [CLEAR] * 4 + [OCCLUDED])
    assert reads(counter) == (1, 1)


def test_eco2_core_reset_mid_stripe():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 4)
    run_vectors(counter, [OCCLUDED] * 3, end=False)
    assert reads(counter) == (3, 4)
    counter.core_reset()
    assert reads(counter) == (0, 0)

    # The aborted stripe never loads OCC_LAST
    assert not counter.running
    run_vectors(counter, [OCCLUDED, CLEAR])
    assert reads(counter) == (1, 1)


def test_eco2_axi_reset_mid_stripe():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 4)
    run_vectors(counter, [OCCLUDED] * 3, end=False)
    counter.axi_reset()
    assert reads(counter) == (3, 4)
    counter.accept(OCCLUDED, final=True)
    assert reads(counter) == (4, 4)


def test_eco2_writes_ignored():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 2 + [CLEAR])
    for address in (OCC_COUNT, OCC_LAST):
        counter.write(address, 0xFFFF_FFFF)
        counter.write(address, 0)
    assert reads(counter) == (2, 2)


def test_eco2_address_bits():
    counter = model.OccludedCounter("eco2")
    run_vectors(counter, [OCCLUDED] * 3)
    assert [counter.read(OCC_COUNT + offset) for offset in range(4)] == [3] * 4
    assert counter.read(OCC_COUNT + 0x1000) == 3
    assert counter.read(0x048) == 0


def test_free_addresses():
    free_base = [word for word in range(1024) if model.reads_zero(4 * word)]
    free_eco2 = [word for word in range(1024) if model.reads_zero(4 * word, "eco2")]
    assert len(free_base) == 1012
    assert 0x010 in free_base and 0x011 in free_base
    assert set(free_base) - set(free_eco2) == {0x010, 0x011}
    assert not model.reads_zero(0x03C, "eco2")
    assert model.reads_zero(0x048, "eco2") and model.reads_zero(0x010)


def test_base_reads_zero():
    # The base has no count, whatever the stripes did
    counter = model.OccludedCounter()
    run_vectors(counter, [OCCLUDED] * 9 + [CLEAR])
    assert reads(counter) == (0, 0)
    both = model.OccludedCounter(["eco1", "eco2"])
    run_vectors(both, [OCCLUDED] * 9 + [CLEAR])
    assert reads(both) == (9, 9)


def test_eco2_counts_in_case_files():
    # Word 40 of each case, which the bench compares with OCC_LAST
    for name, _, config, beats in make_cases.base_cases():
        words = model.read_hex_words(os.path.join(BASE_FOLDER, name + ".config.hex"))
        result = model.run_stripe(config, beats, eco="eco2")
        assert words[40] == result.occluded_count, name
        assert result.occluded_count == sum(vector.occluded for vector in result.vectors)


# Faults an ECO 2 patch could make, each to be caught by a test above
def wrapping_accept(self, vector, final=False):
    if vector.occluded:
        self.count = (self.count + 1) & 0xFFFF
    if final:
        self.last = self.count


def last_without_final(self, vector, final=False):
    if final:
        self.last = self.count
    if vector.occluded:
        self.count = min(self.count + 1, model.OCCLUDED_COUNT_LIMIT)


def take_clears_last(self):
    self.count = 0
    self.last = 0


def reset_keeps_last(self):
    self.count = 0


ECO2_FAULTS = {
    "wrapping_count": ("accept", wrapping_accept),
    "last_before_final": ("accept", last_without_final),
    "take_clears_last": ("take", take_clears_last),
    "reset_keeps_last": ("core_reset", reset_keeps_last),
}


@pytest.mark.parametrize("test, fault", [
    (test_eco2_full_stripe_256x256, "wrapping_count"),
    (test_eco2_largest_stripe, "wrapping_count"),
    (test_eco2_last_vector_counted, "last_before_final"),
    (test_eco2_back_to_back, "take_clears_last"),
    (test_eco2_clear_at_take, "take_clears_last"),
    (test_eco2_core_reset_mid_stripe, "reset_keeps_last"),
])
def test_eco2_test_detects_fault(monkeypatch, test, fault):
    attribute, replacement = ECO2_FAULTS[fault]
    monkeypatch.setattr(model.OccludedCounter, attribute, replacement)
    with pytest.raises(AssertionError):
        test()
