.. =============================================================================
.. power-1.rst
.. Clock power closure of release 2.2
.. =============================================================================

==========================================
power-1: Release 2.2 clock power closure
==========================================

1 Causes of the tree's growth in release 2.0
============================================

Release 2.0's clock tree has 1,306 buffers on core_clk against 807 in release
1.1, whose ECO layout keeps release 1.0's tree. The figures below come from
three runs:

- run ct-1.1 traced the clock trees of release 1.1's routed ECO layout and of
  release 1.0's layout after the clock stage, which hold the same tree,
  with ``scripts/clock_tree_report.py``;
- run ct-2.0 traced release 2.0's layout after the clock stage and routed
  (the two trees differ only by cell moves of under 3 um);
- run ct-trial built the tree again on the stitched layouts of release 1.0
  and 2.0 with the clock stage's settings, varying the period, the leaf slew
  aim and whether the 140 spare flops are on core_clk. It runs the tree
  builder alone, without the entry buffer, the cfg_clk balance, the
  useful-skew buffers and the repair that the clock stage adds, so its counts
  are the builder's own (1,302 for release 2.0, as in its clock stage).

Buffer input capacitance is the TT Liberty's pin value. Counts are those of
core_clk unless cfg_clk is named.

1.1 The whole tree
------------------

The table gives the tree of each release (runs ct-1.1 and ct-2.0). Depth
counts the clock cells from the port, clock gates included. The gated
buffers of release 2.0 include the three useful-skew buffers.

==========================================  ===============  ===============
Figure                                      1.1              2.0
==========================================  ===============  ===============
Buffers                                     807              1,306
Gated buffers                               719              1,035
Ungated buffers, core_clk                   88               271
Ungated buffers, cfg_clk                    27               23
Leaf buffers                                690              946
Leaf fanout, mean (max)                     16.5 (34)        12.6 (28)
Buffer input capacitance                    959 fF           1,491 fF
Depth to a clock gate, mean (range)         5.1 (4 to 7)     7.0 (5 to 9)
Depth to a gated flop, mean (range)         7.0 (7 to 8)     9.2 (8 to 10)
Depth to an SRAM                            6                9
Registers, gated / ungated / spare          11,724 / 91 / 0  11,910 / 91 / 140
==========================================  ===============  ===============

The tree grew by 499 buffers while its sinks grew by 326 (186 gated flops
and the 140 spare flops), and the leaves drive a quarter fewer registers each.

1.2 Gate by gate
----------------

The 74 functional clock gates are the same in both releases (73 on core_clk
and ``u_regs.u_rdata_gate`` on cfg_clk). The table gives the gates that
gained the most buffers (runs ct-1.1 and ct-2.0). Spread is the half
perimeter of the sinks' bounding box, offset the distance from the gate to
the centre of its sinks, and fanout the mean number of sinks of a leaf. Each
cell gives release 1.1's figure, then release 2.0's. The lanes' gates are
named without their ``u_lane`` and ``u_gate.u_icg`` levels, and the others
without ``u_icg``. The lanes' stage-3 gates took the register replicas of release 2.0
(474 to 536 sinks).

============================  =========  ===========  ======  =========  ===========  ===========
Gate                          Sinks      Buffers      Levels  Spread um  Offset um    Fanout
============================  =========  ===========  ======  =========  ===========  ===========
``u_xcache.u_response_gate``  409        31 / 65      2 / 3   203 / 205  16.4 / 25.2  16.4 / 8.2
``u_issue.u_lane_gate``       672        40 / 62      2 / 3   252 / 214  15.3 / 7.7   18.7 / 14.3
``g_lane[2].g_gate[2]``       357        12 / 33      1 / 3   100 / 99   8.2 / 1.8    29.8 / 12.8
``g_lane[2].g_gate[1]``       255        10 / 30      1 / 3   105 / 107  1.7 / 1.7    25.5 / 10.6
``u_store.u_capture_gate``    330        19 / 35      2 / 2   152 / 151  1.3 / 14.9   22.0 / 11.8
``g_lane[0].g_gate[3]``       474 / 536  18 / 34      1 / 2   119 / 94   4.3 / 11.5   26.3 / 19.1
``g_lane[1].g_gate[1]``       255        12 / 27      1 / 3   145 / 109  9.3 / 1.9    21.2 / 14.2
``u_xcache.u_stage_gate``     256        17 / 30      2 / 2   174 / 161  20.1 / 9.5   17.1 / 10.7
All 74 gates, sum or mean     \-         719 / 1,035  \-      72 / 68    6.5 / 5.4    11.6 / 9.7
============================  =========  ===========  ======  =========  ===========  ===========

