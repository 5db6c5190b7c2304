#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# snare_ofr_model.py
# Bit-exact reference model of the refined output stream
# ------------------------------------------------------------------------------

import argparse
import sys
from collections import namedtuple

# Sizes
TABLE_ENTRIES = 32
REACH_ROWS = 7
WINDOW_SIZE = 5
WINDOW_RADIUS = 2
CENTRE_TAP = 12
LIVE_ROW = 4
LUMA_SHIFT = 3
OCCLUDED_COUNT_LIMIT = 65535
ECO_NAMES = ("eco1", "eco2")

# Register words of the map (byte address / 4)
REGISTER_WORDS = (0x000, 0x001, 0x002, 0x003) + tuple(range(0x008, 0x010))
OCC_COUNT_WORD = 0x010
OCC_LAST_WORD = 0x011

# Configuration latched at stripe start
Config = namedtuple("Config", "width height alpha beta table parity_inject")

# One flow beat: backward of row r, forward and luma of row r - 7
Beat = namedtuple("Beat", "backward_u backward_v forward_u forward_v luma")

# One refined output vector
Vector = namedtuple("Vector", "u v occluded unfilled")

# Outcome of one stripe (occluded_count only with eco2)
StripeResult = namedtuple("StripeResult", "vectors parity_error occluded_count")


# ------------------------------------------------------------------------------
# Bit fields
# ------------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def parity_of(value):
    return bin(value).count("1") & 1


def unpack_beat(word):
    return Beat(
        backward_u=to_signed(word >> 56, 16),
        backward_v=to_signed(word >> 40, 16),
        forward_u=to_signed(word >> 24, 16),
        forward_v=to_signed(word >> 8, 16),
        luma=word & 0xFF,
    )


def pack_beat(beat):
    word = to_unsigned(beat.backward_u, 16) << 56
    word |= to_unsigned(beat.backward_v, 16) << 40
    word |= to_unsigned(beat.forward_u, 16) << 24
    word |= to_unsigned(beat.forward_v, 16) << 8
    word |= beat.luma & 0xFF
    return word


def unpack_vector(word):
    return Vector(
        u=to_signed(word >> 18, 16),
        v=to_signed(word >> 2, 16),
        occluded=(word >> 1) & 1,
        unfilled=word & 1,
    )


def pack_vector(vector):
    word = to_unsigned(vector.u, 16) << 18
    word |= to_unsigned(vector.v, 16) << 2
    word |= (vector.occluded & 1) << 1
    word |= vector.unfilled & 1
    return word


def forward_word(u, v, flag, parity_inject):
    # Stored forward word {u, v, flag, parity}, even parity unless injected
    body = (to_unsigned(u, 16) << 18) | (to_unsigned(v, 16) << 2) | (flag << 1)
    parity = parity_of(body) ^ (parity_inject & 1)
    return body | parity


def word_fails_parity(word):
    return parity_of(word) == 1


# ------------------------------------------------------------------------------
# Configuration checks
# ------------------------------------------------------------------------------

def check_config(config):
    if not 1 <= config.width <= 256:
        raise ValueError(f"width {config.width} outside 1..256")
    if not 1 <= config.height <= 4096:
        raise ValueError(f"height {config.height} outside 1..4096")
    if not 0 <= config.alpha <= 255:
        raise ValueError(f"alpha {config.alpha} outside 0..255")
    if not 0 <= config.beta <= 65535:
        raise ValueError(f"beta {config.beta} outside 0..65535")
    if len(config.table) != TABLE_ENTRIES:
        raise ValueError(f"table has {len(config.table)} entries, not 32")
    for entry in config.table:
        if not 0 <= entry <= 63:
            raise ValueError(f"table entry {entry} outside 0..63")
    if config.parity_inject not in (0, 1):
        raise ValueError("parity_inject must be 0 or 1")


def parse_eco(eco):
    if eco is None:
        return set()
    if isinstance(eco, str):
        names = {eco}
    else:
        names = set(eco)
    unknown = names - set(ECO_NAMES)
    if unknown:
        raise ValueError(f"unknown change {sorted(unknown)}")
    return names


# ------------------------------------------------------------------------------
# Occlusion check
# ------------------------------------------------------------------------------

def round_sixteenth(value):
    # Round half up of value / 16, arithmetic shift of the 17-bit sum
    return (value + 8) >> 4


def round_trip_fails(config, forward_u, forward_v, backward_u, backward_v):
    error_u = forward_u + backward_u
    error_v = forward_v + backward_v
    error_square = error_u * error_u + error_v * error_v
    forward_square = forward_u * forward_u + forward_v * forward_v
    backward_square = backward_u * backward_u + backward_v * backward_v
    left = 256 * error_square
    right = config.alpha * (forward_square + backward_square) + 256 * config.beta
    return left > right


