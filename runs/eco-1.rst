.. =============================================================================
.. eco-1.rst
.. Release 1.1 ECO on the routed 1.0 block
.. =============================================================================

===============================================
eco-1: hashed cache set on the routed 1.0 block
===============================================

1 Change and bound
==================

Release 1.1 selects the transform cache's set with ID[7:0] ^ ID[15:8] ^
ID[23:16] (Baroghila-IXU Block Specification, section 3.3). The patched RTL
(``eco/rtl.patch``) changes only the cache, and its synthesis is the
reference of the ECO's equivalence proof. The layout is not synthesized
again. The ECO stage (``flow/ixu/eco1.tcl``, ``make eco-layout``) reads the
routed 1.0 database and adds the hash by hand.

The five uses of the set take their ID from three registers: the intake's
entry register (lookup address and sampled valid bit), the hit-stage ID
register (address of the repeated read in a stall) and the fill receive
register (fill address and the valid bit that a fill sets). For each of
their 24 low bits the stage traces the register's output through its
repeater tree and sorts every load by the ends that it reaches. A load
whose cone ends only on the macro address pins, the sampled valid bit or the
256 valid bits serves the set. A load that also reaches other ends, such as
the fill's ID compare, which steers the fill write too, keeps ID[7:0]. The
stage then adds, for each bit, one XOR of the two upper bytes and moves the
smaller side of the loads:

- Where the set side is smaller (the hit-stage register, and seven bits of
  the fill register), its loads move to an XOR or XNOR of the low bit and the
  mix, in their polarity.
- Where the other side is smaller (the entry register, and fill bit 1), the
  hash drives the register's old net with its whole repeater tree, and the
  other loads (the scan input of the next flop, the hit-stage ID register
  and the ID compare) move to the register's output, through one inverter
  where their polarity needs it.

The bound was derived from this trace before the layout run. Each bit takes
at most three cells (the mix and two hashes, or the mix, a hash and an
inverter) and three new nets. Three existing nets of each bit change their
pins (the low bit's and the two upper bytes' register outputs), and each of
the 34 moved load pins can leave one more net of a repeater tree. No flop,
clock gate or scan connection is added.

======================  ================================  ========  ==========
Figure                  Bound                             Measured  Sign-off
======================  ================================  ========  ==========
Cells added             24 x 3 = 72                       57        57
Nets rerouted           24 x 3 + 24 x 3 + 34 = 178        152       152
Cells moved or removed  0                                 0         0
Cells resized           no bound (threshold swaps)        30        30
======================  ================================  ========  ==========

The measured column is the stage's own count and a comparison of the two
DEF files by ``scripts/eco_windows.py``. The sign-off column is the frozen
check's. No neighbouring net was rerouted by the router, since the 152 nets
are those that the edit touched.

2 Runs
======

Four versions of the stage were run, each in about 15 s at 8 threads.
Timing is the flow's at SS and FF on the extracted wires.

=====  ========================================================  ==============
Run    Stage                                                     Worst setup SS
=====  ========================================================  ==============
eco-a  set loads moved to new hash nets, RVT hash gates          -143.9 ps
eco-b  hash on the low bit's old net where most loads serve the  -168.5 ps
       set, RVT gates (XOR2x1 mix)
eco-c  eco-b with SLVT XOR2x2 gates, repair on the new nets      -63.5 ps
eco-1  eco-c with threshold swaps of 1.0 gates on the touched    +14.8 ps
       paths (commit e6fd1a0)
=====  ========================================================  ==============

In eco-a each entry bit's 5 to 17 set loads, which had sat behind two or
three repeaters of the 1.0 tree, hung directly on one hash gate. The upper
bytes' registers lie about 95 um from the low bytes' (y = 20 um against
116 um), where their other loads, the hit-stage ID register and the store's
write data, are placed. The lookup's valid-bit path lost 240 ps::

   lookup_valid   1.0 +95.9 ps   eco-a -143.9 ps   (entry_data[320] to set_valid)

