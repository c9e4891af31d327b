.. =============================================================================
.. release-2.1.rst
.. Sign-off runs of release 2.1 (the direct-set mode)
.. =============================================================================

===================================
release-2.1: the sign-off of 2.1
===================================

1 Runs
======

Release 2.1's sign-off needs a record of its main figures in
``runs/signoff.csv`` (the record check), which a run with ``--record`` writes
and which a release run may not write. No run had written it before this
record, so the runs below were made in one clean checkout of commit
9566750 (a fresh clone with an empty build folder, beside the locked
limits).

- rel21-a: ``make signoff SIGNOFF_FLAGS=--release``. It built release 2.0 to
  GDS, the 2.1 sources, their synthesis and the edit, the views, and ran the
  sign-off command, which had passed 25 checks (antenna not applicable)
  when the target was stopped 27 minutes after its start, once a separate
  ``--only size,record`` run had shown that its record check would fail for
  want of rows (``record: runs/signoff.csv has no row for
  ixu_1200-eco1``).
- rel21-b: ``make signoff SIGNOFF_FLAGS="--release --record"`` in an
  emptied build folder. The command refused the pair (``SIGNOFF ERROR: CI
  and releases compare figures with the record; write it in a run of your
  own``).
- rel21-c: ``make signoff SIGNOFF_FLAGS=--record`` on rel21-b's build
  folder, whose stages it found unchanged. This is the sign-off run of
  release 2.1 in this record.

- rel21-d: ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit 190d827, which holds rel21-c's record, into an empty build folder
  and with an empty HOME. It built release 1.0 and 2.0 to GDS, the 2.1
  sources, synthesis and edit, ran the sign-off command with the release
  bars and then 2.1's own checks, views and their read-back, in 5,910 s
  (exit 0). This is the release run of commit 190d827.
- rel21-e: the same command in a clean checkout of commit b45a529, which
  adds the fillrace run's stall-fill case to 2.1's testbench and the fault
  ``fill_set_stall_hold`` to the configuration, in 5,626 s (exit 0). This
  is the release run of release 2.1.

The ECO's final DEF of each run equals that of the workspace build of run e2
(md5 de9ef7776e7b70c753cc94abcc7c9111), and the release 2.0 final DEF built
in the same checkout equals release 2.0's (md5
8883abf9f1f8d37f9454577aca4711b8).

2 Sign-off report
=================

Lines of rel21-c's report, in the order of the run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  crossings    2 of 2 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  macros       11 of 11 items passed, 416 s
   PASS  frozen       9 of 9 items passed, 425 s
   PASS  parasitics   3 of 3 items passed, 486 s
   PASS  electrical   13 of 13 items passed, 487 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  corners      11 of 11 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  routing      6 of 6 items passed, 811 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  rtl          7 of 7 items passed, 850 s
   PASS  power        4 of 4 items passed, 852 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  exceptions   3 of 3 items passed, 4867 s
   PASS  constrained  19 of 19 items passed, 4868 s
   PASS  clocks       16 of 16 items passed, 4868 s
   PASS  sdc          21 of 21 items passed, 4870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       24 of 24 items passed, 331 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ixu_1200-eco1: 31 passed; not applicable: antenna, levels, record

The reports of rel21-d and rel21-e have the same lines, with the checks in
another order and their times up to 4,352 s and 4,042 s (the four timing
checks), but for the record check and the verdict, and rel21-e for its
fault check::

   PASS  faults       25 of 25 items passed, 294 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS ixu_1200-eco1: 32 passed; not applicable: antenna, levels

The figures of both equal rel21-c's (setup +12.7 ps at SS, hold +4.8 ps at FF,
nets rerouted 356, drc_violations 0 with 34,104 stock markers, power
153.5 mW, IR 0.85%), their final DEFs have rel21-c's md5, and their notes
are those below, with the copies' paths under their own build folders.

The record check wrote the run's main figures to ``runs/signoff.csv``
(committed with this record) and compared none. The frozen check compared
the ECO's final DEF with release 2.0's final DEF of the same checkout: ports,
pins, pin order, outline, base layers, the clock tree with the one exception
of spare69_flop1, and the layers M7 and V6 are unchanged.

3 Before and after
==================

The 2.0 column is run rel20-main (the same layout as release-2.0); the 2.1
column is rel21-c, whose figures rel21-e repeats but for the faults. The histograms are the flow's on the routed blocks
(g2-pins and e2), and the own checks' figures those of the checks on the
same layouts.

