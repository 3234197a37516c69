#!/usr/bin/env python3
"""Budget view of the slice for the engine's repairs: the slow view with each port held to its budget.

The engine's flow times each slice by its Liberty view, so repair at the top meets the clock over
the whole path and takes whatever the slice leaves. Flat timing then found the top's side of many
slice ports longer than the slice's port budgets allow (run FT1). In this copy of the slow view:

- every clock-to-output arc delays by the slice's mean clock latency plus the period, less the
  setup uncertainty and the port's output budget, so that the top's side of each output keeps
  within its budget;
- every setup check of an input asks for the period, less the uncertainty, the port's input budget
  and the mean clock latency, so that each input comes within its budget of the slice's registers.

A port's budget is the tightest [[timing.port]] entry that names it, as sign-off and flat timing take
it (the '*' entries alone with --star-only, as up to release 1.1).

- both clock-tree paths of the clock pin take the mean latency, so that the engine's clock tree,
  which is built on this view, balances the slice's registers on average against its own. On its
  largest clock-tree path (about 290 ps) the tree had clocked the slices' registers 54.9 ps ahead of
  the top's (run OC2).

Each table is shifted so that its first entry (sharpest edge, least load) takes that value, and
the others keep their distance from it, so a heavier load still costs time.

The mean latency is taken midway between the view's least and greatest clock tree path. Hold
checks and every other arc stay as written, and only the engine's clock tree and the repairs after
it read this view: timing reports, the fast corner and sign-off read the slice's own views. The view is a
generated file and is never committed.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def port_entries(files, mode):
    """The [[timing.port]] entries of a mode: (name pattern, {side: budget in ns})."""
    entries = []
    for name in files:
        for entry in tomllib.loads(Path(name).read_text()).get("timing", {}).get("port", []):
            if mode not in entry.get("modes", [mode]):
                continue
            sides = {side: float(entry[f"{side}_ns"][1]) for side in ("input", "output") if f"{side}_ns" in entry}
            entries.append((entry.get("name", "*"), sides))
    for side in ("input", "output"):
        if not any(pattern == "*" and side in sides for pattern, sides in entries):
            sys.exit(f"budget_view: no '*' entry gives an {side} budget in mode {mode}")
    return entries


def port_budget(entries, port, side, star_only):
    """The tightest budget (ns) of the entries that name a port, as sign-off and flat timing take it.

    With star_only, the '*' entries alone bind, as in releases up to 1.1: the interfaces' budgets
    are the measured outside delays of release 1.0's top plus 25 ps, and held to them the repairs
    of that top stalled at global route (run T3).
    """
    values = [sides[side] for pattern, sides in entries
              if side in sides and (pattern == "*" or (not star_only and fnmatch.fnmatchcase(port, pattern)))]
    return min(values)


def clock(limits, name):
    for entry in tomllib.loads(Path(limits).read_text()).get("timing", {}).get("clock", []):
        if entry.get("name") == name:
            return float(entry["period_ns"]), float(entry["uncertainty_ns"][1])
    sys.exit(f"budget_view: {limits} has no clock {name}")


def first_value(text, timing_type):
    match = re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;\s*cell_rise\(\w+\)\s*\{\s*values\(\s*\"([^\"]*)\"",
                      text)
    if not match:
        sys.exit(f"budget_view: no {timing_type} arc in the view")
    return float(match.group(1).split(",")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the slice's slow Liberty view")
    parser.add_argument("--budgets", required=True, nargs="+", help="files with the slice's [[timing.port]] entries")
    parser.add_argument("--limits", required=True, help="the slice's limits, for the clock")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--margin-ps", type=float, default=10.0, help="kept in hand on each side")
    parser.add_argument("--star-only", action="store_true", help="hold every port to the '*' entries alone")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.view).read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit("budget_view: the view's time unit is not 1ps")
    entries = port_entries(arguments.budgets, arguments.mode)
    period, uncertainty = clock(arguments.limits, arguments.clock)
    latency = (first_value(text, "min_clock_tree_path") + first_value(text, "max_clock_tree_path")) / 2

    def output_delay(port):
        budget = port_budget(entries, port, "output", arguments.star_only)
        return latency + 1000.0 * (period - uncertainty - budget) + arguments.margin_ps

    def input_setup(port):
        budget = port_budget(entries, port, "input", arguments.star_only)
        return 1000.0 * (period - uncertainty - budget) - latency + arguments.margin_ps

    lines = text.split("\n")
    stack = []           # open groups: [header, timing_type]
    pin = None
    changed = {"output": 0, "input": 0}
    replace_with = None  # value for the values() lines of the group at hand
    out = []
    block = []           # lines of a values() table being read
    for line in lines:
        stripped = line.strip()
        if replace_with is not None and (block or stripped.startswith("values(")):
            block.append(line)
            if not stripped.endswith(");"):
                continue
            # The table is shifted so that its first entry (the sharpest edge, the least load)
            # takes the budget's value; the rest keep their distance from it.
            first = float(NUMBER.search(block[0].partition('"')[2]).group(0))
            for table_line in block:
                head, quote, rest = table_line.partition('"')
                body, _, tail = rest.rpartition('"')
                body = NUMBER.sub(lambda m: f"{float(m.group(0)) - first + replace_with:.2f}", body)
                out.append(head + quote + body + '"' + tail)
            block = []
            continue
        if stripped.endswith("{"):
            header = stripped[:-1].strip()
            stack.append([header, None])
            match = re.match(r'pin\("([^"]+)"\)', header)
            if match:
                pin = match.group(1)
            replace_with = None
            if len(stack) >= 2 and stack[-2][0] == "timing()" and pin != arguments.clock_pin:
                kind = stack[-2][1]
                if kind == "rising_edge" and re.match(r"cell_(rise|fall)\(", header):
                    replace_with = output_delay(pin)
                    changed["output"] += 1
                elif kind == "setup_rising" and re.match(r"(rise|fall)_constraint\(", header):
                    replace_with = input_setup(pin)
                    changed["input"] += 1
            # Both clock-tree paths take the mean latency, so the clock tree balances the slice's
            # registers on average against the top's, not its latest register.
            if len(stack) >= 2 and stack[-2][0] == "timing()" and stack[-2][1] in ("min_clock_tree_path", "max_clock_tree_path") \
                    and re.match(r"cell_(rise|fall)\(", header):
                replace_with = latency
        elif stripped == "}":
            if stack:
                header = stack.pop()[0]
                if header.startswith("pin("):
                    pin = None
            replace_with = None
        else:
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if match and stack:
                stack[-1][1] = match.group(1)
        out.append(line)

    if changed["output"] == 0 or changed["input"] == 0:
        sys.exit(f"budget_view: changed {changed['output']} output and {changed['input']} input tables; "
                 "the view has no arcs of one kind")
    result = "\n".join(out)
    result = result.replace("library (", "/* Budget view made by flow/budget_view.py; not for sign-off. */\nlibrary (", 1)
    Path(arguments.out).write_text(result)
    print(f"budget_view: mean clock latency {latency:.1f} ps; output arcs {output_delay('*'):.1f} ps at the "
          f"'*' budget ({changed['output']} tables), input setup {input_setup('*'):.1f} ps ({changed['input']} tables), "
          f"{'the * entries alone' if arguments.star_only else 'each port held to its tightest entry'}")


if __name__ == "__main__":
    main()
