.. =============================================================================
.. release-1.1.rst
.. Release run of the ixu block, release 1.1 (hashed cache set as an ECO)
.. =============================================================================

==============================
release-1.1: the release run
==============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
2c024e9 into an empty build folder, with the checkout beside the locked
limits, so that the lock check compared them. The target rebuilt release 1.0
from synthesis to GDS, applied the patches of ``eco/`` to copies in the
build folder, synthesized the patched RTL, ran the ECO stage on the routed
1.0 database to GDS, built the ECO's LEF and Liberty views, ran the sign-off
command on ``signoff/ixu_eco1.toml`` with the release bars, and then the
ECO's own checks (``make eco-checks``), its other hand-off views and their
read-back (``make eco-views-check``). The command's last line was::

   SIGNOFF PASS ixu-eco1: 32 passed; not applicable: antenna, levels

Nothing stands in ``signoff/pending`` or ``tb/pending``. The whole target took
4,406 s (73.4 minutes), 52 minutes of it in the sign-off command, whose port
audit of the clocks, sdc, constrained and exceptions checks is the longest
step. The 1.0 final DEF and the ECO's final DEF of this run equal, byte for
byte, those of the workspace build from which rec-eco1 and the DRC runs of
section 6 were made; each DRC run's report gives the same checksum of the
DEF. The ECO's GDS differs from that build's only in the date stamps of its
library and structure records.

2 Sign-off report
=================

Lines of the report, in the order of the run::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  design       14 of 14 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  crossings    2 of 2 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 314 s
   PASS  macros       11 of 11 items passed, 336 s
   PASS  frozen       6 of 6 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  electrical   13 of 13 items passed, 436 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  corners      11 of 11 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 491 s
   PASS  gatesim      24 of 24 items passed, 511 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  power        4 of 4 items passed, 744 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  exceptions   3 of 3 items passed, 2959 s
   PASS  clocks       16 of 16 items passed, 2960 s
   PASS  constrained  19 of 19 items passed, 2960 s
   PASS  sdc          21 of 21 items passed, 2965 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 156 s
   PASS  record       34 of 34 items passed, 0 s

The record check compared the run's figures with ``runs/signoff.csv``, which
run rec-eco1 had written on the same layout.

3 Before and after
==================

The 1.0 column is the release run of release 1.0 (``runs/release-1.0.rst``),
the 1.1 column this run.

============================  ========================  ========================
Figure                        1.0 (release-1.0)         1.1 (release-1.1)
============================  ========================  ========================
Verdict, release bars         SIGNOFF PASS, 30 passed   SIGNOFF PASS, 32 passed
Setup slack, SS               +23.2 ps                  +22.8 ps
Hold slack, FF                +6.9 ps                   +8.2 ps
Port-register skew            11.5 ps                   11.6 ps
Clock slew, TT                28.2 ps                   28.2 ps
Static IR drop                0.95% VDD, 0.82% VSS      0.95% VDD, 0.82% VSS
Power, full-load window       138.8 mW                  138.8 mW
Die area                      32,559.2 um2              32,559.2 um2
Standard-cell area            12,576 um2                12,584 um2
Placed cells                  84,942                    84,999
Synthesized cells             76,689                    78,596 (patched RTL)
Router violations             0                         0
DRC markers judged            0                         0
Stock markers, 69 windows     36,333 in 13 rules        36,375 in 13 rules
Mutants caught                93.3% all, 95% control    93.3% all, 95% control
Coverage                      99.6% lines, 98.7%        99.6% lines, 98.7%
                              branches                  branches
Faults caught                 8 of 8                    13 of 13
Entry latency                 17 cycles                 17 cycles
Restore latency               5 cycles                  5 cycles
Stride stream                 every lookup after        48 hits, 16 misses
                              round 1 misses            of 64
============================  ========================  ========================

The two verdicts differ in count because the 1.0 release run lay outside the
workspace, where the lock check had nothing to compare, and the 1.0
configuration has no frozen layout. Each stock marker count comes from its
own configuration's draw of 69 windows on its own layout.

4 Frozen figures and goals
==========================

