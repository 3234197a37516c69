#!/usr/bin/env python3
"""Cycle-level throughput model of one column of the Caribou-RSE engine.

The model runs the count and scatter sweeps cycle by cycle with the real row
and position addresses, so bank and macro conflicts are those of the data.
It follows the micro-architecture closely where the rate is decided and
simplifies the rest:

* Bank arbiters, permutation-macro arbiters, request and scatter queues,
  credits, in-flight entries and position reads are modelled per cycle.
  The latencies below are our reading of the round-trip table and of the
  slice port timing, and only the queueing in between is simulated.
* Counter updates and offset reads are assumed to sustain one per cycle
  per lane (the bypass makes it so), and only their pipeline depth is added.
* Copy, clear and prefix are fixed lengths. Copy and the digit-0 clear
  overlap. No column is staged late, and the output stream is left out.
* The start and done handshakes of the sequencer are fixed delays, and the
  scatter drain ends four quiet cycles after the last write has landed.
* Round-robin pointers restart at every sweep, and only full columns of
  4,096 rows are modelled.

The scatter sweep writes a real permutation, which is checked against a
plain stable sort at the end of every digit.
"""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rse_model import sort_value  # noqa: E402

ROWS = 4096
LANES = 8
POSITIONS_PER_LANE = 512
BANKS = 16
PERM_MACROS = 32
REQUEST_CREDITS = 8
SCATTER_CREDITS = 8
POSITION_FIFO = 4

# Pipeline latencies in cycles. A lane decides one cycle before its issue
# register is loaded, so decision to usable key is the nine-cycle round trip
# plus one (REQUEST_TO_ARBITER + GRANT_TO_FILLED).
REQUEST_TO_ARBITER = 2
GRANT_TO_FILLED = 8
CREDIT_RETURN = 2
POSITION_READ = 2
RETIRE_TO_SCATTER_QUEUE = 5
SCATTER_GRANT_TO_WRITE = 2
COUNTER_PIPELINE = 3
SCATTER_OUTPUT = 4

START_DELAY = 2
DONE_DELAY = 2
QUIET_CYCLES = 4
COPY_PIPELINE = 4
CLEAR_CYCLES = 64
PREFIX_CYCLES = 64 + 10


def bank_of(row):
    return (row & 0xF) ^ ((row >> 8) & 0xF)


def perm_macro_of(position):
    return ((position >> 10) & 3) * 8 + ((position ^ (position >> 5)) & 7)


class RoundRobin:
    def __init__(self, size):
        self.size = size
        self.pointer = 0

    def grant(self, requests):
        for step in range(self.size):
            lane = (self.pointer + step) % self.size
            if lane in requests:
                self.pointer = (lane + 1) % self.size
                return lane
        return None


class Lane:
    def __init__(self, index, rows, inflight):
        self.index = index
        self.slice = index // 2
        self.rows = rows
        self.inflight_limit = inflight
        self.request_credits = REQUEST_CREDITS
        self.scatter_credits = SCATTER_CREDITS
        self.request_queue = collections.deque()
        self.scatter_queue = collections.deque()
        self.credit_returns = collections.deque()
        self.scatter_credit_returns = collections.deque()
        self.peak = 0

    def start(self, offsets):
        self.next_read = 0
        self.reads = collections.deque()
        self.inflight = collections.deque()
        self.retired = 0
        self.last_retire = None
        self.offsets = offsets

    def first_position(self):
        return self.index * POSITIONS_PER_LANE


