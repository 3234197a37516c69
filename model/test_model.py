"""Self-checks of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import rse_model  # noqa: E402
from rse_model import DESCENDING, SIGNED, column_beats, command_word, sort_batch  # noqa: E402


def one_batch(keys, digits=1, **flags):
    return (command_word(len(keys), digits, **flags), column_beats(keys))


def field_value(key, digits, flags):
    """The column's field as a number whose ascending order is the one asked for."""
    width = 8 * digits
    field = key & ((1 << width) - 1)
    if flags & SIGNED and field >> (width - 1):
        field -= 1 << width
    return -field if flags & DESCENDING else field


def column_order(permutation, keys, digits, flags):
    return sorted(permutation, key=lambda row: field_value(keys[row], digits, flags))


def tied_keys(rng, rows, digits):
    values = (0x00, 0x01, 0x7F, 0x80, 0xFE, 0xFF)
    keys = []
    for _ in range(rows):
        key = rng.getrandbits(32)
        for k in range(digits):
            if rng.random() < 0.8:
                key = (key & ~(0xFF << (8 * k))) | (rng.choice(values) << (8 * k))
        keys.append(key)
    return keys


class SortTest(unittest.TestCase):

    def test_r10_one_column(self):
        self.assertEqual(sort_batch([make_cases.R10_KEYS], [2], 6), [4, 2, 0, 5, 1, 3])

    def test_r10_two_columns(self):
        high = [key >> 8 for key in make_cases.R10_KEYS]
        self.assertEqual(sort_batch([make_cases.R10_KEYS, high], [1, 1], 6),
                         [4, 2, 0, 5, 1, 3])

    def test_equal_keys_keep_row_order(self):
        self.assertEqual(sort_batch([[0x5A5A5A5A] * 37], [4], 37), list(range(37)))

    def test_matches_stable_sort(self):
        rng = random.Random(3)
        n = 300
        digit_counts = [1, 3, 2]
        columns = [[rng.choice((0, 1, 0x80, 0xFFFFFFFF)) ^ (rng.getrandbits(32) & 0x01000100)
                    for _ in range(n)] for _ in digit_counts]

        # Later columns are more significant, so they lead the sort key.
        def key(row):
            return tuple(columns[c][row] & ((1 << (8 * digit_counts[c])) - 1)
                         for c in reversed(range(len(columns))))

        self.assertEqual(sort_batch(columns, digit_counts, n), sorted(range(n), key=key))

    def test_upper_bits_ignored(self):
        rng = random.Random(5)
        keys = [rng.getrandbits(32) for _ in range(50)]
        masked = [key & 0xFFFF for key in keys]
        self.assertEqual(sort_batch([keys], [2], 50), sort_batch([masked], [2], 50))


