#!/usr/bin/env python3
"""Scan chains of a final netlist, traced for the flush simulation and judged from its log."""

import argparse
import json
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
EXTRA_CYCLES = 128


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_top(text):
    """Splits a connection list at commas outside parentheses and braces."""
    parts = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    """The one module of a gate-level netlist: ports, instances and the loads of every net."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.instances = {}
        self.loads = {}
        if not Path(path).exists():
            fail(f"no netlist {path}")
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        if text.count("endmodule") != 1:
            fail(f"{self.path} holds {text.count('endmodule')} modules, expected one")
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                self.name = statement.split()[1].split("(")[0]
            elif keyword in ("input", "output", "inout"):
                self.declare(keyword, statement)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                fail(f"{self.path}: assign statements are not traced ({statement[:60]})")
            else:
                self.instance(statement)

    def declare(self, direction, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if not match:
            fail(f"{self.path}: unparsed declaration {statement[:60]}")
        msb, lsb, names = match.groups()
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            self.ports[clean(name)] = (direction, width)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: unparsed statement {statement[:60]}")
        cell, name, body = match.groups()
        name = clean(name)
        pins = {}
        for connection in split_top(body):
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                fail(f"{self.path}: unparsed connection {connection[:60]} of {name}")
            pin, expression = pin_match.groups()
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [clean(bit) for bit in split_top(expression[1:-1])]
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            elif expression:
                pins[pin] = clean(expression)
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, cell, pin))


def scan_ports(netlist):
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width == 0 or netlist.ports.get("scan_out", (None, 0))[1] != width:
        fail(f"{netlist.path}: scan_in and scan_out are missing or of different widths")
    return width


def trace(netlist, blocks):
    """Follows each chain from scan_in to scan_out, through buffers, inverters, scan flops and blocks."""
    chains = []
    faults = []
    on_chain = set()
    for chain in range(scan_ports(netlist)):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        path = []
        end = None
        while end is None:
            steps = []
            pending = [(net, 0)]
            while pending:
                current, extra = pending.pop()
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    steps.append(("port", current, extra))
                for instance, cell, pin in netlist.loads.get(current, []):
                    pins = netlist.instances[instance][1]
                    if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                        pending.append((pins["Y"], extra + (1 if INVERTER.match(cell) else 0)))
                    elif pin == "SI" and SCAN_FLOP.match(cell):
                        steps.append(("flop", instance, extra))
                    elif cell in blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                        steps.append(("block", (instance, cell, pin), extra))
            if len(steps) != 1:
                faults.append(f"chain {chain}: {len(steps)} scan loads after {length} flops on {net}")
                break
            kind, target, extra = steps[0]
            inversions += extra
            if kind == "port":
                end = target
                if target != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {target}")
            elif kind == "flop":
                if target in on_chain:
                    faults.append(f"chain {chain} meets {target} a second time")
                    break
                on_chain.add(target)
                length += 1
                inversions += 1
                net = netlist.instances[target][1].get("QN")
                if net is None:
                    faults.append(f"chain {chain}: {target} has no QN net")
                    break
            else:
                instance, cell, pin = target
                inner = int(pin[len("scan_in["):-1])
                if inner not in blocks[cell]:
                    faults.append(f"chain {chain} enters {instance} on a scan input that has no chain")
                    break
                block_chain = blocks[cell][inner]
                length += block_chain["length"]
                inversions += block_chain["inversions"]
                path.append(f"{instance}/{inner}")
                net = netlist.instances[instance][1].get(f"scan_out[{inner}]")
                if net is None:
                    faults.append(f"chain {chain}: {instance} has no scan_out[{inner}] net")
                    break
        chains.append({"chain": chain, "length": length, "inversions": inversions, "through": path})
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    missing = len(scan_flops) - len(on_chain)
    if missing:
        faults.append(f"{missing} of {len(scan_flops)} scan flops lie on no chain")
    for entry in chains:
        if entry["length"] == 0 and not faults:
            faults.append(f"chain {entry['chain']} holds no flop")
    return chains, faults, len(scan_flops)


def write_header(path, chains):
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inverts = ", ".join(str(entry["inversions"] % 2) for entry in chains)
    cycles = max(entry["length"] for entry in chains) + EXTRA_CYCLES
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")


def prepare_cells(kit, out):
    """Copies the kit's cell models for each Vt, with a 10 ps clock-to-output delay on flops and latches.

    The netlist carries its clock tree, which is zero-delay here, so the delay keeps the result
    from depending on the order in which the simulator settles the leaves of the tree.
    """
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(Path(kit).glob("asap7sc7p5t_*.v"))
    if len(sources) < 5:
        fail(f"cell models not found in {kit}")
    files = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", text, flags=re.M)
            if count == 0:
                fail(f"no flop outputs found in {source}")
        for vt in ("R", "L", "SL"):
            target = out / f"{source.stem}_{vt}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(target)
    return files


def command_prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    blocks = {}
    for block_path in arguments.block or []:
        block = Netlist(block_path)
        block_chains, block_faults, block_flops = trace(block, {})
        for text in block_faults:
            print(f"scan_shift: FAIL {block.name}: {text}")
        if block_faults:
            sys.exit(1)
        blocks[block.name] = {entry["chain"]: entry for entry in block_chains}
        print(f"scan_shift: block {block.name}, {block_flops} scan flops on {len(block_chains)} chains")
    netlist = Netlist(arguments.netlist)
    if netlist.name != arguments.top:
        fail(f"{arguments.netlist} holds {netlist.name}, expected {arguments.top}")
    undefined = sorted({cell for cell, _ in netlist.instances.values()
                        if not KIT_CELL.search(cell) and cell not in blocks and not cell.startswith("fake")})
    if undefined:
        fail(f"cells with no model: {' '.join(undefined)}")
    chains, faults, scan_flops = trace(netlist, blocks)
    for entry in chains:
        through = f", through {' '.join(entry['through'])}" if entry["through"] else ""
        print(f"scan_shift: chain {entry['chain']} has {entry['length']} flops and "
              f"{entry['inversions']} inversions{through}")
    for text in faults:
        print(f"scan_shift: FAIL {text}")
    if faults:
        sys.exit(1)
    write_header(out / "scan_chains.svh", chains)
    (out / "chains.json").write_text(json.dumps(chains, indent=1))
    write_files(out, arguments, [arguments.netlist] + (arguments.block or []))
    print(f"scan_shift: {netlist.name}, {scan_flops} own scan flops, {len(chains)} chains ready for the flush")


def write_files(out, arguments, netlists):
    cells = prepare_cells(arguments.kit, out / "cells")
    files = [str(path) for path in cells] + netlists + (arguments.model or []) + [arguments.testbench]
    files = [f"+incdir+{out}", f"+incdir+{Path(arguments.testbench).parent}"] + files
    lines = [re.sub(r"^(\+incdir\+)?(.*)$", lambda match: (match.group(1) or "") + str(Path(match.group(2)).resolve()), name)
             for name in files]
    (out / "files.f").write_text("\n".join(lines) + "\n")


def command_files(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist] + (arguments.block or []):
        if not Path(path).exists():
            fail(f"no netlist {path}")
    write_files(out, arguments, [arguments.netlist] + (arguments.block or []))
    print(f"scan_shift: file list of {arguments.netlist} written to {out}")


def command_verdict(arguments):
    chains = json.loads(Path(arguments.chains).read_text())
    log_path = Path(arguments.log)
    if not log_path.exists():
        fail(f"no simulation log {log_path}")
    log = log_path.read_text(errors="replace")
    status_path = Path(f"{arguments.log}.status")
    status = status_path.read_text().strip() if status_path.exists() else "missing"
    results = {}
    for match in re.finditer(r"^scan_shift: chain (\d+) length (\d+) compared (\d+) mismatches (\d+)(.*)$",
                             log, re.M):
        chain, length, compared, mismatches, rest = match.groups()
        results[int(chain)] = (int(length), int(compared), int(mismatches), rest.strip())
    faults = []
    for entry in chains:
        result = results.get(entry["chain"])
        if result is None:
            faults.append(f"chain {entry['chain']} has no result in {log_path}")
            continue
        length, compared, mismatches, rest = result
        if length != entry["length"] or compared < EXTRA_CYCLES:
            faults.append(f"chain {entry['chain']}: {compared} bits compared at length {length}")
        if mismatches:
            faults.append(f"chain {entry['chain']}: {mismatches} of {compared} bits wrong {rest}")
    if "scan_shift: flush done" not in log:
        faults.append(f"the flush did not finish ({log_path})")
    if status != "0":
        faults.append(f"the simulator ended with status {status}")
    for text in faults:
        print(f"scan_shift: FAIL {text}")
    if faults:
        sys.exit(1)
    longest = max(entry["length"] for entry in chains)
    print(f"scan_shift: PASS, {len(chains)} chains flushed, longest {longest} flops, {arguments.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--top", required=True)
    prepare.add_argument("--block", action="append", help="final netlist of a hardened block inside")
    prepare.add_argument("--model", action="append", help="simulation model of a macro")
    prepare.add_argument("--kit", required=True, help="folder of the kit's cell models")
    prepare.add_argument("--testbench", required=True)
    prepare.add_argument("--out", required=True)
    files = commands.add_parser("files")
    for option in ("--netlist", "--kit", "--testbench", "--out"):
        files.add_argument(option, required=True)
    files.add_argument("--block", action="append")
    files.add_argument("--model", action="append")
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--name", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        command_prepare(arguments)
    elif arguments.command == "files":
        command_files(arguments)
    else:
        command_verdict(arguments)


if __name__ == "__main__":
    main()