================================  ==============================  ==============================
Figure                            2.0                             2.1
================================  ==============================  ==============================
Setup slack, sign-off (SS)        +22.6 ps                        +12.7 ps
Hold slack, sign-off (FF)         +8.3 ps                         +4.8 ps
Port-register skew                9.8 ps                          9.9 ps
Clock latency (SS)                416 ps                          417 ps
Clock skew                        46.7 ps                         46.7 ps
Clock slew at TT                  23.9 ps                         24.0 ps
Clock tree power                  9.77 mW                         9.78 mW
Block power, workload             153.5 mW                        153.5 mW
Static IR drop                    0.85%                           0.85%
Placed cells                      92,636                          92,636
Cell area                         13,406 um2                      13,406 um2
Synthesized cells                 83,417                          83,762
Registers (synthesis)             12,051                          12,062
Wire length                       655,989 um                      659,614 um
Vias                              950,872                         952,814
DRC markers, stock rules          34,041                          34,104
Mutants caught                    93.3%                           93.3%
Ends < 0 / 0-25 / 25-50 ps        0 / 151 / 1,272                 0 / 154 / 1,294
Spare cells used                  0 of 910                        88 of 910
Cells added, removed, moved       \-                              0, 0, 0
Nets rerouted (frozen check)      \-                              356 (bound 426)
Layers changed                    \-                              M1-M6, V1-V5
Chain lengths                     1,736 (chain 2), 50 (chain 7)   1,735, 51
Clock tree                        2.0                             2.0, one sink moved
Idle / partial / full, cells      2.714 / 11.899 / 68.894 mW      2.715 / 11.904 / 68.930 mW
Idle and partial / full           3.9%, 17.3%                     3.9%, 17.3%
Gated flops                       97.96%                          97.96%
SLVT share                        18.21%                          18.21%
Faults caught                     16 of 16                        25 of 25 (rel21-e)
================================  ==============================  ==============================

4 Notes of the command that limit a check
=========================================

Each note of rel21-c that limits what a check judged, as the command printed
it (the survivors' paths shortened to the build folder)::

   - size: the design has 83111 of the 168000 cells planned
   - structure: constant outputs that are listed: 4
   - structure: unread inputs that are listed: 31
   - crossings: declared related, and left to timing where the SDC times them together: cfg_clk, core_clk
   - crossings: mode shift only shifts scan chains, and was not searched
   - crossings: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   - coverage: 11 points in constant functions, or in code that constants switch off, are not counted
   - equiv: compared only with scan_en = 0
   - equiv: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   - mutants: survivor 4 (all): build/ixu_1200_eco1/src/rtl/ixu_issue.sv:41: u_issue.step[1] inverted in 'step != 3'd0', in the logic of u_issue.issuing (Yosys's $reduce_bool, pin A, bit 1 of 3)
   - mutants: survivor 12 (all): build/ixu_1200_eco1/src/rtl/ixu_clock_gate.sv:13: g_lane[0].u_lane.g_gate[1].u_gate.clk inverted at pin CLK of u_result.g_stage_gate[13].u_gate.u_icg
   - mutants: survivor 97 (control): build/ixu_1200_eco1/src/rtl/ixu_regs.sv:204: bit 28 of 'value + 32'h1' stuck at 0 in 'counter_clear ? 32'h0 : value + 32'h1', in the logic of u_regs.g_counter[3].value (Yosys's $mux, pin A, bit 28 of 32)
   - frozen: clock_tree: frozen.except allows 1 changes
   - electrical: neither Liberty nor the SDC limits fanout
   - slack: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   - corners: one set of RC rules serves the slow and the fast corner
   - lvs: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
   - lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   - routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   - drc: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
   - drc: the deck ran on 69 of the die's 345 windows; --seed draws others
   - drc: 34104 markers lie in 11 rules that stock blocks break too, and are not judged
   - rtl: compared only with scan_en = 0
   - rtl: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   - rtl: not a full proof: 364 of 37494 compare points rest on 20000 random cycles (g_lane[0].u_lane.s4_sum[106], g_lane[0].u_lane.s4_sum[107], g_lane[0].u_lane.s4_sum[108] and 361 more)
   - power: activity comes from a run without cell delays, so glitch power is left out
   - power: activity is counted from 1172.19 to 1672.59 ns of the run's 1743.48
   - power: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   - ir: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   - faults: the project is over 3 GB, so its copies lack 105 built files of over 1 MB; a fault's needs = [paths] adds some

5 Own checks, views and the DRC windows of the edit
===================================================

The own checks ran on the layout of run e2, whose final DEF equals
rel21-c's (md5 de9ef7776e7b70c753cc94abcc7c9111): the flow results, power
ratios, probe bench, locked benches and views in the workspace, and the
floorplan, gating, SLVT, four-state and scan shift checks in the CI run from
a clean clone of 9566750, whose layout has the same md5. The release run
rel21-e ran them again after the command, on its own checkout's layout of
the same md5, and each passed: flow and floorplan, gating 97.96%, SLVT
18.21%, four-state, power ratios 3.9% and 17.3%, scan shift through 8
chains, probe bench 10 of 10, and the views' read-back with its three
planted faults found.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Flow results (``e2-check-flow``)    FLOW CHECK: PASS (setup +1.8 ps, hold +6.5 ps,
                                    router violations 0)
