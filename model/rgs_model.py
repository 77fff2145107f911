#!/usr/bin/env python3
"""Bit-exact reference model of the range-gate stitcher.

Histogram beats go in, return beats come out. Every step follows the
Specification (Processing, Return beats, Framing errors) in integer arithmetic,
and the function names follow its steps. Run on case folders, the module
recomputes their expected returns and compares them with returns.hex.
"""

import os
import sys
from collections import namedtuple

# Geometry
GATES = 8
PIXELS = 8
BINS = 64
GATE_STEP = 48
OVERLAP = 16
STITCHED_BINS = 400
BINS_PER_BEAT = 4
BEATS_PER_JOB = 16
BEATS_PER_TILE = 1024
BLOCK = 16
BLOCKS = 25
TOP_RETURNS = 3

# Value codes
NO_DATA = 0xFFFF
VALUE_MAX = 0xFFFE
GAIN_ONE = 0x1000
FRACTION_BITS = 12

Settings = namedtuple(
    "Settings",
    "shots min_count gain_min gain_max step_down step_up weights threshold separation",
)

Status = namedtuple("Status", "frame_err nodata_hit")


# Registers

def settings_from_registers(words):
    shots, min_count, gain_limit, gain_step, filter_word, threshold, separation = words
    weights = tuple((filter_word >> (8 * tap)) & 0xFF for tap in range(4))
    return Settings(
        shots=shots & 0xFFFF,
        min_count=min_count & 0xFFFFF,
        gain_min=gain_limit & 0xFFFF,
        gain_max=(gain_limit >> 16) & 0xFFFF,
        step_down=gain_step & 0xFFFF,
        step_up=(gain_step >> 16) & 0xFFFF,
        weights=weights,
        threshold=threshold & 0x7FFFFFF,
        separation=separation & 0x1FF,
    )


def factor_table(words):
    table = [[0] * BINS for _ in range(GATES)]
    for address, word in enumerate(words):
        gate = (address >> 5) & 7
        pair = address & 31
        table[gate][2 * pair] = word & 0xFFFF
        table[gate][2 * pair + 1] = (word >> 16) & 0xFFFF
    return table


def sat(value):
    return min(value, VALUE_MAX)


# Survival count

def survival_counts(counts, shots):
    survival = []
    remaining = shots
    for count in counts:
        survival.append(remaining)
        remaining -= count
    return survival


# Pile-up and efficiency correction

