#!/usr/bin/env python3
"""Hand-computed checks of the reference model.

Run with --mutate NAME to break one rule of the model on purpose. The checks
must then fail, which shows that they can.
"""

import argparse
import os
import sys
import unittest

import rgs_model as model

ONE = 0x1000
NO_DATA = model.NO_DATA


def settings(**changes):
    words = {
        "shots": 1000,
        "min_count": 0x40,
        "gain_limit": 0x4000_0400,
        "gain_step": 0x2000_0800,
        "filter": 0x4020_1008,
        "threshold": 0x100,
        "separation": 8,
    }
    words.update(changes)
    order = ("shots", "min_count", "gain_limit", "gain_step", "filter", "threshold", "separation")
    return model.settings_from_registers([words[name] for name in order])


def unit_factors():
    return [[ONE] * model.BINS for _ in range(model.GATES)]


class Example(unittest.TestCase):
    """Specification, Example: N = 1,000, weights 8, 16, 32 and 64."""

    def test_target_bin_correction(self):
        counts = [20] * 8 + [200] + [20] * 55
        survival = model.survival_counts(counts, 1000)
        self.assertEqual(survival[8], 840)
        values, _ = model.correct_job(counts, 1000, [ONE] * 64)
        self.assertEqual(values[8], 238)

    def test_single_bin_after_ambient(self):
        stitched = [20] * 400
        stitched[200] = 20 + 238
        peaks = model.find_peaks(stitched, settings())
        self.assertEqual(peaks.ambient, 20)
        self.assertEqual(peaks.filtered[199], 64 * 238)
        self.assertEqual(peaks.filtered[200], 64 * 238)
        self.assertEqual(peaks.filtered[198], 32 * 238)
        self.assertEqual(peaks.kept, [199])
        self.assertEqual(model.pixel_returns(stitched, settings()), [(3200, 15232)])

    def test_return_beat(self):
        self.assertEqual(model.pack_return(5, 2, 0, 3200, 15232), 0xA864_0000_3B80)
        self.assertEqual(model.pack_empty(7), 0x8000_E000_0000_0000)


class Correction(unittest.TestCase):

    def test_retroreflector(self):
        counts = [0] * 5 + [1000] + [0] * 58
        values, hit = model.correct_job(counts, 1000, [ONE] * 64)
        self.assertEqual(values[:6], [0, 0, 0, 0, 0, 1000])
        self.assertEqual(values[6:], [NO_DATA] * 58)
        self.assertFalse(hit)

    def test_negative_survival(self):
        counts = [600, 600, 7] + [0] * 61
        values, hit = model.correct_job(counts, 1000, [ONE] * 64)
        self.assertEqual(values[:2], [600, 1500])
        self.assertEqual(values[2], NO_DATA)
        self.assertTrue(hit)

    def test_saturation(self):
        counts = [4095] * 17 + [0] * 47
        values, _ = model.correct_job(counts, 0xFFFF, [0xFFFF] * 64)
        self.assertEqual(values[0], 65519)
        self.assertEqual(values[1], 0xFFFE)
        self.assertEqual(values[16], 0xFFFE)
        self.assertEqual(values[17], NO_DATA)

    def test_factor(self):
        values, _ = model.correct_job([100] + [0] * 63, 1000, [0x1800] + [ONE] * 63)
        self.assertEqual(values[0], 150)

    def test_factor_layout(self):
        words = [0] * 256
        words[33] = 0x1234_0ABC
        table = model.factor_table(words)
        self.assertEqual(table[1][2], 0x0ABC)
        self.assertEqual(table[1][3], 0x1234)


class Gain(unittest.TestCase):

    def test_ratio(self):
        self.assertEqual(model.job_gain([200] * 16, [100] * 16, ONE, settings()), 0x2000)

    def test_step_clamp(self):
        self.assertEqual(model.job_gain([500] * 16, [100] * 16, ONE, settings()), 0x2000)
        self.assertEqual(model.job_gain([10] * 16, [100] * 16, ONE, settings()), 0x800)

    def test_low_above_high(self):
        crossed = settings(gain_limit=0x2000_3000)
        self.assertEqual(model.job_gain([100] * 16, [100] * 16, ONE, crossed), 0x2000)

    def test_dark_overlap_keeps_gain(self):
        self.assertEqual(model.job_gain([0] * 16, [100] * 16, 0x1800, settings()), 0x1800)
        self.assertEqual(model.job_gain([100] * 16, [0] * 16, 0x1800, settings()), 0x1800)
        self.assertEqual(model.job_gain([0] * 16, [0] * 16, 0x1800, settings()), 0x1800)
        self.assertEqual(model.job_gain([3] * 16, [100] * 16, 0x1800, settings()), 0x1800)

    def test_no_data_keeps_gain(self):
        tail = [100] * 15 + [NO_DATA]
        self.assertEqual(model.job_gain(tail, [50] * 16, 0x1800, settings()), 0x1800)

    def test_scale(self):
        self.assertEqual(model.scale_job([100, NO_DATA, 0xFFFE], 0x2000), [200, NO_DATA, 0xFFFE])