The frozen check started from the routed 1.0 DEF and kept the ports, pins,
pin order, outline, placement and clock trees (6 of 6 items). Fillers have no
``except`` entry. Where a hash gate took a filler's site the filler gave way,
and the stage placed fillers again in every gap; fillers have no signal pins,
so the placement item does not compare them (``runs/eco-1.rst``, section 4).

================================  ===========  ==========================
Figure                            Measured     Goal
================================  ===========  ==========================
cells_added                       57           at most 72 (derived bound)
cells_removed                     0            \-
cells_moved                       0            0
cells_resized                     30           \- (SLVT swaps in place)
nets_rerouted                     152          at most 178 (derived bound)
bench_stride_hits                 48           at least 48
bench_stride_misses               16           at most 16
bench_pair_hits                   0 of 20      \-
================================  ===========  ==========================

The entry-side slack at SS, setup, by the flow's timer, 1.0 and 1.1 (from
``runs/eco-1.rst``, section 3): lookup address +279.7 and +129.4 ps, lookup
valid bit +95.9 and +22.7 ps, stall address +366.8 and +286.2 ps, fill address
+136.5 and +81.0 ps, fill valid bit +230.4 and +90.8 ps.

5 Notes that limit a check
==========================

The command printed these notes. Each says what the check left out or
estimated; none of them is a failure.

- rtl: "not a full proof: 96 of 36863 compare points rest on 20000 random
  cycles", all of them bits of ``u_recip0.out_result``, the result register
  of the first reciprocal pipe. Release 1.0 had 97 such points of 36,863,
  all in the same register. These bits are compared with the bit-exact
  reference model by the reciprocal's unit bench and the top-level bench,
  not by the proof.
- rtl and equiv: "compared only with scan_en = 0", with the eight scan
  outputs not compared. Scan is checked by the project's scan shift check.
- drc: "the deck ran on 69 of the die's 345 windows", and "36375 markers lie
  in 13 rules that stock blocks break too, and are not judged". Release 1.0
  had 36,333 such markers in 13 rules. Section 6 gives the windows of the
  edit.
- mutants: survivors 4, 12 and 97, as in 1.0 (specification, section 13.5).
- power and ir: the SRAMs' power is what their Liberty and the configuration
  state, so power and IR drop are estimates. Activity comes from a run
  without cell delays, so glitch power is left out. The IR drop is static,
  with ideal supplies at the 21 M7 pin shapes of each rail.
- slack and corners: paths through the SRAMs are estimates (typical-only
  views), and one set of RC rules serves the slow and the fast corner.
- lvs: the SRAMs are black boxes taken as their LEF pins. The kit has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins, and no
  device was extracted.
- routing: nets with a non-default rule were held to the LEF's spacing, not
  to that rule's.
- crossings: cfg_clk and core_clk are declared related and left to timing;
  mode shift was not searched; an input that the SDC times against a clock
  is taken as synchronous.
- coverage: 11 points in constant functions, or in code that constants
  switch off, are not counted.
- electrical: neither Liberty nor the SDC limits fanout, so fanout was not
  judged.
- structure: 4 constant outputs and 31 unread inputs are listed with their
  reasons in the configuration, and were not judged.
- antenna and levels were not applicable: the kit has no antenna rules, and
  no macro is a hardened block.

6 DRC windows of the edit
=========================

The release run's DRC check drew its own 69 windows (the default draw,
counted as seed 0, the same as the eco-layout run's) and passed. The edit
touches 77 windows of the 23 x 15 grid; ``runs/eco-1.rst``, section 6, lists
them with the seeds that drew each. Over 78 seeds (seeds 0 to 55, 100 to 110 and 200 to 210) the command
drew 73 of them, every window with an added cell among them. The other
4, (5,4), (5,6), (5,7), (2,10), lie over the store's SRAMs, which the draw reaches
rarely, and hold rerouted wires alone. For the nine windows that no seed up
to 34 drew, the project's stand-in (``make eco-drc-windows``) ran the flow's
deck on clips of the 1.0 and the ECO GDS and found no marker that 1.0 lacks;
its planted M5 square was found. The item stays pending with a 'tool:'
reason: the command cannot be pointed at a window.

7 Own checks
============

