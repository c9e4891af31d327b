#!/usr/bin/env python3
# ==============================================================================
# histogram.py
# The twenty worst setup paths of a stage, with their skew and largest terms
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from worst_paths import ParseError, parse_path, split_paths  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Summary of a stage's worst setup paths.")
    parser.add_argument("prefix", help="report prefix, as histogram.tcl wrote it (without .rpt)")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    report = Path(args.prefix + ".rpt").read_text()
    blocks = split_paths(Path(args.prefix + ".paths").read_text())
    if not blocks:
        sys.exit(f"histogram: no paths in {args.prefix}.paths")
    try:
        paths = [parse_path(block, "setup") for block in blocks]
    except ParseError as error:
        sys.exit(f"histogram: {error}")
    paths.sort(key=lambda path: path["slack"])
    lines = [report.rstrip(), "", f"{'slack':>7} {'skew':>6} {'data':>6} {'depth':>5}  start -> end; largest term"]
    for path in paths[:args.count]:
        cost, name = path["largest"]
        lines.append(f"{path['slack']:7.1f} {path['skew']:6.1f} {path['data']:6.1f} {path['depth']:5d}  "
                     f"{path['start']} -> {path['end']}; {name} {cost:.1f}")
    text = "\n".join(lines) + "\n"
    Path(args.prefix + ".txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
