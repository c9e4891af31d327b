.. =============================================================================
.. speed-1.rst
.. Closure of release 2.0 at 833 ps
.. =============================================================================

==================================
speed-1: release 2.0 at 833 ps
==================================

1 Runs
======

Each run is ``make g2-histogram THREADS=8`` from an empty build folder of the
named commit. It synthesizes release 1.1's RTL with the patches in
``speed/`` at 833 ps, lays it out on release 1.0's floorplan with the flow of
release 1.0 and the settings of ``flow/ixu/grade_1200.tcl``, and prints the
setup slack of every end at SS by unit (``flow/ixu/histogram.tcl``), with
the scan flops, the clock gates, 5% OCV and the clock uncertainty in, at the
placement (ideal clocks), after the clock tree and on the routed block's
extracted wires. The flow's own timer gives the figures, and each table
below is copied from the run's output.

==========  =======  ===============================================  =======  ======  =======  ======
Run         Commit   Change                                           Setup    Hold    Ends in  SLVT
                                                                      (flow)   (flow)  0-25 ps
==========  =======  ===============================================  =======  ======  =======  ======
g2-measure  9205eb3  release 1.1's RTL at 833 ps, release 1.0's flow   +8.3     +12.1   622      21.96%
g2-lane     7e7587f  stage-3 registers replicated by bit group         +17.6    +12.1   79       25.04%
g2-spare    736c36c  910 spare cells                                   +3.7     +12.3   653      \-
skew-a      \-       useful skew with a BUFx4 (not committed)          +2.1     +12.2   58       \-
g2-skew     0e0651f  useful skew with a BUFx12 behind stage 4          +18.5    +12.1   7        23.98%
g2-pins     7ed9f6b  release 1.0's pins, from its LEF                  +13.5    +12.2   151      18.21%
==========  =======  ===============================================  =======  ======  =======  ======

skew-a was run in the workspace on the settings of 736c36c with
``useful_skew_cell`` set to BUFx4, before the BUFx12 of 0e0651f, and it is
not a commit.

2 Measure first (g2-measure)
============================

Placed on release 1.0's floorplan, with ideal clocks, 71 ends miss setup, 70
of them in the lanes and one in the second reciprocal unit. The twenty worst
paths start at the lanes' stage-1 multiplicand and Booth digit registers,
whose paths run through 10 to 11 full adders of the 4:2 tree (an FAx1 cell
is the largest term, 119 to 130 ps), and at the stage-3 product sign and
block selects, whose register drives the sign fill of every block of the
557-bit frame through a buffer tree (72.5 ps from the clock to its output,
21 to 22 cells deep).