class FlagsTest(unittest.TestCase):

    def test_every_flag_combination_every_digit_count(self):
        rng = random.Random(13)
        n = 600
        for digits in range(1, 5):
            for flags in range(4):
                with self.subTest(digits=digits, flags=flags):
                    keys = tied_keys(rng, n, digits)
                    start = list(range(n))
                    rng.shuffle(start)
                    self.assertEqual(rse_model.sort_column(start, keys, digits, flags),
                                     column_order(start, keys, digits, flags))

    def test_signed_flips_top_bit_of_top_digit(self):
        for digits in range(1, 5):
            for digit in range(digits):
                with self.subTest(digits=digits, digit=digit):
                    top = digit == digits - 1
                    self.assertEqual(rse_model.extract_digit(0, digit, digits, SIGNED),
                                     0x80 if top else 0x00)
                    self.assertEqual(rse_model.extract_digit(0, digit, digits, DESCENDING),
                                     0xFF)
                    self.assertEqual(
                        rse_model.extract_digit(0, digit, digits, DESCENDING | SIGNED),
                        0x7F if top else 0xFF)

    def test_digits_match_whole_key_value(self):
        rng = random.Random(17)
        for _ in range(2000):
            key = rng.getrandbits(32)
            digits = rng.randint(1, 4)
            flags = rng.randint(0, 3)
            value = rse_model.sort_value(key, digits, flags)
            for digit in range(digits):
                self.assertEqual(rse_model.extract_digit(key, digit, digits, flags),
                                 (value >> (8 * digit)) & 0xFF)

    def test_signed_32_bit_examples(self):
        keys = make_cases.SIGNED_32_KEYS
        orders = {
            0: [2, 5, 3, 7, 0, 6, 1, 4],
            DESCENDING: [1, 4, 0, 6, 3, 7, 2, 5],
            SIGNED: [0, 6, 1, 4, 2, 5, 3, 7],
            DESCENDING | SIGNED: [3, 7, 2, 5, 1, 4, 0, 6],
        }
        for flags, order in orders.items():
            with self.subTest(flags=flags):
                self.assertEqual(sort_batch([keys], [4], 8, [flags]), order)

    def test_signed_8_bit_example(self):
        keys = make_cases.SIGNED_8_KEYS
        self.assertEqual(sort_batch([keys], [1], 6, [SIGNED]), [1, 4, 2, 5, 0, 3])
        self.assertEqual(sort_batch([keys], [1], 6, [DESCENDING | SIGNED]), [3, 0, 5, 2, 1, 4])

    def test_signed_16_bit_example(self):
        keys = make_cases.SIGNED_16_KEYS
        self.assertEqual(sort_batch([keys], [2], 6, [SIGNED]), [0, 2, 4, 1, 5, 3])
        self.assertEqual(sort_batch([keys], [2], 6, [DESCENDING | SIGNED]), [3, 1, 5, 4, 2, 0])

    def test_ties_keep_order_both_directions(self):
        for flags in range(4):
            with self.subTest(flags=flags):
                self.assertEqual(sort_batch([[0x80FF0080] * 41], [4], 41, [flags]),
                                 list(range(41)))

        # Two values, interleaved, from a start that is not row order
        keys = [0x8000, 0x0001] * 20
        start = list(range(39, -1, -1))
        high = [row for row in start if keys[row] == 0x8000]
        low = [row for row in start if keys[row] == 0x0001]
        self.assertEqual(rse_model.sort_column(start, keys, 2, 0), low + high)
        self.assertEqual(rse_model.sort_column(start, keys, 2, DESCENDING), high + low)
        self.assertEqual(rse_model.sort_column(start, keys, 2, SIGNED), high + low)
        self.assertEqual(rse_model.sort_column(start, keys, 2, DESCENDING | SIGNED), low + high)

    def test_upper_bits_ignored_with_flags(self):
        rng = random.Random(19)
        for digits in range(1, 4):
            keys = tied_keys(rng, 80, digits)
            masked = [key & ((1 << (8 * digits)) - 1) for key in keys]
            for flags in range(4):
                with self.subTest(digits=digits, flags=flags):
                    self.assertEqual(sort_batch([keys], [digits], 80, [flags]),
                                     sort_batch([masked], [digits], 80, [flags]))

    def test_mixed_batch_example(self):
        columns = [make_cases.MIXED_SCORES, make_cases.MIXED_GROUPS]
        self.assertEqual(sort_batch(columns[:1], [1], 6, [DESCENDING]), [2, 5, 1, 3, 4, 0])
        self.assertEqual(sort_batch(columns, [1, 2], 6, [DESCENDING, SIGNED]),
                         [1, 3, 4, 2, 5, 0])

    def test_mixed_batch_matches_stable_sort(self):
        rng = random.Random(23)
        n = 500
        digit_counts = [3, 1, 4, 2]
        flags = [SIGNED, DESCENDING | SIGNED, DESCENDING, 0]
        columns = [tied_keys(rng, n, digits) for digits in digit_counts]

        # Later columns are more significant, so they lead the sort key.
        def key(row):
            return tuple(field_value(columns[c][row], digit_counts[c], flags[c])
                         for c in reversed(range(len(columns))))

        self.assertEqual(sort_batch(columns, digit_counts, n, flags), sorted(range(n), key=key))


