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

Release 1.1 changes the transform cache's set to ID[7:0] ^ ID[15:8] ^
ID[23:16], made as an ECO on the routed 1.0 layout (`runs/eco-1.rst`). The
table holds each target of the specification against run `release-1.1`,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
2c024e9, with the sign-off command, the ECO's own checks and its views
(`runs/release-1.1.rst`). Release 1.0's figures are those of `release-1.0`
(commit 6734330, `runs/release-1.0.rst`). Runs are described in `runs/`.

| Target | Limit | 1.1 measured | 1.0 measured | Commit, run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 32 passed | SIGNOFF PASS with the release bars | 2c024e9, `release-1.1` |
| Setup at SS, 5% OCV | met in every mode and corner | +22.8 ps | +23.2 ps | 2c024e9, `release-1.1` |
| Hold, SS and FF | met in every mode and corner | +8.2 ps | +6.9 ps | 2c024e9, `release-1.1` |
| Port-register skew | 45 ps (core_clk) | 11.6 ps | 11.5 ps | 2c024e9, `release-1.1` |
| Clock slew | 60 ps at the typical corner | 28.2 ps | 28.2 ps | 2c024e9, `release-1.1` |
| Static IR drop per rail | at most 3% | 0.95% VDD, 0.82% VSS (estimate) | 0.95% VDD, 0.82% VSS | 2c024e9, `release-1.1` |
| Die area (frozen outline) | 220.86 x 147.42 um | 32,559.2 um2 | 32,559.2 um2 | 2c024e9, `release-1.1` |
| ECO cells added | at most 72 (derived bound) | 57 | \- | 2c024e9, `release-1.1` |
| ECO nets rerouted | at most 178 (derived bound) | 152 | \- | 2c024e9, `release-1.1` |
| ECO cells moved | 0 | 0 (30 resized to SLVT in place) | \- | 2c024e9, `release-1.1` |
| Stride stream (IDs differing in bits 23:8) | at least 48 hits, at most 16 misses of 64 | 48 hits, 16 misses | every lookup after round 1 misses | 2c024e9, `release-1.1` (bench `test=latency`) |
| Equal-hash pair 0x000105 / 0x000206 | conflicts | 0 hits of 20 | \- | 2c024e9, `release-1.1` (bench `test=reentry`) |
| Faults | each caught | 13 of 13 | 8 of 8 | 2c024e9, `release-1.1` |
| DRC windows of the edit | each checked by the deck | 73 of 77 drawn by sign-off over 78 seeds; the other 4 by the stand-in, no new marker (pending, tool) | \- | `drc-seeds` (workspace, on the release-1.1 layout); 795c5b5, `drc-windows` |
| Synthesized cells | about 84,000 (ceiling 168,000) | 78,596 (patched RTL's synthesis) | 76,689 | 2c024e9, `release-1.1` |
| Flops behind clock gates | at least 92% | 99.08% | 99.08% | 2c024e9, `release-1.1` (`make eco-checks`) |
| SLVT cells | at most 28% | 18.48% | 18.40% | 2c024e9, `release-1.1` (`make eco-checks`) |
| Idle power / full load | at most 15% | 2.7% (full load 60.46 mW) | 2.7% | 2c024e9, `release-1.1` (`make eco-checks`) |
| Partial-load power / full load | at most 35% | 16.2% | 16.2% | 2c024e9, `release-1.1` (`make eco-checks`) |
| Entry latency (hit, no contention) | at most 18 cycles | 17 | 17 | 2c024e9, `release-1.1` (bench `test=latency`) |
| Restore latency | at most 5 cycles | 5 | 5 | 2c024e9, `release-1.1` (bench `test=latency`) |
| Entry and link throughput | at least 1.0 | 1.0 (300 + 300 in 600 cycles) | 1.0 | 2c024e9, `release-1.1` (bench `test=workload`) |
| Mutants caught | 85% of all, 70% in control | 93.3%, 95% | 93.3%, 95% | 2c024e9, `release-1.1` |

Power is at TT, 0.70 V, 25 C, from the testbench's idle, partial and
full-load windows on the final netlist with extracted parasitics, by the
project's power check. The SRAMs have typical-only timing and power views, so
the paths through them, their power and the static IR drop are estimates.

## Status

Release 1.0 is signed off (`runs/release-1.0.rst`). `make signoff-1.0` signs
off its configuration, `signoff/ixu.toml`, as released, and `make final`
still builds it.

Release 1.1 is signed off (`runs/release-1.1.rst`). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 2c024e9, beside the
locked limits, rebuilt 1.0 and the ECO and gave SIGNOFF PASS ixu-eco1 with
the release bars (32 passed; not applicable antenna and levels), and the
ECO's own checks (flow, floorplan, gating 99.08%, SLVT 18.48%, four-state,
power ratios 2.7% and 16.2%, scan shift through 8 chains, probe bench 10 of
10) and the read-back of its views passed. `make signoff-1.0
SIGNOFF_FLAGS=--release` in the same checkout gave SIGNOFF PASS ixu for 1.0's
configuration (31 passed), with every figure of release-1.0. The 1.0 final
DEF of that checkout equals the one built from 6734330, the release 1.0
commit. CI (`.ci/run`) passed from a clean clone of 795c5b5 in 1,216 s.