The gates' sinks are not more spread in release 2.0, nor farther from their
gates: the mean spread fell from 71.8 to 67.5 um and the mean distance of a
sink from its gate from 19.6 to 18.1 um. What changed is the leaves. At the
same spread, a leaf drives fewer registers, and 26 gates gained a level below
them, which accounts for 244 of the 316 buffers that the gated tree gained.
The 20 gates whose sinks' spread or distance grew by a fifth or more gained
61 buffers, and the 8 gates that sit 5 um or more farther from their sinks'
centre gained 82. The worst placed are ``u_recip1.g_gate[2]`` and
``u_recip1.g_gate[1]``, 54 and 43 um from the centre of their sinks
(4 and 2 um in release 1.1), and ``u_xcache.u_response_gate``, 25 um.

1.3 The free-running tree
-------------------------

Each ungated buffer is classed by the sinks that lie below it before any
clock gate (runs ct-1.1 and ct-2.0).

=======================================  ======  ======  =============
Buffers below which lie                  1.1     2.0     Input cap 2.0
=======================================  ======  ======  =============
Spare flops only                         0       55      44 fF
Clock gates only                         28      73      71 fF
SRAMs only                               13      27      29 fF
Ungated functional flops only            19      10      7 fF
Several kinds (the trunk)                28      106     103 fF
cfg_clk, all kinds                       27      23      20 fF
All                                      115     294     273 fF
=======================================  ======  ======  =============

Of the 239 ungated buffers that do not serve the spare flops alone, 104 of
the 106 trunk buffers carry spare flops among their sinks, and for 55 of
them the spare flops are the only second kind.
The spare clusters lie on a 17.5 um grid over the whole die, so the
free-running tree reaches every part of it. The 73 buffers above single
gates are balance: the gates sit 1.9 cells deeper than in release 1.1, and
48 of them are driven by a buffer that drives nothing else (9 in release
1.1). The
SRAMs are clocked at depth 9 instead of 6, which doubles their branches.
cfg_clk is no cause: its builder's tree fell from 21 to 14 buffers and its
balance buffers rose from 6 to 9.

1.4 Settings and constraints of the tree builder
------------------------------------------------

Releases 1.0 and 2.0 built their trees with the same script and settings:
the root and buffer cells (BUFx12 root, BUFx4, BUFx6f and BUFx12), the skew
limit of 30 ps, clock routing on M4 to M7 with M5's wire values, and no slew
or load setting of the builder. The Liberty files are the same files, byte
for byte. The constraints differ only in the period (900 and 833 ps). The
uncertainty (25 ps setup, 8 ps hold, 45 and 28 ps between the clocks), the
derates and the port delays are shared, and neither release sets a clock
transition or latency.

The builder's log gives the leaves' slew aim at the registers: 37.5 ps in
release 1.0 and 33.1 ps in release 2.0, with 1,013 leaf buffers against 731
and 9 levels against 7. The aim follows from the period alone. In run
ct-trial it was 33.1 ps at 825, 833, 840 and 850 ps and 37.5 ps at 867, 880,
890, 895, 900, 905 and 950 ps, on either layout, so it steps between 850 and
867 ps. Within a step the builder made the same tree at every period, so the
period acts on the tree only through the aim. The libraries add nothing, and
the builder's default load ratio is the value that gives these aims (the same
tree with it set as without).

The table gives the trees of run ct-trial. The first row of each layout is
the clock stage's setting at that period.

