#!/usr/bin/env python3
"""Targets of the specification that the sign-off does not measure, judged on the final layouts of both levels."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Bounds
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RANGE = (1.9, 2.1)
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 28.0
IR_DROP_MAX_PCT = 3.0
CLOCK_SPREAD_MAX_PS = 50.0
CELL_TARGET = 112000
CELL_TOLERANCE = 0.10
# Release 1.2 (hold repair recovery): the routed engine with its four slices, and the cells that
# the clock trees and later repairs add after placement repair, at most half of release 1.1's 22,563
ROUTED_CELLS_MAX = 120000
ADDED_CELLS_MAX = 22563 // 2
# SRAM clock pins against the flops' mean arrival, at both corners, from each clock tree stage
SRAM_CLOCK_OFFSET_MAX_PS = 15.0

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise Unreadable(f"no cell sizes in {' '.join(paths)}")
    return sizes


def read_def(path):
    """Die, rows and placed components of a DEF, in microns."""
    die = None
    rows = []
    components = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                break
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement, re.S)
            if not match:
                raise Unreadable(f"{path}: unparsed component {statement.strip()[:80]}")
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))
            statement = ""
    if units is None or die is None or not rows or not components:
        raise Unreadable(f"{path}: units, die area, rows or components missing")
    die_box = [value / units for value in (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))]
    row_ys = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 270.0
    core = (min(row[0] for row in rows) / units, row_ys[0] / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, (row_ys[-1] + row_height) / units)
    return die_box, core, components


def read_netlist_cells(path):
    """Cell name of every instance of a single-module netlist."""
    text = Path(path).read_text()
    if text.count("endmodule") != 1:
        raise Unreadable(f"{path} holds {text.count('endmodule')} modules, expected one")
    cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    cells = [cell for cell in cells if cell not in ("module", "input", "output", "wire")]
    if not cells:
        raise Unreadable(f"no instances in {path}")
    return cells


def read_netlist_connections(path):
    """Instances of a single-module netlist as (name, cell, {pin: net}), and the nets named in assigns."""
    text = Path(path).read_text()
    if text.count("endmodule") != 1:
        raise Unreadable(f"{path} holds {text.count('endmodule')} modules, expected one")
    body = text[text.index(";") + 1:text.index("endmodule")]
    instances = []
    assigned = set()
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            assigned.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement.strip()[len("assign"):]))
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed statement {' '.join(statement.split())[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net
        instances.append((name.lstrip("\\"), cell, connections))
    if not instances:
        raise Unreadable(f"no instances in {path}")
    return instances, assigned


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def interpolate(index, values, x):
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= x)
    fraction = (x - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def clock_tree_paths(lib_path):
    """Earliest and latest internal clock latency of a timing view as functions of the clk slew."""
    text = Path(lib_path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    paths = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*"
                          r'values\("([^"]*)"\)', text)
        if not match or match.group(1) not in templates:
            raise Unreadable(f"{lib_path}: no {kind}_clock_tree_path table")
        values = [float(value) for value in match.group(2).split(",")]
        paths[kind] = (templates[match.group(1)], values)
    return paths


class Checks:
    def __init__(self, only=()):
        self.failed = 0
        self.only = list(only)
        self.ran = []

    def result(self, name, passed, text):
        print(f"check_targets: {'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed += 1

    def run(self, name, function, *arguments):
        if self.only and name not in self.only:
            return
        self.ran.append(name)
        try:
            function(*arguments)
        except (Unreadable, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            self.result(name, False, f"cannot judge ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-build", required=True)
    parser.add_argument("--engine-build", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--engine-signoff", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--only", action="append", default=[],
                        help="judge only this target (repeatable), as a fault of one target does")
    arguments = parser.parse_args()

    slice_build = Path(arguments.slice_build)
    engine_build = Path(arguments.engine_build)
    slice_lef = slice_build / "abstract" / "rse_slice.lef"
    checks = Checks(arguments.only)
    state = {}

    def sizes():
        if "sizes" not in state:
            state["sizes"] = read_lef_sizes(arguments.lef + [str(slice_lef)])
        return state["sizes"]

    def engine_def():
        if "engine_def" not in state:
            state["engine_def"] = read_def(engine_build / "final" / "final.def")
        return state["engine_def"]

    # Slice utilization
    # Cells, taps and macros over the core, fill left out. The outline is fixed at RTL freeze and
    # one point is about 140 um2 of cells, which the clock tree and hold repair can move between
    # builds, so the final layout must land within one point of 54%.
    def utilization():
        _, core, components = read_def(slice_build / "final" / "final.def")
        table = sizes()
        missing = sorted({master for _, master, *_ in components if master not in table})
        if missing:
            raise Unreadable(f"no LEF size for {' '.join(missing[:5])}")
        used = sum(table[master][0] * table[master][1] for _, master, *_ in components if not FILL.match(master))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        value = 100.0 * used / core_area
        checks.result("slice_utilization", abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                      f"{value:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                      f"(target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE:.0f} point)")

    # Engine outline
    def outline():
        die, _, _ = engine_def()
        width = die[2] - die[0]
        height = die[3] - die[1]
        ratio = width / height
        checks.result("engine_outline", ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1],
                      f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 (allowed {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    # Channels between neighbouring slices, from their placed boxes
    def channels():
        _, _, components = engine_def()
        width, height = sizes()["rse_slice"]
        boxes = []
        for name, master, x, y, orientation in components:
            if master != "rse_slice":
                continue
            if orientation in ("E", "W", "FE", "FW"):
                boxes.append((x, y, x + height, y + width, name))
            else:
                boxes.append((x, y, x + width, y + height, name))
        if len(boxes) != 4:
            raise Unreadable(f"{len(boxes)} slices placed, expected 4")
        boxes.sort()
        gaps = []
        for left, right in zip(boxes, boxes[1:]):
            if min(left[3], right[3]) <= max(left[1], right[1]):
                raise Unreadable(f"{left[4]} and {right[4]} do not stand in one row")
            gaps.append(right[0] - left[2])
        text = ", ".join(f"{left[4]}-{right[4]} {gap:.2f}" for left, right, gap in zip(boxes, boxes[1:], gaps))
        checks.result("slice_channels", all(0.0 <= gap <= CHANNEL_MAX_UM for gap in gaps),
                      f"{text} um (at most {CHANNEL_MAX_UM:.0f})")

    # SLVT share of each level's own cells
    def slvt_share(level, netlist):
        cells = [cell for cell in read_netlist_cells(netlist) if KIT_CELL.search(cell)]
        slvt = sum(1 for cell in cells if SLVT.search(cell))
        share = 100.0 * slvt / len(cells)
        checks.result(f"slvt_share_{level}", share <= SLVT_MAX_PCT,
                      f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")
        state[f"cells_{level}"] = len(cells)

    # Static drop per rail, both levels added
    # Each report must be of the layout judged here, so its recorded DEF checksum is compared.
    def ir_drop():
        drops = {}
        for level, folder, build in (("slice", arguments.slice_signoff, slice_build),
                                     ("engine", arguments.engine_signoff, engine_build)):
            report = json.loads((Path(folder) / "report.json").read_text())
            inputs = report.get("inputs", {})
            layout = str(build / "final" / "final.def")
            if inputs.get(layout) != sha256(layout):
                raise Unreadable(f"{folder}/report.json was not made from {layout}")
            items = report["checks"]["ir"]["items"]
            for item in items:
                match = re.match(r"drop/(\S+)$", item["name"])
                value = re.match(r"([0-9.]+) %", item.get("text", ""))
                if not match or not value:
                    raise Unreadable(f"unparsed ir item in {folder}: {item}")
                drops.setdefault(match.group(1), {})[level] = float(value.group(1))
        if not drops:
            raise Unreadable("no drop figures in the reports")
        for net, levels in sorted(drops.items()):
            if set(levels) != {"slice", "engine"}:
                raise Unreadable(f"{net} is reported at one level only")
            total = levels["slice"] + levels["engine"]
            checks.result(f"ir_drop_{net}", total <= IR_DROP_MAX_PCT,
                          f"slice {levels['slice']:.3f}% + engine {levels['engine']:.3f}% = {total:.3f}% "
                          f"(at most {IR_DROP_MAX_PCT:.0f}%)")

    # Clock insertion across the levels
    # Each slice counts with its pin arrival plus the middle of its view's earliest and latest
    # internal latency at the slew on its pin, which is also what the tree builder balances.
    # Sign-off times the crossings through the view but never flat, and each level was closed
    # against port budgets counted from its own registers' mean arrival, so a skew between a slice
    # and the band moves straight from one side's budget to the other. We hold it to 5% of the
    # period, close to the 30 ps setup uncertainty that each level already carries.
    def clock():
        view = slice_build / "abstract" / "rse_slice_ss.lib"
        built_with = (engine_build / "final" / "inputs.sha256").read_text()
        lef_sum = sha256(slice_lef)
        if lef_sum not in built_with:
            raise Unreadable(f"the engine was not built on {slice_lef}")
        paths = clock_tree_paths(view)
        text = Path(arguments.clock_report).read_text()
        slices = re.findall(r"^slice (\S+) arrival (-?[0-9.]+) slew ([0-9.]+)$", text, re.M)
        registers = re.search(r"^registers (\d+) earliest (-?[0-9.]+) mean (-?[0-9.]+) latest (-?[0-9.]+)$", text, re.M)
        if len(slices) != 4 or not registers:
            raise Unreadable(f"unparsed clock report {arguments.clock_report}")
        insertions = {}
        for name, arrival, slew in slices:
            earliest = float(arrival) + interpolate(*paths["min"], float(slew))
            latest = float(arrival) + interpolate(*paths["max"], float(slew))
            insertions[name] = (earliest + latest) / 2.0
            print(f"check_targets: clock {name} pin {float(arrival):.1f} ps, inside {earliest:.1f} to {latest:.1f} ps")
        count, first, mean, last = registers.groups()
        print(f"check_targets: clock {count} engine registers {float(first):.1f} to {float(last):.1f} ps, "
              f"mean {float(mean):.1f} ps")
        figures = list(insertions.values()) + [float(mean)]
        slice_spread = max(insertions.values()) - min(insertions.values())
        spread = max(figures) - min(figures)
        text = ", ".join(f"{name} {value:.1f}" for name, value in insertions.items())
        checks.result("clock_insertion", spread <= CLOCK_SPREAD_MAX_PS,
                      f"{text}, engine registers {float(mean):.1f} ps: spread {spread:.1f} ps, "
                      f"{slice_spread:.1f} ps among slices (at most {CLOCK_SPREAD_MAX_PS:.0f})")

    # Placed cells of the whole engine
    # The requirement counts cells as placed, and the plan counts them after placement and its
    # repair, before the clock trees and hold repair, which the routed count below also holds. Each
    # level's placement report gives its count, and the engine's must add up with four slices.
    def placed_counts(path):
        counts = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
        return counts

    def cell_count():
        if "cells_slice" not in state or "cells_engine" not in state:
            raise Unreadable("cell counts of the netlists are missing")
        slice_placed = placed_counts(slice_build / "report" / "summary.rpt")
        engine_placed = placed_counts(engine_build / "report" / "summary.rpt")
        for name, counts, keys in (("slice", slice_placed, ("cells",)),
                                   ("engine", engine_placed, ("cells", "cells_with_slices"))):
            for key in keys:
                if key not in counts:
                    raise Unreadable(f"the {name}'s placement report has no '{key}' line")
        total = engine_placed["cells_with_slices"]
        if total != engine_placed["cells"] + 4 * slice_placed["cells"]:
            raise Unreadable(f"the engine's placed count {total} is not its own "
                             f"{engine_placed['cells']} and four slices of {slice_placed['cells']}")
        routed = state["cells_engine"] + 4 * state["cells_slice"]
        state["placed_total"] = total
        low = CELL_TARGET * (1 - CELL_TOLERANCE)
        high = CELL_TARGET * (1 + CELL_TOLERANCE)
        checks.result("placed_cells", low <= total <= high,
                      f"placed {engine_placed['cells']} + 4 x {slice_placed['cells']} = {total} "
                      f"({100.0 * (total - CELL_TARGET) / CELL_TARGET:+.1f}% against {CELL_TARGET}, "
                      f"allowed {low:.0f} to {high:.0f})")

    # Routed cells of the whole engine, and those added after placement repair
    def routed_cells():
        if "placed_total" not in state:
            raise Unreadable("the placed count was not read")
        routed = state["cells_engine"] + 4 * state["cells_slice"]
        added = routed - state["placed_total"]
        checks.result("routed_cells", routed <= ROUTED_CELLS_MAX and added <= ADDED_CELLS_MAX,
                      f"routed {state['cells_engine']} + 4 x {state['cells_slice']} = {routed} "
                      f"(at most {ROUTED_CELLS_MAX}), {added:+d} after placement repair "
                      f"(at most {ADDED_CELLS_MAX})")

    # SRAM clock latency, from the final stage's report of each level (its own extraction)
    def sram_clock():
        texts = []
        worst = 0.0
        for name, build in (("slice", slice_build), ("engine", engine_build)):
            lines = (build / "final" / "sram_clock.rpt").read_text().splitlines()
            rows = [line.split() for line in lines[1:] if line.strip()]
            if not rows or any(len(row) != 6 for row in rows):
                raise Unreadable(f"the {name}'s final/sram_clock.rpt has no rows or a malformed one")
            for corner, clock, mean, low, high, count in rows:
                worst = max(worst, abs(float(low)), abs(float(high)))
                texts.append(f"{name} {corner} {float(low):+.1f} to {float(high):+.1f} ps ({count})")
        checks.result("sram_clock", worst <= SRAM_CLOCK_OFFSET_MAX_PS,
                      f"SRAM clock pins from the flops' mean: {', '.join(texts)} "
                      f"(at most {SRAM_CLOCK_OFFSET_MAX_PS:.0f} ps either way)")

    # Slew, capacitance and fanout of the scan_en tree, which the case analysis of both modes hides
    def enable_electrical():
        texts = []
        total = 0
        for name, build in (("slice", slice_build), ("engine", engine_build)):
            counts = placed_counts(build / "final" / "summary.rpt")
            if "scan_en_electrical_violations" not in counts:
                raise Unreadable(f"the {name}'s final summary has no scan_en_electrical_violations line")
            total += counts["scan_en_electrical_violations"]
            texts.append(f"{name} {counts['scan_en_electrical_violations']}")
        checks.result("enable_electrical", total == 0,
                      f"slew, capacitance and fanout misses with scan_en free: {', '.join(texts)}")

    # The scan_en tree of each level as the stitch built it, on the final netlist
    # The port drives one BUFx12f root; each buffer scan_en_buffer_L_I drives only the A pins of
    # level L-1 (at most eight), and level 0 (BUFx4, at most 24) only SE pins of scan flops and clock
    # gates and the slices' scan_en pins. Every such pin hangs on a leaf, no other pin on any net of
    # the tree, and no buffer stands outside it: a repair that rebuilt or tapped the tree fails here.
    def enable_tree_of(name, netlist):
        instances, assigned = read_netlist_connections(netlist)
        pattern = re.compile(r"^scan_en_buffer_(\d+)_(\d+)$")
        buffers = {}
        loads = {}
        for instance, cell, connections in instances:
            match = pattern.match(instance)
            if match:
                buffers[instance] = (int(match.group(1)), cell, connections)
            for pin, net in connections.items():
                loads.setdefault(net, []).append((instance, cell, pin))
        faults = []
        if not buffers:
            raise Unreadable(f"{netlist}: no scan_en_buffer_* cells")
        top = max(level for level, _, _ in buffers.values())
        sink_pins = [(instance, pin) for instance, cell, connections in instances for pin in connections
                     if (re.match(r"^(SDF|ICG)", cell) and pin == "SE") or (cell == "rse_slice" and pin == "scan_en")]
        reached = set()
        seen = set()
        pending = [("scan_en", top + 1)]
        while pending:
            net, level = pending.pop()
            if net in assigned:
                faults.append(f"net {net} is named in an assign")
            children = [entry for entry in loads.get(net, [])
                        if not (entry[0] in buffers and entry[2] == "Y" and net != "scan_en")]
            limit = 1 if level == top + 1 else (24 if level == 0 else 8)
            if len(children) > limit:
                faults.append(f"net {net} of level {level} has {len(children)} loads (at most {limit})")
            for instance, cell, pin in children:
                if level > 0 and instance in buffers and pin == "A" and buffers[instance][0] == level - 1:
                    child_level, child_cell, connections = buffers[instance]
                    wanted = "BUFx4_ASAP7_75t_R" if child_level == 0 else "BUFx12f_ASAP7_75t_R"
                    if child_cell != wanted:
                        faults.append(f"{instance} is {child_cell}, not {wanted}")
                    if instance in seen:
                        faults.append(f"{instance} is reached twice")
                    seen.add(instance)
                    if "Y" not in connections:
                        faults.append(f"{instance} drives nothing")
                    else:
                        pending.append((connections["Y"], child_level))
                elif level == 0 and (instance, pin) in set(sink_pins):
                    reached.add((instance, pin))
                else:
                    faults.append(f"{instance}/{pin} ({cell}) on {net} of level {level}")
        outside = sorted(set(buffers) - seen)
        if outside:
            faults.append(f"{len(outside)} scan_en buffers outside the tree, such as {outside[0]}")
        missed = [f"{instance}/{pin}" for instance, pin in sink_pins if (instance, pin) not in reached]
        if missed:
            faults.append(f"{len(missed)} of {len(sink_pins)} enable pins not on a leaf, such as {missed[0]}")
        for fault in faults[:8]:
            print(f"check_targets: enable_tree {name}: {fault}")
        state.setdefault("enable_tree", []).append(
            (name, len(faults), f"{name} {len(sink_pins)} pins, {len(seen)} buffers in {top + 1} levels, "
                                f"{len(faults)} faults"))

    def enable_tree():
        enable_tree_of("slice", slice_build / "final" / "rse_slice.v")
        enable_tree_of("engine", engine_build / "final" / "rse_engine.v")
        rows = state["enable_tree"]
        checks.result("enable_tree", all(count == 0 for _, count, _ in rows),
                      "scan_en tree as stitched: " + ", ".join(text for _, _, text in rows))

    checks.run("slice_utilization", utilization)
    checks.run("engine_outline", outline)
    checks.run("slice_channels", channels)
    checks.run("slvt_share_slice", slvt_share, "slice", slice_build / "final" / "rse_slice.v")
    checks.run("slvt_share_engine", slvt_share, "engine", engine_build / "final" / "rse_engine.v")
    checks.run("ir_drop", ir_drop)
    checks.run("clock_insertion", clock)
    checks.run("placed_cells", cell_count)
    checks.run("routed_cells", routed_cells)
    checks.run("sram_clock", sram_clock)
    checks.run("enable_electrical", enable_electrical)
    checks.run("enable_tree", enable_tree)

    unknown = [name for name in checks.only if name not in checks.ran]
    if unknown:
        print(f"check_targets: no target named {' '.join(unknown)}")
        sys.exit(1)
    if checks.failed:
        print(f"check_targets: {checks.failed} targets missed or not judged")
        sys.exit(1)
    print("check_targets: every target met")


if __name__ == "__main__":
    main()
