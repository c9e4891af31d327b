.. =============================================================================
.. eco-2.rst
.. Release 2.1 direct-set mode as a metal-only ECO
.. =============================================================================

=====================================================
eco-2: direct-set mode on release 2.0's spare cells
=====================================================

Release 2.1 adds CACHE bit 0, the direct set, to release 2.0 (Baroghila-IXU
Block Specification, section 15). The RTL is release 2.0's with
``eco2/rtl.patch``, and its synthesis at 833 ps is the reference of the
equivalence proof. The layout is release 2.0's routed database, changed by
the ECO stage (``make e2``: ``flow/lib/eco2_plan.py`` writes the edit list,
``flow/ixu/eco2.tcl`` applies and routes it). Only spare cells of release
2.0 are used and only metal and vias change.

1 Read before the edit
======================

The stage reads release 2.0's routed database with its extracted parasitics
before it changes anything, and writes the reports below into
``build/ixu_1200_eco1/reports/`` (``paths_before.rpt``, ``bits_before.rpt``,
``spares_nearest.rpt``, ``cfg_leaves.rpt``). Slack is the flow timer's, at
SS for setup and FF for hold.

The table gives the worst slack of each group of paths that the edit
touches.

==============================  ==========  ==========
Paths                           Setup SS    Hold FF
==============================  ==========  ==========
entry set to macro address      +148.8 ps   +45.0 ps
entry set to valid select       +47.6 ps    +76.9 ps
stage set to macro address      +133.1 ps   +44.8 ps
fill set to macro address       +91.8 ps    +44.1 ps
fill set to valid bits          +52.8 ps    +74.0 ps
register write (cfg_clk)        +260.3 ps   +16.8 ps
register read (cfg_clk)         +165.0 ps   +31.0 ps
invalidate                      +449.7 ps   +20.7 ps
==============================  ==========  ==========

By set bit, the entry's paths to the valid select had +47.6 to +290.9 ps
(bits 0 to 3 at +47.6 to +57.4 ps), the entry's to the macro address +148.8
to +248.7 ps, the hit stage's to the macro address +133.1 to +219.9 ps, and
the fill receive register's to the valid bits +52.8 to +243.3 ps.

The set is formed in two places: in the channel between the store's macro
ray0 and ray3 (x of about 44 to 47 um, y of 37 to 45 um) for the entry and
hit-stage bits 5 and 6, and beside the tag macro (x of about 66 to 70 um)
for the other hit-stage bits and the fill. The hit-stage and entry
registers of bits 0, 4 to 8, 12 to 16 and 20 to 23 lie at y of 38 to 45 um,
the others at y of 5 to 16 um (hit stage) and 72 to 79 um (entry). The
spare clusters nearest are spare7 (38.0, 38.6), spare10 (38.1, 55.9),
spare4 (38.1, 20.8), spare1 (38.0, 3.2), spare21 (38.1, 73.7) and spare11
(72.7, 56.2). Each holds one AND2, OR2, NAND2, NOR2 and AO22, one XOR2 and
XNOR2, two inverters, a buffer and two flops. The three nearest fitting
gates of each select were 5.7 to 12 um from its load at spare7, and 17 to
35 um at the others (``spares_nearest.rpt``). No cluster lies in the
channel at x of 66 to 78 um below y = 47 um.

The CACHE flop is the spare flop nearest the register unit's write decode,
spare69_flop1 (42.4, 143.6), on core_clk leaf net clknet_leaf_78_core_clk.
The nearest cfg_clk leaf is clknet_leaf_4_cfg_clk, whose nearest sink lies
0.8 um away (2 sinks). Chain 7 holds the 50 cfg_clk flops; the flop joins
it between ``u_regs.control[0]`` and ``u_regs.clear_flags[2]``, its nearest
pair.

The bound on nets rerouted follows from the edit list. The edit changes the
pins of 213 nets: the 71 new nets of the spare gates and flops, and the 142
existing nets that gain or lose a pin (the ID bits' nets at the set gates,
the adders' and multiplexers' inputs, the fill decoder roots, the register
unit's decode nets, the CACHE flop's clock and scan nets). The router may
move one neighbouring wire to make way for each, so the bound is 2 x 213 =
426. The configuration holds this bound as a goal.

2 The edit
==========

The pieces, their spares and what each does:

