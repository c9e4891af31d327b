# Baroghila-IXU

Baroghila-IXU (`ixu`) is the instance transform and ray-restore unit of a GPU
ray-tracing core. When a ray enters a bottom-level instance, the block
transforms its origin and direction into object space with the instance's 3x4
matrix, rebuilds the inverse direction and saves the world-space ray. When the
ray leaves the instance, the block restores the saved ray. It is one flat ASAP7
block at 900 ps (1.11 GHz) with three transform lanes, two reciprocal pipes, a
256-entry transform cache and a 256-slot saved-ray store in 12 SRAM macros.

![Routed layout of ixu](doc/images/ixu_layout.png)

The picture is the final layout of run `hold-1` (die 220.86 x 147.42 um),
made by `make readme-picture` from the final DEF. The five store macros sit at
the west end under the M7 band, outlined in red (x = 0 to 80 um), the cache
macros along the south edge, and the lanes above them. The pins are marked
outside their edges by group: traversal entries and exits on the upper west
edge, results on the lower west edge, fill on the south edge, and the AXI4-Lite,
reset, scan and clock pins on the north edge. `make units-picture` draws the
same layout with its cells coloured by unit (`doc/images/ixu_units.png`).

## Targets and results

The table holds each target of the specification against the latest
measurement, with the commit and run that gave it. Runs are described in
`runs/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, own checks pass | b9fa7b2, `make signoff` from a clean checkout (`clean-1`) |
| Setup at SS, 5% OCV | met in every mode and corner | +16.8 ps | 1305b9b, `hold-1` (sign-off slack check) |
| Hold, SS and FF | met in every mode and corner | +4.6 ps | 1305b9b, `hold-1` (sign-off slack check) |
| Port-register skew | 30 ps | 13.8 ps | 1305b9b, `hold-1` (sign-off clocks check) |
| Static IR drop per rail | at most 3% | 1.15% (8.0 mV) | 02a2bb3, `full-2` |
| Synthesized cells | about 84,000 (ceiling 168,000) | 77,508 (LANES = 3); 87,494 placed, 1,967 of them hold cells | c147410, `synth-1`; 1305b9b, `hold-1` |
| Utilization | 62% at the start | 62.7% at the floorplan, 66% routed (flow) | c147410, `place-1`; 1305b9b, `hold-1` |
| Flops behind clock gates | at least 92% | 99.08% | 1305b9b, `hold-1` |
| SLVT cells | at most 28% | 18.36% | 1305b9b, `hold-1` |
| Idle power / full load | at most 15% | 3.2% (full load 61.85 mW) | 1305b9b, `hold-1` |
| Partial-load power / full load | at most 35% | 16.7% | 1305b9b, `hold-1` |
| Entry latency (hit, no contention) | at most 18 cycles | 17 | 02a2bb3, `full-2` (bench `test=latency`) |
| Restore latency | at most 5 cycles | 5 | 02a2bb3, `full-2` (bench `test=latency`) |
| Entry throughput (one every 6/LANES cycles) | at least 1.0 | 1.0 (300 entries in 600 cycles) | 02a2bb3, `full-2` (bench `test=workload`) |
| Link throughput (entries + exits per cycle) | at least 1.0 | 1.0 (300 + 300 in 600 cycles) | 02a2bb3, `full-2` (bench `test=workload`) |
| Scan shift through every chain | all 8 chains | 11,865 flops, no mismatch | 1305b9b, `hold-1` |
| No unknown control output after reset | none | 0 of 600 samples, RTL and netlist | 1305b9b, `hold-1` |

Power figures are at TT, 0.70 V, 25 C, from the testbench's idle, partial and
full-load windows on the final netlist with extracted parasitics. Figures that
rest on the SRAM views are estimates, because those views have typical timing
and power only.

## Status

The block was signed off at b9fa7b2: `make signoff` from a clean checkout
(`clean-1`) rebuilt it to GDS and gave SIGNOFF PASS, and every one of the
project's own checks passed on the same layout. The flow after the clock tree
has changed since (`hold-1`), which cut the hold cells from 5,746 to 1,967.
Its layout passed sign-off's slack, electrical and clocks checks, the
project's own checks and equivalence, but the whole sign-off run has not been
repeated on it, so the other figures above still rest on `full-2` and
`clean-1`. The first whole run (`full-1`) had failed on
the M4 spacing at the SRAM pin edges, on two unlisted structure items and on
the crossings between the two clocks, each fixed since. Figures that rest on
the SRAM views (their paths, power and IR drop) are estimates, because the
views have typical timing only. The equivalence checks and sign-off compare
the netlist with scan_en at 0; the scan chains are covered by the project's
scan shift check.

The RTL is frozen with the outline of route-1: die 220.86 x 147.42 um, core
218.70 x 145.26 um, the M7 band at x = 0 to 80 um, and the pins by edge as the
specification's section 11 gives them.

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