def target_of(x, y, forward_u, forward_v):
    return x + round_sixteenth(forward_u), y + round_sixteenth(forward_v)


def target_forced(config, x, y, forward_u, forward_v):
    # Outside the stripe, beyond the reach, or in row r after column x
    step_u = round_sixteenth(forward_u)
    step_v = round_sixteenth(forward_v)
    target_x = x + step_u
    target_y = y + step_v
    if target_x < 0 or target_x >= config.width:
        return True
    if target_y < 0 or target_y >= config.height:
        return True
    if abs(step_v) > REACH_ROWS:
        return True
    if step_v == REACH_ROWS and target_x > x:
        return True
    return False


def occlusion_flag(config, backward, x, y, forward_u, forward_v):
    if target_forced(config, x, y, forward_u, forward_v):
        return 1
    target_x, target_y = target_of(x, y, forward_u, forward_v)
    backward_u, backward_v = backward[target_y][target_x]
    return int(round_trip_fails(config, forward_u, forward_v, backward_u, backward_v))


# ------------------------------------------------------------------------------
# Weighted median
# ------------------------------------------------------------------------------

def half_total(weights):
    return (sum(weights) + 1) >> 1


def vote_weights(weights, changes):
    # ECO 1 counts the centre twice in every vote sum and in the total
    if "eco1" not in changes:
        return weights
    doubled = list(weights)
    doubled[CENTRE_TAP] = 2 * weights[CENTRE_TAP]
    return doubled


def weighted_median(values, weights, threshold):
    # Smallest value whose cumulative weight reaches the threshold
    cumulative = 0
    for value in sorted(set(values)):
        cumulative += sum(weight for other, weight in zip(values, weights)
                          if other == value)
        if cumulative >= threshold:
            return value
    raise ValueError("threshold above the total weight")


# ------------------------------------------------------------------------------
# Stripe
# ------------------------------------------------------------------------------

def split_beats(config, beats):
    # Arrays indexed [row][column] from the beat stream
    width = config.width
    height = config.height
    expected = (height + REACH_ROWS) * width
    if len(beats) != expected:
        raise ValueError(f"{len(beats)} beats, stripe needs {expected}")
    backward = [[None] * width for _ in range(height)]
    forward = [[None] * width for _ in range(height)]
    luma = [[None] * width for _ in range(height)]
    for index, beat in enumerate(beats):
        row = index // width
        column = index % width
        if row < height:
            backward[row][column] = (beat.backward_u, beat.backward_v)
        y = row - REACH_ROWS
        if y >= 0:
            forward[y][column] = (beat.forward_u, beat.forward_v)
            luma[y][column] = beat.luma
    return backward, forward, luma


def window_weights(config, flags, stored_words, luma, centre_x, centre_y):
    # Weights of the 25 taps and whether any stored tap failed parity
    weights = []
    parity_failed = False
    centre_luma = luma[centre_y][centre_x]
    for tap in range(WINDOW_SIZE * WINDOW_SIZE):
        row = tap // WINDOW_SIZE
        column = tap % WINDOW_SIZE
        tap_x = centre_x - WINDOW_RADIUS + column
        tap_y = centre_y - WINDOW_RADIUS + row

        # Outside the stripe
        if not (0 <= tap_x < config.width and 0 <= tap_y < config.height):
            weights.append(0)
            continue

        # Stored rows are parity checked, the live row never is
        if row != LIVE_ROW and word_fails_parity(stored_words[tap_y][tap_x]):
            parity_failed = True
            weights.append(0)
            continue

        # Occluded tap
        if flags[tap_y][tap_x]:
            weights.append(0)
            continue

        difference = abs(luma[tap_y][tap_x] - centre_luma) >> LUMA_SHIFT
        weights.append(config.table[difference])
    return weights, parity_failed