def sweep(lanes, permutation, keys, digit, scatter, offsets):
    """One count or scatter sweep. Returns (cycles, last write, new permutation)."""
    shift = 8 * digit
    bank_arbiters = [RoundRobin(LANES) for _ in range(BANKS)]
    macro_arbiters = [RoundRobin(LANES) for _ in range(PERM_MACROS)]
    read_priority = [0] * (LANES // 2)
    busy_macros = collections.defaultdict(set)
    result = [None] * ROWS if scatter else None
    last_write = 0

    for lane in lanes:
        lane_offsets = offsets[lane.index] if scatter else None
        lane.start(lane_offsets)

    cycle = START_DELAY
    while True:
        if all(lane.retired == lane.rows for lane in lanes) and \
                all(not lane.scatter_queue for lane in lanes):
            break

        # request arbitration, heads only
        heads = collections.defaultdict(set)
        for lane in lanes:
            if lane.request_queue and lane.request_queue[0][0] <= cycle:
                heads[lane.request_queue[0][1]].add(lane.index)
        for bank, requests in heads.items():
            winner = bank_arbiters[bank].grant(requests)
            lane = lanes[winner]
            _, _, entry = lane.request_queue.popleft()
            entry[1] = cycle + GRANT_TO_FILLED
            lane.credit_returns.append(cycle + CREDIT_RETURN)

        # scatter arbitration, one write per macro
        heads = collections.defaultdict(set)
        for lane in lanes:
            if lane.scatter_queue and lane.scatter_queue[0][0] <= cycle:
                heads[lane.scatter_queue[0][1]].add(lane.index)
        for macro, requests in heads.items():
            winner = macro_arbiters[macro].grant(requests)
            lane = lanes[winner]
            _, _, position, row = lane.scatter_queue.popleft()
            write = cycle + SCATTER_GRANT_TO_WRITE
            busy_macros[write].add(macro)
            result[position] = row
            last_write = max(last_write, write)
            lane.scatter_credit_returns.append(cycle + CREDIT_RETURN)

        for lane in lanes:
            while lane.credit_returns and lane.credit_returns[0] <= cycle:
                lane.credit_returns.popleft()
                lane.request_credits += 1
            while lane.scatter_credit_returns and lane.scatter_credit_returns[0] <= cycle:
                lane.scatter_credit_returns.popleft()
                lane.scatter_credits += 1

            # gather issue
            if lane.reads and lane.reads[0][0] <= cycle and \
                    len(lane.inflight) < lane.inflight_limit and lane.request_credits > 0:
                _, row = lane.reads.popleft()
                entry = [row, None]
                lane.inflight.append(entry)
                lane.request_credits -= 1
                lane.request_queue.append((cycle + REQUEST_TO_ARBITER, bank_of(row), entry))
            lane.peak = max(lane.peak, len(lane.inflight))

            # retire in order
            head = lane.inflight[0] if lane.inflight else None
            if head is not None and head[1] is not None and head[1] <= cycle:
                if not scatter:
                    lane.inflight.popleft()
                    lane.retired += 1
                    lane.last_retire = cycle
                elif lane.scatter_credits > 0:
                    lane.inflight.popleft()
                    row = head[0]
                    d = (keys[row] >> shift) & 0xFF
                    position = lane.offsets[d]
                    lane.offsets[d] += 1
                    lane.scatter_credits -= 1
                    lane.scatter_queue.append(
                        (cycle + RETIRE_TO_SCATTER_QUEUE, perm_macro_of(position), position, row))
                    lane.retired += 1
                    lane.last_retire = cycle

        # position reads, scatter writes first, then alternating lanes
        busy = busy_macros.pop(cycle, set())
        for slice_index in range(LANES // 2):
            pair = lanes[2 * slice_index:2 * slice_index + 2]
            wants = {}
            for lane in pair:
                if lane.next_read < lane.rows and len(lane.reads) < POSITION_FIFO:
                    position = lane.first_position() + lane.next_read
                    macro = perm_macro_of(position)
                    if macro not in busy:
                        wants[lane.index % 2] = macro
            if len(wants) == 2 and wants[0] == wants[1]:
                winner = read_priority[slice_index]
                read_priority[slice_index] ^= 1
                wants = {winner: wants[winner]}
            for j in wants:
                lane = pair[j]
                position = lane.first_position() + lane.next_read
                lane.reads.append((cycle + POSITION_READ, permutation[position]))
                lane.next_read += 1

        cycle += 1

    # Credits still on their way home arrive long before the next sweep.
    for lane in lanes:
        lane.request_credits += len(lane.credit_returns)
        lane.scatter_credits += len(lane.scatter_credit_returns)
        lane.credit_returns.clear()
        lane.scatter_credit_returns.clear()

    if scatter:
        done = max(lane.last_retire for lane in lanes) + SCATTER_OUTPUT + DONE_DELAY
    else:
        done = max(lane.last_retire for lane in lanes) + COUNTER_PIPELINE + DONE_DELAY
    return done, last_write, result


def lane_offsets(permutation, keys, digit):
    shift = 8 * digit
    counts = [[0] * 256 for _ in range(LANES)]
    for p, row in enumerate(permutation):
        counts[p // POSITIONS_PER_LANE][(keys[row] >> shift) & 0xFF] += 1
    offsets = [[0] * 256 for _ in range(LANES)]
    base = 0
    for d in range(256):
        for lane in range(LANES):
            offsets[lane][d] = base
            base += counts[lane][d]
    return offsets


def stable_pass(permutation, keys, digit):
    shift = 8 * digit
    return sorted(permutation, key=lambda row: (keys[row] >> shift) & 0xFF)


def run_column(permutation, keys, inflight, digits=4, flags=0):
    # The digit extraction's inversions, applied to the whole key at once
    keys = [sort_value(key, digits, flags) for key in keys]
    lanes = [Lane(i, POSITIONS_PER_LANE, inflight) for i in range(LANES)]
    phases = [("copy", (ROWS + 15) // 16 + COPY_PIPELINE)]
    sweep_cycles = 0

    for digit in range(digits):
        if digit > 0:
            phases.append(("digit %d clear" % digit, START_DELAY + CLEAR_CYCLES + DONE_DELAY))

        count, _, _ = sweep(lanes, permutation, keys, digit, False, None)
        phases.append(("digit %d count" % digit, count))
        phases.append(("digit %d prefix" % digit, PREFIX_CYCLES))

        offsets = lane_offsets(permutation, keys, digit)
        scatter, last_write, result = sweep(lanes, permutation, keys, digit, True, offsets)
        drain = max(scatter, last_write + 1) + QUIET_CYCLES - scatter
        phases.append(("digit %d scatter" % digit, scatter))
        phases.append(("digit %d drain" % digit, drain))
        sweep_cycles += count + scatter

        if result != stable_pass(permutation, keys, digit):
            raise AssertionError("scatter sweep wrote a wrong permutation at digit %d" % digit)
        permutation = result

    return {
        "phases": phases,
        "total": sum(cycles for _, cycles in phases),
        "rate": 2 * ROWS * digits / sweep_cycles,
        "peak": max(lane.peak for lane in lanes),
    }


def random_keys(rng):
    return [rng.getrandbits(32) for _ in range(ROWS)]


def format_report(columns, seed, flags):
    width = 14
    header = "%-18s" % "phase" + "".join("%*s" % (width, label) for label, _ in columns)
    rule = "-" * len(header)
    lines = [header, rule]
    names = [name for name, _ in columns[0][1]["phases"]]
    for index, name in enumerate(names):
        lines.append("%-18s" % name + "".join(
            "%*d" % (width, result["phases"][index][1]) for _, result in columns))
    lines.append(rule)
    lines.append("%-18s" % "total" + "".join(
        "%*d" % (width, result["total"]) for _, result in columns))
    lines.append("%-18s" % "rows per cycle" + "".join(
        "%*.2f" % (width, result["rate"]) for _, result in columns))
    lines.append("%-18s" % "in-flight peak" + "".join(
        "%*d" % (width, result["peak"]) for _, result in columns))
    lines += [
        "",
        "One 32-bit column of 4,096 rows from a random permutation, seed %d." % seed,
        "The identifier column (key = row) runs at INFLIGHT 32 as the second",
        "column of a batch whose first column held random keys, and identifier",
        "x2 as the second of two identifier columns. Rows per cycle is the mean",
        "over the count and scatter sweeps, peak 8.",
    ]
    if flags:
        lines.append("FLAGS %d (descending %d, signed %d) on every column." %
                     (flags, flags & 1, flags >> 1))
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Column cycles of the Caribou-RSE engine.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inflight", type=int, nargs="+", default=[16, 32, 48])
    parser.add_argument("--flags", type=int, choices=range(4), default=0,
                        help="COMMAND FLAGS of every column (1 descending, 2 signed)")
    parser.add_argument("--output", help="write the table to this file as well")
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    start = list(range(ROWS))
    rng.shuffle(start)
    keys = random_keys(rng)

    columns = []
    for inflight in args.inflight:
        columns.append(("INFLIGHT %d" % inflight,
                         run_column(start, keys, inflight, flags=args.flags)))

    first = [sort_value(key, 4, args.flags) for key in random_keys(rng)]
    after_first = list(range(ROWS))
    for digit in range(4):
        after_first = stable_pass(after_first, first, digit)
    identifier = list(range(ROWS))
    columns.append(("identifier", run_column(after_first, identifier, 32, flags=args.flags)))

    # After an identifier column the permutation is the identity again (the
    # reverse with DESCENDING), and the eight lanes scatter digit 1 in lockstep.
    ordered = [sort_value(row, 4, args.flags) for row in identifier]
    after_identifier = list(range(ROWS))
    for digit in range(4):
        after_identifier = stable_pass(after_identifier, ordered, digit)
    columns.append(("identifier x2", run_column(after_identifier, identifier, 32,
                                                flags=args.flags)))

    report = format_report(columns, args.seed, args.flags)
    sys.stdout.write(report)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)


if __name__ == "__main__":
    main()