::

    Setup slack of the ends at SS by unit, stage place, core_clk 833 ps
    unit                      < 0     0-25    25-50   worst ps
    g_lane[0]                  61      322      251      -32.5
    g_lane[1]                   2       79      409      -14.2
    g_lane[2]                   7      199      402      -26.5
    u_recip0                    0       12       45        9.3
    u_recip1                    1        9       45       -3.1
    u_xcache                    0        2        7       20.2
    total                      71      623     1159      -32.5
    total negative slack -482.0 ps

      slack   skew   data depth  start -> end; largest term
      -32.5    0.0  786.7    10  g_lane[0].u_lane.s1_multiplicand[58] -> g_lane[0].u_lane.s2_sum[127]; cell FAx1_ASAP7_75t_R 129.5
      -26.5    0.0  797.4    11  g_lane[2].u_lane.s1_multiplicand[62] -> g_lane[2].u_lane.s2_sum[112]; cell FAx1_ASAP7_75t_R 129.0
      -26.1    0.0  796.1    11  g_lane[2].u_lane.s1_multiplicand[59] -> g_lane[2].u_lane.s2_sum[115]; cell FAx1_ASAP7_75t_R 126.4
      -20.7    0.0  797.2    11  g_lane[2].u_lane.s1_multiplicand[62] -> g_lane[2].u_lane.s2_carry[113]; cell FAx1_ASAP7_75t_R 129.0
      -15.8    0.0  782.2    11  g_lane[2].u_lane.s1_multiplicand[59] -> g_lane[2].u_lane.s2_carry[116]; cell FAx1_ASAP7_75t_R 119.1
      -15.7    0.0  785.0    21  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[370]; s3_sign[0] clock to output 72.5
      -14.2    0.0  785.5    11  g_lane[1].u_lane.s1_single[5] -> g_lane[1].u_lane.s2_sum[19]; cell FAx1_ASAP7_75t_R 127.8
      -14.2    0.0  793.4    22  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[483]; s3_sign[0] clock to output 72.5
      -13.1    0.0  784.3    11  g_lane[2].u_lane.s1_multiplicand[56] -> g_lane[2].u_lane.s2_sum[113]; cell FAx1_ASAP7_75t_R 126.1
      -13.1    0.0  758.8    14  g_lane[0].u_lane.s4_sum[556] -> g_lane[0].u_lane.s5_window[94]; s4_sum[556] clock to output 78.8
      -12.9    0.0  776.1    21  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[473]; s3_sign[0] clock to output 72.5
      -12.1    0.0  764.5    10  g_lane[0].u_lane.s1_multiplicand[58] -> g_lane[0].u_lane.s2_carry[128]; cell FAx1_ASAP7_75t_R 129.5
      -11.2    0.0  778.4    21  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[531]; s3_sign[0] clock to output 72.5
      -11.2    0.0  779.0    22  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[486]; s3_sign[0] clock to output 72.5
      -10.2    0.0  786.9    11  g_lane[2].u_lane.s1_multiplicand[56] -> g_lane[2].u_lane.s2_carry[114]; cell FAx1_ASAP7_75t_R 126.1
       -9.8    0.0  775.7    22  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[475]; s3_sign[0] clock to output 72.5
       -9.1    0.0  775.0    22  g_lane[0].u_lane.s3_select[9] -> g_lane[0].u_lane.s4_sum[165]; s3_select[9] clock to output 74.2
       -8.9    0.0  772.7    21  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[532]; s3_sign[0] clock to output 72.5
       -8.8    0.0  776.1    22  g_lane[0].u_lane.s3_sign[0] -> g_lane[0].u_lane.s4_sum[476]; s3_sign[0] clock to output 72.5
       -8.7    0.0  774.6    22  g_lane[0].u_lane.s3_window[35] -> g_lane[0].u_lane.s4_sum[530]; cell AO221x1_ASAP7_75t_SL 81.4

The register names are shortened here by their ``$_DFF_P_`` suffix and the
cells by their instance names. Skew is 0 at the placement, where the clocks
are ideal.

After the clock tree no end misses, but 959 ends lie within 25 ps, and on the
routed block 622 (worst +8.3 ps). There the worst paths launch at the
stage-3 sign and select registers and at the reciprocal units' seed
registers, each with 48 to 54 ps of skew against it: the launch clock is
late, since the stage-3 gate's branch runs through three buffers where the
stage-4 gate's runs through two, and the 5% derate counts on both branches
below their common point (the figure is the launch latency less the capture
latency, with the derates, before the reconvergence credit of about 18 ps).

What the distribution calls for: the failing ends are a few tens, all in
two units (the lanes and the reciprocal units), and they start at a few
wide-fan-out registers. That is a case for RTL structure in the lanes
(replicas of the stage-3 sign and select registers by bit group) and for the
clock of those registers, and not for a stage rebalanced across all lanes
or a block-wide Vt plan. The stage-1 paths through the 4:2 tree meet timing
once the tree and the repair have run (+22.1 ps in lane 0 of g2-spare), so
they are not changed.

Sign-off's own timing on the g2-measure layout (``signoff run
signoff/ixu_1200.toml --only slack,electrical``, in the workspace at
9205eb3's files) gave setup +9.2 ps and hold +7.9 ps, both checks passed:
release 1.1 as it stands closes at 833 ps, with little margin.

3 RTL structure (g2-lane)
=========================

In each lane the product signs (one register per product) fill every block
of the frame and the high bits of their window, and the block selects gate
64 bits in each of two blocks, so one register drove up to 600 loads. The
patch ``speed/rtl.patch`` gives each product sign one copy per frame block
(9), the offset sign one copy per block (9), and each block select one copy
per 32-bit half (2, which replace the single select register). Each copy
takes the same data as the register it copies, through the same stage clock
gate, so it holds the same value in every cycle (block specification,
section 14.2).

::

    Setup slack of the ends at SS by unit, stage final, core_clk 833 ps
    unit                      < 0     0-25    25-50   worst ps
    g_lane[0]                   0        0      326       26.8
    g_lane[1]                   0       49      352       17.6
    g_lane[2]                   0        0      325       26.4
    u_recip0                    0        9       44       20.3
    u_recip1                    0       21       31       17.9
    u_xcache                    0        0       29       28.6
    total                       0       79     1107       17.6

