.. =============================================================================
.. release-2.0.rst
.. Release run of the ixu block, release 2.0 (the 1.20 GHz speed grade)
.. =============================================================================

==============================
release-2.0: the release run
==============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
2f1422b into an empty build folder, with the checkout beside the locked
limits, so that the lock check compared them. The target built release 1.0
from synthesis to GDS (the start of the frozen check), wrote release 2.0's
sources (release 1.1's patched copies with ``speed/rtl.patch``), synthesized
them at 833 ps and laid them out to GDS with the settings of
``flow/ixu/grade_1200.tcl``, built the LEF and Liberty views, ran the sign-off
command on ``signoff/ixu_1200.toml`` with the release bars, and then the
flow and floorplan checks, the own checks (gating, SLVT, four-state, power at
833 ps, scan shift), the probe bench, the other views and their read-back.

The command's last line was::

   SIGNOFF PASS ixu_1200: 32 passed; not applicable: antenna, levels

Nothing stands in ``signoff/pending`` or ``tb/pending``. The lock check
compared the locked limits of the speed grade and the locked bench with the
project's copies. The record check compared the run's 34 main figures with
``runs/signoff.csv``, which run rec-1200 had written on the same layout, and
every figure is equal to rec-1200's. The timing audit of the clocks, sdc,
constrained and exceptions checks took 4,189 s of the sign-off command, the
longest step.

The release 1.0 final DEF of this run equals, byte for byte, release
1.0's (md5 b478178d321be1e52c5dc8d16b620f1f, as built from commit 6734330).
The release 2.0 final DEF equals that of the workspace build of g2-pins and
rec-1200 (md5 8883abf9f1f8d37f9454577aca4711b8), so the layout that the
closure record describes is the one signed off.

2 Sign-off report
=================

Lines of the report, in the order of the run::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  crossings    2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 276 s
   PASS  frozen       4 of 4 items passed, 307 s
   PASS  grid         7 of 7 items passed, 313 s
   PASS  macros       11 of 11 items passed, 332 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 338 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  corners      11 of 11 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  power        4 of 4 items passed, 699 s
   PASS  rtl          7 of 7 items passed, 701 s
   PASS  drc          3 of 3 items passed, 708 s
   PASS  routing      6 of 6 items passed, 770 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 4186 s
   PASS  clocks       16 of 16 items passed, 4187 s
   PASS  constrained  19 of 19 items passed, 4187 s
   PASS  sdc          21 of 21 items passed, 4189 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       16 of 16 items passed, 300 s
   PASS  record       34 of 34 items passed, 0 s

3 Before and after
==================

The 1.1 column is release 1.1's layout at 900 ps: sign-off figures of
release-1.1 (and of rec-eco1, the whole run on the same layout, for the
clock figures), the flow's histogram of its routed block, and its own
checks. The 2.0 column is this run, with the flow's histogram of its routed
block (g2-pins, equal to this run's layout, section 1). The column between
them is release 1.1's RTL synthesized and laid out at 833 ps before any
change (g2-measure, flow timer).

================================  ======================  ======================  ======================
Figure                            1.1 (900 ps)            1.1 RTL at 833 ps       2.0 (833 ps)
================================  ======================  ======================  ======================
core_clk period                   900 ps                  833 ps                  833 ps
Setup slack, sign-off             +22.8 ps                +9.2 ps                 +22.6 ps
Hold slack, sign-off              +8.2 ps                 +7.9 ps                 +8.3 ps
Setup slack, flow timer           +14.8 ps                +8.3 ps                 +13.5 ps
Ends below 0 / 0-25 / 25-50 ps    0 / 78 / 1,244          0 / 622 / 1,170         0 / 151 / 1,272
(flow, routed block, SS)
Synthesized cells                 78,596                  77,233                  83,417
Placed cells (sign-off)           84,999                  \-                      92,636
Cell area (sign-off)              12,584 um2              \-                      13,406 um2
SLVT share                        18.48%                  21.96%                  18.21%
Hold cells                        1,840                   1,961                   2,309
Spare cells                       none                    none                    910
Clock latency (sign-off, SS)      352 ps                  \-                      416 ps
Clock skew (sign-off)             27.4 ps                 \-                      46.7 ps
Port-register skew                11.6 ps (limit 45)      \-                      9.8 ps (limit 41.7)
Clock slew at TT                  28.2 ps                 \-                      23.9 ps
Clock tree power (sign-off)       7.31 mW                 \-                      9.77 mW
Cells at idle / partial / full    1.62 / 9.78 / 60.46 mW  \-                      2.71 / 11.90 / 68.89 mW
(TT, own power check)
Idle and partial / full           2.7%, 16.2%             \-                      3.9%, 17.3%
Block power on the workload       138.8 mW                \-                      153.5 mW
(sign-off, cells and SRAMs)
Static IR drop, VDD / VSS         0.95% / 0.82%           \-                      0.85% / 0.79%
Gated flops                       99.08%                  \-                      97.96%
Faults caught                     13 of 13                \-                      16 of 16
================================  ======================  ======================  ======================

The sign-off slack of the g2-measure layout is that of ``signoff run
--only slack,electrical`` on it (runs/speed-1.rst, section 2). The 1.1
histogram was taken with ``flow/ixu/histogram.tcl`` on release 1.1's routed
ECO layout at its 900 ps constraints.

4 Notes of the command that limit a check
=========================================

Each note of the run that limits what a check judged, as the command
printed it (one line each; the mutant survivors are listed in full):

- coverage: 11 points in constant functions, or in code that constants
  switch off, are not counted.
- mutants: survivors 4 (``u_issue.step[1]`` inverted in ``step != 3'd0``),
  12 (a lane gate's clock inverted at the clock pin of result stage 13's
  gate) and 97 (bit 28 of a counter's increment stuck at 0), the same three
  as in releases 1.0 and 1.1; 93.3% of all and 95% of the control mutants
  caught. The probe bench catches each (Block Specification, section 13.5).
- rtl: compared only with scan_en = 0; the scan outputs are not compared;
  not a full proof: 99 of 37,444 compare points rest on 20,000 random
  cycles (``g_lane[2].u_lane.s4_sum[446]``, ``u_recip0.out_result`` and 96
  more; release 1.1: 96 of 36,863, all in ``u_recip0.out_result``).
- drc: the deck ran on 69 of the die's 345 windows, and 34,041 markers lie
  in 11 rules that stock blocks break too and are not judged (release 1.1:
  36,375 in 13 rules). The SRAMs are black boxes taken as their LEF pins.
- lvs: ASAP7 has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- slack, power, ir: paths through the SRAMs, their power and the IR drop
  rest on typical-only views and are estimates; activity comes from a run
  without cell delays, so glitch power is left out, and is counted from
  1,172.19 to 1,672.59 ns (the full-load window); the drop is static, with
  ideal supplies over the 21 M7 pin shapes of each rail.
- corners: one set of RC rules serves the slow and the fast corner.
- routing: nets with a non-default rule were held to the LEF's spacing, not
  to that rule's.
- electrical: neither Liberty nor the SDC limits fanout.
- crossings and constrained: cfg_clk and core_clk are declared related and
  left to timing; an input that the SDC times against a clock is taken as
  synchronous; the shift mode only shifts the chains and was not searched.
- structure: 4 constant outputs and 31 unread inputs are listed with their
  reasons.
- faults: the project is over 3 GB, so the fault copies lack 145 built files
  of over 1 MB; every fault failed its run (16 of 16).
- size: the design has 82,710 of the 168,000 cells of the ceiling.

5 Own checks, views and read-back
=================================

After the sign-off command the target ran, on the same layout, each with
its pass line:

==================================  ==============================================
Check                               Result
==================================  ==============================================
Flow results (``g2-check-flow``)    FLOW CHECK: PASS
Floorplan (``g2-check-floorplan``)  passed, 0 failures (8 chains, every scan flop
                                    in one chain, 12,265 SE pins on scan_en)
Gated flops                         97.96% (at least 92%)
SLVT cells                          18.21% (at most 28%)
Four-state                          0 of 600 unknown samples, RTL and netlist
Power ratios at 833 ps              idle 3.9%, partial 17.3% of full (15%, 35%)
Scan shift                          8 chains, 12,191 flops, shift delivered
Probe bench                         10 of 10 runs
Views read-back                     pins, constraints (func and shift, 0 slacks
                                    beyond 0.5 ps of the flow), Liberty at SS, TT
                                    and FF (0 port checks beyond +1 / -16.66 ps)
Planted view faults                 LEF pin one M4 track off, core_clk period
                                    833.0000 ps planted as 838.0000 ps, FF view
                                    against the SS flat run: each found
==================================  ==============================================

The port-register skew and clock slew are sign-off's clocks check (9.8 ps
against 41.7 ps, 23.9 ps against 60 ps); the project has no skew check of
its own. The whole target took 5,802 s (96.7 minutes).

The power view (``build/ixu_1200/views/ixu_power.rpt``) gives, at TT with
core_clk at 0.833 ns: idle 2.714 mW of cells and 43.013 mW with the SRAMs,
partial load 11.899 and 52.260 mW, full load 68.894 and 109.379 mW.

6 Frozen ports and pins
=======================

The frozen check compared release 2.0's final DEF with release 1.0's final
DEF, built in the same run, and found no change in ports, pins, pin order or
outline (4 of 4 items). The LEF built in this run equals release 1.0's
committed LEF but for its first comment line, which names the database that
it was built from; sign-off's rebuilt check found it, and the three Liberty
views, equal to those committed in ``views/ixu_1200``.

7 Releases 1.1 and 1.0 from main
================================

Runs rel11-main and rel10-main were ``make signoff-1.1
SIGNOFF_FLAGS=--release`` and then ``make signoff-1.0
SIGNOFF_FLAGS=--release`` in one clean checkout of commit 3d6454b, whose
design, bench and flow files equal those of the release commit 2f1422b,
into an empty build folder, with the checkout beside the locked limits.
rel11-main built release 1.0 to GDS, applied the ECO, built the ECO's LEF
and Liberty views, ran the sign-off command on ``signoff/ixu_eco1.toml``,
and then the ECO's own checks, its other views and their read-back. It took
4,248 s (70.8 minutes). The command's last line was::

   SIGNOFF PASS ixu-eco1: 32 passed; not applicable: antenna, levels

Lines of its report, in the order of the run::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 91 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  crossings    2 of 2 items passed, 101 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 253 s
   PASS  macros       11 of 11 items passed, 265 s
   PASS  frozen       6 of 6 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  corners      11 of 11 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 558 s
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  power        4 of 4 items passed, 660 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  exceptions   3 of 3 items passed, 2928 s
   PASS  clocks       16 of 16 items passed, 2928 s
   PASS  constrained  19 of 19 items passed, 2928 s
   PASS  sdc          21 of 21 items passed, 2929 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 130 s
   PASS  record       34 of 34 items passed, 0 s

The run's figures equal release-1.1's: setup slack +22.8 ps (0.022838 ns)
and hold slack +8.2 ps (0.00815 ns), cell area 12,584 um2, 78,596
synthesized cells, 138.76 mW on the workload; the record check found all 34
main figures within its bound of ``runs/signoff.csv``. The report's input
checksums give the ECO's final DEF as sha256 31ea49f4...0aed, and this
checkout's release 1.0 final DEF has md5
b478178d321be1e52c5dc8d16b620f1f, release 1.0's. The notes that limit a
check are those of release 1.1 (``release-1.1.rst``, section 5): DRC drew
69 of the 345 windows, the three mutant survivors 4, 12 and 97, 96 of 36,863
compare points of the rtl check on random cycles, SRAM timing and power
typical only.

The own checks that followed passed: flow results (FLOW CHECK: PASS),
floorplan (0 failures), gated flops 99.08%, SLVT cells 18.48%, four-state
0 of 600 unknown samples, power ratios 2.7% and 16.2% at 900 ps, scan shift
through 8 chains of 11,865 flops, probe bench 10 of 10, the views' pins,
constraints and Liberty at SS, TT and FF read back with no difference, and
the three planted view faults (a LEF pin one M4 track off, the core_clk
period planted as 905 ps, the FF view against the SS run) were each found.

rel10-main then ran the sign-off command on ``signoff/ixu.toml`` on the
release 1.0 layout of the same checkout, and then release 1.0's own checks,
its views and their read-back. It took 3,835 s (63.9 minutes). The
command's last line was::

   SIGNOFF PASS ixu: 31 passed; not applicable: frozen, antenna, levels

Its report passed the same checks as rel11-main's but frozen, which release
1.0's configuration does not have (lock 3 of 3, rebuilt 4 of 4, slack 36 of
36, clocks 16 of 16, sdc 21 of 21, exceptions 3 of 3, faults 8 of 8, record
28 of 28 among them). The run's figures equal release-1.0's: setup slack
+23.2 ps (0.023152 ns), hold slack +6.9 ps (0.0069 ns), cell area 12,576
um2, 76,689 synthesized cells. Its notes are those of release 1.0, with 97
of 36,863 compare points of the rtl check on random cycles. The own checks
passed: flow results, floorplan, gated flops 99.08%, SLVT cells 18.40%,
four-state, power ratios 2.7% and 16.2% at 900 ps, scan shift through 8
chains of 11,865 flops, probe bench 10 of 10, the views' read-back with no
difference, and the three planted view faults were each found.
