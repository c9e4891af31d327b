#!/usr/bin/env python3
# ==============================================================================
# spares_left.py
# Spare cells used and left after an ECO
# ==============================================================================

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="the release's spare list (instance, master, x, y)")
    parser.add_argument("used", help="the ECO's table of spares used (spare, master, x, y, role)")
    args = parser.parse_args()

    spares = {}
    for line in open(args.spares):
        words = line.split()
        if len(words) == 4 and words[0].startswith("spare"):
            spares[words[0]] = (words[1], float(words[2]), float(words[3]))
    used = {}
    for line in open(args.used):
        words = line.split(None, 4)
        if len(words) == 5 and words[0].startswith("spare") and words[0] != "spare":
            if words[0] not in spares:
                sys.exit(f"spares_left: {words[0]} is not a spare of the release")
            used[words[0]] = words[4].strip()

    print(f"{'instance':<16} {'master':<22} {'x_um':>8} {'y_um':>8}  state")
    for name in sorted(spares, key=lambda n: (int(n[5:].split('_')[0]), n)):
        master, x, y = spares[name]
        state = f"used: {used[name]}" if name in used else "left"
        print(f"{name:<16} {master:<22} {x:8.3f} {y:8.3f}  {state}")
    print()
    print(f"{'master':<22} {'used':>5} {'left':>5}")
    masters = collections.Counter(master for master, _, _ in spares.values())
    taken = collections.Counter(spares[name][0] for name in used)
    for master in sorted(masters):
        print(f"{master:<22} {taken[master]:5d} {masters[master] - taken[master]:5d}")
    print(f"{'total':<22} {sum(taken.values()):5d} {len(spares) - len(used):5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