The routed block gained 9.3 ps (+8.3 to +17.6 ps), and the ends within 25 ps
fell from 622 to 79. Synthesis gave 83,417 cells (77,233 in g2-measure):
the halves of the block placement are built apart, about 2,100 more cells a
lane, and SLVT took 9.4% of the synthesized cells (6.1%). At the placement,
with ideal clocks, the placer's draw moved the worst end to -43.9 ps, on a
stage-1 path, which the later repair closes.

4 Spare cells (g2-spare)
========================

The 910 spare cells (block specification, section 14.4) are placed after
global placement, at the stitch stage, and the detailed placement that
follows moves the cells around each cluster. The block lost 13.9 ps on the
routed block (+17.6 to +3.7 ps), and 653 ends came within 25 ps. The worst
paths are those of g2-lane, stage 3 into stage 4 of lane 0 and the first
reciprocal unit's seed, with 47 to 56 ps of skew against them.

::

    Setup slack of the ends at SS by unit, stage final, core_clk 833 ps
    unit                      < 0     0-25    25-50   worst ps
    g_lane[0]                   0      256      256        3.7
    g_lane[1]                   0      133      364       11.2
    g_lane[2]                   0      199      320        9.5
    u_recip0                    0       24       32        5.9
    u_recip1                    0       41       16        8.0
    u_xcache                    0        0        4       30.1
    total                       0      653      992        3.7

The slack of each stage boundary in lane 0 and the first reciprocal unit,
read on the routed block of g2-spare (worst path from the registers of one
stage to those of the next):

============================  =======
Stage boundary                Slack
============================  =======
lane 0, stage 1 to 2          +22.1
lane 0, stage 2 to 3          +37.0
lane 0, stage 3 to 4          +3.7
lane 0, stage 4 to 5          +51.7
reciprocal 0, stage 1 to 2    +11.1
reciprocal 0, stage 2 to 3    +5.9
reciprocal 0, stage 3 to out  +21.2
============================  =======

5 Clock: useful skew on the stage-4 gates (skew-a, g2-skew)
===========================================================

With the spare cells in, lane 0's stage-3 to stage-4 paths had 3.7 ps of
slack on the routed block, and its stage-4 to stage-5 paths 51.7 ps
(stage 2 to 3: 37.0 ps; stage 1 to 2: 22.1 ps). One buffer behind each
lane's stage-4 clock gate moves the 561 registers of that stage later by the
same amount, and leaves the clock of the stage-3 registers and their
replicas as the tree built it.

skew-a used a BUFx4. The gate's output drives its leaf buffers directly, so
the BUFx4 took 87 ps, more than stage 4 to 5 could give. Hold at FF on the
stage-3 to stage-4 paths then fell short, and the hold repair put delay
cells (an HB4 of 112 ps among them) into the stage-3 cones: setup +2.1 ps on
the routed block, with 58 ends within 25 ps.

g2-skew uses a BUFx12. Hold is repaired on the global routes as before and
met at FF on the routed block (+12.1 ps in the flow).

::

    Setup slack of the ends at SS by unit, stage final, core_clk 833 ps
    unit                      < 0     0-25    25-50   worst ps
    g_lane[0]                   0        0      315       26.0
    g_lane[1]                   0        0      338       27.2
    g_lane[2]                   0        0      370       27.9
    u_recip0                    0        3       43       18.5
    u_recip1                    0        4       49       21.2
    u_xcache                    0        0        1       46.3
    total                       0        7     1116       18.5

Every lane end now has 26 ps or more, and the reciprocal units' seed paths
(+18.5 ps), with about 55 ps of skew against them, are the worst. After the
tree 31 ends lay within 25 ps (959 in g2-measure).

6 Placement and Vt
==================

Placement keeps release 1.0's regions along the data flow (block
specification, section 11.2): the intake, store and reciprocal units in the
west, the cache row in the south and the lanes above it. No further
placement step was run: after the RTL and clock steps the ends within 25 ps
were few, and the replicas were placed by the timing-driven placer. Whether
each copy lies beside the bit group that it drives was not measured.