The DRC check of sign-off draws 69 of the die's 345 windows by seed. Over
78 seeds (seeds 0 to 55, 100 to 110 and 200 to 210) it drew 73 of the 77 windows that the edit
touches. The other 4 lie over the store's SRAMs, which the draw
reaches rarely, and hold only rerouted wires. `make eco-drc-windows` stands
in for them (`runs/eco-1.rst`, section 6).

![Added cells and DRC windows of the release 1.1 ECO](doc/images/ixu_eco1_edit.png)

The picture (`make eco-picture`) marks the 57 cells that the ECO added in
red and the 77 windows of its edit: green where a sign-off DRC run drew the
window, orange where none did.

| Pending item | Reason |
|---|---|
| ixu-eco1, DRC of every window of the edit | tool: the DRC check cannot be pointed at a window, and its draw reached the windows over the SRAMs 0 to 4 times in 78 seeds against up to 41 for windows of logic. 4 windows of the edit, (5,4), (5,6), (5,7), (2,10), were never drawn. The stand-in, `make eco-drc-windows`, runs the flow's deck on them, clipped from the 1.0 and the ECO GDS, and finds no marker that 1.0 lacks; its planted M5 square is found (`make eco-drc-windows-bad`). |

Open items: three mutants survive the sign-off mutant check in both
releases. No port shows them in zero-delay simulation, and the project's
probe bench catches each of them (`make check-probe`). The remaining known
weaknesses are listed in the Baroghila-IXU Block Specification, section 13.5.

The RTL of 1.0 is frozen with the outline: die 220.86 x 147.42 um, core
218.70 x 145.26 um, the M7 band at x = 0 to 80 um, and the pins by edge as
the specification's section 11 gives them. Release 1.1 keeps them, with the
1.0 placement and clock trees.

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
| `make ci` | the test command: reference model checks, the function checks of sign-off, the probe bench runs (`make check-probe`), the flow to GDS, the flow results against `signoff/pending`, the floorplan, early sign-off, equivalence, gating, SLVT, four-state and scan shift checks, then the patched model, the ECO bench, the ECO stage to GDS, its flow check and its equivalence |
| `make final` | synthesis, floorplan, power grid, scan, placement, stitching, clock trees, routing, finish with the worst-path report, and GDS (`build/ixu/`) |
| `make readme-picture`, `make units-picture` | the pictures in `doc/images/` from the final layout |
| `make signoff` | release 1.1: the 1.0 flow, the ECO (`make eco`), the whole sign-off run of `signoff/ixu_eco1.toml`, the ECO's own checks, its hand-off views and their read-back |
| `make signoff-1.0` | release 1.0: the flow, the whole sign-off run of `signoff/ixu.toml`, the own checks, the views and their read-back |
| `make eco` | the patched sources (`eco/*.patch` applied to copies in `build/ixu_eco1/src/`), their synthesis, and the ECO stage on the routed 1.0 database to GDS (`build/ixu_eco1/`) |
| `make eco-views`, `make eco-views-check`, `make eco-views-commit` | the views of release 1.1 in `build/ixu_eco1/views/`, their read-back, and the LEF and Liberty copied into `views/eco1/` |
| `make eco-drc-windows`, `make eco-drc-windows-bad` | the flow's DRC deck on the windows of the edit that no draw of sign-off's DRC check reached, clipped from the 1.0 and the ECO GDS, with no marker allowed that 1.0 lacks; the second plants an M5 square and must fail |
| `make equivalence-eco` | the ECO layout and the patched RTL's synthesis proved equal to the patched RTL, and the 1.0 layout shown to differ |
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
| `views/` | the generated LEF and Liberty hand-off views of 1.0 (`make views-commit`) and of 1.1 in `views/eco1/` (`make eco-views-commit`) |
| `eco/` | the release 1.1 patches of the RTL, testbench and model, the ECO's design file and its fault patches |