In eco-b the hash drives the old tree, so the set loads keep their
buffering, but the mix gate, placed by the upper bytes' registers, drove the
95 um wire to the hash with 212 ps of slew::

   1    12.9  212.1  145.0  650.5 ^ eco1_entry_mix_0/Y (XOR2x1_ASAP7_75t_R)

eco-c took the new gates to SLVT XOR2x2 (slew 59 ps there). Repair on the
new nets found nothing more to gain. The path was then 63.5 ps short, in the
1.0 gates of the 256-way valid select, which keep their places and may not
take another footprint. eco-1 therefore takes the 1.0 gates of the worst
touched path to SLVT, one flavour of the same footprint, in rounds, until
every touched path has 15 ps. Four rounds swapped 30 gates (16 RVT, 14 LVT:
OA332, OA331, AO221, AND4, OR4 and inverters of the valid select and the
address mux). No cell moved and no wire changed for them. A first version
of the rounds took the block's worst path, a 1.0 path at +14.8 ps, and
swapped 14 gates of the lanes that the ECO does not touch, so the rounds
now follow the paths through the new gates alone.

3 Entry-side slack
==================

The table gives the worst slack of each use of the set, from the ID
registers to the use's ends, at SS for setup and FF for hold, by the flow's
timer on the extracted wires of 1.0 and of eco-1. For 1.0 the paths start
at ID[7:0]. For 1.1 they start at all three bytes.

================  ==========  ==========  ==========  ==========
Use               1.0 setup   1.1 setup   1.0 hold    1.1 hold
================  ==========  ==========  ==========  ==========
lookup_address    +279.7 ps   +129.4 ps   +70.7 ps    +90.4 ps
lookup_valid      +95.9 ps    +22.7 ps    +71.6 ps    +100.1 ps
stall_address     +366.8 ps   +286.2 ps   +25.6 ps    +29.1 ps
fill_address      +136.5 ps   +81.0 ps    +38.9 ps    +42.7 ps
fill_valid        +230.4 ps   +90.8 ps    +89.4 ps    +93.2 ps
================  ==========  ==========  ==========  ==========

The entry-side uses close in the frozen placement, with 22.7 ps left on the
sampled valid bit. The block's worst setup path is still 1.0's (+14.8 ps in
the flow at SS). The sign-off command read +22.8 ps setup and +8.2 ps hold
on eco-1 (run eco-layout below).

4 Fillers
=========

The hash gates take free sites beside their loads. Where a site held a
filler, the filler gave way, and the stage placed fillers again in every gap
before the final database was written. Fillers have no signal pins, so the
frozen check's placement item does not compare them, and the configuration
lists no exception for them.

5 Sign-off of the layout
========================

``signoff run signoff/ixu_eco1.toml --only logic,timing,layout,decks`` on
eco-1 (run eco-layout, before the bench patch) passed every check that it
ran::

   PASS  frozen       6 of 6 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  rtl          7 of 7 items passed, 627 s
   PASS  slack        36 of 36 items passed, 458 s
   PASS  drc          3 of 3 items passed, 650 s
   SIGNOFF PARTIAL ixu-eco1 (not signed off): 22 passed; not applicable: antenna

The project's own proof (``make equivalence-eco``) found the patched RTL's
synthesis and the ECO layout's netlist equal to the patched RTL, and the
1.0 layout's netlist not equal to it (exit 1), which shows that the proof
sees the change.

6 DRC windows of the edit
=========================

The sign-off DRC check runs the deck on 69 of the die's 345 windows, drawn
by seed. ``scripts/eco_windows.py`` lists the windows of the edit: every
window (a 23 x 15 grid of 9.603 x 9.828 um over the die) that holds an added
cell or a wire of a rerouted net, in the 1.0 or the ECO layout. It finds
the windows that a DRC run checked from the shapes of each window's clip.
The edit touches 77 windows. The added cells lie in 18 of them, the other 59
hold only wires of rerouted nets, most of them the long nets from the upper
bytes' registers to the mix gates and on to the hash.

