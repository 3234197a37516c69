"""Functional reference model of the Caribou-RSE engine.

Timing, back-pressure, the APB side and resets are not modelled.
"""

NOT_OPEN = 1 << 0
ROWS_CHANGED = 1 << 1
LAST_EARLY = 1 << 2
LAST_LATE = 1 << 3
RESTARTED = 1 << 4

ERROR_NAMES = {
    NOT_OPEN: "NOT_OPEN",
    ROWS_CHANGED: "ROWS_CHANGED",
    LAST_EARLY: "LAST_EARLY",
    LAST_LATE: "LAST_LATE",
    RESTARTED: "RESTARTED",
}

MAX_ROWS = 4096
KEYS_PER_BEAT = 4

# COMMAND bits 20 and 21, as ctl_flags[1:0]
DESCENDING = 1 << 0
SIGNED = 1 << 1


def command_word(rows, digits, start=False, end=False, flags=0):
    if not 1 <= rows <= MAX_ROWS:
        raise ValueError("rows out of range: %d" % rows)
    if not 1 <= digits <= 4:
        raise ValueError("digits out of range: %d" % digits)
    word = (rows - 1) | ((digits - 1) << 12) | ((flags & 3) << 20)
    if start:
        word |= 1 << 16
    if end:
        word |= 1 << 17
    return word


def decode_command(word):
    return {
        "rows": (word & 0xFFF) + 1,
        "digits": ((word >> 12) & 3) + 1,
        "start": bool(word >> 16 & 1),
        "end": bool(word >> 17 & 1),
        "flags": (word >> 20) & 3,
    }


def error_names(errors):
    return [name for bit, name in sorted(ERROR_NAMES.items()) if errors & bit]


def beats_for(rows):
    return (rows + KEYS_PER_BEAT - 1) // KEYS_PER_BEAT


def column_beats(keys, rows=None, beats=None):
    """Frame a key list as column beats, with col_last on the final beat.

    `beats` may differ from ceil(rows/4) to build a column whose col_last
    comes early or late. Rows past the end of `keys` are sent as zero.
    """
    if rows is None:
        rows = len(keys)
    if beats is None:
        beats = beats_for(rows)
    padded = list(keys[:rows]) + [0] * (beats * KEYS_PER_BEAT)
    column = []
    for b in range(beats):
        slot = padded[b * KEYS_PER_BEAT:(b + 1) * KEYS_PER_BEAT]
        column.append((tuple(k & 0xFFFFFFFF for k in slot), b == beats - 1))
    return column


def sort_value(key, digits, flags=0):
    """The key field as the engine orders it, ascending and unsigned.

    DESCENDING inverts every digit and SIGNED the top bit of digit
    digits - 1, which is what the digit extraction does one digit at a time.
    """
    width = 8 * digits
    value = key & ((1 << width) - 1)
    if flags & DESCENDING:
        value ^= (1 << width) - 1
    if flags & SIGNED:
        value ^= 1 << (width - 1)
    return value


def extract_digit(key, digit, digits, flags=0):
    value = (key >> (8 * digit)) & 0xFF
    if flags & DESCENDING:
        value ^= 0xFF
    if flags & SIGNED and digit == digits - 1:
        value ^= 0x80
    return value


def sort_column(permutation, keys, digits, flags=0):
    """Stable LSD radix sort of one column, one 8-bit digit per pass.

    Each pass counts the digits, turns the counts into start offsets and
    scatters the rows in position order, as the lanes do.
    """
    n = len(permutation)
    for k in range(digits):
        counts = [0] * 256
        for row in permutation:
            counts[extract_digit(keys[row], k, digits, flags)] += 1

        offsets = [0] * 256
        total = 0
        for d in range(256):
            offsets[d] = total
            total += counts[d]

        result = [0] * n
        for row in permutation:
            d = extract_digit(keys[row], k, digits, flags)
            result[offsets[d]] = row
            offsets[d] += 1
        permutation = result
    return permutation


def sort_batch(columns, digit_counts, n, flags=None):
    """Permutation of one batch: columns from least to most significant."""
    if len(columns) != len(digit_counts):
        raise ValueError("one digit count per column")
    if flags is None:
        flags = [0] * len(columns)
    if len(flags) != len(columns):
        raise ValueError("one FLAGS value per column")
    permutation = list(range(n))
    for keys, digits, column_flags in zip(columns, digit_counts, flags):
        if len(keys) < n:
            raise ValueError("column shorter than n")
        permutation = sort_column(permutation, keys, digits, column_flags)
    return permutation


class Engine:
    """Batch and error rules of the engine, one command at a time.

    The frozen slice carries FLAGS but sorts every column ascending and
    unsigned, and so does this model unless use_flags is set.
    """

    def __init__(self, use_flags=False):
        self.use_flags = use_flags
        self.state = "idle"
        self.rows = 0
        self.permutation = None
        self.errors = 0
        self.permutations = []
        self.outcomes = []

    def _abort(self, end):
        self.permutation = None
        self.state = "idle" if end else "discard"

    def _take_column(self, stream, position):
        """Beats from `position` up to and including the next col_last."""
        beats = []
        while True:
            if position >= len(stream):
                raise ValueError("column stream ended without col_last")
            keys, last = stream[position]
            beats.append(keys)
            position += 1
            if last:
                return beats, position

    def _sort(self, command, beats):
        n = command["rows"]
        expected = beats_for(n)
        if len(beats) < expected:
            self.errors |= LAST_EARLY
            self._abort(command["end"])
            return "aborted LAST_EARLY"
        if len(beats) > expected:
            self.errors |= LAST_LATE
            self._abort(command["end"])
            return "aborted LAST_LATE"

        keys = [k for beat in beats for k in beat][:n]
        if self.permutation is None:
            self.permutation = list(range(n))
        flags = command["flags"] if self.use_flags else 0
        self.permutation = sort_column(self.permutation, keys, command["digits"], flags)
        if command["end"]:
            self.permutations.append(self.permutation)
            self.permutation = None
            self.state = "idle"
            return "sorted, streamed"
        return "sorted"

    def step(self, command, beats):
        n = command["rows"]

        # start flag always opens a batch
        if command["start"]:
            restarted = self.state == "open"
            if restarted:
                self.errors |= RESTARTED
            self.state = "open"
            self.rows = n
            self.permutation = None
            outcome = self._sort(command, beats)
            return "restarted, " + outcome if restarted else outcome

        # continuation
        if self.state == "open":
            if n != self.rows:
                self.errors |= ROWS_CHANGED
                self._abort(command["end"])
                return "refused ROWS_CHANGED"
            return self._sort(command, beats)

        if self.state == "idle":
            self.errors |= NOT_OPEN
            return "refused NOT_OPEN"

        if command["end"]:
            self.state = "idle"
        return "discarded"

    def run(self, commands):
        """Run (COMMAND word, beats) pairs, beats as (four keys, col_last).

        The beats of all commands form one stream, and each command takes
        the next column on it, so a col_last on the wrong beat shifts the
        columns seen by the following commands exactly as in the engine.
        """
        stream = [beat for _, beats in commands for beat in beats]
        position = 0
        for word, _ in commands:
            command = decode_command(word)
            beats, position = self._take_column(stream, position)
            self.outcomes.append(self.step(command, beats))
        if position != len(stream):
            raise ValueError("beats left after the last command")
        return self.permutations, self.errors


def run(commands, use_flags=False):
    engine = Engine(use_flags)
    permutations, errors = engine.run(commands)
    return permutations, errors, engine.outcomes