class Merge(unittest.TestCase):

    def test_no_data_takes_other_side(self):
        self.assertEqual(model.merge_bin(NO_DATA, 100), 100)
        self.assertEqual(model.merge_bin(100, NO_DATA), 100)
        self.assertEqual(model.merge_bin(NO_DATA, NO_DATA), NO_DATA)
        self.assertEqual(model.merge_bin(101, 200), 150)

    def test_overlap_after_retroreflector(self):
        jobs = [[0] * 64 for _ in range(model.GATES)]
        jobs[2] = [0] * 40 + [1000] + [0] * 23
        jobs[3] = [5] * 64
        stitched, trace = model.stitch_pixel(jobs, settings(), unit_factors())
        self.assertEqual(trace.gains, [ONE] * 8)
        self.assertEqual(stitched[136], 1000)
        self.assertEqual(stitched[137:144], [NO_DATA] * 7)
        self.assertEqual(stitched[144:160], [5] * 16)


class Peaks(unittest.TestCase):

    def test_ambient_skips_no_data_blocks(self):
        stitched = [50] * 400
        stitched[5] = NO_DATA
        stitched[96:112] = [3] * 15 + [NO_DATA]
        stitched[208:224] = [35] * 16
        self.assertEqual(model.ambient_level(stitched), 35)
        self.assertEqual(model.ambient_level([NO_DATA] + [0] * 15 + [NO_DATA] * 384), 0)

    def test_candidate_plateau(self):
        filtered = [0] * 400
        filtered[10:13] = [5, 9, 9]
        filtered[399] = 50
        self.assertEqual(model.find_candidates(filtered, 1), [11])

    def test_separation(self):
        filtered = [0] * 400
        filtered[100] = 50
        filtered[104] = 60
        filtered[110] = 40
        filtered[111] = 60
        filtered[120] = 30
        targets = model.form_targets([100, 104, 110, 111, 120], filtered, 8)
        self.assertEqual(targets, [104, 120])
        self.assertEqual(model.form_targets([100, 104], filtered, 0), [100, 104])

    def test_ties_keep_nearer(self):
        filtered = [0] * 400
        for i, f in ((50, 100), (100, 90), (150, 90), (200, 90)):
            filtered[i] = f
        self.assertEqual(model.top_three([50, 100, 150, 200], filtered), [50, 100, 150])
        filtered[250] = 95
        self.assertEqual(model.top_three([50, 100, 150, 200, 250], filtered), [50, 100, 250])

    def test_interpolation(self):
        filtered = [0] * 400
        filtered[29:32] = [60, 100, 20]
        self.assertEqual(model.interpolate_range(filtered, 30), 16 * 30 + 8 - 2)
        filtered[29:32] = [20, 100, 60]
        self.assertEqual(model.interpolate_range(filtered, 30), 16 * 30 + 8 + 2)


class Framing(unittest.TestCase):

    @staticmethod
    def tile(length, last_at):
        return [(1 if n == last_at else 0, 0) for n in range(length)]

    def test_tile_numbers(self):
        beats = [(0, 0)] * 3 + [(1, 0)]
        beats += self.tile(1024, 1023)
        beats += self.tile(1001, 1000)
        beats += self.tile(1024, 1023)
        beats += self.tile(1031, 1030)
        beats += self.tile(1024, 1023)
        beats += self.tile(1024, None)
        beats += self.tile(1024, 1023)
        beats += self.tile(1024, 1023)
        returns, status = model.run_stream(beats, [settings()] * 9, unit_factors())
        numbers = [model.unpack_return(word)["tile"] for _, word in returns]
        self.assertEqual(numbers, [0, 2, 5, 8])
        self.assertTrue(all(last for last, _ in returns))
        self.assertTrue(status.frame_err)

    def test_clean_stream(self):
        beats = [(1, 0)] + self.tile(1024, 1023)
        _, status = model.run_stream(beats, [settings()], unit_factors())
        self.assertFalse(status.frame_err)


# Deliberate faults

def merge_ignoring_no_data(old, new):
    return (old + new) >> 1


def top_three_keeping_farther(targets, filtered):
    ranked = sorted(targets, key=lambda i: (-filtered[i], -i))
    return sorted(ranked[:model.TOP_RETURNS])


def survival_after_bin(counts, shots):
    survival = []
    remaining = shots
    for count in counts:
        remaining -= count
        survival.append(remaining)
    return survival


def gain_without_minimum(previous_tail, head, previous_gain, settings_in_use):
    return original_job_gain(previous_tail, head, previous_gain, settings_in_use._replace(min_count=0))


original_job_gain = model.job_gain

MUTANTS = {
    "merge": ("merge_bin", merge_ignoring_no_data),
    "ties": ("top_three", top_three_keeping_farther),
    "survival": ("survival_counts", survival_after_bin),
    "gain": ("job_gain", gain_without_minimum),
}


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutate", choices=sorted(MUTANTS))
    options, rest = parser.parse_known_args()
    if options.mutate:
        name, replacement = MUTANTS[options.mutate]
        setattr(model, name, replacement)
        print("model.%s replaced for this run" % name)
    unittest.main(argv=[sys.argv[0]] + rest)