Floorplan (``e2-check-floorplan``)  passed, 0 failures
Gated flops                         97.96% (at least 92%)
SLVT cells                          18.21% (at most 28%)
Four-state                          0 of 600 unknown samples, RTL and netlist
Power ratios at 833 ps              idle 3.9%, partial 17.3% of full (15%, 35%)
Scan shift                          8 chains, 12,191 flops, chain 2 1,735 and
                                    chain 7 51 flops, shift delivered
Probe bench                         10 of 10 runs, with the fill-write checks
Locked bench on the ECO netlist     12 of 12 runs (``make e2-locked-netlist``)
Locked bench on 2.1's RTL           12 of 12 runs (``make e2-locked-bench``)
Views read-back                     pins, constraints (0 slacks beyond 0.5 ps of
                                    the flow), Liberty at SS, TT and FF (0 port
                                    checks beyond +1 / -16.66 ps)
Planted view faults                 LEF pin one M4 track off, core_clk period
                                    planted 5 ps long, FF view against the SS
                                    flat run: each found
==================================  ==============================================

The power view gives, at TT with core_clk at 0.833 ns: idle 2.715 mW of
cells and 43.013 mW with the SRAMs, partial load 11.904 and 52.265 mW, full
load 68.930 and 109.416 mW.

The DRC check of ``signoff run signoff/ixu_1200_eco1.toml --only drc`` on the
same layout (run e2-drc) drew 69 of the die's 345 windows, 18 of the 100
windows that the edit touches (``make e2-drc-drawn``). The stand-in ran the
flow's deck on the other 82, clipped from release 2.0's and 2.1's GDS
(``make e2-drc-windows``): no marker of a rule that sign-off judges appears in a 2.1 clip that the 2.0 clip lacks, in 82 of 82 windows; 264 markers of three rules that the passing sign-off run allowed on the whole layout (M4.S.3, M4.S.5, M5.S.5) moved with the rerouted wires in 33 windows and are listed. ``make e2-drc-windows-bad`` planted an
M5 square in window 3,0, and the stand-in failed on it (8 new markers:
M5.W.5, M5.S.5 and M5.AUX.3), where the same window without the square has
no new M5 width marker.

The DRC checks of rel21-d and rel21-e, on the same final DEF and GDS with
the sign-off command 1.6d, drew the same 69 windows, and so the same 18 of
the edit (``make e2-drc-drawn E2_DRC_RUNS=build/signoff/ixu_1200-eco1`` in
each checkout). The command still draws its windows itself and takes none to
check, so the stand-in's 82 windows stay in its place.

6 Releases 2.0, 1.1 and 1.0 from main
=====================================

rel20-main was ``make signoff-2.0 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 3aa0388 into an empty build folder, beside the locked
limits. It built release 1.0 and release 2.0 to GDS, ran the sign-off
command on ``signoff/ixu_1200.toml`` and then 2.0's own checks, views and
their read-back, in 6,640 s. The command's last line was::

   SIGNOFF PASS ixu_1200: 32 passed; not applicable: antenna, levels

Every check passed as in release-2.0 (record 34 of 34, faults 16 of 16,
goals 8 of 8), with setup +22.6 ps and hold +8.3 ps, and the release 2.0
final DEF has md5 8883abf9f1f8d37f9454577aca4711b8, release 2.0's. Its own
checks passed (power ratios 3.9% and 17.3%, scan shift through 8 chains,
probe bench 10 of 10, views read back and the planted faults found).
Between 3aa0388 and main, the files that release 2.0's build reads differ
only in ``tools/layout_hooks.tcl``, whose two ECO steps moved to
``tools/eco_hooks.tcl``; main's copy equals that of the release commit
2f1422b, and no stage of release 2.0 calls those steps.

Releases 1.1 and 1.0 were not run again. Their verdicts are those of runs
rel11-main and rel10-main on commit 3d6454b (``release-2.0.rst``, section
7). ``make -n signoff-1.1`` gives the same 249 lines of commands at main as
at 3d6454b, and ``make -n signoff-1.0`` the same commands but for the line
number of the Makefile in make's last message. Of the files that those
targets read, only the Makefile, ``tools/tools.mk`` and
``tools/equivalence.mk`` changed, and their changes add variables and
targets of release 2.1 alone; ``tools/layout_hooks.tcl`` equals 3d6454b's.