def correct_bin(count, survival, shots, factor):
    if survival <= 0:
        return NO_DATA
    corrected = min(count * shots // survival, VALUE_MAX)
    return sat((corrected * factor) >> FRACTION_BITS)


def correct_job(counts, shots, factors):
    survival = survival_counts(counts, shots)
    values = [correct_bin(h, s, shots, f) for h, s, f in zip(counts, survival, factors)]
    nodata_hit = any(s <= 0 and h > 0 for h, s in zip(counts, survival))
    return values, nodata_hit


# Gain

def job_gain(previous_tail, head, previous_gain, settings):
    if NO_DATA in previous_tail or NO_DATA in head:
        return previous_gain
    sum_a = sum(previous_tail)
    sum_b = sum(head)
    if sum_a < settings.min_count or sum_b < settings.min_count or sum_b == 0:
        return previous_gain

    raw = min((sum_a << FRACTION_BITS) // sum_b, 0xFFFF)
    low = max(settings.gain_min, (previous_gain * settings.step_down) >> FRACTION_BITS)
    high = min(settings.gain_max, (previous_gain * settings.step_up) >> FRACTION_BITS)
    return min(max(raw, low), high)


def scale_job(values, gain):
    return [NO_DATA if v == NO_DATA else sat((gain * v) >> FRACTION_BITS) for v in values]


# Merge

def merge_bin(old, new):
    if old == NO_DATA:
        return new
    if new == NO_DATA:
        return old
    return (old + new) >> 1


def merge_job(stitched, gate, scaled):
    base = GATE_STEP * gate
    for b, value in enumerate(scaled):
        if gate > 0 and b < OVERLAP:
            stitched[base + b] = merge_bin(stitched[base + b], value)
        else:
            stitched[base + b] = value


PixelTrace = namedtuple("PixelTrace", "values scaled gains nodata_hit")


def stitch_pixel(jobs, settings, factors):
    """Stitch one pixel's eight gates of raw counts into 400 bins."""
    stitched = [NO_DATA] * STITCHED_BINS
    values_per_gate = []
    scaled_per_gate = []
    gains = []
    nodata_hit = False
    gain = GAIN_ONE

    for gate in range(GATES):
        values, hit = correct_job(jobs[gate], settings.shots, factors[gate])
        nodata_hit = nodata_hit or hit
        if gate > 0:
            previous_tail = scaled_per_gate[-1][BINS - OVERLAP:]
            gain = job_gain(previous_tail, values[:OVERLAP], gain, settings)
        scaled = scale_job(values, gain)
        merge_job(stitched, gate, scaled)
        values_per_gate.append(values)
        scaled_per_gate.append(scaled)
        gains.append(gain)

    return stitched, PixelTrace(values_per_gate, scaled_per_gate, gains, nodata_hit)


# Peak engine

def ambient_level(stitched):
    sums = []
    for m in range(BLOCKS):
        block = stitched[BLOCK * m:BLOCK * (m + 1)]
        if NO_DATA not in block:
            sums.append(sum(block))
    if not sums:
        return 0
    return min(sums) // BLOCK


def subtract_ambient(stitched, ambient):
    return [0 if x == NO_DATA else max(x - ambient, 0) for x in stitched]


def matched_filter(levels, weights):
    w0, w1, w2, w3 = weights
    taps = (w0, w1, w2, w3, w3, w2, w1, w0)
    padded = [0] * 3 + levels + [0] * 4
    return [sum(w * padded[i + t] for t, w in enumerate(taps)) for i in range(len(levels))]


def find_candidates(filtered, threshold):
    return [
        i for i in range(1, STITCHED_BINS - 1)
        if filtered[i] >= threshold
        and filtered[i] > filtered[i - 1]
        and filtered[i] >= filtered[i + 1]
    ]


def form_targets(candidates, filtered, separation):
    targets = []
    open_target = None
    for i in candidates:
        if open_target is not None and i - open_target < separation:
            if filtered[i] > filtered[open_target]:
                open_target = i
            continue
        if open_target is not None:
            targets.append(open_target)
        open_target = i
    if open_target is not None:
        targets.append(open_target)
    return targets


def top_three(targets, filtered):
    # A later target displaces a kept one only with a strictly larger f, which
    # is the same as ranking by f and then by nearness.
    ranked = sorted(targets, key=lambda i: (-filtered[i], i))
    return sorted(ranked[:TOP_RETURNS])


def interpolate_range(filtered, i):
    left = filtered[i - 1]
    centre = filtered[i]
    right = filtered[i + 1]
    denominator = 2 * centre - left - right
    offset = (8 * abs(right - left)) // denominator
    if right < left:
        offset = -offset
    return 16 * i + 8 + offset


PeakTrace = namedtuple("PeakTrace", "ambient filtered candidates targets kept")


def find_peaks(stitched, settings):
    ambient = ambient_level(stitched)
    levels = subtract_ambient(stitched, ambient)
    filtered = matched_filter(levels, settings.weights)
    candidates = find_candidates(filtered, settings.threshold)
    targets = form_targets(candidates, filtered, settings.separation)
    kept = top_three(targets, filtered)
    return PeakTrace(ambient, filtered, candidates, targets, kept)


def pixel_returns(stitched, settings):
    peaks = find_peaks(stitched, settings)
    return [(interpolate_range(peaks.filtered, i), peaks.filtered[i]) for i in peaks.kept]


# Return beats

def pack_return(tile_number, pixel, index, distance, amplitude):
    return (
        ((tile_number & 0xFFFF) << 45)
        | (pixel << 42)
        | (index << 40)
        | ((distance & 0x1FFF) << 27)
        | (amplitude & 0x7FFFFFF)
    )


def pack_empty(tile_number):
    return (1 << 63) | ((tile_number & 0xFFFF) << 45)


def unpack_return(word):
    return {
        "empty": word >> 63,
        "tile": (word >> 45) & 0xFFFF,
        "pixel": (word >> 42) & 7,
        "index": (word >> 40) & 3,
        "range": (word >> 27) & 0x1FFF,
        "amplitude": word & 0x7FFFFFF,
    }


# Tiles

def tile_counts(beats):
    """Raw counts h[gate][pixel][bin] of one tile's 1,024 data words."""
    counts = [[[0] * BINS for _ in range(PIXELS)] for _ in range(GATES)]
    for n, data in enumerate(beats):
        gate = n // (PIXELS * BEATS_PER_JOB)
        pixel = (n // BEATS_PER_JOB) % PIXELS
        beat = n % BEATS_PER_JOB
        for lane in range(BINS_PER_BEAT):
            counts[gate][pixel][BINS_PER_BEAT * beat + lane] = (data >> (12 * lane)) & 0xFFF
    return counts


def tile_beats(counts):
    beats = []
    for gate in range(GATES):
        for pixel in range(PIXELS):
            job = counts[gate][pixel]
            for beat in range(BEATS_PER_JOB):
                data = 0
                for lane in range(BINS_PER_BEAT):
                    data |= (job[BINS_PER_BEAT * beat + lane] & 0xFFF) << (12 * lane)
                beats.append(data)
    return beats


def tile_returns(tile_number, counts, settings, factors):
    words = []
    nodata_hit = False
    for pixel in range(PIXELS):
        jobs = [counts[gate][pixel] for gate in range(GATES)]
        stitched, trace = stitch_pixel(jobs, settings, factors)
        nodata_hit = nodata_hit or trace.nodata_hit
        for index, (distance, amplitude) in enumerate(pixel_returns(stitched, settings)):
            words.append(pack_return(tile_number, pixel, index, distance, amplitude))
    if not words:
        words.append(pack_empty(tile_number))
    beats = [(0, word) for word in words]
    beats[-1] = (1, words[-1])
    return beats, nodata_hit


# Framing

def split_tiles(beats):
    """Apply the framing rules to (hist_last, hist_data) pairs.

    Yields (data words, frame error) for every tile that ends, with None as
    data for a dropped tile. The stretch up to the first hist_last after reset
    is discarded and is not a tile.
    """
    state = "align"
    tile = []
    for last, data in beats:
        if state == "align":
            if last:
                state = "count"
            continue

        if state == "stretch":
            if last:
                state = "count"
                yield None, True
            continue

        tile.append(data)
        if last:
            if len(tile) == BEATS_PER_TILE:
                yield tile, False
            else:
                yield None, True
            tile = []
        elif len(tile) == BEATS_PER_TILE:
            # Beat 1,023 without hist_last drops the tile, and the beats up to
            # the next hist_last are one more dropped tile.
            tile = []
            state = "stretch"
            yield None, True


def run_stream(beats, tile_settings, factors):
    """Return beats of a whole scenario as (ret_last, ret_data) pairs."""
    returns = []
    frame_err = False
    nodata_hit = False
    for tile_number, (data, error) in enumerate(split_tiles(beats)):
        frame_err = frame_err or error
        if data is None:
            continue
        counts = tile_counts(data)
        settings = tile_settings[tile_number]
        tile_beats_out, hit = tile_returns(tile_number, counts, settings, factors)
        returns.extend(tile_beats_out)
        nodata_hit = nodata_hit or hit
    return returns, Status(frame_err, nodata_hit)


# Case folders

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def load_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"))
    beat_words = read_hex(os.path.join(folder, "beats.hex"))
    set_index = read_hex(os.path.join(folder, "tiles.hex"))
    registers = read_hex(os.path.join(folder, "settings.hex"))
    factor_words = read_hex(os.path.join(folder, "factors.hex"))
    returns = read_hex(os.path.join(folder, "returns.hex"))

    sets = [settings_from_registers(registers[7 * k:7 * k + 7]) for k in range(len(registers) // 7)]
    beats = [((word >> 48) & 1, word & ((1 << 48) - 1)) for word in beat_words]
    expected = [((word >> 64) & 1, word & ((1 << 64) - 1)) for word in returns]
    header = {"beats": counts[0], "returns": counts[1], "sets": counts[2], "tiles": counts[3]}
    return {
        "header": header,
        "beats": beats,
        "tile_settings": [sets[k] for k in set_index],
        "factors": factor_table(factor_words),
        "expected": expected,
        "sizes": (len(beats), len(expected), len(sets), len(set_index)),
    }


def check_case(folder):
    case = load_case(folder)
    header = case["header"]
    problems = []
    if case["sizes"] != (header["beats"], header["returns"], header["sets"], header["tiles"]):
        problems.append("counts.hex %s against files %s" % (tuple(header.values()), case["sizes"]))

    returns, _ = run_stream(case["beats"], case["tile_settings"], case["factors"])
    if returns != case["expected"]:
        mismatch = next(
            (k for k, pair in enumerate(zip(returns, case["expected"])) if pair[0] != pair[1]),
            min(len(returns), len(case["expected"])),
        )
        problems.append("returns differ from beat %d (model %d beats, file %d)"
                        % (mismatch, len(returns), len(case["expected"])))
    return problems


def main(folders):
    failed = 0
    for folder in folders:
        problems = check_case(folder)
        name = os.path.basename(os.path.normpath(folder))
        if problems:
            failed += 1
            for problem in problems:
                print("FAIL %s: %s" % (name, problem))
        else:
            print("PASS %s" % name)
    return 1 if failed or not folders else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
