#!/usr/bin/env python3
# ==============================================================================
# check_flow.py
# Flow results held to the pending list
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "ixu"


def pending_keys(path):
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def timing_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner"):
        raise ValueError(f"{path}: no slack table on its first line")
    for line in lines[1:]:
        match = re.fullmatch(r"(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line.strip())
        if not match:
            break
        rows[match[1]] = tuple(float(value) for value in match.groups()[1:])
    if set(rows) != {"slow", "fast"}:
        raise ValueError(f"{path}: slack table lacks the slow or the fast corner")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/ixu/reports")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    reports = Path(arguments.reports)
    pending = Path(arguments.pending)
    keys = pending_keys(pending) if pending.exists() else []
    misses, notes = [], []

    try:
        # Slack by mode and corner
        for mode, name in (("func", "final_timing.rpt"), ("shift", "final_shift_timing.rpt")):
            for corner, (setup, total, hold) in timing_table(reports / name).items():
                notes.append(f"{mode}/{corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
                for kind, slack in (("setup", setup), ("hold", hold)):
                    key = f"{DESIGN}:slack:{kind}/{mode}/{corner}"
                    if slack < 0 and not listed(keys, key):
                        misses.append(f"{key} {slack:.1f} ps is not in the pending list")

        # Router and antenna markers
        drc = (reports / "route_drc.rpt").read_text()
        markers = len(re.findall(r"^\s*violation type", drc, re.M | re.I))
        if drc.strip() and not markers:
            raise ValueError("route_drc.rpt holds text but no violation entry that this check can read")
        notes.append(f"router violations: {markers}")
        if markers and not listed(keys, f"{DESIGN}:routing"):
            misses.append(f"{markers} router violations are not in the pending list")
        antenna = (reports / "antenna.rpt").read_text()
        if re.search(r"\bviolat", antenna, re.I) and not listed(keys, f"{DESIGN}:antenna"):
            misses.append("antenna violations are not in the pending list")
    except (OSError, ValueError) as error:
        print(f"FLOW CHECK: cannot run: {error}")
        return 1

    for note in notes:
        print(f"  {note}")
    for miss in misses:
        print(f"  FAIL {miss}")
    print(f"FLOW CHECK: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
