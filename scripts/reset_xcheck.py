#!/usr/bin/env python3
"""Verdict of the four-state reset run, from its log and exit status."""

import argparse
import re
import sys
from pathlib import Path

SIGNALS = ("col_ready", "perm_valid", "perm_last", "apb_pready", "apb_pslverr", "apb_prdata")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    faults = []
    log_path = Path(arguments.log)
    status_path = Path(f"{arguments.log}.status")
    if not log_path.exists() or not status_path.exists():
        print(f"reset_xcheck: FAIL {arguments.name}: no log or exit status at {log_path}")
        sys.exit(1)
    log = log_path.read_text(errors="replace")
    status = status_path.read_text().strip()

    # Samples per output
    for signal in SIGNALS:
        match = re.search(rf"^reset_xcheck: signal {signal} unknown (\d+) of (\d+)$", log, re.M)
        if not match:
            faults.append(f"no result for {signal}")
            continue
        unknown, samples = (int(value) for value in match.groups())
        print(f"reset_xcheck: {signal} unknown in {unknown} of {samples} samples")
        if samples == 0 or unknown:
            faults.append(f"{signal} unknown in {unknown} of {samples} samples")
    match = re.search(r"^reset_xcheck: signal col_ready_perm_valid_in_reset high_or_unknown (\d+)$", log, re.M)
    if not match:
        faults.append("no result for col_ready and perm_valid during reset")
    elif int(match.group(1)):
        faults.append(f"col_ready or perm_valid not low in {match.group(1)} cycles of reset")
    for line in re.findall(r"^ERROR: .*$", log, re.M):
        if "reset_xcheck: control outputs" not in line:
            faults.append(line.strip())
    if "reset_xcheck: run done" not in log:
        faults.append("the run did not finish")
    if status not in ("0", "1"):
        faults.append(f"the simulator ended with status {status}")
    elif status == "1" and not faults:
        faults.append("the simulator failed with every output known")

    for text in faults:
        print(f"reset_xcheck: FAIL {arguments.name}: {text}")
    if faults:
        sys.exit(1)
    print(f"reset_xcheck: PASS {arguments.name}, every control output known after both resets")


if __name__ == "__main__":
    main()
