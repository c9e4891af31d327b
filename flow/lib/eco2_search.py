#!/usr/bin/env python3
# ==============================================================================
# eco2_search.py
# Spare gates of the set selects placed by trial ECO runs
# ==============================================================================
"""Starting from a placement table, moves the select gates that lie on
failing setup paths to nearby spares of a fitting kind, or swaps them with
the gate there, runs the ECO stage on each trial, and keeps the best one,
by worst setup slack and then total negative slack at SS."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_plan  # noqa: E402

KIND = re.compile(r"spare\d+_(and|or|mux|nor|nand)$")
VALUE = {"and": 0, "mux": 0, "nor": 0, "or": 1, "nand": 1}


def read_table(path):
    table = {}
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            table[words[0]] = words[1]
    return table


def write_table(path, table, header=()):
    with open(path, "w") as out:
        for line in header:
            out.write(line + "\n")
        for role, spare in sorted(table.items()):
            out.write(f"{role} {spare}\n")


def trial(args, tag, table):
    folder = os.path.join(args.work, tag)
    os.makedirs(os.path.join(folder, "reports"), exist_ok=True)
    write_table(os.path.join(folder, "placement.txt"), table)
    plan = subprocess.run([sys.executable, "flow/lib/eco2_plan.py", args.verilog, args.def_file,
                           "--placement", os.path.join(folder, "placement.txt"),
                           "--tcl", os.path.join(folder, "eco2_edits.tcl"),
                           "--table", os.path.join(folder, "reports", "spares_used.rpt")],
                          capture_output=True, text=True)
    if plan.returncode:
        return None
    environment = dict(os.environ, ECO_DIR=folder, BUILD_DIR=args.start, IXU_GRADE="1200", THREADS=str(args.threads))
    command = shlex.split(args.layout)
    while command and re.match(r"^\w+=", command[0]):
        name, value = command.pop(0).split("=", 1)
        environment[name] = value
    stage = subprocess.run(command + ["flow/ixu/eco2.tcl"], env=environment, capture_output=True, text=True)
    result = re.search(r"edit routed: .*setup (\S+) hold (\S+) tns (\S+)", stage.stdout + stage.stderr)
    if stage.returncode or not result:
        return None
    critical = subprocess.run(command + ["flow/ixu/eco2_critical.tcl"], env=environment, capture_output=True,
                              text=True).stdout
    roles = {}
    for line in open(os.path.join(folder, "reports", "spares_used.rpt")):
        words = line.split()
        if len(words) >= 5 and KIND.match(words[0]):
            roles[words[0]] = words[4]
    on_paths = []
    for gate in re.findall(r"^pin (spare\d+_\w+)/", critical, re.M):
        if gate in roles and roles[gate] not in on_paths:
            on_paths.append(roles[gate])
    return dict(setup=float(result.group(1)), tns=float(result.group(3)), critical=on_paths,
                table={role: spare for spare, role in roles.items()})


def better(new, old):
    if new is None:
        return False
    if new["setup"] > old["setup"] + 0.5:
        return True
    return abs(new["setup"] - old["setup"]) <= 0.5 and new["tns"] > old["tns"] + 5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("verilog")
    parser.add_argument("def_file")
    parser.add_argument("--start", required=True, help="release 2.0's build folder")
    parser.add_argument("--table", required=True, help="placement table, read and written")
    parser.add_argument("--layout", required=True, help="layout tool command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=10)
    parser.add_argument("--trials", type=int, default=5)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    netlist = eco2_plan.Netlist(args.verilog, args.def_file)
    gates = [name for name in netlist.cells if KIND.match(name)]
    header = [line.rstrip("\n") for line in open(args.table) if line.startswith("#")]
    best = trial(args, "start", read_table(args.table))
    if best is None:
        sys.exit("eco2_search: the starting placement does not run")
    print(f"start: setup {best['setup']:.1f} ps, TNS {best['tns']:.1f} ps", flush=True)
    tried = set()
    for round_number in range(args.rounds):
        used = {spare: role for role, spare in best["table"].items()}
        trials = []
        for role in best["critical"][:4]:
            current = best["table"][role]
            for other in sorted(gates, key=lambda name: eco2_plan.distance(netlist.place[name],
                                                                           netlist.place[current]))[1:14]:
                table = dict(best["table"])
                table[role] = other
                if other in used:
                    if VALUE[KIND.match(other).group(1)] != VALUE[KIND.match(current).group(1)]:
                        continue
                    table[used[other]] = current
                key = tuple(sorted(table.items()))
                if key in tried:
                    continue
                tried.add(key)
                trials.append((f"{round_number}_{role}_{other}", table))
                if sum(1 for tag, _ in trials if role in tag) >= 2:
                    break
        trials = trials[:args.trials]
        if not trials:
            break
        with concurrent.futures.ThreadPoolExecutor(len(trials)) as pool:
            results = list(pool.map(lambda item: trial(args, *item), trials))
        improved = False
        for (tag, _), result in zip(trials, results):
            print(f"  {tag}: " + ("failed" if result is None else
                                  f"setup {result['setup']:.1f} ps, TNS {result['tns']:.1f} ps"), flush=True)
            if better(result, best):
                best = result
                improved = True
        if improved:
            print(f"round {round_number}: setup {best['setup']:.1f} ps, TNS {best['tns']:.1f} ps", flush=True)
            write_table(args.table, best["table"], header)
    print(f"best: setup {best['setup']:.1f} ps, TNS {best['tns']:.1f} ps")


if __name__ == "__main__":
    main()
