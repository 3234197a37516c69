"""Self-checks of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import rse_model  # noqa: E402
from rse_model import column_beats, command_word, sort_batch  # noqa: E402


def one_batch(keys, digits=1, **flags):
    return (command_word(len(keys), digits, **flags), column_beats(keys))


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
