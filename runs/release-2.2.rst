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
``runs/signoff.csv``, which a release run may not write, so each layout
takes a whole run with ``--record`` before its release run.

Layout lp-v7 (``runs/power-1.rst``, section 2):

- lp-rec was ``signoff run signoff/ixu_1200_lp.toml --only power,slack,size
  --record`` on the workspace's layout, and commit ce901e1 holds its rows
  with the LEF and Liberty views of the same layout.
- rel22 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit ce901e1 (a fresh clone with an empty build folder and an empty
  HOME, beside the locked limits). It built release 2.0 to GDS for the
  frozen ports and pins, release 2.2's sources, synthesis and layout to GDS
  at four threads, and its LEF and Liberty views, and ran the sign-off
  command with the release bars. It ran 71.5 minutes and ended
  ``SIGNOFF FAIL ixu_1200-lp (not signed off): 31 passed; failed: record;
  not applicable: antenna, levels``: lp-rec had written only the figures of
  its three checks, and 30 figures of the run had no row.
- rel22-rec was ``make signoff SIGNOFF_FLAGS=--record`` on rel22's checkout
  and build folder. It ended ``SIGNOFF PASS ixu_1200-lp: 31 passed; not
  applicable: antenna, levels, record`` and wrote the run's 35 main figures,
  which commit 6da7772 holds.
- rel22-main was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
  checkout of commit 5da0ce5, which holds rel22-rec's record. Its final DEF
  has md5 e525ae5a9043e5f797d407f38edcaf94, rel22's. It ended::

     SIGNOFF PASS ixu_1200-lp: 32 passed; not applicable: antenna, levels

  with the record check's 37 items passed, goals 14 of 14 (clock 7.52 mW,
  workload 151.62 mW, setup +21.8 ps, cell area 13,374.6 um2), hold
  +7.3 ps and faults 25 of 25. The own checks after the command passed until
  ``lp-latency-skew``, which failed on the missed latency and skew targets
  (section 5), so the make target ended with exit 2 after 92.6 minutes.

Layout lp-v9, the release's: lp-v7's routed block with the threshold
voltage recovery of the finish stage (``flow/ixu/finish_lp.tcl``, commit
755550c; ``runs/power-1.rst``, section 2). Its final DEF has md5
9359963ae645b0e39e0db41f4401ebd8 in the workspace, in the CI run's clean
clone of c2843ae and in both runs below.

- lp-v9-so was ``signoff run signoff/ixu_1200_lp.toml --only power,slack``
  on the workspace's layout: power 151.29 mW, setup +21.7 ps, hold +7.3 ps.
- rel22c-rec was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
  checkout of commit c2843ae with an empty build folder and an empty HOME.
  It ran the whole sign-off and ended::

     SIGNOFF PASS ixu_1200-lp: 31 passed; not applicable: antenna, levels, record

  Its record check wrote the run's 35 main figures to ``runs/signoff.csv``
  (``35 figures were written to runs/signoff.csv, not compared``), of which
  two changed from rel22-rec's: ``power_mw`` 151.617 to 151.294 and
  ``setup_slack_ns`` 0.021823 to 0.021726. Commit 1268cf4 holds them. The
  own checks after the command passed until ``lp-latency-skew``, which
  failed on the two missed targets.
- rel22c was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit 1268cf4 with an empty build folder and an empty HOME, beside the
  locked limits. It built release 2.0 to GDS for the frozen ports and pins
  and release 2.2 to GDS at four threads (final DEF md5 9359963a...), and
  its LEF and Liberty views, and ran the sign-off command with the release
  bars. The command's verdict came 72 minutes after the start::

     SIGNOFF PASS ixu_1200-lp: 32 passed; not applicable: antenna, levels

  Its record check compared 37 figures with rel22c-rec's rows and passed.
  The own checks after the command passed until ``lp-latency-skew``, which
  failed on the missed latency and skew targets (section 5), so the make
  target ended with exit 2 after 85.7 minutes.

2 Sign-off report
=================

The command's report of rel22c by check, with the run time of each::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 101 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  frozen       4 of 4 items passed, 273 s
   PASS  macros       11 of 11 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  corners      11 of 11 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 391 s
   PASS  rtl          7 of 7 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  drc          3 of 3 items passed, 650 s
   PASS  power        4 of 4 items passed, 729 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  exceptions   3 of 3 items passed, 3510 s
   PASS  constrained  19 of 19 items passed, 3510 s
   PASS  clocks       16 of 16 items passed, 3510 s
   PASS  sdc          21 of 21 items passed, 3511 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       25 of 25 items passed, 256 s
   PASS  record       37 of 37 items passed, 0 s

The goals check judged the speed grade's locked goals and 2.2's own:
``clock_power_mw`` 7.52 (at most 8.20), ``power_mw`` 151.29 (at most 152.0),
``setup_slack_ns`` 0.0217 (at least 0.0127), ``cell_area_um2`` 13,374.6 (at
most 13,406), and the hashed and direct-set stride streams (48 hits and 16
misses, 0 hits and 64 misses). Hold was +7.3 ps at FF, the static IR drop
1.21% (estimate), the port-register skew 14.2 ps and the clock slew 31.8 ps,
as in rel22-main on lp-v7's layout; of the record's figures only the
workload power (151.62 to 151.29 mW) and the setup slack (+21.8 to
+21.7 ps) moved.

3 Before and after
==================

The 2.1 column is run rel21-c. The 2.2 column is rel22c for the sign-off
figures, and the own checks on the workspace's layout of the same md5 for
the rest (``runs/power-1.rst``, section 3). The histograms are the flow's on
the routed blocks (``make e2-histogram`` and ``make lp-histogram``).

