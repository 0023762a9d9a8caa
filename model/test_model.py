"""Self-tests of the reference model (python3 -m unittest model/test_model.py)."""

import os
import sys
import unittest
from fractions import Fraction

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


def word_value(word):
    if word == 0:
        return Fraction(0)
    return Fraction(word & 0x1FFFFFF) * Fraction(2) ** ((word >> 25) - 64 - 24)


def subcarrier(length, frequency, count, amplitude=40):
    """Square-wave subcarrier with pseudo-random symbols of length samples."""
    state = 0x2545F491
    symbols = []
    for _ in range(count // length + 1):
        state = (state * 1103515245 + 12345) & acq.MASK32
        symbols.append(1 if state >> 16 & 1 else -1)
    values = []
    for n in range(count):
        carrier = 1 if n * frequency & 0x800000 == 0 else -1
        values.append(amplitude * symbols[n // length] * carrier)
    return values


class NormalizedEnergy(unittest.TestCase):
    def test_worked_example_order(self):
        # A true symbol of 20 samples: the L = 40 dwell has the larger raw
        # bin and about half the normalized energy of the L = 20 dwell.
        frequency = 0x1A0000
        step = 0xC000
        words = {}
        energies = {}
        for length, symbols, shift in [(20, 48, 2), (40, 48, 2)]:
            inputs = subcarrier(20, frequency, (2 + symbols) * length)
            dwell = run_dwell(length, symbols, shift, frequency - 6 * step, step, inputs)
            best, winner = acq.peak_search(dwell.grid)
            self.assertEqual(winner, 6)
            energies[length] = best[winner][0]
            total = sum(sum(bins) for bins in dwell.grid)
            words[length] = acq.normalized_energy(best[winner][0], total, length, shift,
                                                  symbols)
        self.assertGreater(energies[40], energies[20])
        self.assertGreater(words[20], words[40])
        ratio = word_value(words[20]) / word_value(words[40])
        self.assertTrue(1.5 < ratio < 2.5, float(ratio))

    def test_flat_grid_is_zero(self):
        self.assertEqual(acq.normalized_energy(77, 16 * 8 * 77, 8, 3, 5), 0)
        self.assertEqual(acq.normalized_energy(0, 0, 120, 0, 1), 0)
        self.assertEqual(acq.normalized_word(Fraction(0)), 0)

    def test_mantissa_is_truncated(self):
        # 16 L E - T = 3 with L = 8, shift 13 and 7 symbols gives N = 3/7,
        # whose mantissa 28760941.71 rounds up but must be cut.
        word = acq.normalized_energy(1, 125, 8, 13, 7)
        self.assertEqual(word >> 25, 62)
        self.assertEqual(word & 0x1FFFFFF, 28760941)
        self.assertEqual(word, 0x7DB6DB6D)

    def test_exponent_ends(self):
        # Least N > 0: 16 L E - T = 1 at L = 120, shift 0 and 4095 symbols.
        least = Fraction(1, 16 * 4095 * 120 ** 3)
        word = acq.normalized_energy(1, 16 * 120 - 1, 120, 0, 4095)
        self.assertEqual(word >> 25, 64 - 37)
        self.assertEqual(word & 0x1FFFFFF, least * 2 ** (24 + 37) // 1)

        # Greatest N: one saturated bin in an empty grid at L = 8, shift 15, one symbol.
        greatest = Fraction(127 * acq.MASK32 * 2 ** 15, 16 * 8 ** 3)
        word = acq.normalized_energy(acq.MASK32, acq.MASK32, 8, 15, 1)
        self.assertEqual(word >> 25, 64 + 40)
        self.assertEqual(word & 0x1FFFFFF, greatest * 2 ** (24 - 40) // 1)

        # Ends of the 7-bit field
        self.assertEqual(acq.normalized_word(Fraction(1, 2 ** 64)), 0x01000000)
        self.assertEqual(acq.normalized_word(Fraction(2 ** 64 - 1)), 0xFFFFFFFF)
        with self.assertRaises(acq.ModelError):
            acq.normalized_word(Fraction(1, 2 ** 65))
        with self.assertRaises(acq.ModelError):
            acq.normalized_word(Fraction(2 ** 64))

    def test_words_order_like_values(self):
        state = 12345
        values = [Fraction(0), Fraction(1), Fraction(3, 7), Fraction(1, 3)]
        for _ in range(400):
            state = (state * 6364136223846793005 + 1442695040888963407) & (2 ** 64 - 1)
            numerator = state >> 20 & 0xFFFFFFFFFF
            denominator = (state & 0xFFFFF) + 1
            values.append(Fraction(numerator, denominator) / 2 ** (state >> 60))
        words = [acq.normalized_word(v) for v in values]
        for value, word in zip(values, words):
            self.assertLessEqual(word_value(word), value)
            if value:
                self.assertTrue(word & 1 << 24)
                self.assertLess(value, word_value(word + 1))
        for value_a, word_a in zip(values, words):
            for value_b, word_b in zip(values[:60], words[:60]):
                if value_a < value_b:
                    self.assertLessEqual(word_a, word_b)
                if word_a < word_b:
                    self.assertLess(value_a, value_b)


class Aliases(unittest.TestCase):
    def engine_with(self, candidates, tolerance):
        engine = acq.Engine()
        for index, (length, frequency, normalized) in enumerate(candidates):
            engine.candidates[2 * index] = length << 24 | frequency
            engine.candidates[2 * index + 1] = normalized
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

    def test_half_rate_both_ways(self):
        engine = self.engine_with([(16, 0x0A0000, 5000)], 0x100)
        self.assertEqual(engine._alias_flags(0x09FF00, 32, 5000, None), 2)
        self.assertEqual(engine._alias_flags(0x09FF00, 32, 5001, None), 0)
        self.assertEqual(engine._alias_flags(0x09FEFF, 32, 10, None), 0)
        self.assertEqual(engine._alias_flags(0x0A0100, 8, 4999, None), 2)
        self.assertEqual(engine._alias_flags(0x0A0100, 8, 5001, None), 0)
        self.assertEqual(engine._alias_flags(0x0A0000, 16, 10, None), 0)

    def test_half_rate_left_out(self):
        engine = self.engine_with([(16, 0x0A0000, 5000), (16, 0x0A0000 // 3, 5000)], 0x100)
        self.assertEqual(engine._alias_flags(0x0A0000, 32, 10, None, True), 0)
        self.assertEqual(engine._alias_flags(0x0A0000, 8, 10, None, True), 0)
        self.assertEqual(engine._alias_flags(0x0A0000 // 3, 16, 10, None, True), 1)


class HalfRateSwitch(unittest.TestCase):
    def write(self, engine, address, value):
        engine.word(acq.IN_HEADER, address)
        engine.word(acq.IN_DATA, value & 0xFFFF)
        engine.word(acq.IN_DATA, value >> 16)

    def test_bit_31_reads_back_and_resets(self):
        engine = acq.Engine()
        engine.ready(1)
        read_backs = []
        for value in (0xFF123456, 0x7F123456):
            self.write(engine, acq.REG_REFINE_TOL, value)
            read_backs.append(engine._register(acq.REG_REFINE_TOL))
        self.write(engine, acq.REG_REFINE_TOL, 0x80000000)
        engine.idle(64)
        engine.reset(4)
        read_backs.append(engine._register(acq.REG_REFINE_TOL))
        self.assertEqual(read_backs, [0x80123456, 0x00123456, 0])

    def scanning_engine(self, switch):
        """One L = 8 dwell of zero samples, up to its readout's end. Its
        winner (hypothesis 0) is scanned against 99 empty candidates and a
        last one that makes it a half-rate alias."""
        engine = acq.Engine()
        engine.ready(1)
        word0, word1 = acq.encode_entry(1, 8, 0x200000, 0, 1, 0x1000)
        self.write(engine, acq.REG_SCHEDULE, word0)
        self.write(engine, acq.REG_SCHEDULE + 1, word1)
        for index in range(99):
            self.write(engine, acq.REG_CANDIDATE + 2 * index, 0)
        self.write(engine, acq.REG_CANDIDATE + 198, 16 << 24 | 0x200000)
        self.write(engine, acq.REG_CANDIDATE + 199, 0x10000000)
        self.write(engine, acq.REG_CAND_COUNT, 100)
        self.write(engine, acq.REG_REFINE_TOL, switch | 0x100)
        self.write(engine, acq.REG_SCHED_LEN, 1)
        self.write(engine, acq.REG_CTRL, 1)
        engine.idle(128)
        for _ in range(24):
            engine.word(acq.IN_SAMPLE, 0)
        engine.word(acq.IN_MARKER, 0)
        while engine.pending_scan_window() is None:
            engine.idle(4)
            engine.word(acq.IN_SAMPLE, 0)
        return engine

    def idle_to(self, engine, offset):
        """Idle so that a write's last data word comes offset cycles after
        the next accepted word as it stands now."""
        engine.idle(engine._accept_offset() + offset - 8 - engine.cursor)

    def test_write_in_the_scan_applies_from_the_next_winner(self):
        for switch in (0, acq.HALF_RATE_OFF):
            engine = self.scanning_engine(switch)
            window = engine.pending_scan_window()
            self.idle_to(engine, (window["scan"][1] + window["result"][0]) // 2)
            self.write(engine, acq.REG_REFINE_TOL, (switch ^ acq.HALF_RATE_OFF) | 0x100)
            engine.finish()
            self.assertEqual(engine.results()[-1]["flags"], 0 if switch else 2)
            self.assertEqual(engine.half_rate_off, not switch)

    def test_write_before_the_scan_applies_to_the_winner(self):
        engine = self.scanning_engine(0)
        window = engine.pending_scan_window()
        self.idle_to(engine, (window["readout_end"][1] + window["scan"][0]) // 2)
        self.write(engine, acq.REG_REFINE_TOL, acq.HALF_RATE_OFF | 0x100)
        engine.finish()
        self.assertEqual(engine.results()[-1]["flags"], 0)

    def test_write_that_may_meet_the_scan_start_is_refused(self):
        engine = self.scanning_engine(0)
        window = engine.pending_scan_window()
        self.idle_to(engine, window["scan"][1])
        with self.assertRaises(acq.ModelError):
            self.write(engine, acq.REG_REFINE_TOL, acq.HALF_RATE_OFF | 0x100)

    def test_tolerance_write_in_the_scan_is_refused(self):
        engine = self.scanning_engine(0)
        window = engine.pending_scan_window()
        self.idle_to(engine, (window["scan"][1] + window["result"][0]) // 2)
        with self.assertRaises(acq.ModelError):
            self.write(engine, acq.REG_REFINE_TOL, 0x200)


class Link(unittest.TestCase):
    def test_status_first_then_reply(self):
        engine = acq.Engine()
        engine.ready(1)
        engine.word(acq.IN_HEADER, 0x8000 | acq.REG_ID)
        engine.finish()
        self.assertEqual(engine.expected, [(acq.OUT_STATUS, 0xAC01),
                                           (acq.OUT_READ, 0x0001), (acq.OUT_END, 0x4143)])


class ReadDrops(unittest.TestCase):
    def read(self, engine, address):
        engine.word(acq.IN_HEADER, 0x8000 | address)

    def quiet_read(self, engine, address):
        engine.idle(engine.quiet_gap("read", reply_gone=True))
        self.read(engine, address)

    def held_engine(self):
        """A reply that waits behind out_ready low, a held read and a third read."""
        engine = acq.Engine()
        engine.ready(1)
        engine.idle(64)
        engine.ready(0)
        self.read(engine, acq.REG_ID)
        engine.idle(20)
        self.read(engine, acq.REG_SCHED_LEN)
        self.read(engine, acq.REG_THRESHOLD)
        return engine

    def test_second_read_is_held_and_third_dropped(self):
        engine = self.held_engine()
        engine.ready(1)
        engine.finish()
        self.assertEqual(engine.read_log, [(acq.REG_ID, "kept"), (acq.REG_SCHED_LEN, "held"),
                                           (acq.REG_THRESHOLD, "dropped")])
        self.assertEqual(engine.expected, [(acq.OUT_STATUS, 0xAC01),
                                           (acq.OUT_READ, 0x0001), (acq.OUT_END, 0x4143),
                                           (acq.OUT_READ, 0), (acq.OUT_END, 0)])

    def test_held_read_sees_a_write_before_its_issue(self):
        engine = self.held_engine()
        engine.word(acq.IN_HEADER, acq.REG_SCHED_LEN)
        engine.word(acq.IN_DATA, 0x0042)
        engine.word(acq.IN_DATA, 0)
        engine.ready(1)
        engine.finish()
        self.assertEqual(engine.expected[3:], [(acq.OUT_READ, 0x42), (acq.OUT_END, 0)])

    def test_reset_abandons_a_held_read(self):
        engine = self.held_engine()
        engine.reset(4)
        engine.ready(1)
        engine.finish()
        self.assertEqual(engine.expected, [(acq.OUT_STATUS, 0xAC01), (acq.OUT_STATUS, 0xAC01)])

    def test_write_that_may_meet_the_issue_is_refused(self):
        engine = self.held_engine()
        engine.ready(1)
        with self.assertRaises(acq.ModelError):
            engine.word(acq.IN_HEADER, acq.REG_SCHED_LEN)
            engine.word(acq.IN_DATA, 0x0042)
            engine.word(acq.IN_DATA, 0)

    def test_counter_and_status_bit(self):
        engine = self.held_engine()
        engine.ready(1)
        self.quiet_read(engine, acq.REG_READ_DROPS)
        self.quiet_read(engine, acq.REG_STATUS)
        engine.word(acq.IN_HEADER, acq.REG_READ_DROPS)
        engine.word(acq.IN_DATA, 0x1234)
        engine.word(acq.IN_DATA, 0)
        self.quiet_read(engine, acq.REG_STATUS)
        engine.finish()
        self.assertEqual(engine.expected[5:], [(acq.OUT_READ, 1), (acq.OUT_END, 0),
                                               (acq.OUT_READ, 0), (acq.OUT_END, 0x20),
                                               (acq.OUT_READ, 0), (acq.OUT_END, 0)])

    def test_read_after_the_reply_left_is_kept(self):
        engine = acq.Engine()
        engine.ready(1)
        self.quiet_read(engine, acq.REG_ID)
        self.quiet_read(engine, acq.REG_CTRL)
        engine.finish()
        self.assertEqual([outcome for _, outcome in engine.read_log], ["kept", "kept"])
        self.assertEqual(len(engine.expected), 5)

    def test_read_that_may_meet_the_reply_is_refused(self):
        engine = acq.Engine()
        engine.ready(1)
        self.quiet_read(engine, acq.REG_ID)
        with self.assertRaises(acq.ModelError):
            self.read(engine, acq.REG_CTRL)


def write(engine, address, value):
    engine.word(acq.IN_HEADER, address)
    engine.word(acq.IN_DATA, value & 0xFFFF)
    engine.word(acq.IN_DATA, value >> 16)


def samples(engine, count, seed=0):
    for n in range(count):
        engine.word(acq.IN_SAMPLE, acq.MASK16 & (n * 0x3B29 + seed * 0x1F7))


def marker(engine):
    engine.word(acq.IN_MARKER, 0)


def running_engine(entries, ctrl, registers=()):
    """An engine with the schedule written and run set, idle until its first
    dwell is surely armed."""
    engine = acq.Engine()
    engine.ready(1)
    for index, entry in enumerate(entries):
        word0, word1 = acq.encode_entry(*entry)
        write(engine, acq.REG_SCHEDULE + 2 * index, word0)
        write(engine, acq.REG_SCHEDULE + 2 * index + 1, word1)
    write(engine, acq.REG_SCHED_LEN, len(entries))
    for address, value in registers:
        write(engine, address, value)
    write(engine, acq.REG_CTRL, ctrl)
    engine.idle(160)
    return engine


def settle(engine, results):
    engine.wait_results(results)
    engine.idle(112)


class ShortRetry(unittest.TestCase):
    entries = [(1, 8, 0x200000, 0, 1, 0x0C34), (1, 8, 0x300000, 3, 0, 0x0800),
               (1, 8, 0xA907B8, 2, 1, 0x1000)]

    def test_retry_keeps_the_fields_of_the_short_dwell(self):
        engine = running_engine(self.entries, 1)
        samples(engine, 2)
        marker(engine)
        engine.idle(64)
        samples(engine, 24, seed=1)
        marker(engine)
        samples(engine, 24, seed=2)
        marker(engine)
        engine.finish()
        fields = ("L", "base", "shift", "symbols", "step", "entry", "depth")
        seen = [[r["params"][key] for key in fields] for r in engine.results()]
        self.assertEqual(seen, [[8, 0x200000, 0, 1, 0x0C34, 0, 0],
                                [8, 0xA907B8, 2, 1, 0x1000, 2, 0]])
        self.assertEqual(engine.counters[acq.REG_SHORT_DWELLS], 1)

    def test_sample_while_the_retry_may_be_armed_is_refused(self):
        engine = running_engine(self.entries, 1)
        samples(engine, 2)
        marker(engine)
        engine.idle(acq.RETRY_CYCLES)
        with self.assertRaises(acq.ModelError):
            samples(engine, 1)


class RunRestart(unittest.TestCase):
    def test_open_dwell_starts_no_refinement(self):
        step = 0x4000
        engine = running_engine([(1, 8, 0x180000, 1, 1, step)], 5,
                                [(acq.REG_REFINE_DEPTH, 1), (acq.REG_THRESHOLD, 0)])
        samples(engine, 4)
        write(engine, acq.REG_CTRL, 0)
        write(engine, acq.REG_CTRL, 5)
        samples(engine, 36)
        marker(engine)
        samples(engine, 40, seed=1)
        marker(engine)
        engine.wait_results(1)
        self.assertIsNone(engine.armed)
        self.assertIsNone(engine.pending_arm_window())
        settle(engine, 2)
        samples(engine, 40, seed=2)
        marker(engine)
        settle(engine, 3)
        samples(engine, 40, seed=3)
        marker(engine)
        engine.finish()
        records = engine.results()
        self.assertEqual([r["params"]["depth"] for r in records], [0, 0, 1])
        self.assertEqual(records[2]["params"]["base"], records[1]["frequency"] - 8 * (step // 4))
        self.assertEqual(engine.cand_count, 2)
        self.assertEqual([engine.candidates[0] & acq.MASK24, engine.candidates[2] & acq.MASK24],
                         [records[0]["frequency"], records[2]["frequency"]])
        self.assertEqual(engine.ctrl, 4)
        self.assertEqual(engine.counters[acq.REG_STRAY_MARKERS], 1)

    def test_open_dwell_arms_no_next_entry(self):
        entries = [(1, 8, 0x180000, 1, 1, 0x4000), (1, 8, 0x280000, 1, 1, 0x4000)]
        engine = running_engine(entries, 1)
        samples(engine, 4)
        write(engine, acq.REG_CTRL, 0)
        write(engine, acq.REG_CTRL, 1)
        samples(engine, 36)
        marker(engine)
        samples(engine, 24, seed=1)
        marker(engine)
        engine.finish()
        self.assertEqual([r["params"]["entry"] for r in engine.results()], [0, 0])

    def test_short_dwell_of_the_old_run_is_not_retried(self):
        entries = [(1, 16, 0x100000 + 0x80000 * i, 1, 2, 0x4000) for i in range(4)]
        engine = running_engine(entries, 3)
        samples(engine, 64)
        marker(engine)
        samples(engine, 10, seed=1)
        write(engine, acq.REG_CTRL, 0)
        write(engine, acq.REG_CTRL, 3)
        samples(engine, 30, seed=1)
        marker(engine)
        engine.idle(acq.RETRY_CYCLES + 2 * acq.MARGIN)
        samples(engine, 64, seed=2)
        marker(engine)
        samples(engine, 64, seed=3)
        marker(engine)
        engine.finish()
        seen = [(r["params"]["entry"], r["params"]["depth"]) for r in engine.results()]
        self.assertEqual(seen, [(0, 0), (0, 0), (1, 0)])
        self.assertEqual(engine.counters[acq.REG_SHORT_DWELLS], 1)

    def test_short_refinement_dwell_of_the_old_run_is_not_retried(self):
        step = 0x4000
        engine = running_engine([(1, 8, 0x180000, 1, 3, step)], 5,
                                [(acq.REG_REFINE_DEPTH, 3), (acq.REG_THRESHOLD, 0)])
        samples(engine, 40)
        marker(engine)
        settle(engine, 1)
        samples(engine, 4, seed=1)
        write(engine, acq.REG_CTRL, 0)
        write(engine, acq.REG_CTRL, 5)
        samples(engine, 28, seed=1)
        marker(engine)
        engine.idle(acq.RETRY_CYCLES + 2 * acq.MARGIN)
        samples(engine, 40, seed=2)
        marker(engine)
        settle(engine, 2)
        samples(engine, 40, seed=3)
        marker(engine)
        engine.finish()
        records = engine.results()
        self.assertEqual([r["params"]["depth"] for r in records], [0, 0, 1])
        self.assertEqual(records[2]["params"]["base"], records[1]["frequency"] - 8 * (step // 4))
        self.assertEqual(engine.counters[acq.REG_SHORT_DWELLS], 1)


class HypReadout(unittest.TestCase):
    def read_after_marker(self, delay):
        """One L = 20 dwell and a read of HYP_ENERGY[5] accepted delay cycles
        after its marker. Returns the engine and the reply's two words."""
        engine = running_engine([(1, 20, 0x100000, 0, 1, 0x2000)], 1)
        samples(engine, 60)
        marker(engine)
        engine.idle(delay - 4)
        engine.word(acq.IN_HEADER, 0x8000 | acq.REG_HYP_ENERGY + 5)
        engine.finish()
        reply = [word[0] for word in engine.expected].index(acq.OUT_READ)
        return (engine, engine.alternatives[reply:reply + 2],
                engine.expected[reply:reply + 2])

    def test_read_before_the_readout_gives_the_old_value(self):
        _, alternatives, words = self.read_after_marker(12)
        self.assertEqual(alternatives, [None, None])
        self.assertEqual(words, [(acq.OUT_READ, 0), (acq.OUT_END, 0)])

    def test_read_during_the_readout_gives_either_value(self):
        engine, alternatives, words = self.read_after_marker(40)
        energy = engine.results()[0]["hyp"][5][0]
        self.assertGreater(energy, 0xFFFF)
        self.assertEqual(words, [(acq.OUT_READ, 0), (acq.OUT_END, 0)])
        self.assertEqual(alternatives, [energy & acq.MASK16, energy >> 16])


class StatusEntry(unittest.TestCase):
    invalid = [(1, 8, 0x100000, 0, 0, 0x1000), (1, 121, 0x110000, 0, 3, 0x1000),
               (1, 7, 0x120000, 0, 3, 0x1000)]

    def test_no_valid_entry_arms_nothing(self):
        engine = running_engine(self.invalid, 3)
        self.assertEqual(engine._register(acq.REG_STATUS), 0)
        self.assertEqual(engine._register(acq.REG_CTRL), 3)
        with self.assertRaises(acq.ModelError):
            engine._register(acq.REG_BAD_ENTRIES)
        with self.assertRaises(acq.ModelError):
            write(engine, acq.REG_SCHED_LEN, 1)
        write(engine, acq.REG_CTRL, 0)
        write(engine, acq.REG_BAD_ENTRIES, 0)
        self.assertEqual(engine._register(acq.REG_BAD_ENTRIES), 0)

    def test_entry_of_the_open_dwell_after_run_is_cleared(self):
        entries = [(1, 20, 0x0C0000, 2, 6, 0x3000), (1, 9, 0x240000, 0, 1, 0x4000)]
        engine = running_engine(entries, 1)
        samples(engine, 100)
        self.assertEqual(engine._register(acq.REG_STATUS), 0x2)
        write(engine, acq.REG_CTRL, 0)
        samples(engine, 60)
        marker(engine)
        engine.finish()
        self.assertEqual(engine._register(acq.REG_STATUS), 0x100000)


if __name__ == "__main__":
    unittest.main()
