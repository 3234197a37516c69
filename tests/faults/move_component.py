#!/usr/bin/env python3
"""Moves one placed component of a DEF sideways, in place."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("component")
    parser.add_argument("dx_um", type=float, help="distance east in microns, west where negative")
    arguments = parser.parse_args()

    placement = re.compile(r"^(\s*-\s+" + re.escape(arguments.component)
                           + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
    units = None
    moved = 0
    temporary = f"{arguments.def_file}.moving"
    with open(arguments.def_file) as source, open(temporary, "w") as target:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placement.match(line)
            if match and units is not None:
                x = int(match.group(2)) + round(arguments.dx_um * units)
                line = f"{match.group(1)}{x}{match.group(3)}\n"
                moved += 1
            target.write(line)
    if moved != 1:
        os.remove(temporary)
        sys.exit(f"move_component: {moved} placements of {arguments.component} in {arguments.def_file}")
    os.replace(temporary, arguments.def_file)
    print(f"move_component: {arguments.component} moved {arguments.dx_um:+.3f} um in {arguments.def_file}")


if __name__ == "__main__":
    main()
