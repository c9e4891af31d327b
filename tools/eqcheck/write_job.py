#!/usr/bin/env python3
# ==============================================================================
# write_job.py
# Reference, netlist copy and job for eqcheck
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml.in")

# Findings of gatesyn ref that change what a pass means under golden_x: free
FINDINGS_TO_READ = {"x", "z", "undriven", "init", "latch", "async", "full_case",
                    "parallel_case", "case_equality", "stop"}


def fail(message):
    sys.exit(f"write_job: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[], metavar="PORT")
    parser.add_argument("--swap-cell", metavar="MASTER=MASTER")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, metavar="SECONDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def real_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return os.path.realpath(path)


def write_reference(arguments, inputs):
    reference = os.path.join(inputs, "reference.v")
    findings = os.path.join(inputs, "findings.txt")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", reference, "--findings", findings]
    for library in arguments.liberty:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += arguments.rtl
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"gatesyn ref ended with exit code {result.returncode}")
    for path in (reference, reference + ".boxes", findings):
        real_file(path)

    with open(findings) as lines:
        kinds = [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]
    for kind in sorted(set(kinds) & FINDINGS_TO_READ):
        print(f"write_job: reference finding '{kind}' x{kinds.count(kind)}, see {findings}")


def remove_ports(text, top, ports):
    """Turns output ports of the top into plain wires."""
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} not found in the header of {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            fail(f"no single output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            text = declaration.sub("", text)
        else:
            text = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text)
    return text


def swap_cell(text, swap):
    """Gives the first instance of one master another master with the same pins."""
    old, new = swap.split("=")
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+(\S+)\s*\()", re.M)
    match = instance.search(text)
    if not match:
        fail(f"no instance of {old} in the netlist")
    print(f"write_job: instance {match.group(3)} changed from {old} to {new}")
    return text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]


def write_netlist(arguments, inputs):
    with open(real_file(arguments.netlist)) as source:
        text = source.read()
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
    if arguments.swap_cell:
        text = swap_cell(text, arguments.swap_cell)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(text)


def write_job(arguments, out):
    constants = []
    for constant in arguments.constant:
        port, _, value = constant.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {constant} is not PORT=0 or PORT=1")
        constants.append(f"{port}: {value}")

    fields = {
        "inputs": "inputs",
        "top": arguments.top,
        "liberty": ", ".join(f"'{library}'" for library in arguments.liberty),
        "clocks": ", ".join(f"'{clock}'" for clock in arguments.clock),
        "constants": ", ".join(constants),
        "threads": str(arguments.threads),
        "budget": str(arguments.budget),
    }
    with open(TEMPLATE) as template:
        job = template.read()
    for name, value in fields.items():
        job = job.replace(f"@{name}@", value)
    if "@" in job:
        fail("unfilled field left in the job")
    with open(os.path.join(out, "job.yaml"), "w") as target:
        target.write(job)


def main():
    arguments = parse_arguments()
    arguments.liberty = [real_file(library) for library in arguments.liberty]
    arguments.rtl = [real_file(source) for source in arguments.rtl]
    if not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
        fail(f"no stages of synthesis in {arguments.stages}")

    # eqcheck refuses paths through a link and inputs in its own folder, so the
    # job lies in the real folder and its inputs one level below.
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "inputs")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    write_reference(arguments, inputs)
    write_netlist(arguments, inputs)
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
    write_job(arguments, out)
    print(f"write_job: {os.path.join(out, 'job.yaml')}")


if __name__ == "__main__":
    main()