=====================================  ======  ========  =======  ======  ==============
Layout and change                      Period  Aim       Buffers  Leaves  Latency
=====================================  ======  ========  =======  ======  ==============
1.0                                    900     37.5 ps   806      731     324 to 339 ps
1.0                                    833     33.1 ps   853      706     329 to 355 ps
2.0                                    900     37.5 ps   1,137    872     373 to 386 ps
2.0 (release 2.0's tree)               833     33.1 ps   1,302    1,013   400 to 412 ps
2.0 without the spare flops            900     37.5 ps   642      549     355 to 372 ps
2.0 without the spare flops            833     33.1 ps   701      629     344 to 367 ps
2.0, aim set by the builder's option   833     37.5 ps   1,039    869     369 to 389 ps
2.0, aim set by the load ratio         833     37.6 ps   1,043    862     356 to 377 ps
2.0 without spares, aim by option      833     37.5 ps   1,003    817     376 to 390 ps
2.0 without spares, aim by load ratio  833     37.6 ps   1,120    887     399 to 421 ps
1.0, aim set by the builder's option   900     33.1 ps   1,203    950     372 to 387 ps
=====================================  ======  ========  =======  ======  ==============

Without the spare flops, release 2.0's layout gives a tree of 701 buffers at
833 ps, smaller than release 1.0's at either period, with a mean leaf
fanout of 19.7 (12.6 with the spare flops) and 106 ungated buffers. Its
clock gates lie at depth 4.6 and its gated flops at 6.3, without the entry
buffer that the clock stage adds (4.1 and 6.0 in release 1.1 on the same
count). An aim set by the builder's own options does not act as the aim that
the period gives. With the spare flops, restoring 37.5 ps that way saved
about 260 buffers. Without them it added 302 and 419, and on release 1.0's
layout an aim of 33.1 ps set that way gave 1,203 buffers where the period's
33.1 ps gave 853.

1.5 Causes and fixes
--------------------

The causes, largest first, each with its figure from run ct-trial at 833 ps
unless another run is named:

1. The 140 spare flops on core_clk's free-running tree. They add 601 of the
   builder's 1,302 buffers (495 at 900 ps), lower the leaf fanout in every
   gated branch and deepen the whole tree by about two cells, with 45 to
   56 ps of latency. The 55 buffers that serve them alone are the visible part.
   Fix: registers nearer their gate, that is, the spare flops behind spare
   clock gates split by region, each gate at the centre of its clusters,
   and the spare branches measured again on release 2.2's stitched layout
   before the tree is accepted.
2. Balance of a deeper tree. Gates sit 1.9 cells deeper and the SRAMs 3
   (runs ct-1.1 and ct-2.0), which costs 45 buffers above single gates and
   14 more in the SRAM branches. Without the spare flops these fall to 39
   and 15 (run ct-trial). Fix: fewer and stronger levels near the root, once
   cause 1 is removed.
3. The leaf slew aim. 833 ps lowers it from 37.5 to 33.1 ps, which costs 165
   buffers with the spare flops, 59 without them and 47 on release 1.0's
   layout. Setting the aim back by the builder's options saved about 260
   buffers with the spare flops but added 302 to 419 without them. Fix:
   once the spare flops are off the free-running tree, leave the leaf slew
   aim to the period.
4. Gates placed away from their sinks. Eight gates moved 5 um or more away
   from their sinks' centre and gained 82 buffers, ``u_recip1.g_gate[1]``
   and ``[2]`` most (runs ct-1.1 and ct-2.0). Fix: gate placed at its
   sinks' centre.
5. Wide gates. ``u_issue.u_lane_gate`` (672 sinks over 214 um) and
   ``u_xcache.u_response_gate`` (409 sinks over 205 um) took a third level
   and gained 22 and 34 buffers (runs ct-1.1 and ct-2.0). Fix: gate split by
   region.

Release 2.0's own netlist and placement are no cause: without the spare
flops they give 152 buffers fewer than release 1.0's at 833 ps. A wider rule
on the trunk was not tried. The tree's wire changed little, 23.8 mm in
release 1.0 and 25.2 mm in release 2.0 by the builder's estimate.

Not checked: run ct-trial builds the tree alone, so its trees were neither
repaired nor routed, and no power was computed on them. The spare flops
were taken off the clock, not out of the layout, so the cells around them
were placed as in release 2.0. The builder's answer to its slew options was
not monotonic, and its trees at other settings may differ by a hundred
buffers or more, so each fix must be measured on release 2.2's own layout.

2 Attempts
==========

Each attempt was built from release 2.1's RTL through the whole 2.2 flow at
four threads, with ``make lp-final`` or the same stages and settings in a
trial folder, and judged first at the clock stage by the builder's tree and
the arrival of every register, then on the routed block by the flow's timing
and by sign-off's power check (``signoff run signoff/ixu_1200_lp.toml --only
power``). Median arrival is the late arrival at SS on the routed block's
extracted wires, without derates, over the core_clk registers and SRAMs. The
table gives each routed attempt in order. Flops x3/x4 counts the scan flops
that the repairs sized to SDFHx3 or SDFHx4.

