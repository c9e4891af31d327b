# Baroghila-IXU

Baroghila-IXU (`ixu`) is the instance transform and ray-restore unit of a GPU
ray-tracing core. When a ray enters a bottom-level instance, the block
transforms its origin and direction into object space with the instance's 3x4
matrix, rebuilds the inverse direction and saves the world-space ray. When the
ray leaves the instance, the block restores the saved ray. It is one flat ASAP7
block at 900 ps (1.11 GHz) with three transform lanes, two reciprocal pipes, a
256-entry transform cache and a 256-slot saved-ray store in 12 SRAM macros.

![Routed layout of ixu](doc/images/ixu_layout.png)

The picture is the final layout of run `close-1` (die 220.86 x 147.42 um),
made by `make readme-picture` from the final DEF. The five store macros sit at
the west end under the M7 band, outlined in red (x = 0 to 80 um), the cache
macros along the south edge, and the lanes above them. The pins are marked
outside their edges by group: traversal entries and exits on the upper west
edge, results on the lower west edge, fill on the south edge, and the AXI4-Lite,
reset, scan and clock pins on the north edge. `make units-picture` draws the
same layout with its cells coloured by unit (`doc/images/ixu_units.png`).

## Targets and results

The table holds each target of the specification against the release run
`release-1.0`, a `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of commit 6734330, unless another run is named. Runs are described in `runs/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 30 checks passed, nothing pending | 6734330, `release-1.0` |
| Own checks | every one passes | flow, floorplan, gating, SLVT, four-state, power, scan shift, probe bench and view read-back all pass | 6734330, `release-1.0` |
| Setup at SS, 5% OCV | met in every mode and corner | +23.2 ps | 6734330, `release-1.0` |
| Hold, SS and FF | met in every mode and corner | +6.9 ps | 6734330, `release-1.0` |
| Port-register skew | 45 ps (sign-off bar, core_clk) | 11.5 ps | 6734330, `release-1.0` |
| Clock slew | 60 ps at the typical corner | 28.2 ps | 6734330, `release-1.0` |
| Static IR drop per rail | at most 3% | 0.95% VDD, 0.82% VSS (estimate) | 6734330, `release-1.0` |
| Die area (frozen outline) | 220.86 x 147.42 um | 32,559.2 um2 | 6734330, `release-1.0` |
| Synthesized cells | about 84,000 (ceiling 168,000) | 76,689 (LANES = 3) | 6734330, `release-1.0` |
| Hold cells | no limit (5,746 in route-1) | 1,840 (134.2 um2) | 42fdc8d, `close-1` |
| Flops behind clock gates | at least 92% | 99.08% | 6734330, `release-1.0` |
| SLVT cells | at most 28% | 18.40% | 6734330, `release-1.0` |
| Idle power / full load | at most 15% | 2.7% (full load 60.46 mW) | 6734330, `release-1.0` |
| Partial-load power / full load | at most 35% | 16.2% | 6734330, `release-1.0` |
| Entry latency (hit, no contention) | at most 18 cycles | 17 | 6734330, `release-1.0` (bench `test=latency`) |
| Restore latency | at most 5 cycles | 5 | 6734330, `release-1.0` (bench `test=latency`) |
| Entry throughput (one every 6/LANES cycles) | at least 1.0 | 1.0 (300 entries in 600 cycles) | 6734330, `release-1.0` (bench `test=workload`) |
| Link throughput (entries + exits per cycle) | at least 1.0 | 1.0 (300 + 300 in 600 cycles) | 6734330, `release-1.0` (bench `test=workload`) |
| Scan shift through every chain | all 8 chains | 11,865 flops, no mismatch | 6734330, `release-1.0` |
| No unknown control output after reset | none | 0 of 600 samples, RTL and netlist | 6734330, `release-1.0` |
| Mutants caught | 85% of all, 70% in control | 93.3%, 95% | 6734330, `release-1.0` |

Power is at TT, 0.70 V, 25 C, from the testbench's idle, partial and
full-load windows on the final netlist with extracted parasitics, by the
project's power check. The SRAMs have typical-only timing and power views, so
the paths through them, their power and the static IR drop are estimates.

## Status

The block is signed off. The release run `release-1.0`, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 6734330, rebuilt it from
synthesis to GDS and gave SIGNOFF PASS with 30 checks passed and nothing
pending, and the project's own checks and the read-back of every hand-off
view passed on the same layout (`runs/release-1.0.rst`). The clean checkout
lay outside the workspace that holds the locked limits, so the lock check
was not applicable there. `signoff lock` in the workspace, with the same
limits file, passed. CI
(`make ci`) passed from a clean clone of 35fd27d in 13.4 minutes.

Open items: three mutants survive the sign-off mutant check. No port shows
them in zero-delay simulation, and the project's probe bench catches each of
them (`make check-probe`). The remaining known weaknesses are listed in the
Baroghila-IXU Block Specification, section 13.5.

The RTL is frozen with the outline: die 220.86 x 147.42 um, core
218.70 x 145.26 um, the M7 band at x = 0 to 80 um, and the pins by edge as
the specification's section 11 gives them. The floorplan takes the die as a
setting, and the floorplan check compares it.

## Hand-off views

`make views` builds the views from the final layout into `build/ixu/views/`:
the GDS (with the SRAMs as empty cells that the top level fills), the LEF
abstract with the open M7 band, Liberty timing views at SS, TT and FF, the
final netlist, the SPEF, stand-alone SDC files of both modes and a power
report at the three loads. `make views-check` reads each back with the tool
that would consume it. The LEF and the Liberty views are committed in
`views/` (`make views-commit`), and sign-off's rebuilt check proves them
current.

## Building and testing

The tools that the project needs are the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the machine's sign-off command `signoff`, whose
verdict is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model checks, the function checks of sign-off, the probe bench runs (`make check-probe`), the flow to GDS, the flow results against `signoff/pending`, the floorplan, early sign-off, equivalence, gating, SLVT, four-state and scan shift checks |
| `make final` | synthesis, floorplan, power grid, scan, placement, stitching, clock trees, routing, finish with the worst-path report, and GDS (`build/ixu/`) |
| `make readme-picture`, `make units-picture` | the pictures in `doc/images/` from the final layout |
| `make signoff` | the flow, the whole sign-off run, the project's own checks, the hand-off views and their read-back |
| `make views` | the hand-off views in `build/ixu/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC and power report |
| `make views-check` | the views read back: LEF against GDS and netlist, each Liberty view in a wrapper against the flat block, the stand-alone SDC against the flow's timing, and a planted fault for each |
| `make views-commit` | the views, with the LEF and Liberty files copied into `views/` |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `python3 tests/unit/run_unit.py` | unit benches of the lane and the reciprocal |

A stage runs again only when the content of its inputs changes. `build/` may be
a link to a folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the project's SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the protocol models |
| `tests/` | vector files and their generator, unit benches, the four-state and scan benches |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | the layout scripts, by stage |
| `tools/` | tool commands, the synthesis script, tool versions and notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, limits and pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `views/` | the generated LEF and Liberty hand-off views (`make views-commit`) |
