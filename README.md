# Baroghila-IXU

Baroghila-IXU (`ixu`) is the instance transform and ray-restore unit of a GPU
ray-tracing core. When a ray enters a bottom-level instance, the block
transforms its origin and direction into object space with the instance's 3x4
matrix, rebuilds the inverse direction and saves the world-space ray. When the
ray leaves the instance, the block restores the saved ray. It is one flat ASAP7
block with three transform lanes, two reciprocal pipes, a 256-entry transform
cache and a 256-slot saved-ray store in 12 SRAM macros, released at 900 ps
(1.11 GHz, releases 1.0 and 1.1) and at 833 ps (1.20 GHz, release 2.0).

![Release 2.0 layout by unit, with the spare cells](doc/images/ixu_1200_units.png)

The picture is the final layout of release 2.0 (run `g2-pins`, die 220.86 x
147.42 um, release 1.0's slot and pins), made by `make g2-picture` from the
final DEF: the cells coloured by unit, the SRAM macros outlined, and the 910
spare cells marked by black squares in their 70 clusters.

![Routed layout of ixu release 1.0](doc/images/ixu_layout.png)

The second picture is the final layout of release 1.0 (run `close-1`), made
by `make readme-picture` from the final DEF. The five store macros sit at
the west end under the M7 band, outlined in red (x = 0 to 80 um), the cache
macros along the south edge, and the lanes above them. The pins are marked
outside their edges by group: traversal entries and exits on the upper west
edge, results on the lower west edge, fill on the south edge, and the AXI4-Lite,
reset, scan and clock pins on the north edge. Release 2.0 keeps these pins.

## Targets and results

Release 2.0 is the 1.20 GHz speed grade: release 1.1's function, cycle for
cycle, closed at 833 ps in release 1.0's slot and pins, as a new
implementation (`runs/speed-1.rst`, Baroghila-IXU Block Specification,
section 14). Release 1.1 changed the transform cache's set to ID[7:0] ^
ID[15:8] ^ ID[23:16] as an ECO on the routed 1.0 layout (`runs/eco-1.rst`).
The table holds each target of the specification against run
`release-2.0`, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 2f1422b, with the sign-off command, the own checks and the
views (`runs/release-2.0.rst`; the closure in `runs/speed-1.rst`). Release 1.1's figures are those of `release-1.1`
(commit 2c024e9, `runs/release-1.1.rst`), release 1.0's those of
`release-1.0` (commit 6734330, `runs/release-1.0.rst`). Runs are described
in `runs/`.

| Target | Limit | 2.0 measured (833 ps) | 1.1 measured (900 ps) | 1.0 measured (900 ps) | 2.0 commit, run |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 32 passed | SIGNOFF PASS with the release bars, 32 passed | SIGNOFF PASS with the release bars | 2f1422b, `release-2.0` |
| core_clk period at SS | 833 ps (2.0), 900 ps (1.x) | 833 ps | 900 ps | 900 ps | 2f1422b, `release-2.0` |
| Setup at SS, 5% OCV | met in every mode and corner | +22.6 ps | +22.8 ps | +23.2 ps | 2f1422b, `release-2.0` |
| Hold, SS and FF | met in every mode and corner | +8.3 ps | +8.2 ps | +6.9 ps | 2f1422b, `release-2.0` |
| Port-register skew | 5% of the period: 41.7 ps (2.0), 45 ps (1.x), core_clk | 9.8 ps | 11.6 ps | 11.5 ps | 2f1422b, `release-2.0` |
| Clock slew | 60 ps at the typical corner | 23.9 ps | 28.2 ps | 28.2 ps | 2f1422b, `release-2.0` |
| Static IR drop per rail | at most 3% | 0.85% VDD, 0.79% VSS (estimate) | 0.95% VDD, 0.82% VSS (estimate) | 0.95% VDD, 0.82% VSS | 2f1422b, `release-2.0` |
| Die area (release 1.0's outline) | 220.86 x 147.42 um | 32,559.2 um2 | 32,559.2 um2 | 32,559.2 um2 | 2f1422b, `release-2.0` |
| Ports, pins, pin order, outline of 1.0 | unchanged (frozen check) | unchanged; LEF equal to 1.0's but for its generator line | unchanged (with placement and clock trees) | \- | 2f1422b, `release-2.0` |
| Spare cells | about 1% of the cells | 910 in 70 clusters (140 scan flops in the chains) | none | none | 2f1422b, `release-2.0` |
| Synthesized cells | about 84,000 (ceiling 168,000) | 83,417 | 78,596 (patched RTL's synthesis) | 76,689 | 2f1422b, `release-2.0` |
| Hold cells | \- | 2,309 | 1,840 | 1,840 | 7ed9f6b, `g2-pins` (flow) |
| Flops behind clock gates | at least 92% | 97.96% | 99.08% | 99.08% | 2f1422b, `release-2.0` (`make g2-checks`) |
| SLVT cells | at most 28% | 18.21% | 18.48% | 18.40% | 2f1422b, `release-2.0` (`make g2-checks`) |
| Idle power / full load | at most 15% | 3.9% (full load 68.89 mW of cells at 833 ps) | 2.7% (full load 60.46 mW) | 2.7% | 2f1422b, `release-2.0` (`make g2-checks`) |
| Partial-load power / full load | at most 35% | 17.3% | 16.2% | 16.2% | 2f1422b, `release-2.0` (`make g2-checks`) |
| Entry latency (hit, no contention) | at most 18 cycles | 17 | 17 | 17 | 2f1422b, `release-2.0` (bench `test=latency`) |
| Restore latency | at most 5 cycles | 5 | 5 | 5 | 2f1422b, `release-2.0` (bench `test=latency`) |
| Entry and link throughput | at least 1.0 | 1.0 (300 + 300 in 600 cycles) | 1.0 | 1.0 | 2f1422b, `release-2.0` (bench `test=workload`) |
| Stride stream (IDs differing in bits 23:8) | at least 48 hits, at most 16 misses of 64 | 48 hits, 16 misses | 48 hits, 16 misses | every lookup after round 1 misses | 2f1422b, `release-2.0` (bench `test=latency`) |
| Faults | each caught | 16 of 16 | 13 of 13 | 8 of 8 | 2f1422b, `release-2.0` |
| Mutants caught | 85% of all, 70% in control | 93.3%, 95% | 93.3%, 95% | 93.3%, 95% | 2f1422b, `release-2.0` |
| ECO of 1.1: cells added, nets rerouted, cells moved | at most 72, 178, 0 | \- | 57, 152, 0 | \- | 2c024e9, `release-1.1` |
| DRC windows of the 1.1 edit | each checked by the deck | \- | 73 of 77 drawn by sign-off over 78 seeds; the other 4 by the stand-in, no new marker (pending, tool) | \- | `drc-seeds`; 795c5b5, `drc-windows` |

Power is at TT, 0.70 V, 25 C, from the testbench's idle, partial and
full-load windows on the final netlist with extracted parasitics, by the
project's power check, which runs the bench at the grade's period. The SRAMs
have typical-only timing and power views, so the paths through them, their
power and the static IR drop are estimates.

## Status

Release 2.0 is signed off at 833 ps (`runs/release-2.0.rst`). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 2f1422b, beside the
locked limits, built release 1.0 (final DEF equal to release 1.0's) and
release 2.0 to GDS and gave SIGNOFF PASS ixu_1200 with the release bars (32
passed; not applicable antenna and levels), with release 1.0's ports, pins,
pin order and outline unchanged by the frozen check. The own checks on the
same layout passed (flow, floorplan, gating 97.96%, SLVT 18.21%, four-state,
power ratios 3.9% and 17.3% at 833 ps, scan shift through 8 chains, probe bench 10 of 10), and so did the
read-back of its views with their planted faults. CI (`.ci/run`) passed from
a clean clone of 3d6454b with an empty HOME in 649 s (15 steps).

Release 1.1 is signed off (`runs/release-1.1.rst`): `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 2c024e9 gave
SIGNOFF PASS ixu-eco1 with the release bars (32 passed). Its configuration
is now signed off by `make signoff-1.1`. Release 1.0 is signed off
(`runs/release-1.0.rst`), and `make signoff-1.0` signs off its
configuration as released. Both targets were run with the release bars in
one clean checkout of commit 3d6454b, whose design, bench and flow files
equal the release commit's (`runs/release-2.0.rst`, section 7):

- `make signoff-1.1 SIGNOFF_FLAGS=--release` (run `rel11-main`) gave SIGNOFF
  PASS ixu-eco1 (32 passed), with setup +22.8 ps and hold +8.2 ps as in
  release 1.1, and its own checks and views' read-back passed.
- `make signoff-1.0 SIGNOFF_FLAGS=--release` (run `rel10-main`) gave SIGNOFF
  PASS ixu (31 passed), with setup +23.2 ps and hold +6.9 ps as in release
  1.0, and its own checks and views' read-back passed. The 1.0 final DEF
  equals release 1.0's, byte for byte.

The DRC check of sign-off draws 69 of the die's 345 windows by seed. Over
78 seeds (seeds 0 to 55, 100 to 110 and 200 to 210) it drew 73 of the 77
windows that the 1.1 edit touches. The other 4 lie over the store's SRAMs,
which the draw reaches rarely, and hold only rerouted wires.
`make eco-drc-windows` stands in for them (`runs/eco-1.rst`, section 6).

![Added cells and DRC windows of the release 1.1 ECO](doc/images/ixu_eco1_edit.png)

The picture (`make eco-picture`) marks the 57 cells that the ECO added in
red and the 77 windows of its edit: green where a sign-off DRC run drew the
window, orange where none did.

| Pending item | Reason |
|---|---|
| ixu-eco1, DRC of every window of the edit | tool: the DRC check cannot be pointed at a window, and its draw reached the windows over the SRAMs 0 to 4 times in 78 seeds against up to 41 for windows of logic. 4 windows of the edit, (5,4), (5,6), (5,7), (2,10), were never drawn. The stand-in, `make eco-drc-windows`, runs the flow's deck on them, clipped from the 1.0 and the ECO GDS, and finds no marker that 1.0 lacks; its planted M5 square is found (`make eco-drc-windows-bad`). Tried again with sign-off 1.6d on 2026-12-25: its DRC check still draws its windows itself and takes no window to check. |

Open items and misses:

- `make g2-equivalence-1.1`, the proof of release 2.0's synthesized netlist
  against release 1.1's RTL with the registers free, ends undecided (exit
  2): the register copies have no reset, so from a free start state a copy
  can differ from its original until its first load. That the ports see the
  same values in the same cycles rests on the argument of the Block
  Specification, section 14.2, the locked bench and the probe bench from
  random start states. It is kept as a listed miss and is not in CI.
- Three mutants survive the sign-off mutant check in every release. No
  port shows them in zero-delay simulation, and the project's probe bench
  catches each of them (`make check-probe`).
- The remaining known weaknesses are listed in the Block Specification,
  sections 13.5 and 14.6.

The RTL of 1.0 is frozen with the outline: die 220.86 x 147.42 um, core
218.70 x 145.26 um, the M7 band at x = 0 to 80 um, and the pins by edge as
the specification's section 11 gives them. Releases 1.1 and 2.0 keep them;
release 1.1 also keeps the 1.0 placement and clock trees.

## Hand-off views

`make views` builds the views from the final layout into `build/ixu/views/`:
the GDS (with the SRAMs as empty cells that the top level fills), the LEF
abstract with the open M7 band, Liberty timing views at SS, TT and FF, the
final netlist, the SPEF, stand-alone SDC files of both modes and a power
report at the three loads. `make views-check` reads each back with the tool
that would consume it. The LEF and the Liberty views are committed in
`views/` (`make views-commit`), and sign-off's rebuilt check proves them
current. Release 1.1's are built by `make eco-views` and committed in
`views/eco1/`, release 2.0's by `make g2-views` into `build/ixu_1200/views/`
and committed in `views/ixu_1200/` (`make g2-views-commit`); release 2.0's
read-back (`make g2-views-check`) plants its period fault 5 ps above the
period of the view's own SDC.

## Building and testing

The tools that the project needs are the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the machine's sign-off command `signoff`, whose
verdict is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model checks and the lock, design and bench checks of releases 1.0 and 1.1, then release 2.0 in full: its function checks (lock, design, bench, coverage, mutants), the probe bench, the flow to GDS, the flow results against `signoff/pending`, the floorplan check, early sign-off, equivalence, gating, SLVT, four-state and scan shift checks. The flows of 1.0 and 1.1, the ECO stage and their equivalence run in `make signoff-1.0` and `make signoff-1.1`. CI passed from a clean clone of 3d6454b with an empty HOME in 649 s (15 steps). |
| `make signoff` | release 2.0: release 1.0's flow (for the frozen ports and pins), 2.0's flow, the whole sign-off run of `signoff/ixu_1200.toml`, then 2.0's flow and floorplan checks, own checks, probe bench, views and their read-back |
| `make signoff-1.1` | release 1.1: the 1.0 flow, the ECO (`make eco`), the whole sign-off run of `signoff/ixu_eco1.toml`, the ECO's own checks, its hand-off views and their read-back |
| `make signoff-1.0` | release 1.0: the flow, the whole sign-off run of `signoff/ixu.toml`, the own checks, the views and their read-back |
| `make g2-final` | release 2.0: its sources (`make g2-sources`: release 1.1's patched copies with `speed/*.patch`, in `build/ixu_1200/src/`), synthesis at 833 ps and the flow to GDS with the settings of `flow/ixu/grade_1200.tcl` (`build/ixu_1200/`) |
| `make g2-histogram` | the setup slack of every end at SS by unit, and the twenty worst paths, at the placement, the tree and the routed block |
| `make g2-checks`, `make g2-check-probe`, `make g2-check-flow`, `make g2-check-floorplan` | release 2.0's own checks: gating, SLVT, four-state, power ratios at 833 ps, scan shift; the probe bench; the flow results; the floorplan |
| `make g2-equivalence` | release 2.0's synthesized and routed netlists proved equal to its RTL, and a changed gate found |
| `make g2-equivalence-1.1` | release 2.0's synthesized netlist against release 1.1's RTL (ends undecided, see Status) |
| `make g2-views`, `make g2-views-check`, `make g2-views-commit` | release 2.0's views, their read-back, and the LEF and Liberty copied into `views/ixu_1200/` |
| `make g2-picture`, `make g2-spares-commit` | the picture of the 2.0 layout by unit with the spare cells, and the list of the spare cells in `doc/ixu_1200_spares.txt` |
| `make final` | release 1.0: synthesis, floorplan, power grid, scan, placement, stitching, clock trees, routing, finish with the worst-path report, and GDS (`build/ixu/`) |
| `make readme-picture`, `make units-picture` | the pictures of release 1.0 in `doc/images/` from the final layout |
| `make eco` | the patched sources (`eco/*.patch` applied to copies in `build/ixu_eco1/src/`), their synthesis, and the ECO stage on the routed 1.0 database to GDS (`build/ixu_eco1/`) |
| `make eco-views`, `make eco-views-check`, `make eco-views-commit` | the views of release 1.1 in `build/ixu_eco1/views/`, their read-back, and the LEF and Liberty copied into `views/eco1/` |
| `make eco-drc-windows`, `make eco-drc-windows-bad` | the flow's DRC deck on the windows of the 1.1 edit that no draw of sign-off's DRC check reached, clipped from the 1.0 and the ECO GDS, with no marker allowed that 1.0 lacks; the second plants an M5 square and must fail |
| `make equivalence-eco` | the ECO layout and the patched RTL's synthesis proved equal to the patched RTL, and the 1.0 layout shown to differ |
| `make views`, `make views-check`, `make views-commit` | the hand-off views of release 1.0, their read-back with a planted fault for each, and the LEF and Liberty copied into `views/` |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `python3 tests/unit/run_unit.py` | unit benches of the lane and the reciprocal |

A stage runs again only when the content of its inputs changes. `build/` may be
a link to a folder outside the checkout. Two makes may build into different
folders at once; two on one folder may not.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 1.0, one module per file |
| `tb/` | the top-level testbench and the project's SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the protocol models |
| `tests/` | vector files and their generator, unit benches, the four-state and scan benches, the fault patches of release 1.0 |
| `constraints/` | the SDC of the functional and shift modes, at 900 ps and, for release 2.0, at 833 ps (`ixu_1200_*.sdc`) |
| `flow/` | the layout scripts, by stage, and the settings of the 1.20 GHz grade (`flow/ixu/grade_1200.tcl`) |
| `tools/` | tool commands, the synthesis script, tool versions and notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations (`ixu`, `ixu_eco1`, `ixu_1200`) and their locked limits |
| `doc/` | specification, interface, design review, integration notes, the list of release 2.0's spare cells |
| `runs/` | the table of runs and their records |
| `views/` | the generated LEF and Liberty hand-off views of 1.0 (`make views-commit`), of 1.1 in `views/eco1/` and of 2.0 in `views/ixu_1200/` |
| `eco/` | the release 1.1 patches of the RTL, testbench and model, the ECO's design file and its fault patches |
| `speed/` | the release 2.0 patch of the RTL (register replicas), its design file and its fault patches |