=======  ============================================  =======  =======  ======  ======  =======  =======
Run      Change against the run before                 Buffers  Median   Setup   Flops   Clock    Power
                                                       core     arrival  flow    x3/x4   (mW)     (mW)
=======  ============================================  =======  =======  ======  ======  =======  =======
lp-a2    2.0's tree settings; spare flops behind        654      390 ps   +14.9   512     7.59     151.75
         twelve spare gates at their regions' centres
lp-a3    strongest buffers (BUFx16f, BUFx24, root       487      328 ps   +5.0    465     8.09     152.11
         BUFx24); reciprocal gates balanced by depth
lp-a4    as lp-a3 without BUFx24 below the root         516      340 ps   +17.4   703     \-       \-
lp-c1    lp-a2's buffers; spare gates moved after the   654      389 ps   +17.6   1,514   7.54     152.35
         tree to the nearest functional branch
lp-c2    lp-a3's buffers, spare gates moved as in       487      329 ps   +8.5    465     8.02     151.84
         lp-c1
lp-c5    as lp-c2, branch chosen by the spare flops'    487      325 ps   +12.4   804     8.06     152.80
         arrival among the nearest four
lp-d1    strongest buffers; spare gates and enable      547      361 ps   +9.8    579     8.18     152.56
         flops placed beside the nearest functional
         gate before the tree and kept small
lp-e1    as lp-d1 with 2.0's buffers                    680      384 ps   +7.8    1,891   7.63     153.15
lp-v1    as lp-e1, clock stage's setup repair on        680      \-       +0.7    355     7.58     151.22
         failing paths alone
lp-v6    as lp-e1, clock stage's repair without x3/x4   680      \-       +7.3    338     \-       \-
         flops
lp-v7    as lp-v6 without the reciprocal balance        680      383 ps   +15.6   327     7.52     151.62
lp-v9    as lp-v7, SLVT cells with slack to spare       680      383 ps   +15.5   327     7.52     151.29
         swapped to LVT on the routed block
=======  ============================================  =======  =======  ======  ======  =======  =======

The median arrival of lp-d1, lp-e1, lp-v7 and lp-v9 is the mean of ``make
lp-latency-skew``, with derates. Run lp-v9 is the release's layout; it is
lp-v7's routed block (final DEF md5 e525ae5a..., the layout of release runs
rel22 and rel22-main) with the threshold voltage recovery of its finish
stage.

The spare gates first got branches of their own. In lp-a2 the builder gave
the 13 gates and 13 enable flops 23 buffers that served them alone, 0.12 mW
of the 0.156 mW that the spare flops' clock then drew at idle, and sized
nine gates up to ICGx8DC in SLVT. Moving them after the tree (lp-c1 to
lp-c5) removed the buffers, but each moved gate took its new branch's
arrival, and the spare flops came 40 ps early or late, which set the skew
(71.9 ps in lp-c5). Placing each gate and its enable flop beside the
functional gate nearest its region before the tree (lp-d1 on) let the
builder take them into that gate's leaf and balance them, and dont_touch
kept them at ICGx1 and SDFHx1. The spare flops now arrive within the
functional registers' spread.

