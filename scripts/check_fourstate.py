#!/usr/bin/env python3
# ==============================================================================
# check_fourstate.py
# Control outputs after reset from an unknown state
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

from gate_files import ROOT, write_file_list

RTL_FILE_LIST = "tests/fourstate/ixu_fourstate.f"
BENCH_FILES = ("tests/fourstate/ixu_fourstate_tb.sv",)
TIME_LIMIT_S = 600
RESULT = re.compile(r"^fourstate: (\d+) unknown of (\d+) samples \(0\) (PASS|FAIL)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL and, when given, of a netlist.")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist")
    parser.add_argument("--scan-out", action="store_true", help="check scan_out too, once the chains are stitched")
    parser.add_argument("--work", default="build/checks/fourstate", help="folder for the runs")
    arguments = parser.parse_args()

    for variable in ("SIM_COMMAND", "FLOW_HOME"):
        if not os.environ.get(variable):
            print(f"fourstate: cannot run: {variable} is not set (run through make)")
            return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    plusargs = "+scan_out" if arguments.scan_out else ""

    runs = [("rtl", os.path.join(ROOT, RTL_FILE_LIST))]
    if arguments.netlist:
        try:
            runs.append(("netlist", write_file_list(arguments.netlist, work, os.environ["FLOW_HOME"], BENCH_FILES)))
        except OSError as error:
            print(f"fourstate: cannot run: {error}")
            return 1

    # One run each, judged by the bench's own result line
    figures = []
    passed = True
    for name, file_list in runs:
        log_path = os.path.join(work, f"{name}.log")
        command = os.environ["SIM_COMMAND"].format(files=file_list, top="ixu_fourstate_tb", plusargs=plusargs)
        with open(log_path, "w") as log:
            try:
                exit_code = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                           timeout=TIME_LIMIT_S).returncode
            except subprocess.TimeoutExpired:
                print(f"fourstate: cannot run: the {name} run took over {TIME_LIMIT_S} s (log {log_path})")
                return 1
        with open(log_path) as log:
            text = log.read()

        results = RESULT.findall(text)
        if len(results) != 1:
            print(f"fourstate: cannot run: no result line from the {name} run (exit {exit_code}, log {log_path})")
            return 1
        unknown, samples, verdict = results[0]
        for line in re.findall(r"^unknown .*$", text, re.M)[:5]:
            print(f"{name}: {line}")
        figures.append(f"{name} {unknown} of {samples}")
        if verdict != "PASS" or exit_code != 0:
            passed = False

    print(f"fourstate: {', '.join(figures)} unknown samples (0) {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
