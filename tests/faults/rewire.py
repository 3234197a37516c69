#!/usr/bin/env python3
"""Connects one pin of one instance of a flat gate-level netlist to another net, in place."""

import argparse
import re
import sys
from pathlib import Path

CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-F]+")


def written(name):
    """A name as the netlist writes it: escaped, with its closing space, where it holds more than word characters."""
    if re.fullmatch(r"[A-Za-z_]\w*", name) or CONSTANT.fullmatch(name):
        return name
    return f"\\{name} "


def connection(body, pin):
    found = list(re.finditer(r"\." + re.escape(pin) + r"\(([^()]*)\)", body))
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="an existing net, a constant such as 1'b0, or a new wire, which is left undriven")
    target.add_argument("--own", metavar="PIN", help="the net on another pin of the same instance")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()

    # Instance statement
    heads = list(re.finditer(r"^\s*\S+\s+" + re.escape(written(arguments.instance)) + r"\s*\(", text, re.M))
    if len(heads) != 1:
        sys.exit(f"rewire: {len(heads)} instances named {arguments.instance} in {path}")
    start = heads[0].end()
    end = text.index(");", start)
    body = text[start:end]

    # New connection
    pin = connection(body, arguments.pin)
    if pin is None:
        sys.exit(f"rewire: {arguments.instance} has no single connection of pin {arguments.pin}")
    if arguments.own:
        own = connection(body, arguments.own)
        if own is None or not own.group(1).strip():
            sys.exit(f"rewire: {arguments.instance} has no net on pin {arguments.own}")
        net = own.group(1)
    else:
        net = written(arguments.net)
        declared = re.search(r"^\s*(wire|input|output|inout)\b[^;]*" + re.escape(net.rstrip()) + r"\s*[;,]", text, re.M)
        if not CONSTANT.fullmatch(arguments.net) and not declared:
            first_wire = re.search(r"^\s*wire\b", text[:start], re.M)
            text = text[:first_wire.start()] + f" wire {net};\n" + text[first_wire.start():]
            start += len(f" wire {net};\n")
    old = pin.group(1).strip()
    text = text[:start + pin.start(1)] + net + text[start + pin.end(1):]

    # The netlist is replaced, not rewritten, so that a hard link to it keeps the original.
    temporary = path.with_name(path.name + ".rewiring")
    temporary.write_text(text)
    temporary.replace(path)
    print(f"rewire: {arguments.instance}/{arguments.pin} moved from {old} to {net.strip()} in {path}")


if __name__ == "__main__":
    main()
