# ------------------------------------------------------------------------------
# test_snare_ofr_model.py
# Tests of the reference model and its cases
# ------------------------------------------------------------------------------

import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import snare_ofr_model as model

CASES_FOLDER = os.path.join(make_cases.REPOSITORY, "tests", "cases")
UNIT_TABLE = (1,) * 32
DEFAULT_TABLE = make_cases.DEFAULT_TABLE


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def stripe(width, height, forward, backward=None, luma=None, table=UNIT_TABLE,
           alpha=3, beta=128, parity_inject=0):
    # Beats from [row][column] grids, backward consistent by default
    config = model.Config(width, height, alpha, beta, tuple(table),
                          parity_inject)
    if backward is None:
        backward = [[(-forward_u, -forward_v) for forward_u, forward_v in row]
                    for row in forward]
    if luma is None:
        luma = [[100] * width for _ in range(height)]
    beats = []
    for row in range(height + 7):
        for x in range(width):
            backward_u, backward_v = backward[row][x] if row < height else (0, 0)
            y = row - 7
            if y >= 0:
                forward_u, forward_v = forward[y][x]
                luma_value = luma[y][x]
            else:
                forward_u, forward_v, luma_value = 0, 0, 0
            beats.append(model.Beat(backward_u, backward_v, forward_u,
                                    forward_v, luma_value))
    return config, beats


def expand_median(values, weights, threshold):
    # The threshold-th element of the list with each value repeated by weight
    expanded = sorted(value for value, weight in zip(values, weights)
                      for _ in range(weight))
    return expanded[threshold - 1]


def bit_plane_median(values, weights, threshold):
    # Engine algorithm: offset binary, one bit a step, MSB first
    codes = [(value & 0xFFFF) ^ 0x8000 for value in values]
    mask = [True] * len(values)
    remaining = threshold
    result = 0
    for bit in range(15, -1, -1):
        zero_sum = sum(weight for code, weight, live in zip(codes, weights, mask)
                       if live and not (code >> bit) & 1)
        if zero_sum >= remaining:
            chosen = 0
        else:
            chosen = 1
            remaining -= zero_sum
        mask = [live and ((code >> bit) & 1) == chosen
                for code, live in zip(codes, mask)]
        result |= chosen << bit
    return model.to_signed(result ^ 0x8000, 16)


@pytest.fixture(scope="module")
def generated_cases():
    return {name: (config, beats)
            for name, _, config, beats in make_cases.base_cases()}


# ------------------------------------------------------------------------------
# Word layouts
# ------------------------------------------------------------------------------

def test_beat_layout():
    beat = model.Beat(1, -2, 3, -32768, 0xA5)
    word = model.pack_beat(beat)
    assert word == 0x0001_FFFE_0003_8000_A5
    assert model.unpack_beat(word) == beat


def test_vector_layout():
    vector = model.Vector(1, -1, 1, 0)
    word = model.pack_vector(vector)
    assert word == (1 << 18) | (0xFFFF << 2) | 0b10
    assert model.unpack_vector(word) == vector


def test_forward_word_parity():
    clean = model.forward_word(3, -1, 1, 0)
    assert clean >> 18 == 3
    assert (clean >> 2) & 0xFFFF == 0xFFFF
    assert (clean >> 1) & 1 == 1
    assert not model.word_fails_parity(clean)
    assert model.word_fails_parity(model.forward_word(3, -1, 1, 1))
    assert model.word_fails_parity(model.forward_word(0, 0, 0, 1))


# ------------------------------------------------------------------------------
# Occlusion check
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("value, expected", [
    (0, 0), (7, 0), (8, 1), (9, 1), (23, 1), (24, 2), (-7, 0), (-8, 0),
    (-9, -1), (-24, -1), (-25, -2), (32767, 2048), (-32768, -2048)])
def test_rounding_half_up(value, expected):
    assert model.round_sixteenth(value) == expected


