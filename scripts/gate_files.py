# ==============================================================================
# gate_files.py
# Kit models and netlist copy for gate-level runs
# ==============================================================================

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MACRO_MODELS = ("tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv")


def write_file_list(netlist, work, flow_home, bench_files):
    """File list of a gate-level run, or the first missing file."""
    # The kit's models come in RVT only, and every flavour of a cell has the
    # same function, so the simulated copy of the netlist names RVT cells.
    simulated = os.path.join(work, "netlist_rvt.v")
    with open(netlist) as source, open(simulated, "w") as target:
        target.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", source.read()))

    models = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = [os.path.join(models, name) for name in MODEL_FILES]
    paths += [os.path.join(ROOT, name) for name in MACRO_MODELS]
    paths += [simulated] + [os.path.join(ROOT, name) for name in bench_files]
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no file {path}")

    file_list = os.path.join(work, "gate.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    return file_list
