# Baroghila-IXU

Baroghila-IXU (`ixu`) is the instance transform and ray-restore unit of a GPU
ray-tracing core. When a ray enters a bottom-level instance, the block
transforms its origin and direction into object space with the instance's 3x4
matrix, rebuilds the inverse direction and saves the world-space ray. When the
ray leaves the instance, the block restores the saved ray. It is one flat ASAP7
block with three transform lanes, two reciprocal pipes, a 256-entry transform
cache and a 256-slot saved-ray store in 12 SRAM macros, released at 900 ps
(1.11 GHz, releases 1.0 and 1.1) and at 833 ps (1.20 GHz, release 2.0).
Release 2.1 adds a register that selects release 1.0's cache set, as a
metal-only change of release 2.0 made with its spare cells. Release 2.2
implements release 2.1's RTL again at 833 ps with a clock network planned
for power and spare flops behind spare clock gates. Release 2.3 clears the
AXI4-Lite response valids at the first edge of a cfg reset, as a metal-only
change of release 2.2 made with two of its spare cells, and replaces 2.2 as
the production release (see Status).

![Release 2.2 layout by unit, with the spare cells](doc/images/ixu_1200_lp_units.png)

The first picture (`make lp-picture`) is release 2.2's final layout (run
rel22c) in release 1.0's slot and pins: the cells coloured by unit, the SRAM
macros outlined, and the 949 spare cells marked: 70 clusters of 13 cells on
a staggered grid, including the strips between the SRAMs, with the 13 spare
clock gates, their enable flops and tie-high cells. Release 2.3 keeps this
layout but for the wires of its edit.

![Release 2.3 edit over the release 2.2 layout](doc/images/ixu_1200_lp_eco1_edit.png)

The next picture (`make e3-picture`) is release 2.3's edit drawn over
release 2.2's layout: the two spare cells that it uses (red, at the north
edge beside the register unit) and the 947 left (blue). The six nets whose
pins it changes lie in the two DRC windows at x = 38 to 58 um along the
north edge, and the router moved no other net.

