#!/usr/bin/env python3
"""Hold the flow's estimate loses by sign-off, per kind of endpoint, and the margin it asks for.

Reads lists written by scripts/endpoint_slacks.tcl (pin, slack ps, kind, start point): one on the
global-route estimate (--estimate) and one on the final layout with sign-off's parasitics
(--final), and optionally flat timing's lists (flow/flat_timing.tcl with FLAT_HOLD_LIST=1) with
the prefix of the copies (--flat, --copies). Endpoints are compared pin by pin. The margin is
the largest loss of an endpoint that lay within --window ps above the margin in force at global
route, plus the largest loss inside the engine of an endpoint with under --near ps alone, rounded
up to the next whole ps. Input-port paths are split from register paths because their loss grows
with their slack.

Fails on an unreadable, empty or malformed list, and when no endpoint lies in the window.
"""

import argparse
import math
import sys


def read_list(path, kinds=True):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_gap: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) < 2 or (kinds and len(fields) < 4):
            sys.exit(f"hold_gap: {path} line {number} is not a slack line: {line!r}")
        try:
            slack = float(fields[1])
        except ValueError:
            sys.exit(f"hold_gap: {path} line {number} has no slack: {line!r}")
        kind = fields[2] if kinds else ""
        if kinds and kind in ("data", "sram") and "/" not in fields[3]:
            kind += " from port"
        table[fields[0]] = (slack, kind)
    if not table:
        sys.exit(f"hold_gap: {path} lists no endpoint")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--margin-in-force", type=float, required=True)
    parser.add_argument("--window", type=float, default=6.0)
    parser.add_argument("--flat", action="append", default=[])
    parser.add_argument("--copies", default="u_slice0 u_slice1 u_slice2 u_slice3")
    parser.add_argument("--near", type=float, default=25.0)
    parser.add_argument("--level", choices=("slice", "engine"), required=True)
    args = parser.parse_args()

    estimate = read_list(args.estimate)
    final = read_list(args.final)
    low = args.margin_in_force
    high = low + args.window

    print(f"rse_{args.level}: hold at FF, global-route estimate against the final layout")
    print(f"{'kind':<16} {'pins':>6} {'max loss':>9} | {'in window':>9} {'max loss':>9} {'final min':>9}")
    window_worst = None
    for kind in sorted({k for _, k in estimate.values()}):
        losses = [(estimate[p][0] - final[p][0], p) for p in estimate
                  if estimate[p][1] == kind and p in final]
        if not losses:
            continue
        near = [(loss, p) for loss, p in losses if low <= estimate[p][0] < high]
        near_max = max(near)[0] if near else None
        final_min = min(final[p][0] for _, p in near) if near else None
        print(f"{kind:<16} {len(losses):>6} {max(losses)[0]:>9.2f} | {len(near):>9} "
              f"{'-' if near_max is None else f'{near_max:.2f}':>9} "
              f"{'-' if final_min is None else f'{final_min:.2f}':>9}")
        if near and (window_worst is None or near_max > window_worst[0]):
            window_worst = (near_max, kind, max(near)[1])
    if window_worst is None:
        sys.exit(f"hold_gap: no endpoint between {low} and {high} ps at global route")
    print(f"largest loss in the window [{low:g}, {high:g}) ps: {window_worst[0]:.2f} ps "
          f"({window_worst[1]}, {window_worst[2]})")

    flat_loss = 0.0
    if args.flat:
        flat = {}
        for path in args.flat:
            for pin, (slack, _) in read_list(path, kinds=False).items():
                flat[pin] = min(slack, flat.get(pin, math.inf))
        copies = args.copies.split()
        losses = []
        for pin, (slack, kind) in final.items():
            if slack >= args.near:
                continue
            names = [f"{copy}/{pin}" for copy in copies] if args.level == "slice" else [pin]
            for name in names:
                if name in flat:
                    losses.append((slack - flat[name], name))
        if not losses:
            sys.exit("hold_gap: no endpoint of the final list is in the flat lists")
        flat_loss = max(0.0, max(losses)[0])
        print(f"largest loss inside the engine, endpoints under {args.near:g} ps alone: "
              f"{max(losses)[0]:.2f} ps ({max(losses)[1]}, {len(losses)} endpoints compared)")
    margin = math.ceil(window_worst[0] + flat_loss)
    print(f"hold margin: {margin} ps")


if __name__ == "__main__":
    main()
