#!/usr/bin/env python3
# Reference model checks

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grasmere_model as model

WINDOW = 256
UNITY = (0x4000, 0)


def impulse_table():
    return [1] + [0] * 31


def zero_template():
    return [(0, 0)] * model.TEMPLATE_TAPS


def residual(entries):
    residual_i, residual_q = [0] * WINDOW, [0] * WINDOW
    for tap, (i, q) in entries.items():
        residual_i[tap], residual_q[tap] = i, q
    return residual_i, residual_q


def report_fields(words):
    report0, report1 = words[-2:]
    return {
        "first_magnitude": report0 & 0x1FFFFF,
        "first_tap": (report0 >> 21) & 0xFF,
        "passes": (report0 >> 29) & 0x1F,
        "strongest_magnitude": report1 & 0x1FFFFF,
        "strongest_tap": (report1 >> 21) & 0xFF,
        "sequence": (report1 >> 29) & 0xFF,
        "seg": (report1 >> 37) & 0x3,
        "zero_bits": (report0 >> 34) | (report1 >> 39),
    }


class SearchTest(unittest.TestCase):
    def test_tie_takes_lowest_tap(self):
        # Tap 17 (tile 0) and taps 40 and 200 (tiles 1 and 6) all have |I| + |Q| = 7
        residual_i, residual_q = residual({40: (3, -4), 17: (-7, 0), 200: (0, 7), 16: (3, 3)})
        self.assertEqual(model.search(residual_i, residual_q), (17, 7))

    def test_all_zero_selects_tap_0(self):
        residual_i, residual_q = residual({})
        self.assertEqual(model.search(residual_i, residual_q), (0, 0))


class GainTest(unittest.TestCase):
    def test_r6_amplitude_needs_15_bits(self):
        gain = (model.to_signed(0x8000, 16), model.to_signed(0x8000, 16))
        self.assertEqual(gain, (-32768, -32768))
        self.assertEqual(model.scale(gain, (-2048, -2048)), (0, 8192))

    def test_rounding_ties_go_up(self):
        # -4 * -2048 = 8192 is +0.5 and 4 * -2048 is -0.5
        self.assertEqual(model.scale((-4, 0), (-2048, 0)), (1, 0))
        self.assertEqual(model.scale((4, 0), (-2048, 0)), (0, 0))
        self.assertEqual(model.scale((-12, 0), (-2048, 0)), (2, 0))
        self.assertEqual(model.scale((12, 0), (-2048, 0)), (-1, 0))

    def test_complex_product(self):
        # (0.5 + 0.25j) * (100 - 40j) = 60 + 5j
        self.assertEqual(model.scale((0x2000, 0x1000), (100, -40)), (60, 5))


class AccumulateTest(unittest.TestCase):
    def test_short_sum_and_segment_end(self):
        values = list(range(1, 17))
        pols = [0, 1]
        sums = model.accumulate(values, pols, 16)
        self.assertEqual(sums[:8], [1 - 9, 2 - 10, 3 - 11, 4 - 12, 5 - 13, 6 - 14, 7 - 15, 8 - 16])
        self.assertEqual(sums[8:], [9, 10, 11, 12, 13, 14, 15, 16])

    def test_positive_saturation(self):
        # Sample -128 on 4,096 negative pulses adds 128 each time, and 4,096 * 128 = 2^19
        segment = model.Segment([-128] * 32768, [-128] * 32768, [1] * 4096, passes=0)
        result = model.run_segment(segment, zero_template(), 32, 0)
        self.assertEqual(result.residual_i[:8], [524287] * 8)
        self.assertEqual(result.residual_i[8], 4095 * 128)
        self.assertEqual(result.residual_q[255], (4096 - 31) * 128)
        self.assertEqual(result.words[0], (0x7FFFF << 20) | 0x7FFFF)

    def test_negative_extreme_fits(self):
        segment = model.Segment([-128] * 32768, [-128] * 32768, [0] * 4096, passes=0)
        result = model.run_segment(segment, zero_template(), 32, 0)
        self.assertEqual(result.residual_i[0], -524288)
        self.assertEqual(result.words[0], 0x8000080000)


class AutocorrelationTest(unittest.TestCase):
    def test_short_sequence(self):
        # Signs +1 -1 +1 +1
        self.assertEqual(model.autocorrelation([0, 1, 0, 0], 5), [4, -1, 0, 1, 0])

    def test_lag_zero_is_pulse_count(self):
        self.assertEqual(model.autocorrelation([1] * 4096, 24)[:2], [4096, 4095])