def test_check_arithmetic_by_hand():
    config = model.Config(8, 8, 3, 128, DEFAULT_TABLE, 0)

    # 256 * 144 = 36864 against 3 * 1424 + 32768 = 37040
    assert not model.round_trip_fails(config, 32, 0, -20, 0)

    # 256 * 169 = 43264 against 3 * 1385 + 32768 = 36923
    assert model.round_trip_fails(config, 32, 0, -19, 0)

    # Equality is not occluded
    exact = model.Config(8, 8, 0, 169, DEFAULT_TABLE, 0)
    assert not model.round_trip_fails(exact, 32, 0, -19, 0)
    exact = model.Config(8, 8, 0, 168, DEFAULT_TABLE, 0)
    assert model.round_trip_fails(exact, 32, 0, -19, 0)

    # 17-bit error: 256 * 2 * 65536^2 = 2^41 against 255 * 2^32 + 256 * 65535
    wide = model.Config(8, 8, 255, 65535, DEFAULT_TABLE, 0)
    assert model.round_trip_fails(wide, -32768, -32768, -32768, -32768)

    # Opposite extremes: 256 * 2 = 512 against far more
    assert not model.round_trip_fails(wide, 32767, 32767, -32768, -32768)

    # Alpha 255, beta 0: 256 * 2 * 32767^2 against 255 * 2 * 32767^2
    near = model.Config(8, 8, 255, 0, DEFAULT_TABLE, 0)
    assert model.round_trip_fails(near, 32767, 32767, 0, 0)

    # Alpha 255, beta 0: 256 * 1 against 255 * (256 + 225)
    assert not model.round_trip_fails(near, 16, 0, -15, 0)


def test_target_rules():
    config = model.Config(10, 20, 3, 128, DEFAULT_TABLE, 0)

    # Stripe edges
    assert model.target_forced(config, 0, 5, -9, 0)
    assert not model.target_forced(config, 0, 5, -8, 0)
    assert model.target_forced(config, 9, 5, 8, 0)
    assert not model.target_forced(config, 9, 5, 7, 0)
    assert model.target_forced(config, 3, 0, 0, -9)
    assert model.target_forced(config, 3, 19, 0, 8)

    # Seven rows either way
    assert not model.target_forced(config, 3, 8, 0, -112)
    assert model.target_forced(config, 3, 8, 0, -121)
    assert model.target_forced(config, 3, 8, 0, 120)

    # Row r after column x
    assert model.target_forced(config, 3, 2, 8, 104)
    assert not model.target_forced(config, 3, 2, 7, 104)
    assert not model.target_forced(config, 3, 2, -40, 119)


# ------------------------------------------------------------------------------
# Weighted median
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("total, expected", [
    (0, 0), (1, 1), (2, 1), (3, 2), (126, 63), (1575, 788)])
def test_half_total(total, expected):
    weights = [0] * 24 + [total]
    assert model.half_total(weights) == expected


def test_weighted_median_by_hand():
    values = [4, 2, -6]
    assert model.weighted_median(values, [1, 1, 1], 2) == 2
    assert model.weighted_median(values, [1, 2, 3], 3) == -6
    assert model.weighted_median(values, [4, 3, 1], 4) == 2
    assert model.weighted_median(values, [0, 0, 1], 1) == -6


def test_weighted_median_against_definitions():
    random_source = random.Random(5)
    extremes = (-32768, -32767, -1, 0, 1, 32766, 32767)
    for _ in range(3000):
        values = []
        for _ in range(25):
            if random_source.random() < 0.2:
                values.append(random_source.choice(extremes))
            else:
                values.append(random_source.randint(-300, 300))
        weights = [random_source.choice((0, 0, 1, 2, 17, 63))
                   for _ in range(25)]
        if sum(weights) == 0:
            continue
        threshold = model.half_total(weights)
        result = model.weighted_median(values, weights, threshold)
        assert result == expand_median(values, weights, threshold)
        assert result == bit_plane_median(values, weights, threshold)


# ------------------------------------------------------------------------------
# Whole stripes
# ------------------------------------------------------------------------------

ROW_U = [5, -3, 7, 0, -8]
ROW_V = [-2, 6, 1, -7, 3]


def test_window_reach_by_hand():
    config, beats = stripe(5, 1, [list(zip(ROW_U, ROW_V))])
    vectors, parity_error, count = model.run_stripe(config, beats)
    assert [vector.u for vector in vectors] == [5, 0, 0, -3, 0]
    assert [vector.v for vector in vectors] == [1, -2, 1, 1, 1]
    assert all(vector.occluded == 0 and vector.unfilled == 0
               for vector in vectors)
    assert parity_error == 0
    assert count is None