The strongest buffers met the latency target in every run that used them
(325 to 361 ps), but they raised the buffers' input capacitance from
783 fF to 922 to 984 fF, took the clock figure to 8.02 to 8.18 mW against
the goal of 8.20 mW and left the workload within 0.2 mW of its goal or over
it. The latency target is therefore missed for the workload goal's sake.

The workload figure moved by up to 1.5 mW between layouts with the same
tree. Sign-off's per-cell power of lp-a2 and lp-e1 put all of it in the
flops of the lanes' stages 1 and 3: the clock stage's setup repair had taken
1,891 flops to x3 or x4, against 512 in lp-a2, for 2.5 mW more at full load.
Repairing failing paths alone at that stage (lp-v1) left the worst path at
-137 ps after the tree and +0.7 ps on the routed block. Keeping SDFHx3 and
SDFHx4 out of that one repair (lp-v6) let the repair on global routes size
the few flops that it needs, and the workload came to 151.62 mW.

The reciprocal pipes' seed paths were balanced by branch depth in lp-a3 to
lp-e1: each gate of a pipe got buffers up to the deepest branch of the
pipe. The seed paths' launch-late skew fell from 47 to 24 ps, but the
result registers then arrived latest of all (397 ps in lp-d1), and the
worst seed path still set the block's setup (+7.3 ps in lp-v6 against
+15.6 ps without the balance in lp-v7). The balance was dropped.

Trees built at the clock stage alone and not routed:

- gate copies by region (the builder's own copies): the median arrival fell
  by 20 ps, but the 87 gates became 239, each copy with a clock pin on the
  free-running tree that toggles in every window, so the copies were not
  kept;
- a leaf slew aim of 45 ps: 928 buffers against 654, so the aim stays with
  the period;
- the wider rule on every level of the tree: the same tree at the clock
  stage and 4 ps less median arrival once routed (run lp-ndr), so the
  builder's default rule on the upper levels stays;
- the root buffer alone as a BUFx24: 60 ends missed setup by up to 34.8 ps
  after global routing, and the run stopped (run lp-a5);
- the tree's skew evened out after it was built (run lp-v8): the skew fell
  by 0.2 ps and the SLVT share rose from 18.89% to 20.56%, so it was not
  kept.

The SLVT share was taken down last, on lp-v7's routed block (run lp-v9).
The timing repairs leave SLVT cells on paths with slack to spare: of
lp-v7's 17,552 SLVT cells, 5,814 had 50 ps or more at SS on the routed
wires, and 66 had 200 ps. At TT the kit's Liberty gives an SLVT cell about
ten times its LVT twin's leakage (INVx1: 5.06 against 0.49 nW with the input
high), and the power check gave lp-v7's standard cells 0.302 mW of leakage
in the idle window. The finish stage of release 2.2 (``flow/ixu/finish_lp.tcl``)
swaps such cells for their LVT twins, whose layout differs only in the
threshold implant, so that no cell or wire moves. It takes them in rounds of
falling slack at SS (100, 80, 60, 50 and 45 ps) and gives a swapped cell its
SLVT master back when its slack then falls under 40 ps, and it stops if the
worst setup slack at SS or the worst hold slack at either corner comes out
more than 0.5 ps worse. The 61 clock gates in SLVT and every cell with a pin
on a clock network keep their masters: a first trial that swapped clock
gates too took 2.6 ps of hold at FF from a scan path, through a slower
capture clock. In lp-v9, 4,770 cells were swapped; the flow's worst setup
at SS fell by 0.1 ps to +15.5 ps and hold did not move. Trials with rounds
down to 35 and 30 ps and floors of 30 and 25 ps kept 6,960 and 8,021 swaps,
but gave back more than their last round's swaps (1,572 against 1,567 and
1,685 against 1,530), since a round swaps every cell of a path at once and
the floor then gives them all back. The release keeps a floor 25 ps above
the worst path's slack, which leaves room for the sign-off timer's reading
of the same paths; with it the rounds of 50 and 45 ps gave back 106 and
1,077 swaps.