The flow's repair picks SLVT only on failing paths (setup repair with
``-few_cells`` on the global routes). The SLVT share of the cells, by the
project's Vt check on each routed layout: g2-measure 21.96%, g2-lane 25.04%,
g2-skew 23.98%, against a limit of 28%.

7 Release 1.0's pins (g2-pins)
==============================

Up to g2-skew the floorplan placed the pins anew for each netlist, with
release 1.0's pin constraints. The LEF of g2-skew differed from release
1.0's in 992 of the 1,251 pins, all on their own edges and layers, so the
part was not pin-compatible. From g2-pins on, the floorplan places every
signal pin on the layer and rectangle of release 1.0's committed LEF
(``views/ixu.lef``), and the pins of the floorplan equal those of 1.0's
final DEF, name for name, in order, with core_clk FIXED as in 1.0. The LEF
built from the g2-pins layout equals release 1.0's but for its first
comment line.

With ideal clocks the placement missed at 579 ends (worst -50.3 ps, in the
reciprocal units, whose inputs now come from pins placed for release 1.0's
netlist). After the tree and the repair no end misses. The routed block:

::

    Setup slack of the ends at SS by unit, stage final, core_clk 833 ps
    unit                      < 0     0-25    25-50   worst ps
    g_lane[0]                   0       61      399       17.1
    g_lane[1]                   0       28      393       13.5
    g_lane[2]                   0       26      402       19.6
    u_recip0                    0       14       40       18.1
    u_recip1                    0       22       34       17.2
    u_regs                      0        0        1       34.8
    u_xcache                    0        0        3       44.9
    total                       0      151     1272       13.5

      slack   skew   data depth  start -> end; largest term
       13.5   24.9  766.3    25  g_lane[1].u_lane.s3_select_half[20] -> g_lane[1].u_lane.s4_sum[301]; s3_select_half[20] clock to output 92.2
       16.2   25.2  762.3    24  g_lane[1].u_lane.s3_select_half[20] -> g_lane[1].u_lane.s4_sum[305]; s3_select_half[20] clock to output 92.2
       17.1   26.9  751.5    22  g_lane[0].u_lane.s3_select_half[3] -> g_lane[0].u_lane.s4_sum[289]; s3_select_half[3] clock to output 97.4
       17.2   58.4  727.0    19  u_recip1.s1_x[20] -> u_recip1.s2_seed[11]; cell FAx1_ASAP7_75t_L 84.9
       17.8   23.6  763.4    25  g_lane[1].u_lane.s3_select_half[20] -> g_lane[1].u_lane.s4_sum[325]; s3_select_half[20] clock to output 92.2
       17.8   52.6  745.2    20  u_recip1.s3_seed[11] -> u_recip1.out_result[29]; s3_seed[11] clock to output 84.2
       18.1   55.0  738.4    18  u_recip0.s1_x[19] -> u_recip0.s2_seed[13]; s1_x[19] clock to output 82.4

The skew against the lanes' stage-3 to stage-4 paths is now 23 to 27 ps
(48 to 56 ps before the useful skew), and the reciprocal units' paths, with
52 to 59 ps against them, come next. g2-pins is the layout of release 2.0:
its hold cells are 2,309, its SLVT share 18.21%, and the sign-off figures
are in the release record.

8 Sign-off of the g2-pins layout (rec-1200)
===========================================

``signoff run signoff/ixu_1200.toml --record`` ran in the workspace at commit
308c1c9, on the layout of g2-pins and the views committed there, and
gave::

   SIGNOFF PASS ixu_1200: 31 passed; not applicable: antenna, levels, record

It wrote 32 figures of release 2.0 to ``runs/signoff.csv`` (commit 2f1422b),
from which the release run's record check compares. Its figures: setup
+22.6 ps (func, SS), hold +8.3 ps (FF), port-register skew 9.8 ps, clock
slew 23.9 ps at TT, static IR drop 0.85% VDD and 0.79% VSS, power 153.5 mW
on the workload, 92,636 placed cells of 13,406 um2, 83,417 synthesized
cells, the frozen check 4 of 4 (ports, pins, pin order and outline
unchanged since release 1.0's final DEF), 16 of 16 faults, mutants 93.3%
(95% in control). The command's timing audit of the clocks, sdc,
constrained and exceptions checks took 4,087 s of the run, with CI running
beside it. Sign-off reads setup 9.1 ps better than the flow's own timer
(+13.5 ps) and hold 3.9 ps worse (+12.2 ps).
