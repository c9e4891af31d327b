.. =============================================================================
.. release-2.2.rst
.. Sign-off runs of release 2.2 (clock power at 833 ps)
.. =============================================================================

===================================
release-2.2: the sign-off of 2.2
===================================

1 Runs
======

Release 2.2's record check compares the run's main figures with the rows of
``runs/signoff.csv``, which a release run may not write. Run lp-rec wrote
them on the release layout in the workspace: ``signoff run
signoff/ixu_1200_lp.toml --only power,slack,size --record`` (power 151.62
mW, setup +21.8 ps, hold +7.3 ps, 83,762 synthesized cells), and commit
ce901e1 holds them with the LEF and Liberty views of the same layout.

rel22 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
commit ce901e1 (a fresh clone with an empty build folder and an empty HOME,
beside the locked limits). It built release 2.0 to GDS for the frozen ports
and pins, release 2.2's sources, synthesis and layout to GDS at four
threads, its LEF and Liberty views, ran the sign-off command with the
release bars and then 2.2's own checks, views' read-back, spare, gating,
latency and skew, and spare clock power checks.
It ran 71.5 minutes and ended::

   SIGNOFF FAIL ixu_1200-lp (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every check but the record passed with the release bars, goals 14 of 14
and faults 25 of 25 among them. The record check failed because lp-rec had
written only the figures of its three checks: 30 figures of the run were
not in ``runs/signoff.csv`` (the bench's figures, the areas, the wire length
and the timing audit's endpoint and exception counts). The make target
stopped at the command's exit, so rel22 did not run the own checks after
it. Its final DEF has md5 e525ae5a9043e5f797d407f38edcaf94, that of the
workspace's layout.

rel22-rec was ``make signoff SIGNOFF_FLAGS=--record`` on rel22's checkout
and build folder, whose stages it found unchanged, to write the whole
record. It ran the whole sign-off again on the same
layout and ended::

   SIGNOFF PASS ixu_1200-lp: 31 passed; not applicable: antenna, levels, record

Its record check wrote the run's 35 main figures to ``runs/signoff.csv``
(``35 figures were written to runs/signoff.csv, not compared``), which the
commit after ce901e1 holds. Every other check passed as in rel22, with the
same figures. The make target then ran 2.2's own checks, which failed at
``lp-latency-skew`` on the missed latency and skew targets (section 5).

A release run of the commit that holds rel22-rec's record was not made in
this record, and release 2.2's release bars stand on rel22, whose one
failure was the missing record rows.

2 Sign-off report
=================

The command's report of rel22 by check, with the run time of each::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 268 s
   PASS  frozen       4 of 4 items passed, 274 s
   PASS  macros       11 of 11 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 341 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  slack        36 of 36 items passed, 349 s
   PASS  corners      11 of 11 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 619 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  drc          3 of 3 items passed, 653 s
   PASS  power        4 of 4 items passed, 703 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  exceptions   3 of 3 items passed, 3530 s
   PASS  constrained  19 of 19 items passed, 3531 s
   PASS  clocks       16 of 16 items passed, 3531 s
   PASS  sdc          21 of 21 items passed, 3532 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       25 of 25 items passed, 327 s
   FAIL  record       6 of 7 items passed, 0 s

The goals check judged the speed grade's locked goals and 2.2's own:
``clock_power_mw`` 7.52 (at most 8.20), ``power_mw`` 151.62 (at most 152.0),
``setup_slack_ns`` 0.0218 (at least 0.0127), ``cell_area_um2`` 13,374.6 (at
most 13,406), and the hashed and direct-set stride streams (48 hits and 16
misses, 0 hits and 64 misses).

3 Before and after
==================

The 2.1 column is run rel21-c. The 2.2 column is rel22 and rel22-rec for the
sign-off figures, and the own checks on the workspace's layout of the same md5 for
the rest (``runs/power-1.rst``, section 3). The histograms are the flow's on
the routed blocks (``make e2-histogram`` and ``make lp-histogram``).

================================  ==============================  ==============================
Figure                            2.1                             2.2
================================  ==============================  ==============================
Setup slack, sign-off (SS)        +12.7 ps                        +21.8 ps
Hold slack, sign-off (FF)         +4.8 ps                         +7.3 ps
Port-register skew (sign-off)     9.9 ps                          14.2 ps
Clock latency (sign-off, SS)      417 ps                          367 ps (core_clk mean 358 ps)
Clock skew (sign-off)             46.7 ps                         46.7 ps
Clock slew (sign-off, TT)         24.0 ps                         31.8 ps
Static IR drop (estimate)         0.85%                           1.21%
Placed cells                      92,636                          92,898
Clock tree power (sign-off)       9.78 mW                         7.52 mW
Block power, workload             153.5 mW                        151.62 mW
Cell area                         13,406 um2                      13,375 um2
Synthesized cells                 83,762                          83,762
Wire length                       659,614 um                      665,383 um
DRC markers, stock rules          34,104                          33,530
Clock latency, mean (own, SS)     423.2 ps                        383.1 ps
Clock skew (own, SS)              25.1 ps                         44.6 ps
core_clk buffers, gated/ungated   1,035 / 271 (2.0's tree)        532 / 152
Buffer input capacitance          1,491 fF                        803 fF
Depth to a gated flop, mean       9.2                             7.6
Hold cells                        2,309                           2,292
Ends < 0 / 0-25 / 25-50 ps        0 / 154 / 1,294                 0 / 69 / 1,312
Worst end by unit (ps)            u_xcache 1.8, lane 1 13.5,      recip1 15.6, lane 2 16.4,
                                  lane 0 17.1, recip1 17.2        recip0 19.0, lane 0 19.9
Idle / partial / full, cells      2.715 / 11.904 / 68.930 mW      2.116 / 11.062 / 66.966 mW
Idle and partial / full           3.9%, 17.3%                     3.2%, 16.5%
Spare flops' clock at idle        0.509 mW                        0.057 mW
Gated flops, every flop           97.96%                          98.91%
Gated flops, functional           99.005% (synthesis)             99.005%
SLVT share                        18.21%                          18.89%
Spare cells                       910, 88 used                    910 in clusters and 39 in
                                                                  spare gates, none used
Faults caught                     25 of 25                        25 of 25
================================  ==============================  ==============================

The clock tree of 2.1 is release 2.0's with one sink moved. The own latency
and skew are this project's script's (``make lp-latency-skew``): the mean of
the late arrivals with the constraints' derates, and the skew with the
lanes' stage-4 registers left out. Sign-off's clock figures of rel22-rec
read the latency lower, 358 ps for core_clk and 367 ps for cfg_clk, and its
skew, which counts the stage-4 registers, is 46.7 ps as in 2.1. The 2.2
targets of 370 ps and 35 ps are the own script's, and both are missed.

4 Notes of the command that limit a check
=========================================

Each note of rel22 that limits what a check judged, as the command printed
it (the survivors' paths shortened to the build folder)::

   - size: the design has 83111 of the 168000 cells planned
   - structure: constant outputs that are listed: 4
   - structure: unread inputs that are listed: 31
   - crossings: declared related, and left to timing where the SDC times them together: cfg_clk, core_clk
   - crossings: mode shift only shifts scan chains, and was not searched
   - crossings: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   - coverage: 11 points in constant functions, or in code that constants switch off, are not counted
   - equiv: compared only with scan_en = 0, spare_gate*/ENA = 1
   - equiv: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   - mutants: survivor 4 (all): build/ixu_1200_lp/src/rtl/ixu_issue.sv:41: u_issue.step[1] inverted in 'step != 3'd0', in the logic of u_issue.issuing (Yosys's $reduce_bool, pin A, bit 1 of 3)
   - mutants: survivor 12 (all): build/ixu_1200_lp/src/rtl/ixu_clock_gate.sv:13: g_lane[0].u_lane.g_gate[1].u_gate.clk inverted at pin CLK of u_result.g_stage_gate[13].u_gate.u_icg
   - mutants: survivor 97 (control): build/ixu_1200_lp/src/rtl/ixu_regs.sv:204: bit 28 of 'value + 32'h1' stuck at 0 in 'counter_clear ? 32'h0 : value + 32'h1', in the logic of u_regs.g_counter[3].value (Yosys's $mux, pin A, bit 28 of 32)
   - electrical: neither Liberty nor the SDC limits fanout
   - slack: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   - corners: one set of RC rules serves the slow and the fast corner
   - lvs: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
   - lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   - rtl: compared only with scan_en = 0, spare_gate*/ENA = 1
   - rtl: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   - rtl: not a full proof: 96 of 37489 compare points rest on 20000 random cycles (u_recip0.out_result[0], u_recip0.out_result[10], u_recip0.out_result[11] and 93 more)
   - routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   - drc: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
   - drc: the deck ran on 69 of the die's 345 windows; --seed draws others
   - drc: 33530 markers lie in 13 rules that stock blocks break too, and are not judged
   - power: activity comes from a run without cell delays, so glitch power is left out
   - power: activity is counted from 1172.19 to 1672.59 ns of the run's 1743.48
   - power: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   - ir: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   - faults: the project is over 3 GB, so its copies lack 146 built files of over 1 MB; a fault's needs = [paths] adds some

The equiv and rtl checks compare the layout with every spare gate's enable
held at 1 (``[[inserted]]`` in ``signoff/ixu_1200_lp.toml``). With the gates
closed, 27 spare flops' next states were left undecided in a trial (run
lp-d1-checks), since a closed gate keeps a flop's free start state. The spare
flops drive no functional net either way.

5 Own checks and views
======================

The own checks ran in the workspace on the layout of ``make lp-final`` at
cdecac2, whose final DEF equals rel22's (md5 e525ae5a...). rel22-rec ran them again after the
command on its own checkout's layout of the same md5, and they passed as
below until ``lp-latency-skew``, which failed on the two missed targets and
stopped the target before ``lp-spare-power``.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Flow results (``lp-check-flow``)    FLOW CHECK: PASS
Floorplan (``lp-check-floorplan``)  passed, 0 failures
Gated flops (``lp-check-gating``)   every flop 98.91% (at least 92%); functional
                                    99.005%, 11,942 of 12,062 (at least 2.1's
                                    99.005%)
SLVT cells                          18.89% (at most 28%; 2.2 target 18.21%,
                                    missed)
Four-state                          0 of 600 unknown samples, RTL and netlist
Power ratios at 833 ps              idle 3.2%, partial 16.5% of full
Scan shift                          8 chains, 12,215 flops, shift delivered
Spares (``lp-check-spares``)        910 cells in 70 full clusters, worst site
                                    15.6 um, 13 spare gates in the scheme
Planted spare faults                a cluster removed, a gate opened, a spare
                                    flop on the free-running tree: each failed
Latency and skew                    mean 383.1 ps (370, missed), skew 44.6 ps
                                    (35, missed); 2.0's layout fails too
Spare flops' clock at idle          0.057 mW (at most 0.10)
Probe bench                         10 of 10 runs (``make lp-check-probe``)
Locked bench on 2.2's RTL           12 of 12 runs (``make lp-locked-bench``)
Locked bench on the final netlist   12 of 12 runs (``make lp-locked-netlist``)
Views read-back                     pins, constraints (0 slacks beyond 0.5 ps of
                                    the flow), Liberty at SS, TT and FF (0 port
                                    checks beyond +1 / -16.66 ps)
Planted view faults                 LEF pin off track, period planted long, FF
                                    view against the SS flat run: each found
Equivalence (``lp-equivalence``)    proven, free and with coupled start states
==================================  ==============================================

The LEF of ``views/ixu_1200_lp/`` equals release 2.0's but for its generator
line, and sign-off's rebuilt check found the committed LEF and Liberty views
current.

6 Releases 2.1, 2.0, 1.1 and 1.0 from main
==========================================

Releases 2.1 and 2.0 were not run again. In the workspace at main, ``make
g2-final`` and ``make e2`` found every stage's inputs unchanged, and their
final DEFs have md5 8883abf9f1f8d37f9454577aca4711b8 (2.0) and
de9ef7776e7b70c753cc94abcc7c9111 (2.1); rel22 built release 2.0 from
scratch to the same md5. In fresh clones with empty build folders, ``make
-n signoff-2.1``, ``make -n signoff-2.0``, ``make -n signoff-1.1`` and
``make -n signoff-1.0`` at main give the same commands as ``make -n
signoff`` (2.1's target then), ``signoff-2.0``, ``signoff-1.1`` and
``signoff-1.0`` at 6f09cf1, runs of blanks aside (82, 134, 244 and 238
lines). Their sign-off configurations and design files are unchanged. Of the
scripts that their own checks read, only ``scripts/check_gating.py``
changed, by an option that they do not pass; ``make g2-check-gating`` and
``make e2-check-gating`` print the same result as before (97.96%). The
verdicts of rel21-e, rel20-main, rel11-main and rel10-main therefore stand.
