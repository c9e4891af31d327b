#!/usr/bin/env python3
# ==============================================================================
# check_clock_latency.py
# Clock latency and skew against their limits
# ==============================================================================

import argparse
import statistics
import sys

CHECKED_CORNER = "SS"


class ReadError(Exception):
    pass


def read_report(path, corner):
    sinks = []
    gates = []
    found_corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "corner":
                    found_corner = fields[1]
                elif fields[0] == "skew_gate" and fields[3] in ("buffered", "unbuffered"):
                    gates.append((fields[1], int(fields[2]), fields[3]))
                elif fields[0] == "sink" and len(fields) == 8:
                    clock, kind, spare, behind = fields[1:5]
                    sinks.append({"clock": clock, "kind": kind, "spare": spare, "left_out": behind == "left_out",
                                  "late": float(fields[5]), "early": float(fields[6]), "cell": fields[7]})
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unreadable line: {line.strip()}")
    if found_corner != corner:
        raise ReadError(f"{path}: corner {found_corner}, expected {corner}")
    for clock in ("core_clk", "cfg_clk"):
        if not any(sink["clock"] == clock for sink in sinks):
            raise ReadError(f"{path}: no sink of {clock}")
    return sinks, gates


def insertion(sinks, clock):
    chosen = [sink for sink in sinks if sink["clock"] == clock]
    return len(chosen), min(sink["early"] for sink in chosen), max(sink["late"] for sink in chosen)


def main():
    parser = argparse.ArgumentParser(description="Clock latency and skew of a routed layout against their limits.")
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=PATH",
                        help="arrival report of one corner; SS is checked, every corner gives insertion delays")
    parser.add_argument("--latency-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--label", required=True, help="layout named in the table")
    arguments = parser.parse_args()

    try:
        reports = {}
        for entry in arguments.report:
            corner, _, path = entry.partition("=")
            if not path:
                raise ReadError(f"--report {entry}: expected CORNER=PATH")
            reports[corner] = read_report(path, corner)
        if CHECKED_CORNER not in reports:
            raise ReadError(f"no {CHECKED_CORNER} report")
        sinks, gates = reports[CHECKED_CORNER]
        core = [sink for sink in sinks if sink["clock"] == "core_clk"]
        srams = [sink for sink in core if sink["kind"] == "sram"]
        if len(srams) != arguments.srams:
            raise ReadError(f"{len(srams)} SRAM clock pins on core_clk, expected {arguments.srams}")
        kept = [sink for sink in core if not sink["left_out"]]
        if not kept:
            raise ReadError("every core_clk sink is left out")
    except (OSError, ReadError) as error:
        print(f"clock latency: cannot run: {error}")
        return 2

    latest = max(core, key=lambda sink: sink["late"])
    earliest = min(core, key=lambda sink: sink["late"])
    mean = statistics.fmean(sink["late"] for sink in core)
    kept_latest = max(kept, key=lambda sink: sink["late"])
    kept_earliest = min(kept, key=lambda sink: sink["late"])
    skew = kept_latest["late"] - kept_earliest["late"]
    left_out = len(core) - len(kept)

    # Latency is the mean arrival, the figure that sign-off's clock check
    # reports (417 ps on release 2.0's layout, where the mean here reads 423).
    latency_pass = mean <= arguments.latency_ps
    skew_pass = skew <= arguments.skew_ps
    verdict = {True: "PASS", False: "FAIL"}

    registers = [sink for sink in core if sink["kind"] == "register"]
    spares = sum(sink["spare"] == "spare" for sink in registers)
    enables = sum(sink["spare"] == "spare_enable" for sink in registers)
    lines = [f"Clock arrival of {arguments.label}, rising edge, late arrival with the constraints' derates, ps", "",
             f"core_clk at {CHECKED_CORNER}: {len(registers)} registers ({spares} spare flops, {enables} spare gate "
             f"enable flops) and {len(srams)} SRAMs",
             ""]
    lines.append(f"{'figure':46s} {'ps':>8s} {'limit':>8s}  sink")
    lines.append(f"{'Latency, mean arrival':46s} {mean:8.1f} {arguments.latency_ps:8.1f}  {verdict[latency_pass]}")
    lines.append(f"{'Latest arrival':46s} {latest['late']:8.1f} {'':8s}  {latest['cell']}")
    lines.append(f"{'Earliest arrival':46s} {earliest['late']:8.1f} {'':8s}  {earliest['cell']}")
    lines.append(f"{'Latest arrival, less the useful-skew registers':46s} {kept_latest['late']:8.1f} {'':8s}  "
                 f"{kept_latest['cell']}")
    lines.append(f"{'Skew, every register and SRAM':46s} {latest['late'] - earliest['late']:8.1f}")
    lines.append(f"{'Skew, less the useful-skew registers':46s} {skew:8.1f} {arguments.skew_ps:8.1f}  "
                 f"{kept_earliest['cell']} to {kept_latest['cell']} {verdict[skew_pass]}")
    lines.append("")
    if gates:
        buffered = sum(state == "buffered" for _, _, state in gates)
        lines.append(f"Left out of the skew: {left_out} registers behind {buffered} of {len(gates)} named gates "
                     f"(those with a useful-skew buffer)")
        for name, count, state in gates:
            lines.append(f"  {name:44s} {state:10s} {count:6d}")
    else:
        lines.append("Left out of the skew: none, no useful-skew gate was named")
    lines += ["", "Insertion delay (earliest early arrival, latest late arrival), ps", "",
              f"{'clock':10s} {'corner':6s} {'sinks':>6s} {'min':>8s} {'max':>8s}"]
    for clock in ("core_clk", "cfg_clk"):
        for corner in ("SS", "TT", "FF"):
            if corner not in reports:
                lines.append(f"{clock:10s} {corner:6s} {'not run':>6s}")
                continue
            count, low, high = insertion(reports[corner][0], clock)
            lines.append(f"{clock:10s} {corner:6s} {count:6d} {low:8.1f} {high:8.1f}")
    lines.append("")
    lines.append(f"clock latency: {mean:.1f} ps (limit {arguments.latency_ps:g}) {verdict[latency_pass]}, "
                 f"skew {skew:.1f} ps (limit {arguments.skew_ps:g}) {verdict[skew_pass]}")
    print("\n".join(lines))
    return 0 if latency_pass and skew_pass else 1


if __name__ == "__main__":
    sys.exit(main())