![Release 2.2 clock tree beside release 2.0's](doc/images/ixu_1200_lp_clock_tree.png)

The third picture (`make lp-clock-picture`) draws core_clk's tree of
release 2.0 (left) and 2.2 (right): buffers by level from the port, the
clock gates as diamonds and the spare gates as red triangles. Release 2.2
drives the same registers with 684 buffers instead of 1,306.

![Release 2.1 edit over the release 2.0 layout](doc/images/ixu_1200_eco1_edit.png)

The next picture (`make e2-picture`) is release 2.1's edit drawn over
release 2.0's layout: the 88 spare cells that the edit uses (red, filled)
and the 822 left (blue, open), the wires after the edit of the 212 nets
whose pins it changes (green) and of the 145 neighbouring nets that the
router moved (violet), and the SRAM macros outlined. The used cells lie by
the cache's set logic in the south-west and by the register unit in the
north-west.

![Release 2.0 layout by unit, with the spare cells](doc/images/ixu_1200_units.png)

The next picture is the final layout of release 2.0 (run `g2-pins`, die 220.86 x
147.42 um, release 1.0's slot and pins), made by `make g2-picture` from the
final DEF: the cells coloured by unit, the SRAM macros outlined, and the 910
spare cells marked by black squares in their 70 clusters.

![Routed layout of ixu release 1.0](doc/images/ixu_layout.png)

The last picture is the final layout of release 1.0 (run `close-1`), made
by `make readme-picture` from the final DEF. The five store macros sit at
the west end under the M7 band, outlined in red (x = 0 to 80 um), the cache
macros along the south edge, and the lanes above them. The pins are marked
outside their edges by group: traversal entries and exits on the upper west
edge, results on the lower west edge, fill on the south edge, and the AXI4-Lite,
reset, scan and clock pins on the north edge. Release 2.0 keeps these pins.

## Targets and results

Release 2.3 is release 2.2 with `axi_bvalid` and `axi_rvalid` low from the
first cfg_clk cycle after `cfg_rst_n` is sampled low, made as a metal-only
ECO on release 2.2's routed layout with two of its spare cells
(`runs/eco-3.rst`; Baroghila-IXU Interface Specification, section 10). Its
column gives run rel23 (`make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 342cfd3, `runs/release-2.3.rst`) and the own checks that
the target runs after the command on the same layout. Release 2.2 is
release 2.1's function, RTL and pins implemented again at
833 ps, with the clock network planned for power (`runs/power-1.rst`,
Baroghila-IXU Block Specification, section 16). Its column gives run
rel22c (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 1268cf4, `runs/release-2.2.rst`) and the own checks on the same
layout (lp-v9, whose finish stage swaps SLVT cells with slack to spare for
LVT). Release 2.1 adds CACHE bit 0, the direct set, to release 2.0 as a metal-only
ECO on its routed layout with its spare cells (`runs/eco-2.rst`,
Baroghila-IXU Block Specification, section 15). Release 2.0 is the 1.20 GHz
speed grade: release 1.1's function, cycle for cycle, closed at 833 ps in
release 1.0's slot and pins, as a new implementation (`runs/speed-1.rst`,
section 14). Release 1.1 changed the transform cache's set to ID[7:0] ^
ID[15:8] ^ ID[23:16] as an ECO on the routed 1.0 layout (`runs/eco-1.rst`).
The table holds each target of the specification against run rel21-e for
2.1 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
b45a529, `runs/release-2.1.rst`), release-2.0 for 2.0 (`make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 2f1422b,
`runs/release-2.0.rst`), release-1.1 (commit 2c024e9,
`runs/release-1.1.rst`) and release-1.0 (commit 6734330,
`runs/release-1.0.rst`). Runs are described in `runs/`.

| Target | Limit | 2.3 measured (833 ps) | 2.2 measured (833 ps) | 2.1 measured (833 ps) | 2.0 measured (833 ps) | 1.1 measured (900 ps) | 1.0 measured (900 ps) | 2.3 commit, run | 2.2 commit, run | 2.1 commit, run |
|---|---|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS ixu_1200-lp-eco1 with the release bars (run rel23, 32 passed, record 37 of 37), nothing open; `make signoff` then exits 2 on three missed own targets (pending) | SIGNOFF PASS ixu_1200-lp with the release bars (run rel22c, 32 passed, record 37 of 37), nothing open; `make signoff` then exits 2 at `make lp-latency-skew` on two missed own targets (pending) | SIGNOFF PASS ixu_1200-eco1 with the release bars, 32 passed | SIGNOFF PASS with the release bars, 32 passed | SIGNOFF PASS with the release bars, 32 passed | SIGNOFF PASS with the release bars | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| core_clk period at SS | 833 ps (2.x), 900 ps (1.x) | 833 ps | 833 ps | 833 ps | 833 ps | 900 ps | 900 ps | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Setup at SS, 5% OCV | met in every mode and corner | +21.7 ps | +21.7 ps | +12.7 ps | +22.6 ps | +22.8 ps | +23.2 ps | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Hold, SS and FF | met in every mode and corner | +7.3 ps | +7.3 ps | +4.8 ps | +8.3 ps | +8.2 ps | +6.9 ps | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Port-register skew | 5% of the period: 41.7 ps (2.x), 45 ps (1.x), core_clk | 14.2 ps | 14.2 ps | 9.9 ps | 9.8 ps | 11.6 ps | 11.5 ps | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Clock slew | 60 ps at the typical corner | 31.8 ps | 31.8 ps | 24.0 ps | 23.9 ps | 28.2 ps | 28.2 ps | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Static IR drop per rail | at most 3% | 1.21% (estimate) | 1.21% (estimate) | 0.85% (estimate) | 0.85% VDD, 0.79% VSS (estimate) | 0.95% VDD, 0.82% VSS (estimate) | 0.95% VDD, 0.82% VSS | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Die area (release 1.0's outline) | 220.86 x 147.42 um | 32,559.2 um2 | 32,559.2 um2 | 32,559.2 um2 | 32,559.2 um2 | 32,559.2 um2 | 32,559.2 um2 | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Ports, pins, pin order, outline | unchanged (frozen check) | unchanged against 2.2, with 2.2's base layers, clock tree, V6 and M7 (frozen check); LEF equal to 2.2's but for its generator line | unchanged against 2.0 (frozen check); LEF equal to 2.0's but for its generator line | unchanged against 2.0, with 2.0's base layers, clock tree (one flop's clock moved), V6 and M7; LEF equal to 2.0's but for its generator line | unchanged against 1.0; LEF equal to 1.0's but for its generator line | unchanged (with placement and clock trees) | \- | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Metal-only edit: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 426 (2.1), 12 (2.3) | 0, 0, 0, 0; 6 | \- | 0, 0, 0, 0; 356 | \- | 57 added, 152 nets, 0 moved (bounds 72, 178, 0) | \- | 342cfd3, `rel23` | \- | b45a529, `rel21-e` |
| Spare cells | about 1% of the cells | 2 of 910 used (spare63_and, spare63_mux), 908 left; worst site 25.65 um from a full cluster (pending) | 910 in 70 clusters (62 needed), every site within 15.34 um of one; 13 spare clock gates with enable flops (39 cells); 140 spare flops behind them | 88 of 910 used, 822 left | 910 in 70 clusters (140 scan flops in the chains) | none | none | 342cfd3, `rel23` (`make e3-check-spares`) | 1268cf4, `rel22c` (`make lp-check-spares`) | b45a529, `rel21-e` |
| Synthesized cells | about 84,000 (ceiling 168,000) | 83,363 (2.3's RTL; the layout keeps 2.2's 92,898 placed cells) | 83,762 (2.1's RTL) | 83,762 (2.1 RTL's synthesis; the layout keeps 2.0's 92,636 placed cells) | 83,417 | 78,596 (patched RTL's synthesis) | 76,689 | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Flops behind clock gates | at least 92% | 98.91% (functional 99.005%) | 98.91% (functional 99.005%) | 97.96% | 97.96% | 99.08% | 99.08% | 342cfd3, `rel23` (`make e3-check-gating-spares`) | 1268cf4, `rel22c` (`make lp-check-gating`) | b45a529, `rel21-e` (`make e2-checks`) |
| SLVT cells | at most 28% | 13.76% | 13.76% (2.2 target 18.21% met; 18.89% before the finish stage's recovery) | 18.21% | 18.21% | 18.48% | 18.40% | 342cfd3, `rel23` (`make e3-checks`) | 1268cf4, `rel22c` (`make lp-checks`) | b45a529, `rel21-e` (`make e2-checks`) |
| Idle power / full load | at most 15% | 3.1% (full load 66.65 mW of cells at 833 ps, 2.3's testbench) | 3.1% (full load 66.65 mW of cells at 833 ps) | 3.9% (full load 68.93 mW of cells at 833 ps) | 3.9% (full load 68.89 mW of cells at 833 ps) | 2.7% (full load 60.46 mW) | 2.7% | 342cfd3, `rel23` (`make e3-checks`) | 1268cf4, `rel22c` (`make lp-checks`) | b45a529, `rel21-e` (`make e2-checks`) |
| Partial-load power / full load | at most 35% | 16.5% | 16.5% | 17.3% | 17.3% | 16.2% | 16.2% | 342cfd3, `rel23` (`make e3-checks`) | 1268cf4, `rel22c` (`make lp-checks`) | b45a529, `rel21-e` (`make e2-checks`) |
| Entry latency (hit, no contention) | at most 18 cycles | 17 | 17 | 17 | 17 | 17 | 17 | 342cfd3, `rel23` (bench `test=latency`) | 1268cf4, `rel22c` (bench `test=latency`) | b45a529, `rel21-e` (bench `test=latency`) |
| Restore latency | at most 5 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 342cfd3, `rel23` (bench `test=latency`) | 1268cf4, `rel22c` (bench `test=latency`) | b45a529, `rel21-e` (bench `test=latency`) |
| Entry and link throughput | at least 1.0 | 1.0 (300 + 300 in 600 cycles) | 1.0 (300 + 300 in 600 cycles) | 1.0 | 1.0 (300 + 300 in 600 cycles) | 1.0 | 1.0 | 342cfd3, `rel23` (bench `test=workload`) | 1268cf4, `rel22c` (bench `test=workload`) | b45a529, `rel21-e` (bench `test=workload`) |
| Stride stream, hashed set (IDs differing in bits 23:8) | at least 48 hits, at most 16 misses of 64 | 48 hits, 16 misses | 48 hits, 16 misses | 48 hits, 16 misses | 48 hits, 16 misses | 48 hits, 16 misses | every lookup after round 1 misses | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` (bench `test=latency`) |
| Stride stream, direct set | release 1.0's: no hit, 64 misses of 64 | 0 hits, 64 misses | 0 hits, 64 misses | 0 hits, 64 misses | \- | \- | every lookup misses | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Faults | each caught | 26 of 26 | 25 of 25 | 25 of 25 | 16 of 16 | 13 of 13 | 8 of 8 | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| Mutants caught | 85% of all, 70% in control | 93.3%, 95% (survivors 4, 12, 97) | 93.3%, 95% (survivors 4, 12, 97) | 93.3%, 95% | 93.3%, 95% | 93.3%, 95% | 93.3%, 95% | 342cfd3, `rel23` | 1268cf4, `rel22c` | b45a529, `rel21-e` |
| DRC windows of the edit | each checked by the deck | 0 of 2 drawn by sign-off; both by the stand-in, no new marker (pending, tool) | \- | 18 of 100 drawn by sign-off; the other 82 by the stand-in (pending, tool) | \- | 73 of 77 drawn by sign-off over 78 seeds; the other 4 by the stand-in (pending, tool) | \- | 342cfd3, `rel23` (draw and `make e3-drc-windows`) | \- | b45a529, `rel21-e` (draw); 9566750, `e2-drc-windows` (stand-in, same final DEF) |
| Clock power (sign-off `clock_power_mw`) | at most 8.20 mW (2.2) | 7.52 mW | 7.52 mW | 9.78 mW | 9.77 mW | \- | \- | 342cfd3, `rel23` | 1268cf4, `rel22c` | \- |
| Workload power (sign-off `power_mw`) | at most 152.0 mW (2.2) | 151.29 mW | 151.29 mW | 153.5 mW | 153.5 mW | \- | \- | 342cfd3, `rel23` | 1268cf4, `rel22c` | \- |
| Cell area (sign-off `cell_area_um2`) | at most 13,406 um2 (2.2) | 13,374.6 um2 | 13,374.6 um2 | 13,406 um2 | 13,406 um2 | \- | \- | 342cfd3, `rel23` | 1268cf4, `rel22c` | \- |
| Standard cells at idle | at most 1.90 mW (2.2) | 2.062 mW (missed, pending) | 2.062 mW (missed, pending) | 2.715 mW | 2.714 mW | \- | \- | 342cfd3, `rel23` (`make e3-checks`) | 1268cf4, `rel22c` (`make lp-checks`) | \- |
| core_clk latency at SS, mean | at most 370 ps (2.2) | 383.1 ps (missed, pending) | 383.1 ps (missed, pending) | 423.2 ps (sign-off: 417 ps) | 423.0 ps (sign-off: 416 ps) | \- | \- | 342cfd3, `rel23` (`make e3-latency-skew`) | 1268cf4, `rel22c` (`make lp-latency-skew`) | \- |
| core_clk skew at SS, lanes' stage-4 group apart | at most 35 ps (2.2) | 44.6 ps (missed, pending) | 44.6 ps (missed, pending) | 25.1 ps | 25.1 ps | \- | \- | 342cfd3, `rel23` (`make e3-latency-skew`) | 1268cf4, `rel22c` (`make lp-latency-skew`) | \- |
| Spare flops' clock power at idle | at most 0.10 mW (2.2) | 0.057 mW | 0.057 mW | 0.509 mW | 0.510 mW | \- | \- | 342cfd3, `rel23` (`make e3-spare-power`) | 755550c, workspace (`make lp-spare-power`) | \- |
| AXI4-Lite response valids in a cfg reset | low from cycle f+1 (AMBA AXI and ACE Protocol Specification, section A3.1.2) | low from f+1 | shown in f+1 (fault) | shown in f+1 (fault) | shown in f+1 (fault) | shown in f+1 (fault) | shown in f+1 (fault) | 342cfd3, `rel23` (bench `test=resets`, 2.3's patch; `make e3-bench`) | `make e3-bench-bad` (2.3's bench on 2.2's RTL: the resets run fails) | 2.1 to 1.0: the register unit's valid lines equal 2.2's |

Power is at TT, 0.70 V, 25 C, from the testbench's idle, partial and
full-load windows on the final netlist with extracted parasitics, by the
project's power check, which runs the bench at the grade's period. The SRAMs
have typical-only timing and power views, so the paths through them, their
power and the static IR drop are estimates.

## Status

Release 2.3 (AXI4-Lite responses in a cfg reset) is built as a metal-only
edit of release 2.2 (`runs/eco-3.rst`) and carries the mend of the fault
that every earlier release has: a response waiting when `cfg_rst_n` first
falls, or due to a transfer taken in that cycle, showed in the next cfg_clk
cycle with the slave in reset. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 342cfd3 with an
empty build folder and an empty HOME (run rel23, `runs/release-2.3.rst`)
gave SIGNOFF PASS ixu_1200-lp-eco1 with the release bars: 32 passed, not
applicable antenna and levels, nothing open, with goals 19 of 19 (no cell
added, removed, moved or resized, 6 nets rerouted of at most 12, clock 7.52
mW, workload 151.29 mW, setup +21.7 ps, cell area 13,374.6 um2), hold +7.3
ps, the frozen check against release 2.2's final layout (ports, pins,
order, outline, base layers, clock tree, V6 and M7) and faults 26 of 26.
Its record check compared the run's figures with the rows that run
rel23-rec (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit 3461f90) wrote; that run failed its faults check on one fault patch
that no longer applied to 2.3's source, which 342cfd3 plants again. The own
checks that the target runs after the command all ran: they pass but for
the spare reach and the two clock targets that 2.3 keeps from 2.2, so `make
signoff` ends with exit 2 (pending rows below). The equivalence of 2.3's
final netlist with its RTL and its early sign-off run in CI, which passed
37 steps from a clean clone of 385facc with an empty HOME in 1,737 s, with
the release run's own checks sharing the machine for its first minutes.

Release 2.2 (clock power at 833 ps) is implemented (`runs/power-1.rst`,
Baroghila-IXU Block Specification, section 16), and `make signoff-2.2`
signs off its configuration as released (`runs/release-2.3.rst`, section
5). Its layout is lp-v9: the
routed block of lp-v7 with the threshold voltage recovery of the finish
stage, which swapped 4,770 SLVT cells with 45 ps or more of setup slack for
their LVT twins without moving a cell or a wire. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 1268cf4 with an
empty build folder and an empty HOME (run rel22c, `runs/release-2.2.rst`)
gave SIGNOFF PASS ixu_1200-lp with the release bars: 32 passed, not
applicable antenna and levels, nothing open, with goals 14 of 14 (clock 7.52
mW, workload 151.29 mW, setup +21.7 ps, cell area 13,374.6 um2), hold +7.3
ps and faults 25 of 25. Its record check compared the run's figures with the
rows that run rel22c-rec (`make signoff SIGNOFF_FLAGS=--record` in a clean
checkout of commit c2843ae, SIGNOFF PASS ixu_1200-lp, 31 passed) wrote,
which commit 1268cf4 holds. The own checks that the target runs after the
command passed until `make lp-latency-skew`, which fails on the two missed
clock targets, so `make signoff` ends with exit 2 (pending rows below).
Before the recovery, lp-v7's layout passed the same release bars in run
rel22-main (commit 5da0ce5, SIGNOFF PASS ixu_1200-lp, 32 passed; workload
151.62 mW, setup +21.8 ps). Three of 2.2's own targets are missed and listed
as pending: latency, skew and idle power; the SLVT target, missed by lp-v7,
is met by lp-v9. CI (`.ci/run`) passed 34 steps from clean clones with an
empty HOME: of c2843ae in 1,485 s, with the record and release runs sharing
the machine, and of 0e0051f in 1,322 s.

Release 2.1 (the direct set) is built as a metal-only edit of release 2.0
(`runs/eco-2.rst`, Baroghila-IXU Block Specification, section 15) and
signed off (`runs/release-2.1.rst`). `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit b45a529 with an empty build folder (run
rel21-e) gave SIGNOFF PASS ixu_1200-eco1 with the release bars: 32 passed,
not applicable antenna and levels, nothing open, with setup +12.7 ps, hold
+4.8 ps, 356 nets rerouted, no cell added, removed, moved or resized, and
25 of 25 faults caught. Its record check compared 37 figures with those that
run rel21-c (`--record`, commit 9566750) wrote in `runs/signoff.csv`. The
own checks, views and read-back that the target runs after the command
passed. The earlier release run rel21-d, of commit 190d827, gave the same
verdict with 24 faults, before the testbench gained its stall-fill case. CI
(`.ci/run`) passed from a clean clone of b45a529 with an empty HOME in
1,160 s (23 steps).

Release 2.0 stays signed off from main: `make signoff-2.0
SIGNOFF_FLAGS=--release` in a clean checkout of commit 3aa0388 (run
rel20-main) gave SIGNOFF PASS ixu_1200 (32 passed, setup +22.6 ps, hold
+8.3 ps), its final DEF equals release 2.0's (md5
8883abf9f1f8d37f9454577aca4711b8), and its own checks, views and read-back
passed. Releases 1.1 and 1.0 keep the verdicts of runs rel11-main and
rel10-main: the commands that `make signoff-1.1` and `make signoff-1.0` run
are the same at main as at 3d6454b, and no file that they read has changed
but the Makefile and two of its included files, which gained targets and
variables of their own (`runs/release-2.1.rst`, section 6).

Release 2.0 is signed off at 833 ps (`runs/release-2.0.rst`). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 2f1422b, beside the
locked limits, built release 1.0 (final DEF equal to release 1.0's) and
release 2.0 to GDS and gave SIGNOFF PASS ixu_1200 with the release bars (32
passed; not applicable antenna and levels), with release 1.0's ports, pins,
pin order and outline unchanged by the frozen check. The own checks on the
same layout passed (flow, floorplan, gating 97.96%, SLVT 18.21%, four-state,
power ratios 3.9% and 17.3% at 833 ps, scan shift through 8 chains, probe bench 10 of 10), and so did the
read-back of its views with their planted faults. CI then passed from a clean
clone of 3d6454b with an empty HOME in 649 s (15 steps).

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
| 2.2 target, kept for 2.3: core_clk latency at most 370 ps | 383.1 ps, mean at SS (`make lp-latency-skew`; 2.3 `make e3-latency-skew` the same, since its edit keeps 2.2's trees). Trees of the strongest buffers met it at 325 to 361 ps (runs lp-a3, lp-c2, lp-c5, lp-d1) and gate copies gained 20 ps at the clock stage, but each took the clock figure to 8.0 to 8.2 mW or the workload within 0.2 mW of 152.0 mW or over it; the sign-off power goals limit it (`runs/power-1.rst`, sections 2 and 3). |
| 2.2 target, kept for 2.3: core_clk skew at most 35 ps | 44.6 ps (2.2 and 2.3). The functional registers arrive from 360.4 to 404.4 ps, the latest being `u_xcache.instance_id` behind the cache's response gate (409 registers over 205 um); the 1st to 99th percentile lies within 25 ps. Evening the built tree out (lp-v8) gained 0.2 ps and raised SLVT to 20.56%; the reciprocal branch balance (lp-a3 to lp-e1) made it worse. |
| 2.2 target, kept for 2.3: standard cells at idle at most 1.90 mW | 2.062 mW in 2.2 and 2.3 (lp-v7: 2.116 mW). The free-running tree's 152 buffers draw 1.522 mW at idle, against 1.229 mW for release 1.1's 115 at 833 ps; the spare flops' clock draws 0.057 mW. The finish stage's threshold voltage recovery took 0.055 mW of leakage off; the 0.162 mW still missing is two thirds of the leakage left (0.247 mW), and the 12,782 SLVT cells left had less than 45 ps of setup slack at SS or fell under the recovery's 40 ps floor when swapped (`runs/power-1.rst`, sections 2 and 3). |
| 2.3: every site within 20 um of a full spare cluster (2.2's target) | 25.65 um at worst, at (47.1, 146.2) um beside cluster 63, whose AND2 and AO22 the edit uses (`make e3-check-spares`, which fails on this rule alone; release 2.2 had 15.34 um). A cluster that an edit uses is no longer full, and the clusters along the north edge lie 28 um apart, so no metal-only edit that uses a cluster's cells keeps this reach; 908 spare cells are left, against at least 900. |
| ixu_1200-lp-eco1, DRC of every window of the edit | tool: the DRC check cannot be pointed at a window. Its draw in the release run rel23 (69 of the die's 345 windows) covered neither of the two windows that the 2.3 edit touches, (4,14) and (5,14) at the north edge. The stand-in, `make e3-drc-windows`, ran the flow's deck on both, clipped from the 2.2 and the 2.3 GDS of rel23's checkout: no marker is new. Its planted M5 square is found (`make e3-drc-windows-bad`: M5.W.1 and M5.W.5). Other seeds of the draw were not tried. |
| ixu_1200-eco1, DRC of every window of the edit | tool: the DRC check cannot be pointed at a window. Its draw in the sign-off run (69 of the die's 345 windows) covered 18 of the 100 windows that the 2.1 edit touches. The stand-in, `make e2-drc-windows`, runs the flow's deck on the other 82, clipped from the 2.0 and the 2.1 GDS: no marker of a rule that sign-off judges is new in any of them; 264 markers of three rules that the sign-off run allowed (M4.S.3, M4.S.5, M5.S.5) moved with the rerouted wires. Its planted M5 square is found (`make e2-drc-windows-bad`). Tried again in the release runs rel21-d and rel21-e with sign-off 1.6d: the draw took the same 69 windows, the same 18 of the edit. |
| ixu-eco1, DRC of every window of the edit | tool: the DRC check cannot be pointed at a window, and its draw reached the windows over the SRAMs 0 to 4 times in 78 seeds against up to 41 for windows of logic. 4 windows of the edit, (5,4), (5,6), (5,7), (2,10), were never drawn. The stand-in, `make eco-drc-windows`, runs the flow's deck on them, clipped from the 1.0 and the ECO GDS, and finds no marker that 1.0 lacks; its planted M5 square is found (`make eco-drc-windows-bad`). Tried again with sign-off 1.6d on 2026-12-25: its DRC check still draws its windows itself and takes no window to check. |

Open items and misses:

- None of the twelve testbench runs has a read response waiting when
  `cfg_rst_n` first falls (the resets run has one waiting write response,
  and six writes and five reads taken in that cycle), so the clearing of a
  waiting read response in release 2.3 rests on a directed run outside the
  testbench, which passed on 2.3's RTL and failed on 2.2's
  (`runs/eco-3.rst`, section 7).

- `make e2-equivalence`, eqcheck's proof of the 2.1 layout's netlist
  against 2.1's RTL, ends undecided (exit 2): the seven copies of set_hash
  have no reset, and from free start states they may differ until the first
  edge, which the RTL's one register cannot. Sign-off's equivalence and rtl
  checks, which pair cloned registers, pass on the layout. It is not in CI.
- A change of CACHE in the same cycle as a CTRL invalidate cannot be driven
  through the ports, so the OR of the two causes in the invalidate register
  is not exercised (Baroghila-IXU Design Review, DS-8).
- The router moved 145 nets besides the 213 of the 2.1 edit, one of them a
  clock leaf net, within the bound of 426 (`runs/eco-2.rst`, section 6).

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
period of the view's own SDC. Release 2.2's views, which replace 2.1's at the
top level, are built by `make lp-views` into `build/ixu_1200_lp/views/` and
committed in `views/ixu_1200_lp/`; the LEF equals release 2.0's but for its
generator line. Release 2.3's views, which replace 2.2's at the top level,
are built by `make e3-views` into `build/ixu_1200_lp_eco1/views/` and
committed in `views/ixu_1200_lp_eco1/` (`make e3-views-commit`); the LEF
equals release 2.2's but for its generator line.

## Building and testing

The tools that the project needs are the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the machine's sign-off command `signoff`, whose
verdict is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command (37 steps, the Makefile's `CI_STEPS`): reference model checks and the lock, design and bench checks of releases 1.0 and 1.1; release 2.0's function checks (lock, design, bench, coverage, mutants), probe bench, flow to GDS, flow results against `signoff/pending`, floorplan check, equivalence, gating, SLVT, four-state and scan shift checks; the locked bench on 2.1's RTL; release 2.2's locked bench on its RTL, flow to GDS, flow results, floorplan, spare, gating (with spares apart), SLVT, the threshold voltage recovery's planted fault, four-state and scan shift checks, and the equivalence of its synthesis with 2.1's RTL; then release 2.3: its function checks, its testbench on 2.2's RTL (which must fail), the edit to GDS, flow results, floorplan, early sign-off, the equivalence of its synthesized and final netlists with its RTL, and its gating, SLVT, four-state and scan shift checks. Release 2.1's edit (`make e2` and its checks, which passed in CI at 9346a6d), 2.0's early sign-off and 2.1's function checks (`make g2-early`, `make e2-function`), the flows of 1.0 and 1.1, the latency, skew, spare and power checks, views and whole sign-off runs are left to their own targets and the `make signoff` targets. |
| `make signoff` | release 2.3: release 2.2's flow and the edit (`make e3`), its LEF and Liberty views, the whole sign-off run of `signoff/ixu_1200_lp_eco1.toml`, then 2.3's flow and floorplan checks, own checks, probe bench, views' read-back, spare, gating, latency and skew, and spare clock power checks, all of them run (make -k) |
| `make signoff-2.2` | release 2.2: release 2.0's flow (for the frozen ports and pins) and 2.2's flow, its views, the whole sign-off run of `signoff/ixu_1200_lp.toml`, then 2.2's own checks as released |
| `make e3` | release 2.3: its sources (`make e3-sources`: release 2.2's copies with `eco3/*.patch`, in `build/ixu_1200_lp_eco1/src/`), their synthesis at 833 ps, and the edit on 2.2's routed database (`flow/ixu/eco3.tcl`: the AND2 and AO22 of the spare cluster nearest the two valids' flops) to GDS (`build/ixu_1200_lp_eco1/`) |
| `make e3-function`, `make e3-bench`, `make e3-bench-bad`, `make e3-early`, `make e3-equivalence` | release 2.3's sign-off function checks; its testbench on its RTL (12 runs) and on 2.2's RTL, whose resets run must fail on the AXI valids; its early sign-off on 2.2's stitched DEF; its synthesized and final netlists proved equal to its RTL, a changed gate found, and 2.2's final netlist shown to differ (`tools/equivalence_e3.mk`) |
| `make e3-checks`, `make e3-check-flow`, `make e3-check-floorplan`, `make e3-check-probe`, `make e3-check-gating-spares`, `make e3-check-spares`, `make e3-latency-skew`, `make e3-spare-power` | release 2.3's own checks by 2.2's rules; the spare check takes the edit's used cells (`--used`) |
| `make e3-views`, `make e3-views-check`, `make e3-views-commit`, `make e3-layers`, `make e3-windows`, `make e3-drc-drawn`, `make e3-drc-windows`, `make e3-drc-windows-bad`, `make e3-picture` | release 2.3's views, their read-back and copy into `views/ixu_1200_lp_eco1/`; the layers whose shapes differ from 2.2's GDS; the DRC windows of the edit, which of them a sign-off run drew, the flow's deck on the others (the -bad target plants a square and must fail), and the picture of the edit (`flow/e3_layout.mk`) |
| `make lp-early`, `make lp-equivalence-final` | release 2.2's early sign-off on its stitched DEF, and its final netlist proved equal to 2.1's RTL (outside CI) |
| `make signoff-2.1` | release 2.1: release 2.0's flow, the edit (`make e2`), the whole sign-off run of `signoff/ixu_1200_eco1.toml`, then the edit's flow and floorplan checks, own checks, probe bench, views and their read-back |
| `make lp-final` | release 2.2: its sources (`make lp-sources`: release 2.1's copies, with `power/*.patch` if any, in `build/ixu_1200_lp/src/`), synthesis at 833 ps and the flow to GDS with `flow/ixu/grade_1200_lp.tcl` and the stages `flow/ixu/stitch_lp.tcl`, `flow/ixu/clock_lp.tcl` and `flow/ixu/finish_lp.tcl` (threshold voltage recovery on the routed block before the fill), at four threads (`build/ixu_1200_lp/`) |
| `make lp-check-recovery-bad` | the recovery of the finish stage run again on a copy of the routed block with the clock network's cells swapped too: it must stop on the hold slack |
| `make lp-checks`, `make lp-check-flow`, `make lp-check-floorplan`, `make lp-check-probe` | release 2.2's own checks (gating, SLVT, four-state, power ratios at 833 ps, scan shift), flow results, floorplan and probe bench |
| `make lp-check-spares`, `make lp-check-spares-bad`, `make lp-check-gating`, `make lp-check-gating-bad` | the spare count, 20 um distance and spare-gate scheme; each planted fault (a cluster removed, a gate opened, a spare flop on the free-running tree) must fail; the gated share with spares apart against 2.1's synthesized netlist (`scripts/lp_spares.mk`) |
| `make lp-latency-skew`, `make lp-latency-skew-bad`, `make lp-spare-power`, `make lp-power-split` | core_clk latency and skew at SS with both clocks' insertion delays at SS, TT and FF (2.0's layout must fail); the spare flops' idle clock power and the power split of integration notes section 10.5 (`scripts/lp_clock.mk`) |
| `make lp-locked-bench`, `make lp-locked-netlist`, `make lp-function` | the locked bench (release 2.1's patch) on 2.2's RTL and on its final netlist; sign-off's lock, design, bench, coverage, mutant and fault checks (`tb/lp.mk`) |
| `make lp-equivalence` | 2.2's synthesized netlist against 2.1's RTL, free and with coupled start states (`tools/equivalence_lp.mk`) |
| `make lp-spare-trial` | the metal trial that brings one spare flop into use on each clock on a copy of 2.2's routed database (not released; it ran at a4496e4 with the figures of `runs/power-1.rst`, section 4) |
| `make lp-views`, `make lp-views-check`, `make lp-views-commit`, `make lp-spares-commit`, `make lp-picture`, `make lp-clock-picture`, `make lp-clock-tree`, `make lp-histogram` | release 2.2's views, their read-back, the LEF and Liberty copied into `views/ixu_1200_lp/`, the list of its spare cells, its pictures, the clock trees of 1.1, 2.0 and 2.2 by gate and branch, and the setup slack by unit |
| `make signoff-2.0` | release 2.0: release 1.0's flow (for the frozen ports and pins), 2.0's flow, the whole sign-off run of `signoff/ixu_1200.toml`, then 2.0's own checks, views and read-back |
| `make signoff-1.1` | release 1.1: the 1.0 flow, the ECO (`make eco`), the whole sign-off run of `signoff/ixu_eco1.toml`, the ECO's own checks, its hand-off views and their read-back |
| `make signoff-1.0` | release 1.0: the flow, the whole sign-off run of `signoff/ixu.toml`, the own checks, the views and their read-back |
| `make e2` | release 2.1: its sources (`make e2-sources`: release 2.0's copies with `eco2/*.patch`, in `build/ixu_1200_eco1/src/`), their synthesis at 833 ps, and the edit on 2.0's routed database (`flow/lib/eco2_plan.py` writes the edit list with the select gates of `flow/ixu/eco2_placement.txt`, `flow/ixu/eco2.tcl` applies and routes it) to GDS (`build/ixu_1200_eco1/`); 2.3's layout does not need it, and it runs outside CI (it passed in CI at 9346a6d) |
| `make e2-locked-bench`, `make e2-fill-check`, `make e2-fill-set-check-bad`, `make e2-fill-set-stall` | the locked bench on 2.1's RTL; the probe bench's checks at every fill write; a planted slip that the set check must catch; a slip of fill_set in a stall that sign-off's testbench must catch (`tb/e2.mk`) |
| `make e2-checks`, `make e2-check-probe`, `make e2-check-floorplan`, `make e2-histogram`, `make e2-layers` | release 2.1's own checks, probe bench and floorplan check; the setup slack by unit; the layers whose shapes differ from 2.0's GDS |
| `make e2-windows`, `make e2-drc-drawn`, `make e2-drc-windows`, `make e2-drc-windows-bad`, `make e2-picture` | the DRC windows of the 2.1 edit, which of them a sign-off run's draw covered, the flow's deck on the others (the -bad target plants a square and must fail), and the picture of the edit (`flow/e2_layout.mk`) |
| `make e2-views`, `make e2-views-check`, `make e2-views-commit`, `make e2-spares-commit` | release 2.1's views, their read-back, the LEF and Liberty copied into `views/ixu_1200_eco1/`, and the list of spare cells used and left |
| `make e2-equivalence` | the ECO layout's netlist against 2.1's RTL with eqcheck, and 2.0's layout shown to differ (ends undecided, see Status; not in CI) |
| `make e2-search` | the trial ECO runs that placed the select gates (not part of the build) |
| `make power-split` | release 2.0's clock-tree and idle power against release 1.1's by cell group (integration notes, section 10.5) |
| `make g2-final` | release 2.0: its sources (`make g2-sources`: release 1.1's patched copies with `speed/*.patch`, in `build/ixu_1200/src/`), synthesis at 833 ps and the flow to GDS with the settings of `flow/ixu/grade_1200.tcl` (`build/ixu_1200/`) |
| `make g2-histogram` | the setup slack of every end at SS by unit, and the twenty worst paths, at the placement, the tree and the routed block |
| `make g2-checks`, `make g2-check-probe`, `make g2-check-flow`, `make g2-check-floorplan` | release 2.0's own checks: gating, SLVT, four-state, power ratios at 833 ps, scan shift; the probe bench; the flow results; the floorplan |
| `make g2-equivalence` | release 2.0's synthesized and routed netlists proved equal to its RTL, and a changed gate found |
| `make g2-equivalence-1.1` | release 2.0's synthesized netlist against release 1.1's RTL (ends undecided, see Status) |
| `make g2-views`, `make g2-views-check`, `make g2-views-commit` | release 2.0's views, their read-back, and the LEF and Liberty copied into `views/ixu_1200/` |
| `make g2-picture`, `make g2-spares-commit` | the picture of the 2.0 layout by unit with the spare cells, and the list of the spare cells in `doc/ixu_1200_spares.txt` |
| `make final` | release 1.0: synthesis, floorplan, power grid, scan, placement, stitching, clock trees, routing, finish with the worst-path report, and GDS (`build/ixu/`) |
| `make readme-picture`, `make units-picture` | the pictures of release 1.0 in `doc/images/` from the final layout |
| `make eco` | the patched sources (`eco/*.patch` applied to copies in `build/ixu_eco1/src/`), their synthesis, and the ECO stage on the routed 1.0 database to GDS (`build/ixu_eco1/`); outside CI, it ran at 3d6454b (run rel11-main) |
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
| `flow/` | the layout scripts, by stage, the settings of the 1.20 GHz grade (`flow/ixu/grade_1200.tcl`) and of release 2.2 (`flow/ixu/grade_1200_lp.tcl`), with 2.2's own stitch and clock stages |
| `tools/` | tool commands, the synthesis script, tool versions and notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations (`ixu`, `ixu_eco1`, `ixu_1200`, `ixu_1200_eco1`, `ixu_1200_lp`, `ixu_1200_lp_eco1`) and their locked limits |
| `doc/` | specification, interface, design review, integration notes, the lists of release 2.0's spare cells and of those that 2.1 uses |
| `runs/` | the table of runs and their records |
| `views/` | the generated LEF and Liberty hand-off views of 1.0 (`make views-commit`), of 1.1 in `views/eco1/`, of 2.0 in `views/ixu_1200/` of 2.1 in `views/ixu_1200_eco1/` of 2.2 in `views/ixu_1200_lp/` and of 2.3 in `views/ixu_1200_lp_eco1/` |
| `eco/` | the release 1.1 patches of the RTL, testbench and model, the ECO's design file and its fault patches |
| `speed/` | the release 2.0 patch of the RTL (register replicas), its design file and its fault patches |
| `eco2/` | the release 2.1 patches of the RTL, testbench and model, its design file and its fault patches |
| `eco3/` | the release 2.3 patches of the RTL and testbench, its design file and its fault patches |
| `power/` | release 2.2's design file (its sources are release 2.1's, with no patch) |