def test_luma_weights_by_hand():
    table = [index + 1 for index in range(32)]
    forward = [[(4, 0), (2, 0), (-6, 0)]]
    config, beats = stripe(3, 1, forward, luma=[[100, 108, 131]], table=table)
    vectors = model.run_stripe(config, beats).vectors
    assert [vector.u for vector in vectors] == [-6, -6, 2]


def test_row_r_rule_in_stripe():
    forward = [[(0, 0)] * 4 for _ in range(9)]
    backward = [[(0, 0)] * 4 for _ in range(9)]

    # After column x: forced although the match is exact
    forward[0][1] = (16, 112)
    backward[7][2] = (-16, -112)

    # Before column x: checked, exact match
    forward[0][3] = (-32, 112)
    backward[7][1] = (32, -112)

    # At column x: checked, exact match
    forward[1][2] = (0, 112)
    backward[8][2] = (0, -112)

    # At column x: checked, poor match
    forward[1][0] = (0, 112)
    backward[8][0] = (50, 50)

    config, beats = stripe(4, 9, forward, backward)
    vectors = model.run_stripe(config, beats).vectors
    assert vectors[1].occluded == 1
    assert vectors[3].occluded == 0
    assert vectors[4 + 2].occluded == 0
    assert vectors[4 + 0].occluded == 1


def test_parity_injection_by_hand():
    forward = [[(1, 0)], [(-3, 0)], [(6, 0)]]
    config, beats = stripe(1, 3, forward, table=DEFAULT_TABLE)
    vectors, parity_error, _ = model.run_stripe(config, beats)
    assert [vector.u for vector in vectors] == [1, 1, 1]
    assert [vector.unfilled for vector in vectors] == [0, 0, 0]
    assert parity_error == 0

    # Only the live row of each window keeps its weight
    config, beats = stripe(1, 3, forward, table=DEFAULT_TABLE, parity_inject=1)
    vectors, parity_error, _ = model.run_stripe(config, beats)
    assert [vector.u for vector in vectors] == [6, -3, 6]
    assert [vector.unfilled for vector in vectors] == [0, 1, 1]
    assert parity_error == 1


def test_zero_table_gives_centre():
    forward = [[(-16, 0), (3, 4), (-5, 2)], [(7, -8), (1, 1), (-2, 6)]]
    config, beats = stripe(3, 2, forward, table=[0] * 32)
    vectors, parity_error, _ = model.run_stripe(config, beats)
    centres = [vector for row in forward for vector in row]
    assert [(vector.u, vector.v) for vector in vectors] == centres
    assert [vector.unfilled for vector in vectors] == [1] * 6
    assert [vector.occluded for vector in vectors] == [1, 0, 0, 0, 0, 0]
    assert parity_error == 0


def test_all_taps_occluded():
    forward = [[(4000, 0), (0, -200), (-900, 30)], [(0, 300), (8, 200), (-2000, 0)]]
    config, beats = stripe(3, 2, forward, table=DEFAULT_TABLE)
    vectors = model.run_stripe(config, beats).vectors
    centres = [vector for row in forward for vector in row]
    assert [(vector.u, vector.v) for vector in vectors] == centres
    assert all(vector.occluded == 1 and vector.unfilled == 1
               for vector in vectors)


def test_unused_beat_fields_ignored():
    forward = [[(5, -3), (2, 2)], [(-4, 1), (0, 6)], [(1, 1), (-7, -7)]]
    config, beats = stripe(2, 3, forward, table=DEFAULT_TABLE)
    reference = model.run_stripe(config, beats)
    random_source = random.Random(9)
    changed = []
    for index, beat in enumerate(beats):
        row = index // 2
        if row >= 3:
            beat = beat._replace(backward_u=random_source.randint(-32768, 32767),
                                 backward_v=random_source.randint(-32768, 32767))
        if row < 7:
            beat = beat._replace(forward_u=random_source.randint(-32768, 32767),
                                 luma=random_source.randint(0, 255))
        changed.append(beat)
    assert model.run_stripe(config, changed) == reference


# ------------------------------------------------------------------------------
# Streaming model with the arrays of the plan
# ------------------------------------------------------------------------------