``signoff run signoff/ixu_eco1.toml --only drc --seed N -j 4 --out
build/drc_seedN`` ran on the same ECO layout (its DEF equal to release-1.1's)
for seeds 1 to 34, beside the eco-layout run (seed 0), and then for seeds 35 to 55, 100 to 110 and 200 to 210
(run drc-seeds). Every run passed, with no marker outside the rules that stock
blocks break (33,186 to 38,633 such markers in 11 to 13 rules, which sign-off does
not judge).

Seeds 0 to 34 checked 68 of the 77 windows, every window that holds an added
cell among them. The draw is not even: ``eco_windows.py`` counts how often the
runs drew each window, and the windows of logic were drawn up to 20 times in
35 seeds, the windows over the SRAMs 0 to 3 times. The nine windows of the
edit that no seed up to 34 drew lie over the store's SRAMs (u_store.u_ray0 to
u_ray4, x = 16.1 to 32.8 um and 48.3 to 65.0 um), and hold rerouted wires
alone::

   window       x0       y0       x1       y1  cells  nets  drawn by seed
   2,4       19.21    39.31    28.81    49.14      0     1  51
   5,4       48.01    39.31    57.62    49.14      0    11  -
   2,5       19.21    49.14    28.81    58.97      0     2  45 103
   5,6       48.01    58.97    57.62    68.80      0     4  -
   6,6       57.62    58.97    67.22    68.80      0    16  37 50 204
   5,7       48.01    68.80    57.62    78.62      0     4  -
   2,8       19.21    78.62    28.81    88.45      0     1  205
   5,8       48.01    78.62    57.62    88.45      0     7  35 203 204
   2,10      19.21    98.28    28.81   108.11      0     2  -

Over all 78 seeds the command drew 73 of the 77 windows. The map of
draws per window, as ``eco_windows.py`` prints it, has the north row first
and marks each window of the edit with a star. The store's SRAMs lie under
columns 2 and 5, the cache's under rows 0 to 3 from column 8 east::

   row    0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21  22
    14   2   5  20  22  32  16   4   2   1   1  10  15  29  19  32  28  25  17   0   0   1   2   1 
    13  13  18  18  14  29  23   7  16  26  14  19  18  25  30  38  30  37  29  13  26  26  15   3 
    12  24  17*  1   8* 15* 21* 26* 26  21  19  29  25  17  34  24  22  25  33  27  26  23  21  13 
    11  11   8*  1   9* 13*  8* 18* 17  20  24  20  12  27  26  25  23  26  30  32  27  26  26  31 
    10  13* 14*  0* 15* 15* 20* 27* 28  34  41  33  10   6  30  27  28  25   9  35  35  30  33  25 
     9  22  11   3* 12* 17* 14* 29* 25  22  34  36  25   8  19  28  25  27   4  27  36  34  28  21 
     8  25  18   1* 11* 17*  3*  6* 41* 37  23  39  38  17  26  19  20  26  19  24  28  36  30  22 
     7  21   6   3* 11* 10*  0*  3* 32* 35  26  40  29  25  24  16  25  16  17   8  25  27  24   4 
     6  15   9   3* 18* 15*  0*  3* 29* 33  40  32  11  24  17  12  18  19  21  22  23  18  14   5 
     5  18  17*  2* 16* 20*  1*  3* 24* 13  20  20  21  15  17  23  19  11  16  24  15  27  22  11 
     4  23  16*  1* 19* 16*  0*  4* 16* 19  23  22  29   9   8   7   9  13  11  10   5  20  14   2 
     3  22  17*  3*  9* 22*  3*  9*  5*  4   3   6   9   1   0   1   9  10   1   0   0  11   2   0 
     2  22  18*  2*  8* 20*  3*  3*  2*  1   3   1  13   0   0   3   8  11   0   0   1  22   2   0 
     1  11  16   0   3* 16*  3*  4*  4*  4   2   4  13   4   0   2   7  10   0   0   1  13   2   0 
     0   8   7   2  13  29*  4* 11* 34*  7   2   5  17   3   0   0  10  10   1   0   1  14   2   0 