class CancelTest(unittest.TestCase):
    def test_correction_reaches_every_eighth_tap(self):
        residual_i, residual_q = residual({20: (1000, 0)})
        table = [10, 3, -2] + [0] * 29
        template = zero_template()
        template[20] = (1, -2)
        selected = model.cancel(residual_i, residual_q, table, template, UNITY, 1, 0)
        self.assertEqual(selected, [(20, 1000)])
        self.assertEqual(residual_i[4], 2)
        self.assertEqual(residual_i[12], -3)
        self.assertEqual(residual_i[20], 990)
        self.assertEqual(residual_q[28], 6)
        self.assertEqual(residual_i[36], 2)
        self.assertEqual(residual_i[21], 0)

    def test_correction_saturates(self):
        residual_i, residual_q = residual({5: (500000, -500000)})
        template = zero_template()
        template[5] = (-1000, 1000)
        model.cancel(residual_i, residual_q, [100] + [0] * 31, template, UNITY, 1, 0)
        self.assertEqual((residual_i[5], residual_q[5]), (524287, -524288))

    def test_threshold_stops_passes(self):
        template = zero_template()
        template[9] = (600, -400)
        residual_i, residual_q = residual({9: (600, -400), 100: (200, 100)})
        selected = model.cancel(residual_i, residual_q, impulse_table(), template, UNITY, 16, 301)
        self.assertEqual(selected, [(9, 1000)])

        # A magnitude equal to the threshold does not stop
        residual_i, residual_q = residual({9: (600, -400), 100: (200, 100)})
        selected = model.cancel(residual_i, residual_q, impulse_table(), template, UNITY, 16, 300)
        self.assertEqual(selected, [(9, 1000)] + [(100, 300)] * 15)

    def test_pass_count_limit(self):
        residual_i, residual_q = residual({3: (5, 5)})
        self.assertEqual(len(model.cancel(residual_i, residual_q, impulse_table(), zero_template(), UNITY, 31, 0)), 16)


class ReportTest(unittest.TestCase):
    def segment(self, passes):
        pols = [0] * 512
        samples_i = [0] * 4096
        samples_q = [0] * 4096
        samples_i[50] = 2
        samples_q[20] = -1
        return model.Segment(samples_i, samples_q, pols, passes=passes, threshold=1, seg=2)

    def test_zero_passes(self):
        result = model.run_segment(self.segment(0), zero_template(), 32, 5)
        self.assertEqual(result.words[-2:], [0, (5 << 29) | (2 << 37)])
        self.assertEqual(result.residual_i[50], 2)
        self.assertEqual(len(result.words), 258)

    def test_first_path_is_lowest_selected_tap(self):
        template = zero_template()
        template[50] = (1000, 0)
        template[20] = (0, -600)
        template[90] = (300, 0)
        residual_i, residual_q = residual({50: (1000, 0), 20: (0, -600), 90: (300, 0)})
        selected = model.cancel(residual_i, residual_q, impulse_table(), template, UNITY, 16, 1)
        self.assertEqual(selected, [(50, 1000), (20, 600), (90, 300)])
        fields = report_fields(model.report_words(selected, 300, 3))
        self.assertEqual((fields["first_tap"], fields["first_magnitude"], fields["passes"]), (20, 600, 3))
        self.assertEqual((fields["strongest_tap"], fields["strongest_magnitude"]), (50, 1000))
        self.assertEqual((fields["sequence"], fields["seg"], fields["zero_bits"]), (300 & 0xFF, 3, 0))

    def test_template_path_is_removed(self):
        # A path at tap 3 sees exactly R, because none of its pulses runs past the segment
        pols = [(p * p + p // 3) % 2 for p in range(512)]
        samples_i = [0] * 4096
        for p, pol in enumerate(pols):
            samples_i[3 + 8 * p] = -5 if pol else 5
        template = zero_template()
        template[3] = (5, 0)
        segment = model.Segment(samples_i, [0] * 4096, pols, passes=2, threshold=1, seg=1)
        result = model.run_segment(segment, template, 32, 7)
        self.assertEqual(result.selected, [(3, 5 * 512)])
        self.assertEqual(result.residual_i, [0] * 256)
        self.assertEqual(report_fields(result.words)["passes"], 1)

    def test_sequence_numbers(self):
        flags = [True, False, False, False, True, False]
        segments = [model.Segment([], [], [], reset_before=flag) for flag in flags]
        self.assertEqual(model.sequence_numbers(segments), [0, 1, 2, 3, 0, 1])
        self.assertEqual(model.sequence_numbers([model.Segment([], [], [])] * 258)[-2:], [0, 1])


if __name__ == "__main__":
    unittest.main(verbosity=2)