================================  ==============================  ==============================
Figure                            2.1                             2.2
================================  ==============================  ==============================
Setup slack, sign-off (SS)        +12.7 ps                        +21.7 ps
Hold slack, sign-off (FF)         +4.8 ps                         +7.3 ps
Port-register skew (sign-off)     9.9 ps                          14.2 ps
Clock latency (sign-off, SS)      417 ps                          367 ps (core_clk mean 358 ps)
Clock skew (sign-off)             46.7 ps                         46.7 ps
Clock slew (sign-off, TT)         24.0 ps                         31.8 ps
Static IR drop (estimate)         0.85%                           1.21%
Placed cells                      92,636                          92,898
Clock tree power (sign-off)       9.78 mW                         7.52 mW
Block power, workload             153.5 mW                        151.29 mW
Leakage, sign-off (SRAMs in)      \-                              1.69 mW (lp-v7: 1.73 mW)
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
Ends < 0 / 0-25 / 25-50 ps        0 / 154 / 1,294                 0 / 70 / 1,687
Worst end by unit (ps)            u_xcache 1.8, lane 1 13.5,      recip1 15.5, lane 2 16.4,
                                  lane 0 17.1, recip1 17.2        recip0 18.8, lane 0 19.9
Idle / partial / full, cells      2.715 / 11.904 / 68.930 mW      2.062 / 10.991 / 66.653 mW
Idle and partial / full           3.9%, 17.3%                     3.1%, 16.5%
Spare flops' clock at idle        0.509 mW                        0.057 mW
Gated flops, every flop           97.96%                          98.91%
Gated flops, functional           99.005% (synthesis)             99.005%
SLVT share                        18.21%                          13.76% (lp-v7: 18.89%)
Spare cells                       910, 88 used                    910 in clusters and 39 in
                                                                  spare gates, none used
Faults caught                     25 of 25                        25 of 25
================================  ==============================  ==============================

The clock tree of 2.1 is release 2.0's with one sink moved. The own latency
and skew are this project's script's (``make lp-latency-skew``): the mean of
the late arrivals with the constraints' derates, and the skew with the
lanes' stage-4 registers left out. Sign-off's clock figures of rel22c
read the latency lower, 358 ps for core_clk and 367 ps for cfg_clk, and its
skew, which counts the stage-4 registers, is 46.7 ps as in 2.1. The 2.2
targets of 370 ps and 35 ps are the own script's, and both are missed.

4 Notes of the command that limit a check
=========================================

Each note of rel22c that limits what a check judged, as the command printed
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
   - faults: the project is over 3 GB, so its copies lack 148 built files of over 1 MB; a fault's needs = [paths] adds some

The equiv and rtl checks compare the layout with every spare gate's enable
held at 1 (``[[inserted]]`` in ``signoff/ixu_1200_lp.toml``). With the gates
closed, 27 spare flops' next states were left undecided in a trial (run
lp-d1-checks), since a closed gate keeps a flop's free start state. The spare
flops drive no functional net either way.

5 Own checks and views
======================

The own checks ran in the workspace on lp-v9's layout (``make lp-final`` at
755550c and again at 8620e27, md5 9359963a...). rel22c-rec and rel22c ran
them again after the command on their own checkouts' layouts of the same
md5, and they passed as below until ``lp-latency-skew``, which failed on the
two missed targets and stopped the target before ``lp-spare-power``.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Flow results (``lp-check-flow``)    FLOW CHECK: PASS
Floorplan (``lp-check-floorplan``)  passed, 0 failures
Gated flops (``lp-check-gating``)   every flop 98.91% (at least 92%); functional
                                    99.005%, 11,942 of 12,062 (at least 2.1's
                                    99.005%)
SLVT cells                          13.76% (at most 28%; 2.2 target 18.21%,
                                    met); lp-v7 18.89%
Recovery fault                      the finish stage's recovery with the clock
(``lp-check-recovery-bad``)         network's cells swapped too stopped on hold
                                    (12.3 to 9.8 ps at FF)
Four-state                          0 of 600 unknown samples, RTL and netlist
Power ratios at 833 ps              idle 3.1%, partial 16.5% of full
Scan shift                          8 chains, 12,215 flops, shift delivered
Spares (``lp-check-spares``)        910 cells in 70 full clusters, worst site
                                    15.34 um, 13 spare gates in the scheme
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

The four-state row's RTL half above simulated release 1.0's RTL, and the
power ratios were measured with release 1.0's testbench, whatever release
the checks named. Both checks now take the checked release's own sources.
Run again so on the same layout (md5 9359963a...), the four-state check
gives 0 of 600 unknown samples on 2.2's RTL and on the final netlist, and
the power check with 2.2's testbench gives the same figures (idle 2.062 mW,
partial 10.991 mW, full load 66.652 mW of cells), since both testbenches
drive the netlist alike in the three windows. ``make lp-equivalence-final``
proves 2.2's final netlist equal to 2.1's RTL, which no run of this record
did.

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

The threshold voltage recovery changed the Makefile after that: the finish
stage's script became a variable, which only release 2.2's make sets, and
the targets ``recovery-bad`` and ``lp-check-recovery-bad`` and a CI step
were added. In the workspace after those commits, ``make final``, ``make
g2-final`` and ``make e2`` found the finish stage's inputs unchanged, and
the final DEFs of 2.0 and 2.1 keep the md5s above. In fresh clones with
empty build folders, ``make -n signoff-2.1``, ``make -n signoff-2.0``,
``make -n signoff-1.1`` and ``make -n signoff-1.0`` at 8620e27 give the same
commands as at 5da0ce5, runs of blanks aside (94, 142, 249 and 241 lines);
the one line that differs is make's own closing message of ``make -n
signoff-1.0``, which names the Makefile's line of the target. No other file
that those targets read changed.