The whole table is committed as ``runs/eco-1-windows.txt``, and ``make
eco-picture`` draws the added cells and the windows of the edit, drawn or
not, on the ECO layout (``doc/images/ixu_eco1_edit.png``).

The command cannot be pointed at a window, so the windows over the SRAMs
would need many more seeds. This is listed as pending with a reason that
starts with 'tool:' (README), and a stand-in of the project's own runs
instead (run drc-windows, ``make eco-drc-windows`` at 795c5b5). It clips each of the nine
windows, with a border of 1 um, from the 1.0 and the ECO GDS, runs the flow's
KLayout deck on both clips and fails on any marker of the ECO clip that the
1.0 clip lacks, by rule and place. The changed area is the XOR of the two
clips over all layers, which shows that each window holds part of the edit::

   window       x0       y0       x1       y1  changed um2    1.0    ECO   new
   2,4      19.21    39.31    28.81    49.14       0.2839      8      8     0
   5,4      48.01    39.31    57.62    49.14       3.8014    617    617     0
   2,5      19.21    49.14    28.81    58.97       0.6552     18     18     0
   5,6      48.01    58.97    57.62    68.80       1.3484    538    538     0
   6,6      57.62    58.97    67.22    68.80       0.7050    321    321     0
   5,7      48.01    68.80    57.62    78.62       1.4081    631    631     0
   2,8      19.21    78.62    28.81    88.45       0.2839     14     14     0
   5,8      48.01    78.62    57.62    88.45       1.8683   1249   1249     0
   2,10     19.21    98.28    28.81   108.11       0.9068      7      7     0
   drc_edit_windows: PASS: 9 of 9 windows with no marker that the layout before the ECO lacks

The markers that both clips share lie in the rules of the cells' own layers
(well, active, gate, local interconnect) and in metal width and via rules,
many of them at the clips' cut edges. The check does not judge them, since
1.0 has each of them at the same place. ``make
eco-drc-windows-bad`` plants a 20 x 20 nm M5 square in the middle of window
6,6 of the ECO clip, and the check failed on it as it must (3 new markers,
M5.W.1 and M5.W.5). The stand-in is weaker than the command's check in two
ways: a violation that the clip's border cuts off, or that 1.0 has at the
same place, passes it.

The command to list the windows, their seeds and the map is::

   python scripts/eco_windows.py --start build/ixu/final.def \
       --final build/ixu_eco1/final.def --lef-dir PLATFORM/lef \
       --checked 0=build/signoff_eco_layout/drc 1=build/drc_seed1/drc ...

7 Whole sign-off run
====================

Run rec-eco1, ``signoff run signoff/ixu_eco1.toml --record`` at commit
736dd41 in the workspace, with the bench and model patches and the 13
faults, gave::

   PASS  bench        16 of 16 items passed
   PASS  faults       13 of 13 items passed, 346 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS ixu-eco1: 31 passed; not applicable: antenna, levels, record

It wrote the configuration's figures to ``runs/signoff.csv`` (record not
compared in that run). Its figures: setup +22.8 ps (SS), hold +8.2 ps (FF),
power 138.8 mW, static IR drop 0.95%, port skew 11.6 ps, clock slew 28.2 ps,
57 cells added, 152 nets rerouted, 0 cells moved, and the bench's stride stream 48 hits and 16 misses in 64 lookups,
the pair 0 hits in 20 lookups. It was not a release run. The release run,
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 2c024e9,
gave the same figures (``runs/release-1.1.rst``).

8 Own checks
============

``make eco-checks`` on eco-1 passed the flow check, the floorplan check,
gating (99.08%), SLVT (18.48%), four-state, the power ratios (2.7% and
16.2%), scan shift through the 8 chains and the probe bench (10 of 10). Its
first run failed 4 of the 10 probe runs (restart seed 6, counters, backpressure
and random), because the probe script took the 1.0 testbench, whose model
sets by ID[7:0], beside the patched RTL. The script now takes the benches
from the patched copies as well (``PROBE_TB``), and the 1.0 probe runs still
pass 10 of 10.
