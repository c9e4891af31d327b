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

MODEL_FILES = ("tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/models/ICGx1_ASAP7_75t_R.sv")
BENCH_FILES = ("tests/fourstate/ixu_fourstate_tb.sv",)
TIME_LIMIT_S = 600
RESULT = re.compile(r"^fourstate: (\d+) unknown of (\d+) samples \(0\) (PASS|FAIL)$", re.M)


def write_rtl_list(rtl_files, work):
    """File list of the RTL run, or the first missing file."""
    paths = [os.path.join(ROOT, name) for name in rtl_files + list(MODEL_FILES + BENCH_FILES)]
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no file {os.path.relpath(path, ROOT)}")
    file_list = os.path.join(work, "rtl.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL and, when given, of a netlist.")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist")
    parser.add_argument("--rtl", default="", help="RTL files under test, package first, separated by spaces")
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

    # The RTL comes from the caller, so that a release's check runs that
    # release's patched copy and never the sources beside this script.
    rtl_files = arguments.rtl.split()
    if not rtl_files:
        print("fourstate: cannot run: no RTL files given (--rtl)")
        return 1
    try:
        runs = [("rtl", write_rtl_list(rtl_files, work))]
        if arguments.netlist:
            runs.append(("netlist", write_file_list(arguments.netlist, work, os.environ["FLOW_HOME"], BENCH_FILES)))
    except OSError as error:
        print(f"fourstate: cannot run: {error}")
        return 1

    folders = sorted({os.path.dirname(name) or "." for name in rtl_files})
    print(f"fourstate: rtl run of {len(rtl_files)} files in {', '.join(folders)}")
    if arguments.netlist:
        print(f"fourstate: netlist run of {arguments.netlist}")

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
