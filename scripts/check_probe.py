#!/usr/bin/env python3
# ==============================================================================
# check_probe.py
# White-box testbench runs from random start states
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

from gate_files import ROOT

MODELS = ("tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/models/ICGx1_ASAP7_75t_R.sv")
BENCH_FILES = ("tb/ixu_tb.sv", "tb/ixu_probe_tb.sv")
TOP = "ixu_probe_tb"
TIME_LIMIT_S = 300

# Each run is a test and a seed. The seed also draws the start state of
# every flop and macro word.
RESTART_SEEDS = (1, 2, 3, 4, 5, 6)
RUNS = ([f"+test=restart +seed={seed}" for seed in RESTART_SEEDS]
        + ["+test=counters +seed=1", "+test=backpressure +seed=7", "+test=random +seed=8", "+test=resets +seed=9"])


def write_file_list(work, rtl_dir, tb_dir):
    """File list of the probe bench, with the RTL taken from rtl_dir and the benches from tb_dir."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    paths = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in design["files"]]
    paths += [os.path.join(ROOT, name) for name in MODELS]
    paths += [os.path.join(tb_dir, os.path.relpath(name, "tb")) for name in BENCH_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no file {path}")
    file_list = os.path.join(work, "probe.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description="Probe bench runs from random start states.")
    parser.add_argument("--work", default="build/probe", help="folder for the runs")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL under test")
    parser.add_argument("--tb", default=os.path.join(ROOT, "tb"), help="folder of the testbench and probe bench")
    arguments = parser.parse_args()

    if not os.environ.get("PROBE_COMMAND"):
        print("probe: cannot run: PROBE_COMMAND is not set (run through make)")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        file_list = write_file_list(work, os.path.abspath(arguments.rtl), os.path.abspath(arguments.tb))
    except OSError as error:
        print(f"probe: cannot run: {error}")
        return 1

    # A run passes on its own last line, BENCH PASS, and exit 0
    failed = []
    start = time.time()
    for plusargs in RUNS:
        name = re.sub(r"[^a-z0-9=]+", "_", plusargs.replace("+", " ").strip())
        seed = re.search(r"\+seed=(\d+)", plusargs).group(1)
        log_path = os.path.join(work, f"{name}.log")
        command = os.environ["PROBE_COMMAND"].format(files=file_list, top=TOP, plusargs=plusargs, seed=seed)
        with open(log_path, "w") as log:
            try:
                exit_code = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                           timeout=TIME_LIMIT_S).returncode
            except subprocess.TimeoutExpired:
                exit_code = None
        with open(log_path) as log:
            lines = [line.rstrip() for line in log if line.strip()]
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        probe = [line for line in lines if line.startswith("probe: ")]
        passed = exit_code == 0 and verdicts == ["BENCH PASS"] and len(probe) == 1
        if exit_code is None:
            state = f"time-out after {TIME_LIMIT_S} s"
        elif not verdicts:
            state = f"no verdict, exit {exit_code}"
        else:
            state = f"{verdicts[-1]}, exit {exit_code}"
        print(f"{name:28s} {state}; {probe[0] if probe else 'no probe line'}")
        for line in [line for line in lines if line.startswith("ERROR")][:3]:
            print(f"    {line}")
        if not passed:
            failed.append(name)

    print(f"probe: {len(RUNS) - len(failed)} of {len(RUNS)} runs passed in {time.time() - start:.0f} s "
          f"{'PASS' if not failed else 'FAIL'}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