3 Result
========

The release's layout is run lp-v9, whose tree is lp-v7's: the recovery of
its finish stage left every clock cell as it was. The table gives the tree
against release 2.0's (runs ct-2.0 and ct-2.2, ``make lp-clock-tree``), in
the form of section 1.1.

==========================================  ===============  ===============
Figure                                      2.0              2.2
==========================================  ===============  ===============
Buffers, core_clk                           1,306            684
Gated buffers                               1,035            532 (50 behind
                                                             spare gates)
Ungated buffers, core_clk                   271              152
Buffers, cfg_clk                            23               27
Leaf buffers                                946              521
Leaf fanout, mean (max)                     12.6 (28)        21.5 (43)
Buffer input capacitance                    1,491 fF         803 fF
Depth to a clock gate, mean (range)         7.0 (5 to 9)     5.9 (4 to 7)
Depth to a gated flop, mean (range)         9.2 (8 to 10)    7.6 (7 to 9)
Depth to an SRAM                            9                7.8 (7 to 8)
Hold cells                                  2,309            2,292
==========================================  ===============  ===============

The split by the groups of integration notes section 10.5 comes from ``make
lp-power-split`` on the same layout, with the power check's method and
windows. The table gives the clock group at full load (mW), with 2.0's
figures from section 10.5.

==========================================  =======  =======  =======
Group                                       1.1 at   2.0      2.2
                                            833 ps
==========================================  =======  =======  =======
Gated tree buffers                          6.07     7.38     5.17
Ungated tree buffers, less the spares'      1.23     1.70     1.52
Clock cells of the spare flops              none     0.30     0.04
Useful-skew buffers                         none     0.04     0.08
Clock gates                                 0.83     0.65     0.92
Clock group                                 8.13     10.07    7.73
==========================================  =======  =======  =======

At idle the standard cells draw 2.062 mW (lp-v7: 2.116 mW): the
free-running tree 1.522 mW, the spare flops' clock 0.057 mW (spare gates
0.006, buffers serving spare clocks alone 0.016, the spare pins' share of
shared leaves 0.016, the enable flops' clock pins 0.019, the spare flops'
own pins 0), the other clock gates 0.070 mW, the ungated flops' clock pins
0.170 mW and the rest, mostly leakage, 0.243 mW (lp-v7: 0.292 mW). The
power check gives the standard cells' leakage in the idle window as
0.247 mW, against 0.302 mW in lp-v7.

The table gives section 2's targets with the release layout's figures:
sign-off's from run lp-v9-so (``signoff run signoff/ixu_1200_lp.toml
--only power,slack`` on lp-v9) and the clock figure from lp-rec, whose tree
is the same, and the own checks' on lp-v9.

=====================================  ============  ============  ===================================
Figure                                 2.1           2.2           Target
=====================================  ============  ============  ===================================
Clock figure (sign-off)                9.78 mW       7.52 mW       at most 8.20 mW, met
Workload power (sign-off)              153.5 mW      151.29 mW     at most 152.0 mW, met
Setup at SS (sign-off)                 +12.7 ps      +21.7 ps      at least +12.7 ps, met
Standard cells at idle                 2.715 mW      2.062 mW      at most 1.90 mW, missed
Idle and partial shares                3.9%, 17.3%   3.1%, 16.5%   no higher than 2.1's, met
core_clk latency at SS (mean)          423.2 ps      383.1 ps      at most 370 ps, missed
core_clk skew at SS                    25.1 ps       44.6 ps       at most 35 ps, missed
Functional flops behind gates          99.005%       99.005%       no lower than 2.1's, met
Every flop behind gates                97.96%        98.91%        at least 92%, met
SLVT share                             18.21%        13.76%        at most 18.21%, met
Spare cells, farthest site             910, 56.9 um  910, 15.3 um  at least 900 within 20 um, met
Spare flops' clock at idle             0.509 mW      0.057 mW      at most 0.10 mW, met
=====================================  ============  ============  ===================================