``make eco-checks`` ran on the same build after the command::

   FLOW CHECK: PASS
   FLOORPLAN CHECK PASSED: 0 failure(s)
   gated_flops: 99.08% (>= 92%) PASS
   slvt_cells: 18.48% (<= 28%) PASS
   fourstate: rtl 0 of 600, netlist 0 of 600 unknown samples (0) PASS
   power_ratios: idle/full 2.7% (<= 15%), partial/full 16.2% (<= 35%) PASS
   scan: 8 chains, 11865 flops, 0 tracing problems, shift delivered PASS
   probe: 10 of 10 runs passed in 3 s PASS

The standard-cell power at TT was 1.62, 9.78 and 60.46 mW in the idle,
partial and full-load windows, the block's with the SRAMs' estimate 39.0,
47.2 and 98.1 mW.

8 Hand-off views
================

``make eco-views-check`` built every view of 1.1 from the ECO's database
into ``build/ixu_eco1/views/`` and read it back. The rebuilt check of the
command had found the LEF and the three Liberty views equal to the committed
ones in ``views/eco1/``. The read-back lines were::

   pins: 1251 signal pins and 2 supply pins (VDD, VSS on M7), 1293 LEF shapes against build/ixu_eco1/views/ixu.gds, 1251 netlist ports
   pins: 0 differences PASS
   constraints func: 0 slacks beyond 0.5 ps of the flow's report PASS
   constraints shift: 0 slacks beyond 0.5 ps of the flow's report PASS
   views ixu_ss.lib at ss: 0 port checks beyond +1 / -18 ps PASS
   views ixu_tt.lib at tt: 0 port checks beyond +1 / -18 ps PASS
   views ixu_ff.lib at ff: 0 port checks beyond +1 / -18 ps PASS
   views-check-faults: LEF with trv_ent_valid one M4 track off: found
   views-check-faults: func constraints with a core_clk period of 905 ps: found
   views-check-faults: FF view against the SS flat run: found

=================  ========  ==============================================
View               Size      Read back by
=================  ========  ==============================================
ixu.gds            150.4 MB  KLayout, pins against the LEF
ixu.lef            200.5 kB  OpenROAD in the wrapper, pins against GDS and
                             netlist
ixu_ss/tt/ff.lib   3.3 MB    OpenROAD wrapper against the flat block
ixu.v, ixu.spef    17.0 MB,  the flow's timer with the stand-alone SDC
                   108.8 MB
ixu_func.sdc,      585 kB,   the flow's timer on the final netlist and
ixu_shift.sdc      586 kB    SPEF
ixu_power.rpt      652 B     written from the power check's runs
=================  ========  ==============================================

The LEF of 1.1 equals that of 1.0 but for its first comment line, since the
ECO kept the ports, pins, outline and supply straps.

9 Release 1.0's configuration
=============================

``make signoff-1.0 SIGNOFF_FLAGS=--release`` ran next in the same checkout
(run release-1.0b). It signed off ``signoff/ixu.toml``, release 1.0's
configuration as released, on the 1.0 layout of the same build, then ran
1.0's own checks, built its views and read them back. The command's last line
was::

   SIGNOFF PASS ixu: 31 passed; not applicable: frozen, antenna, levels

Beside the release-1.0 run, the lock check now had the locked limits to
compare (2 of 2 items), and every figure equalled release-1.0's: setup
+23.2 ps, hold +6.9 ps, port skew 11.5 ps, clock slew 28.2 ps, IR drop
0.95%, power 138.8 mW, 84,942 placed cells, 12,576 um2 of standard cells,
36,333 stock markers in 13 rules on its draw of 69 windows, and 97 of 36,863
compare points of the rtl check on random cycles. The record check compared
them with ``runs/signoff.csv`` (28 of 28 items). Every own check passed
(flow, floorplan, gating 99.08%, SLVT 18.40%, four-state, power ratios 2.7%
and 16.2%, scan shift through 8 chains, probe 10 of 10), the views were read
back with no difference, and the three planted view faults were found. The
target took 4,414 s (73.6 minutes).

``make final`` still builds release 1.0 as released. The final DEF of this
checkout (2c024e9) equalled, byte for byte, the one that ``make final``
built from a clean checkout of 6734330, the release 1.0 commit.
