"""Self-tests of the reference model (python3 -m unittest model/test_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as acq  # noqa: E402


def run_dwell(length, symbols, shift, base, step, inputs):
    params = {"rail": 1, "L": length, "base": base, "step": step, "shift": shift,
              "symbols": symbols, "entry": 0, "depth": 0}
    dwell = acq.Dwell(params, 0)
    for value in inputs:
        dwell.sample(0, value)
    return dwell


class FormatBounds(unittest.TestCase):
    def test_worst_case_reaches_the_bounds(self):
        # c is +1 for the first 500 samples and -1 for the next 500, so a
        # constant -128 gives a = -128 and then +128 across the change.
        frequency = (1 << 24) // 1000
        dwell = run_dwell(120, 4, 0, frequency, 0, [-128] * 720)
        self.assertEqual(dwell.extremes["Y"], 15360)
        self.assertEqual(dwell.extremes["D"], 30720)
        self.assertLess(dwell.extremes["M"], 1 << 31)

    def test_random_inputs_stay_inside(self):
        values = [(i * 2654435761 >> 7) % 256 - 128 for i in range(1200)]
        for base in (0, 0x400000, 0x123456):
            dwell = run_dwell(120, 8, 0, base, 0x0F00, values)
            self.assertLessEqual(dwell.extremes["Y"], 15360)
            self.assertLessEqual(dwell.extremes["D"], 30720)
            self.assertLess(dwell.extremes["M"], 1 << 31)


class Rounding(unittest.TestCase):
    def test_ties_go_to_even(self):
        self.assertEqual(acq.round_half_even(5, 1), 2)
        self.assertEqual(acq.round_half_even(7, 1), 4)
        self.assertEqual(acq.round_half_even(10, 2), 2)
        self.assertEqual(acq.round_half_even(14, 2), 4)
        self.assertEqual(acq.round_half_even(0x4000 * 49, 15), 24)

    def test_other_values_round_to_nearest(self):
        self.assertEqual(acq.round_half_even(9, 2), 2)
        self.assertEqual(acq.round_half_even(11, 2), 3)
        self.assertEqual(acq.round_half_even(12345, 0), 12345)
        self.assertEqual(acq.round_half_even(1887436800, 15), 57600)

    def test_tie_in_a_dwell(self):
        # A run of 8 samples of 112 gives D = 896 on one arm only, and
        # M / 2^15 = 24.5 in the last bin.
        inputs = [0] * 16 + [112, 112, -112, -112] * 2
        dwell = run_dwell(8, 1, 15, 0x400000, 0, inputs)
        self.assertEqual(dwell.grid[0][7], 24)
        self.assertEqual(dwell.ties, acq.HYPOTHESES)


class Saturation(unittest.TestCase):
    def test_add_saturates(self):
        self.assertEqual(acq.saturating_add32(0xFFFFFFF0, 0x20), acq.MASK32)
        self.assertEqual(acq.saturating_add32(0x7FFFFFFF, 0x7FFFFFFF), 0xFFFFFFFE)

    def test_bins_saturate(self):
        symbols = [127, -128] * 3
        inputs = [symbols[(n + 60) // 120] for n in range(600)]
        dwell = run_dwell(120, 3, 0, 0, 0, inputs)
        self.assertEqual(max(dwell.grid[0]), acq.MASK32)
        self.assertEqual(dwell.grid[0].count(acq.MASK32), 15)


class TieRules(unittest.TestCase):
    def test_lowest_hypothesis_then_lowest_offset(self):
        grid = [[1, 2, 3, 1] for _ in range(16)]
        grid[7] = [0, 9, 4, 9]
        grid[3] = [9, 2, 9, 0]
        best, winner = acq.peak_search(grid)
        self.assertEqual(winner, 3)
        self.assertEqual(best[3], (9, 0))
        self.assertEqual(best[7], (9, 1))


class Aliases(unittest.TestCase):
    def engine_with(self, candidates, tolerance):
        engine = acq.Engine()
        for index, (length, frequency, energy) in enumerate(candidates):
            engine.candidates[2 * index] = length << 24 | frequency
            engine.candidates[2 * index + 1] = energy
        engine.cand_count = len(candidates)
        engine.refine_tol = tolerance
        return engine

    def test_third_harmonic(self):
        engine = self.engine_with([(16, 0x0A0000, 5000)], 0x100)
        self.assertEqual(engine._alias_flags(0x1E0100, 16, 4999, None), 1)
        self.assertEqual(engine._alias_flags(0x1E0101, 16, 4999, None), 0)
        self.assertEqual(engine._alias_flags(0x1E0000, 16, 5000, None), 0)
        self.assertEqual(engine._alias_flags(0x1E0000, 32, 10, None), 0)
        self.assertEqual(engine._alias_flags(0x1E0000, 16, 10, 0), 0)

    def test_third_harmonic_of_the_winner(self):
        engine = self.engine_with([(16, 0x1E0400, 5000), (16, 0x1E0401, 5000)], 0x100)
        self.assertEqual(engine._alias_flags(0x0A0100, 16, 10, 1), 1)
        self.assertEqual(engine._alias_flags(0x0A0100, 16, 10, 0), 0)

    def test_half_rate(self):
        engine = self.engine_with([(16, 0x0A0000, 5000)], 0x100)
        self.assertEqual(engine._alias_flags(0x09FF00, 32, 1 << 30, None), 2)
        self.assertEqual(engine._alias_flags(0x09FEFF, 32, 1 << 30, None), 0)
        self.assertEqual(engine._alias_flags(0x0A0000, 16, 1 << 30, None), 0)


class Link(unittest.TestCase):
    def test_status_first_then_reply(self):
        engine = acq.Engine()
        engine.ready(1)
        engine.word(acq.IN_HEADER, 0x8000 | acq.REG_ID)
        engine.finish()
        self.assertEqual(engine.expected, [(acq.OUT_STATUS, 0xAC01),
                                           (acq.OUT_READ, 0x0001), (acq.OUT_END, 0x4143)])


if __name__ == "__main__":
    unittest.main()