class StreamingBlock:
    # Macros keep their contents from stripe to stripe
    def __init__(self, random_source):
        self.random_source = random_source
        self.backward = [[[random_source.randint(-32768, 32767) for _ in range(8)]
                          for _ in range(256)] for _ in range(4)]
        self.forward = [[random_source.getrandbits(34) for _ in range(256)]
                        for _ in range(4)]
        self.luma = [random_source.getrandbits(32) for _ in range(256)]

    def backward_slot(self, row, x):
        return self.backward[row % 4][((row // 4) % 4) * 64 + x // 4]

    def run(self, config, beats):
        width = config.width
        height = config.height
        self.vectors = []
        self.parity_error = 0
        self.window = [None] * 5

        # Beat tokens with padding columns after each forward row
        for row in range(height + 7):
            y = row - 7
            for x in range(width):
                self.beat_token(config, beats[row * width + x], x, row)
            if 0 <= y < height:
                for x in (width, width + 1):
                    self.column_token(config, x, y, None)

        # Two padding rows
        for y in (height, height + 1):
            for x in range(width + 2):
                self.column_token(config, x, y, None)
        return self.vectors, self.parity_error

    def beat_token(self, config, beat, x, row):
        y = row - 7
        if row < config.height:
            slot = self.backward_slot(row, x)
            slot[2 * (x % 4)] = beat.backward_u
            slot[2 * (x % 4) + 1] = beat.backward_v
        live = None
        if 0 <= y < config.height:
            flag = self.check(config, beat, x, y, row)
            live = (beat.forward_u, beat.forward_v, flag, beat.luma)
        self.column_token(config, x, y, live)

    def check(self, config, beat, x, y, row):
        step_u = model.round_sixteenth(beat.forward_u)
        step_v = model.round_sixteenth(beat.forward_v)
        target_x = x + step_u
        target_y = y + step_v
        if not (0 <= target_x < config.width and 0 <= target_y < config.height):
            return 1
        if abs(step_v) > 7 or (target_y == row and target_x > x):
            return 1
        slot = self.backward_slot(target_y, target_x)
        backward_u = slot[2 * (target_x % 4)]
        backward_v = slot[2 * (target_x % 4) + 1]
        return int(model.round_trip_fails(config, beat.forward_u, beat.forward_v,
                                          backward_u, backward_v))

    def column_token(self, config, x, y, live):
        # Read stored rows y-4..y-1, then write row y
        column = []
        for stored_y in range(y - 4, y):
            inside = 0 <= stored_y < config.height and x < config.width
            if x < config.width:
                word = self.forward[stored_y % 4][x]
                luma = (self.luma[x] >> (8 * (stored_y % 4))) & 0xFF
            else:
                word = 0
                luma = 0
            failed = inside and model.word_fails_parity(word)
            if failed:
                self.parity_error = 1
            column.append((inside, model.to_signed(word >> 18, 16),
                           model.to_signed(word >> 2, 16), (word >> 1) & 1,
                           failed, luma))
        if live is None:
            column.append((False, 0, 0, 0, False, 0))
        else:
            forward_u, forward_v, flag, luma = live
            column.append((True, forward_u, forward_v, flag, False, luma))
            self.forward[y % 4][x] = model.forward_word(
                forward_u, forward_v, flag, config.parity_inject)
            shift = 8 * (y % 4)
            self.luma[x] = (self.luma[x] & ~(0xFF << shift)) | (luma << shift)
        self.window = self.window[1:] + [column]
        if 2 <= x <= config.width + 1 and 2 <= y <= config.height + 1:
            self.vectors.append(self.median(config))

    def median(self, config):
        taps = [self.window[column][row] for row in range(5) for column in range(5)]
        centre = taps[model.CENTRE_TAP]
        weights = []
        for inside, _, _, flag, failed, luma in taps:
            if not inside or failed or flag:
                weights.append(0)
            else:
                weights.append(config.table[abs(luma - centre[5]) >> 3])
        threshold = model.half_total(weights)
        if threshold == 0:
            return model.Vector(centre[1], centre[2], centre[3], 1)
        median_u = bit_plane_median([tap[1] for tap in taps], weights, threshold)
        median_v = bit_plane_median([tap[2] for tap in taps], weights, threshold)
        return model.Vector(median_u, median_v, centre[3], 0)


def test_streaming_block_agrees(generated_cases):
    random_source = random.Random(17)
    block = StreamingBlock(random_source)
    names = sorted(generated_cases)
    random_source.shuffle(names)
    for name in names:
        config, beats = generated_cases[name]
        vectors, parity_error = block.run(config, beats)
        reference = model.run_stripe(config, beats)
        assert vectors == reference.vectors, name
        assert parity_error == reference.parity_error, name


# ------------------------------------------------------------------------------
# Late changes
# ------------------------------------------------------------------------------

def test_eco1_doubles_centre_weight():
    config, beats = stripe(5, 1, [list(zip(ROW_U, ROW_V))])
    vectors = model.run_stripe(config, beats, eco="eco1").vectors
    assert [vector.u for vector in vectors] == [5, 0, 0, 0, -8]
    assert [vector.v for vector in vectors] == [-2, 1, 1, 1, 1]


def test_eco1_keeps_empty_vote():
    forward = [[(-16, 0), (3, 4)]]
    config, beats = stripe(2, 1, forward, table=[0] * 32)
    base = model.run_stripe(config, beats)
    assert model.run_stripe(config, beats, eco="eco1") == base


def test_eco2_occluded_count():
    forward = [[(-16, 0), (3, 4), (200, 0)], [(7, -8), (1, 1), (-2, 6)]]
    config, beats = stripe(3, 2, forward)
    result = model.run_stripe(config, beats, eco="eco2")
    assert result.occluded_count == 2
    assert sum(vector.occluded for vector in result.vectors) == 2
    assert model.run_stripe(config, beats).occluded_count is None
    both = model.run_stripe(config, beats, eco=["eco1", "eco2"])
    assert both.occluded_count == 2


def test_eco2_count_saturates():
    # 256 x 257 vectors, every one occluded
    width = 256
    height = 257
    config = model.Config(width, height, 3, 128, DEFAULT_TABLE, 0)
    beat = model.Beat(0, 0, 32767, 0, 0)
    beats = [beat] * ((height + 7) * width)
    result = model.run_stripe(config, beats, eco="eco2")
    assert len(result.vectors) == 65792
    assert all(vector.occluded for vector in result.vectors)
    assert result.occluded_count == 65535


def test_unknown_change_rejected():
    config, beats = stripe(1, 1, [[(0, 0)]])
    with pytest.raises(ValueError):
        model.run_stripe(config, beats, eco="eco3")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def test_command_line(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    stem = tmp_path / "tiny_5x5"
    output = tmp_path / "model.hex"
    status = model.main(["--config", str(stem) + ".config.hex",
                         "--beats", str(stem) + ".beats.hex",
                         "--out", str(output)])
    assert status == 0
    expected = model.read_hex_words(str(stem) + ".expected.hex")
    assert model.read_hex_words(str(output)) == expected
    assert len(expected) == 25


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------

def test_committed_cases_match_generation(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    fresh = sorted(os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(CASES_FOLDER)
                       if os.path.isfile(os.path.join(CASES_FOLDER, name)))
    assert fresh == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES_FOLDER, fresh,
                                               shallow=False)
    assert mismatch == [] and errors == []
    for name in fresh:
        with open(os.path.join(CASES_FOLDER, name)) as handle:
            assert handle.readline() == make_cases.HEADER + "\n"


def test_cases_size():
    total = sum(os.path.getsize(os.path.join(CASES_FOLDER, name))
                for name in os.listdir(CASES_FOLDER)
                if os.path.isfile(os.path.join(CASES_FOLDER, name)))
    assert total < 400_000


def test_config_words(generated_cases, tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    for name, (config, beats) in generated_cases.items():
        words = model.read_hex_words(str(tmp_path / (name + ".config.hex")))
        assert model.config_from_words(words) == config
        assert words[37] == len(beats)
        assert words[38] == config.width * config.height
        assert len(words) == 41


@pytest.mark.parametrize("name", [
    "wide_256x3", "scene_24x16", "scene_61x10", "scene_9x40",
    "after_inject_24x16", "random_weights_32x16"])
def test_scenes_mix_outcomes(generated_cases, name):
    config, beats = generated_cases[name]
    vectors = model.run_stripe(config, beats).vectors
    occluded = sum(vector.occluded for vector in vectors)
    assert 0.1 * len(vectors) <= occluded <= 0.6 * len(vectors)


@pytest.mark.parametrize("name", ["zero_table_16x12", "all_occluded_10x8"])
def test_empty_vote_cases(generated_cases, name):
    config, beats = generated_cases[name]
    vectors = model.run_stripe(config, beats).vectors
    live = beats[7 * config.width:]
    assert [(vector.u, vector.v) for vector in vectors] == \
        [(beat.forward_u, beat.forward_v) for beat in live]
    assert all(vector.unfilled for vector in vectors)


# ------------------------------------------------------------------------------
# Each directed case notices the error that it targets
# ------------------------------------------------------------------------------

def forced_rules(reach=True, row_after=True, whole_row=False):
    def forced(config, x, y, forward_u, forward_v):
        step_v = model.round_sixteenth(forward_v)
        target_x, target_y = model.target_of(x, y, forward_u, forward_v)
        if not (0 <= target_x < config.width and 0 <= target_y < config.height):
            return True
        if reach and abs(step_v) > 7:
            return True
        if row_after and step_v == 7 and target_x > x:
            return True
        if whole_row and step_v == 7:
            return True
        return False
    return forced


def outside_kept(original):
    def flag(config, backward, x, y, forward_u, forward_v):
        target_x, target_y = model.target_of(x, y, forward_u, forward_v)
        if not (0 <= target_x < config.width and 0 <= target_y < config.height):
            return 0
        return original(config, backward, x, y, forward_u, forward_v)
    return flag


def fails_at_equality(config, forward_u, forward_v, backward_u, backward_v):
    error = (forward_u + backward_u) ** 2 + (forward_v + backward_v) ** 2
    magnitude = (forward_u ** 2 + forward_v ** 2
                 + backward_u ** 2 + backward_v ** 2)
    return 256 * error >= config.alpha * magnitude + 256 * config.beta


def fails_in_32_bits(config, forward_u, forward_v, backward_u, backward_v):
    error = (forward_u + backward_u) ** 2 + (forward_v + backward_v) ** 2
    magnitude = (forward_u ** 2 + forward_v ** 2
                 + backward_u ** 2 + backward_v ** 2)
    left = (256 * error) & 0xFFFF_FFFF
    right = (config.alpha * magnitude + 256 * config.beta) & 0xFFFF_FFFF
    return left > right


MUTATIONS = {
    "rounding_half_down": ("round_sixteenth", lambda value: (value + 7) >> 4),
    "no_reach_rule": ("target_forced", forced_rules(reach=False)),
    "no_row_after_rule": ("target_forced", forced_rules(row_after=False)),
    "whole_row_forced": ("target_forced", forced_rules(whole_row=True)),
    "outside_kept": ("occlusion_flag", outside_kept(model.occlusion_flag)),
    "equality_fails": ("round_trip_fails", fails_at_equality),
    "check_in_32_bits": ("round_trip_fails", fails_in_32_bits),
    "live_row_checked": ("LIVE_ROW", -1),
    "luma_shift_four": ("LUMA_SHIFT", 4),
    "window_offset": ("WINDOW_RADIUS", 1),
}


@pytest.mark.parametrize("name, mutation", [
    ("rounding_20x12", "rounding_half_down"),
    ("width1_1x24", "rounding_half_down"),
    ("reach_8x24", "no_reach_rule"),
    ("row_after_16x14", "no_row_after_rule"),
    ("row_bypass_32x14", "whole_row_forced"),
    ("outside_12x10", "outside_kept"),
    ("boundary_16x6", "equality_fails"),
    ("extreme_zero_16x8", "equality_fails"),
    ("extreme_max_16x8", "check_in_32_bits"),
    ("parity_inject_24x16", "live_row_checked"),
    ("random_weights_32x16", "luma_shift_four"),
    ("scene_24x16", "luma_shift_four"),
    ("wide_256x3", "window_offset"),
    ("scene_61x10", "window_offset"),
    ("scene_9x40", "window_offset"),
    ("after_inject_24x16", "window_offset"),
    ("tiny_5x5", "window_offset"),
])
def test_case_detects_mutation(generated_cases, monkeypatch, name, mutation):
    config, beats = generated_cases[name]
    reference = model.run_stripe(config, beats)
    attribute, replacement = MUTATIONS[mutation]
    monkeypatch.setattr(model, attribute, replacement)
    assert model.run_stripe(config, beats) != reference