class EngineFlagsTest(unittest.TestCase):

    def test_frozen_engine_ignores_flags(self):
        keys = make_cases.SIGNED_32_KEYS
        for flags in range(4):
            with self.subTest(flags=flags):
                commands = [one_batch(keys, 4, start=True, end=True, flags=flags)]
                permutations, _, _ = rse_model.run(commands)
                self.assertEqual(permutations, [[2, 5, 3, 7, 0, 6, 1, 4]])
                permutations, _ = rse_model.Engine().run(commands)
                self.assertEqual(permutations, [[2, 5, 3, 7, 0, 6, 1, 4]])

    def test_engine_acts_on_flags(self):
        commands = make_cases.examples()
        permutations, errors, _ = rse_model.run(commands, use_flags=True)
        self.assertEqual(errors, 0)
        self.assertEqual(permutations, [order for _, _, _, order in make_cases.EXAMPLES]
                         + [make_cases.MIXED_EXPECTED])

    def test_flags_per_column_in_a_batch(self):
        rng = random.Random(29)
        n = 300
        digit_counts = [2, 4, 1, 3]
        flags = [DESCENDING, DESCENDING | SIGNED, 0, SIGNED]
        columns = [tied_keys(rng, n, digits) for digits in digit_counts]
        commands = [(command_word(n, digits, start=c == 0, end=c == 3, flags=flags[c]),
                     column_beats(columns[c])) for c, digits in enumerate(digit_counts)]
        permutations, _, _ = rse_model.run(commands, use_flags=True)
        self.assertEqual(permutations, [sort_batch(columns, digit_counts, n, flags)])


class BatchRuleTest(unittest.TestCase):

    def setUp(self):
        rng = random.Random(9)
        self.a = [rng.getrandbits(8) for _ in range(10)]
        self.b = [rng.getrandbits(8) for _ in range(10)]

    def test_refused_column_discarded(self):
        permutations, errors, _ = rse_model.run([
            one_batch(self.a),
            one_batch(self.b, start=True, end=True),
        ])
        self.assertEqual(errors, rse_model.NOT_OPEN)
        self.assertEqual(permutations, [sort_batch([self.b], [1], 10)])

    def test_abort_then_start_runs(self):
        permutations, errors, outcomes = rse_model.run([
            (command_word(10, 1, start=True), column_beats(self.a, beats=2)),
            one_batch(self.a),
            one_batch(self.b, start=True, end=True),
        ])
        self.assertEqual(errors, rse_model.LAST_EARLY)
        self.assertEqual(outcomes[1], "discarded")
        self.assertEqual(permutations, [sort_batch([self.b], [1], 10)])

    def test_late_col_last_consumes_to_col_last(self):
        permutations, errors, _ = rse_model.run([
            (command_word(10, 1, start=True, end=True), column_beats(self.a, beats=5)),
            one_batch(self.b, start=True, end=True),
        ])
        self.assertEqual(errors, rse_model.LAST_LATE)
        self.assertEqual(permutations, [sort_batch([self.b], [1], 10)])

    def test_restart_starts_from_identity(self):
        permutations, errors, _ = rse_model.run([
            one_batch(self.a, start=True),
            one_batch(self.b, start=True),
            one_batch(self.a, end=True),
        ])
        self.assertEqual(errors, rse_model.RESTARTED)
        self.assertEqual(permutations, [sort_batch([self.b, self.a], [1, 1], 10)])

    def test_rows_changed_aborts_until_end(self):
        permutations, errors, outcomes = rse_model.run([
            one_batch(self.a, start=True),
            one_batch(self.b[:7]),
            one_batch(self.b, end=True),
            one_batch(self.a),
        ])
        self.assertEqual(errors, rse_model.ROWS_CHANGED | rse_model.NOT_OPEN)
        self.assertEqual(outcomes, ["sorted", "refused ROWS_CHANGED", "discarded",
                                    "refused NOT_OPEN"])
        self.assertEqual(permutations, [])


class CaseFileTest(unittest.TestCase):

    def test_r10_words(self):
        commands = make_cases.r10()
        permutations, _, _ = rse_model.run(commands)
        words = make_cases.case_words(commands, permutations)
        self.assertEqual(words[:5], [3, 0x31005, 2, 0x0102, 0x0201])
        self.assertEqual(words[-7:], [6, 4, 2, 0, 5, 1, 3])


if __name__ == "__main__":
    unittest.main()