The latency and skew of 2.1 are this project's script's on release 2.1's
layout. It leaves the lanes' stage-4 registers out of the skew, where
sign-off's 46.7 ps for release 2.0 counts them.

Three targets are missed, each after the attempts of section 2:

- Latency, 383.1 ps. The trees with the strongest buffers met it at 325 to
  361 ps (lp-a3, lp-c2, lp-c5, lp-d1), and gate copies gained 20 ps at the
  clock stage, but each took the clock figure or the workload over its
  goal. What limits it is the sign-off power goals.
- Skew, 44.6 ps. The functional registers alone spread from 360.4 to
  404.4 ps, the latest being the ``u_xcache.instance_id`` registers behind
  the cache's response gate (409 registers over 205 um), whose 1st to 99th
  percentile lies within 25 ps. Evening the built tree out (lp-v8) gained
  0.2 ps. The spare flops arrive within the functional spread.
- Idle standard cells, 2.062 mW. The 152 buffers of the free-running tree
  draw 1.522 mW at idle, against 1.229 mW for release 1.1's 115 at 833 ps;
  they feed the 74 gates, the 12 SRAMs and the 101 ungated flops. The
  threshold voltage recovery (lp-v9) took 0.055 mW of leakage off. The
  0.162 mW still missing is two thirds of the leakage left (0.247 mW). The
  12,782 SLVT cells left had less than 45 ps of setup slack at SS, or fell
  under the 40 ps floor when swapped, and trials that went down to 30 ps
  kept 3,251 more swaps at most.

The SLVT share, missed at 18.89% by lp-v7 after the attempts up to lp-v8
(the one tree change that evened the skew, lp-v8, raised it to 20.56%), is
met at 13.76% by lp-v9's recovery.

4 Spare flop brought into use by metal
======================================

``make lp-spare-trial`` copies the routed database of the release's layout
to a folder of its own and changes metal only. On core_clk it opens a spare
gate by moving its enable flop's D from the tie-high net to a cluster's
tie-low net, and makes one spare flop a toggle flop whose QN drives the
cluster's spare BUFx2, whose output drives D. On cfg_clk it does the same
for ``spare_gate_cfg`` and ``spare61_flop0``. It routes the trial's nets
with every other wire held, and fails if another wire or cell moved or the
router reports a violation. The table gives the trial's timing at the
corners (ps), func mode, on the release's layout (lp-v9). On lp-v7 the
same trial read within 4.6 ps of these figures.

==============================  ========  ========  =======  =======
End                             Setup SS  Setup FF  Hold SS  Hold FF
==============================  ========  ========  =======  =======
spare51_flop0/D (core_clk)      578.7     704.3     158.6    67.3
from spare51_flop0              578.7     704.3     111.4    47.3
spare_gate10/ENA                479.9     645.0     219.2    105.3
spare61_flop0/D (cfg_clk)       1473.7    1561.2    108.8    45.8
from spare61_flop0              1473.7    1561.2    72.9     28.6
spare_gate_cfg/ENA              1346.1    1503.7    207.6    94.2
==============================  ========  ========  =======  =======

The trial edited and rerouted 10 nets, moved no other net and changed no
cell, with no router violation. The clock slew at the cfg_clk flop is
13.8 ps at SS and 6.2 ps at FF, and the block's slack is unchanged.

5 Not checked
=============

The trials' trees were judged by the flow's timer and sign-off's power
check only; the whole sign-off ran on the release's layout alone. The
workload figure's spread between layouts of one tree (up to 1.5 mW) was
traced to flop sizing, but a layout can still land within 0.4 mW of the
goal by it. Run ct-trial's script is not part of the build, nor are the scripts of
the recovery trials of section 2 with other rounds and floors, which ran
the finish stage's recovery with those settings on lp-v7's routed block
and wrote no layout.

On release 2.2's layouts the builder aimed its leaves at 37.5 ps at 833 ps
in every run of section 2, where run ct-trial saw 33.1 ps at that period
on release 2.0's and 1.0's stitched layouts. The aim therefore depends on
more than the period, and what else sets it was not traced.