- Register unit (north-west). CACHE bit 0 is spare69_flop1, moved onto
  clknet_leaf_4_cfg_clk and into chain 7. Its next state is an AO22 of the
  write select for offset 0x08 (five gates from the existing decode nets:
  accepted write, awaddr[1:0], awaddr[4] with the reset, awaddr[7:5]) and
  the bit kept under the cfg reset. The read-back at 0x08 is seven gates of
  araddr and the bit, ORed into ``axi_rdata[0]``'s next state.
- direct_mode is spare44_flop1 near the invalidate register. The change
  (XOR2 of CACHE and direct_mode, ANDed with the core reset) is ORed into
  the invalidate register's next state.
- set_hash is a spare flop beside each group of selects, seven in all
  (spare1, 4, 6, 7, 10, 11, 21), each with the cluster's inverter for the
  other polarity. They are fed from direct_mode through the clusters' spare
  buffers as a tree of fanout two.
- Set selects. Each hit-stage set bit is an FA cell summing the three
  bytes; both its upper-byte inputs are gated to the same constant in
  direct mode, so the sum becomes the low byte. Entry bits 0, 1 and 3 to 6
  are an AO32 mix of the low and middle bytes XORed with the upper byte: the
  AO32 is rewired to (~low & middle & h) | (low & g), g = ~(middle & h), and
  the upper byte's input is gated. Entry bit 2's AO32 mixes the middle and
  upper bytes and is rewired likewise with the gate on the upper byte. Entry
  bit 7 is an FA cell. 31 spare gates in all; the planner checks every set
  bit against ID[7:0] ^ (hash & (ID[15:8] ^ ID[23:16])) for all values of
  its bits and the mode, in release 2.0's polarity.
- Fill. The fill address inputs of the eight address multiplexers move onto
  the hit stage's buffered set net beside them. The valid bits' decoder
  roots take fill_set, a spare-flop copy of the hit stage's set one cycle
  old (eight flops, six with an inverter for the root's polarity). The
  fill receive register's set adders are left without loads.

The spares used, by type: 9 AND2, 10 OR2, 10 NAND2, 12 NOR2, 8 AO22, 1
XOR2, 14 INVx2, 7 BUFx2 and 17 SDFHx1, 88 of 910. The list by instance,
place and role is ``build/ixu_1200_eco1/reports/spares_used.rpt``, written
by the planner, and the integration notes give it by type and place.

The scan chains keep their flops but for the CACHE flop: chain 2 has 1,735
and chain 7 51. ``make e2-check-scan`` shifted through all eight chains
(12,191 flops, 0 wrong).

3 Runs
======

Each run is the planner and the ECO stage on release 2.0's routed database,
about 25 s at 4 to 8 threads. Timing is the flow's at SS on the extracted
wires of the edit.

=====  =============================================================  ===========  ===========
Run    Edit                                                           Worst setup  TNS
=====  =============================================================  ===========  ===========
e2-a   gates nearest each load in turn, shared by the hit stage's     -178.3 ps    -26.6 ns
       and the fill's adders, fill set from the fill adders
e2-b   fill decoder roots moved onto the hit stage's adder outputs    -222.2 ps    -38.7 ns
e2-c   fill adders fed from the hit stage's bits, x2 gates first      -91.0 ps     -9.6 ns
e2-d   fill valid bits from fill_set in spare flops                   -53.6 ps     -0.44 ns
e2-e   all select gates placed together for least detour              -33.4 ps     -0.28 ns
e2-f   placements improved by trial runs (``make e2-search``)         -7.9 ps      -7.9 ps
e2-g   entry bit 2's mix rewired, no gate on the middle byte          -3.3 ps      -3.3 ps
e2     mode copies fed through spare buffers                          +1.8 ps      0
=====  =============================================================  ===========  ===========

e2-a to e2-c show the limit of the plan's fill path. With the fill's set
taken from the hit stage, the path from the hit-stage ID register runs from
y = 40 um down to the decoder roots at y = 2 to 9 um and back up into the
256 valid bits at y = 10 to 35 um, where the fill receive register had sat
beside the roots. An x1 adder output driving that wire took 318 ps
(e2-b)::

   2    7.9  250.5  317.9  999.3 v u_xcache._1377_/SN (FAx1_ASAP7_75t_R)

e2-d takes the valid bits from a register copy of the hit stage's set, one
cycle old, which equals the set at every fill write (Block Specification,
section 15.4), so the long wire lies between flops with +177 ps to spare.
The RTL has the register too, and the equivalence proof matches it.

From e2-e on, the limit is the number of spare gates near the set logic:
spare7 is the only cluster within 12 um of the 20 selects at y of about 40
um, and each select costs at least one gate on an entry or hit-stage path.
e2-e solves the assignment of the 31 selects to free gates at once
(Hungarian method on the detour of each), and e2-f moves the gates on the
failing paths to nearby spares or swaps them, keeping the best trial
(``flow/lib/eco2_search.py``). The placement is
committed as ``flow/ixu/eco2_placement.txt``. e2-g removes the gate from
the later of entry bit 2's inputs. In e2 one x1 flop output had fed the
seven copies across the south-west corner with 0.6 ns of slew, which the
sign-off electrical check failed; spare buffers now feed them, and the
copies' paths kept +225 ps.

4 Touched paths before and after
================================

The table gives each group of touched paths before the edit and in e2, at
SS for setup and FF for hold (``paths_before.rpt``, ``paths_after.rpt``).

==============================  =========  =========  =========  =========
Paths                           Setup 2.0  Setup 2.1  Hold 2.0   Hold 2.1
==============================  =========  =========  =========  =========
entry set to macro address      +148.8     +44.3      +45.0      +62.4
entry set to valid select       +47.6      +1.8       +76.9      +115.2
stage set to macro address      +133.1     +25.5      +44.8      +57.0
fill to macro address           +91.8      +86.7      +44.1      +89.7
fill set to valid bits          +52.8      \-         +74.0      \-
stage set to fill_set           \-         +246.7     \-         +76.2
fill_set to valid bits          \-         +177.3     \-         +74.4
register write                  +260.3     +213.6     +16.8      +19.9
register read                   +165.0     +136.5     +31.0      +37.1
invalidate                      +449.7     +407.6     +20.7      +40.7
CACHE write                     \-         +256.9     \-         +6.5
CACHE read-back                 \-         +1225.0    \-         +122.4
CACHE to direct_mode            \-         +408.1     \-         +50.4
mode change to invalidate       \-         +342.4     \-         +84.3
direct_mode to set_hash copies  \-         +225.0     \-         +78.9
set_hash copies to the set      \-         +18.2      \-         +54.0
==============================  =========  =========  =========  =========

Slack in ps. By bit (``bits_after.rpt``), the entry's paths to the valid
select have +1.8 to +218.8 ps, the entry's to the macro address +44.3 to
+218.9 ps and the hit stage's to the macro address +25.5 to +109.7 ps. The
block's worst setup path at SS is the entry bit 4 path to the valid select
(+1.8 ps in the flow), and hold at FF is +6.5 ps, on the CACHE flop's
write data.

The setup slack of every end at SS by unit (``make e2-histogram``) is given
in the table beside release 2.0's (run g2-pins, the same layout as the
release run).