def run_stripe(config, beats, eco=None):
    check_config(config)
    changes = parse_eco(eco)
    width = config.width
    height = config.height
    backward, forward, luma = split_beats(config, beats)

    # Occlusion flags and stored forward words
    flags = [[0] * width for _ in range(height)]
    stored_words = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            forward_u, forward_v = forward[y][x]
            flag = occlusion_flag(config, backward, x, y, forward_u, forward_v)
            flags[y][x] = flag
            stored_words[y][x] = forward_word(forward_u, forward_v, flag,
                                              config.parity_inject)

    # Windows in raster order of the centre
    vectors = []
    parity_error = 0
    for centre_y in range(height):
        for centre_x in range(width):
            weights, parity_failed = window_weights(
                config, flags, stored_words, luma, centre_x, centre_y)
            if parity_failed:
                parity_error = 1

            weights = vote_weights(weights, changes)
            threshold = half_total(weights)
            centre_u, centre_v = forward[centre_y][centre_x]
            centre_flag = flags[centre_y][centre_x]
            if threshold == 0:
                vectors.append(Vector(centre_u, centre_v, centre_flag, 1))
                continue

            values_u = []
            values_v = []
            for tap in range(WINDOW_SIZE * WINDOW_SIZE):
                tap_x = centre_x - WINDOW_RADIUS + tap % WINDOW_SIZE
                tap_y = centre_y - WINDOW_RADIUS + tap // WINDOW_SIZE
                if 0 <= tap_x < width and 0 <= tap_y < height:
                    tap_u, tap_v = forward[tap_y][tap_x]
                else:
                    # Stale slot, never chosen since its weight is zero
                    tap_u, tap_v = 0, 0
                values_u.append(tap_u)
                values_v.append(tap_v)
            median_u = weighted_median(values_u, weights, threshold)
            median_v = weighted_median(values_v, weights, threshold)
            vectors.append(Vector(median_u, median_v, centre_flag, 0))

    # Occluded-vector count of ECO 2
    occluded_count = None
    if "eco2" in changes:
        counter = OccludedCounter(changes)
        counter.run(vectors)
        occluded_count = counter.last

    return StripeResult(vectors, parity_error, occluded_count)


# ------------------------------------------------------------------------------
# ECO 2 registers
# ------------------------------------------------------------------------------

class OccludedCounter:
    # OCC_COUNT and OCC_LAST, moved by core events
    def __init__(self, eco=None):
        self.enabled = "eco2" in parse_eco(eco)
        self.count = 0
        self.last = 0
        self.running = False

    def take(self):
        self.count = 0
        self.running = True

    def accept(self, vector, final=False):
        # One vector accepted at the output, final for the stripe's last
        if vector.occluded:
            self.count = min(self.count + 1, OCCLUDED_COUNT_LIMIT)
        if final:
            self.last = self.count
            self.running = False

    def run(self, vectors):
        self.take()
        for index, vector in enumerate(vectors):
            self.accept(vector, index == len(vectors) - 1)

    def core_reset(self):
        # Aborts the stripe, which then never loads OCC_LAST
        self.count = 0
        self.last = 0
        self.running = False

    def axi_reset(self):
        pass

    def write(self, address, data):
        pass

    def read(self, address):
        word = (address >> 2) & 0x3FF
        if not self.enabled:
            return 0
        if word == OCC_COUNT_WORD:
            return self.count
        if word == OCC_LAST_WORD:
            return self.last
        return 0


def reads_zero(address, eco=None):
    # Free addresses of the revision's map
    word = (address >> 2) & 0x3FF
    if word in REGISTER_WORDS:
        return False
    if "eco2" in parse_eco(eco) and word in (OCC_COUNT_WORD, OCC_LAST_WORD):
        return False
    return True


# ------------------------------------------------------------------------------
# Hex files
# ------------------------------------------------------------------------------

def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words


def config_from_words(words):
    # W, H, ALPHA, BETA, 32 table entries, PARITY_INJECT, then expectations
    if len(words) < 4 + TABLE_ENTRIES + 1:
        raise ValueError(f"configuration has {len(words)} words")
    table = tuple(words[4:4 + TABLE_ENTRIES])
    return Config(width=words[0], height=words[1], alpha=words[2],
                  beta=words[3], table=table,
                  parity_inject=words[4 + TABLE_ENTRIES])


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Reference model of one Snare-OFR stripe.")
    parser.add_argument("--config", required=True,
                        help="configuration hex file")
    parser.add_argument("--beats", required=True,
                        help="beat hex file, 72-bit flow_data words")
    parser.add_argument("--eco", action="append", choices=ECO_NAMES,
                        help="apply a late change (repeatable)")
    parser.add_argument("--out", help="expected out_data hex file (default stdout)")
    options = parser.parse_args(arguments)

    config = config_from_words(read_hex_words(options.config))
    beats = [unpack_beat(word) for word in read_hex_words(options.beats)]
    result = run_stripe(config, beats, options.eco)

    lines = [f"{pack_vector(vector):09x}" for vector in result.vectors]
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    occluded_total = sum(vector.occluded for vector in result.vectors)
    unfilled_total = sum(vector.unfilled for vector in result.vectors)
    print(f"vectors {len(result.vectors)} occluded {occluded_total} "
          f"unfilled {unfilled_total} parity_error {result.parity_error}",
          file=sys.stderr)
    if result.occluded_count is not None:
        print(f"occluded_count {result.occluded_count}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