========  =======  =======  =======
Release   < 0      0-25     25-50
========  =======  =======  =======
2.0       0        151      1,272
2.1       0        154      1,294
========  =======  =======  =======

5 Layers
========

``make e2-layers`` compares release 2.0's and 2.1's GDS by layer: the top
cell's own shapes and the router's via cells, and the placement of every
cell of the kit and macro. No cell is placed differently (420,774 in
both). The shapes differ on M1 (the pads of new VIA12 cells), M2 to M6 and
V1 to V5. V6 and M7 are unchanged, since the edit's nets are routed on M2
to M6, and the configuration names them under ``frozen.layers``. The block
has no wiring on M8 or M9. The masks that change are therefore M1 to M6 and
V1 to V5.

6 Nets rerouted
===============

A comparison of the two DEF files finds 357 nets whose wiring differs: 212
of the edit's 213 and 145 neighbouring nets that the router moved to make
way. One of the neighbours is a clock leaf net
(clknet_leaf_10_u_store__0586_), whose cells, places and sinks stay as they
were. 357 is within the bound of 426, and the frozen check of the sign-off run
counted 356 (``release-2.1.rst``). Holding every other wire, by
routing the edit's nets alone in a session where all other nets are
fixed shapes, was not tried.

7 Sign-off of the layout
========================

Before the release run, ``signoff run signoff/ixu_1200_eco1.toml --only``
on the layout of e2-g gave::

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       9 of 9 items passed, 169 s
   PASS  slack        36 of 36 items passed, 462 s
   FAIL  electrical   9 of 13 items passed, 462 s
           fail slew/func/SS: 10 pins over; worst spare1_flop0/D 0.6051 ns (at most 0.32)

The electrical failure is the mode copies' feed of section 3, mended in e2.
