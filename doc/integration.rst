===============================
Baroghila-IXU Integration Notes
===============================

1 Block
=======

``ixu`` is one flat ASAP7 block with 12 SRAM macros and 76,689 standard cells
in its release synthesis, placed once beside the traversal unit of each
ray-tracing core. The table gives the outline, which was derived from the
first synthesis (Baroghila-IXU Block Specification, section 11.1) and is
frozen with the RTL. The block routes signals and supplies up to M7, and M8
and M9 belong to the top level. The figures of these notes come from the
release run release-1.0 (commit 6734330) unless another run is named.

==========  ==================  =========================================
Item        Size                Note
==========  ==================  =========================================
Die         220.86 x 147.42 um  3:2, origin at the south-west corner
Core        218.70 x 145.26 um  1.08 um inside the die on every side
==========  ==================  =========================================

The outline is frozen with the RTL and does not follow later netlists.

2 Clocks
========

The block needs two clocks from the top level. Both must come from one source
with one origin, because the paths between them are timed as synchronous and
have no synchronizer.

========  ======  ===========================================================
Port      Period  Requirement
========  ======  ===========================================================
core_clk  900 ps  setup uncertainty 25 ps, hold uncertainty 8 ps
cfg_clk   1.8 ns  divided from core_clk outside the block, rising with every
                  second rising edge of core_clk
========  ======  ===========================================================

The skew between the rising edges of core_clk and cfg_clk at the block's
ports must be at most 20 ps. The block's constraints add this allowance to the
uncertainty of the paths between the two clocks. A larger skew at the ports
is not covered by the block's timing. In shift mode both clocks run at
10 ns.

3 Resets
========

Both resets are synchronous, active low and timed to their own clocks, and
either can be asserted alone. ``core_rst_n`` must stay low for at least 4
core_clk cycles and ``cfg_rst_n`` for at least 4 cfg_clk cycles. The ports'
behaviour around a reset is given in the Baroghila-IXU Interface
Specification, section 10.

The fill source must be reset with ``core_rst_n`` and drop every request that
it holds, so that no response from before a core reset reaches the block after
it. The block cannot tell such a response from the answer to a new request
for the same instance and would use a matrix that may have changed across the
reset.

4 Port budgets
==============

The block's timing assumes the external delays in the table, counted from the
mean arrival of the clock at the block's registers. The minimum external delay is 0
ps on all ports. Each input is assumed to be driven by a BUFx4_ASAP7_75t_R
and each output to drive 5 fF.

=================================  ========  ==================================
Ports                              Clock     Input and output delay
=================================  ========  ==================================
``trv_*``                          core_clk  360 ps of 900 ps
``fil_*``                          core_clk  450 ps of 900 ps
``core_rst_n``                     core_clk  450 ps of 900 ps
``axi_*``, ``cfg_rst_n``           cfg_clk   900 ps of 1.8 ns
``scan_en`` in func                          450 ps (held at 0)
all ports in shift                 both      4 ns of 10 ns
=================================  ========  ==================================

All outputs of the block come straight from flip-flops. The AXI4-Lite
master must present the write address and the write data in the same cycle
and hold both until they are taken, because the slave takes them only
together.

5 Pins
======

The signal pins are placed on three edges, as given in the table for
release-1.0. The pin regions have not changed since place-1, and the east
edge has no pins.

=====  ==============================================================  =====  =======
Edge   Ports                                                           Pins   Layers
=====  ==============================================================  =====  =======
West   ``trv_res_*`` from y = 1.08 to 70.37 um, ``trv_ent_*`` and      696    M4, M6
       ``trv_ext_*`` from 70.37 to 146.34 um
South  ``fil_req_*`` and ``fil_rsp_*``, from x = 1.08 to 78.10 um      436    M5
North  AXI4-Lite, clocks, resets and scan, with core_clk at            119    M5
       x = 110.4 um
=====  ==============================================================  =====  =======

The final pin coordinates come with the LEF abstract of the block.

6 M7 band
=========

The top level keeps a third of the M7 tracks over the block for the SM's
load-store return bus. The block leaves one vertical band of full height free
of its own M7 signal wires, from x = 0 to 80 um. The band holds 1,161 free
M7 tracks, at least a third of the 3,451 tracks of the 220.86 um die, and it
also carries the block's M7 supply straps, which the block's grid needs there
(Baroghila-IXU Block Specification, section 11.5). The band lies over the
port strip, the store block and the reciprocal and result column, where the
first global route without it showed the least vertical demand.

7 Power
=======

The supply pins VDD and VSS are on the block's M7 straps, where the top
level's M8 connects. The limit of 3% of the supply per rail (21 mV at TT
0.70 V) covers the block and the top level together, because their drops
add. The table gives the block's own static drop from its M7 pins down, fed
ideally over all 21 pin shapes of each rail, on the full-load power of the
workload. It rests on the SRAMs' typical-only views and is an estimate. The
top level has the rest of the limit for its own grid, 2.05% (14.4 mV) on VDD
and 2.18% (15.3 mV) on VSS.

======  ===============  =================================
Rail    Block's drop     Worst point
======  ===============  =================================
VDD     0.95% (6.63 mV)  clkbuf_leaf_50_core_clk (157.0, 42.9)
VSS     0.82% (5.71 mV)  clkbuf_leaf_47_core_clk (105.7, 43.2)
======  ===============  =================================

For IR analysis the macros are taken at the power in the table, at full
rate. The power of the routed block at the three loads (idle, partial and
full) is given in section 8.6. Early figures from the placed netlist, before
the clock tree and without parasitics, are in the Baroghila-IXU Block
Specification, section 10.

===================  =====  ===========  ==============
Macro                Count  Power each   Total
===================  =====  ===========  ==============
fakeram_256x64       11     3.5 mW       38.5 mW
fakeram7_256x32      1      2.0 mW       2.0 mW
===================  =====  ===========  ==============

8 Hand-off views
================

8.1 Views
---------

The views are built from the final layout database into ``build/ixu/views``.
The LEF abstract and the three Liberty views are also committed in
``views/``, so that the top level can start from them without a build. The
sizes in the table are those of the release run ``release-1.0``.

=========================  ===========  ===================================================
File                       Size         Content
=========================  ===========  ===================================================
``ixu.gds``                150.2 MB     merged layout, the SRAMs as empty cells that the
                                        top level fills with the memory layouts
``ixu.lef``                200 kB       abstract with the size, pins, obstructions and
                                        the open M7 band (committed)
``ixu_ss.lib``             3.4 MB       timing view at SS, 0.63 V, 100 C (committed)
``ixu_tt.lib``             3.3 MB       timing view at TT, 0.70 V, 25 C (committed)
``ixu_ff.lib``             3.3 MB       timing view at FF, 0.77 V, 0 C (committed)
``ixu.v``                  17.0 MB      final Verilog netlist, without fill and tap cells
``ixu.spef``               108.4 MB     extracted parasitics of the final layout
``ixu_func.sdc``           585 kB       stand-alone functional mode constraints
``ixu_shift.sdc``          586 kB       stand-alone shift mode constraints
``ixu_power.rpt``          1 kB         power at idle, partial and full load at TT
=========================  ===========  ===================================================

Every generated view starts with a comment line that names the make target
that wrote it. The flow extracts the parasitics once, with the platform's
extraction rules, and reads the one SPEF at every corner, so there is one
SPEF for all corners.

8.2 Building
------------

``make views`` builds every view from the final layout, running the flow
first where its inputs have changed. Each corner and each mode is written in
a session of its own. ``make views-commit`` builds the views and copies the
LEF and Liberty files into ``views/``. In run ``views-1`` a second build of
the LEF and the Liberty views equalled the first byte for byte. The sign-off
command's ``rebuilt`` check compares the committed views with a new build. ``make views-check`` reads every view back as described in
section 8.7. ``make signoff`` builds the LEF and Liberty views before the
sign-off command, whose ``rebuilt`` check compares them with the committed
ones, and the other views and the read-back once it has passed.

8.3 Abstract
------------

The abstract has the die size of 220.86 x 147.42 um, the 1,251 signal pins on
their layers (M4, M5 and M6) and the supply pins VDD and VSS. M1 to M6 and
the implant layers are obstructed over the whole block, since cells, macros
and wires fill it. M7 is obstructed from x = 80 um to the east edge, where
the block's own M7 signal wires run.

The M7 band from x = 0 to 80 um is left open for the top level's wires. The
only M7 shapes in it are the block's supply straps, 8 VDD and 8 VSS straps of
0.288 um at a pitch of 10.8 um, which run from y = 1.071 to 146.349 um and
are given as they are, as pin shapes of VDD and VSS. The top level routes its
M7 wires between them.

The supply pins are the block's 21 VDD and 21 VSS straps on M7 over the
whole width of the block. M8 and M9 belong to the top level. Its M8 straps
cross the block's M7 straps and join them with V7 vias at the crossings, for
example through a grid over the block that connects M7 and M8 only.

8.4 Timing views
----------------

Each Liberty view models the routed block with its parasitics at one corner
in functional mode, with ``scan_en`` held at 0. It holds setup and hold arcs
from ``core_clk`` or ``cfg_clk`` for every input that reaches a register,
early and late clock-to-output arcs for every output that a register drives,
the clock tree latency, pulse width and minimum period of both clocks, the
pin capacitances, the area of 20,488 um2 (standard cells and SRAMs) and the
leakage of the whole block at that corner. The SRAMs have one typical view, which is read at every corner
as in the flow, so their part of the timing and leakage is an estimate.

=======  ===================  ==============
Corner   Supply, temperature  Leakage
=======  ===================  ==============
SS       0.63 V, 100 C        2.51 mW
TT       0.70 V, 25 C         1.69 mW
FF       0.77 V, 0 C          1.63 mW
=======  ===================  ==============

The SRAMs' typical view gives 1.55 mW of the leakage at every corner.

The views were written from the functional constraints without their driving
cells, so that the driver of the top level is not counted twice. Their
setup and hold arcs include the block's on-chip derates. Their delay arcs,
the clock-to-output arcs, do not, and the top level must apply the block's
derates of 0.95 (early) and 1.05 (late) to them, as its own
``set_timing_derate`` on cell delays does for every cell. In a trial
read-back of run ``views-1`` without the derates, the outputs read 14 to 32 ps
better through the SS view than in the flat block.

With the derates, no port read better through a view than in the flat block
by more than 0.27 ps in the release run (section 8.7). Inputs that reach
registers with different clock arrivals read worse, because a view has one
arc for each input and clock, which pairs the latest data with the earliest
capture clock. The largest such loss is 15.1 ps of hold, on
``axi_araddr[4]`` at SS.

Apart from the two clocks, the ports without arcs are ``scan_en``, the unread
inputs (``axi_wstrb`` and ``axi_wdata[31:5]``) and the constant outputs
(``axi_bresp`` and ``axi_rresp``).

8.5 Constraints and shift mode
------------------------------

The stand-alone SDC files hold the func and shift constraints with every
value written out and port by port, and source nothing. The port budgets of
section 4 count from a reference pin for each clock, a register near the
mean clock arrival, which the file names together with the mean arrivals at
SS and FF. The header of each file states the budgets and the clock port skew
allowance of 20 ps, which the paths between the two clocks carry on top of
the clock uncertainty.

The shift mode is covered by the stand-alone shift SDC, with which the top
level times the block's netlist and SPEF in shift mode, and by the block's
own sign-off in both modes. The Liberty views are functional only. Their
scan port arcs (setup and hold of ``scan_in``, clock-to-output of
``scan_out``) also stand for shift mode, because the chains run through the
same cells and clock paths in both modes. ``scan_en`` is constant in each
mode and has no arcs. The read-back of section 8.7 compared the scan port
arcs in functional mode only.

8.6 Power
---------

The power of the block at TT was computed from the testbench's idle,
partial-load and full-load windows (``test=workload``) on the final netlist
with its parasitics, in the release run ``release-1.0``. The SRAM figures and the totals rest
on the SRAMs' typical-only views and are estimates.

=========  ===============  ==============  ==============  ==============  ==========
Load       Window (ns)      Standard cells  SRAMs           Block           Cells to
                                            (estimate)      (estimate)      full load
=========  ===============  ==============  ==============  ==============  ==========
Idle       228 to 498       1.62 mW         37.41 mW        39.03 mW        2.7%
Partial    500 to 1,076     9.78 mW         37.47 mW        47.25 mW        16.2%
Full       1,269 to 1,809   60.46 mW        37.59 mW        98.05 mW        100%
=========  ===============  ==============  ==============  ==============  ==========

The standard-cell power includes 0.16 to 0.28 mW of leakage. The SRAM power
hardly changes with the load, because their typical views give most of it to
the clock pin, which toggles in every cycle. The whole block at idle and at
partial load draws 39.8% and 48.2% of its full-load power. The sign-off
command's power check gave 138.8 mW for the full-load window of the same
run, because it takes the SRAMs at their stated power.

8.7 Read-back
-------------

``make views-check`` reads every view back. A view that cannot be built or
read fails the target.

The LEF pins were compared with the GDS pin shapes and labels and with the
netlist ports. All 1,293 pin shapes of the 1,251 signal pins and the two
supply pins lie on GDS pin shapes of the same layer and position, each pin has
its label, no GDS pin shape is left over, and the names and directions match
the 1,251 ports of the netlist.

Each Liberty view was instantiated with the LEF in a wrapper and timed alone,
and its port slacks were compared with those of the flat block (final
netlist and SPEF, the same constraints) at the same corner. The budgets of
the flat run count from the reference pins, so the wrapper's port delays add
the reference pins' clock arrivals of the flat run. A port may read at most
1 ps better through the view, since the view stands in for the block at the
top level, and at most 18 ps worse (2% of the 900 ps period, the bound that
sign-off sets on a recorded slack), for the reason given in section 8.4. The
table gives the result of the release run (view less flat).

======  =====  =======  ====================  ====================  ======
Corner  Ports  Untimed  Setup (ps)            Hold (ps)             Result
======  =====  =======  ====================  ====================  ======
SS      1,248  35       +0.27 to -9.06        +0.23 to -15.11       pass
TT      1,248  35       +0.09 to -6.56        +0.26 to -10.72       pass
FF      1,248  35       +0.05 to -6.04        +0.05 to -8.21        pass
======  =====  =======  ====================  ====================  ======

The two clocks and ``scan_en`` are not compared, and the 35 untimed ports
have no timed path in either run. The LEF and the Liberty views name the same
pins in every wrapper.

The stand-alone SDC files were read on the final netlist with the SPEF at SS
and FF by the flow's own timer. The worst slacks agree with the flow's final
timing reports within 0.1 ps, against a bound of 0.5 ps.

=====  ======  ==========================  ==========================
Mode   Corner  Setup (read / report, ps)   Hold (read / report, ps)
=====  ======  ==========================  ==========================
func   SS      14.8 / 14.8                 27.9 / 27.9
func   FF      224.7 / 224.7               12.0 / 12.0
shift  SS      5,471.9 / 5,471.9           27.9 / 27.9
shift  FF      5,717.4 / 5,717.4           12.0 / 12.0
=====  ======  ==========================  ==========================

In the SPEF of the release run 165 drivers have no parasitics. In views-1
these were adder outputs and read bits of the tag SRAM that drive no pin.
The release run's list was not broken down.

Each read-back was shown to fail on a bad input, and the target plants these
faults every time it runs. A LEF with ``trv_ent_valid`` moved by one M4 track
(48 nm) gave 3 differences. The func SDC with a core_clk period of 905 ps
gave 4 slacks beyond the bound. The FF view timed against the SS flat run gave
2,334 port checks beyond the bounds (release run). Each run ended with exit 1.

The release run gave SIGNOFF PASS with the release bars on the layout from
which these views were built.

9 Release 1.1
=============

Release 1.1 changes only the set of the transform cache (Baroghila-IXU
Interface Specification, section 6) and was made as an ECO on the routed
layout of release 1.0. The ports, pins, outline, M7 band, clock requirements
and port budgets are those of release 1.0. The LEF abstract built from the
ECO layout equals that of release 1.0 but for its first comment line, which
names the database that it was built from (make eco-views). The release run
of release 1.1 built them again from a clean checkout, and sign-off's rebuilt
check found the LEF and Liberty equal to the committed ones. The views of
release 1.1 replace those of release 1.0 at the top level.

The base layers of the block hold no spare cells. A change after release 1.1
therefore needs new cells and must be made as an all-layer ECO like this
one, not as a metal-only change.

10 Release 2.0: the 1.20 GHz speed grade
========================================

Release 2.0 is release 1.1's function at 833 ps (1.20 GHz) at SS, as a new
implementation in release 1.0's die, pins and pin order (Baroghila-IXU Block
Specification, section 14). Its views are built by ``make g2-views`` into
``build/ixu_1200/views`` and read back by ``make g2-views-check`` as release
1.0's are (section 8). The LEF and the three Liberty views are committed in
``views/ixu_1200``. For the top level, release 2.0's views replace release
1.1's.

10.1 Clocks and port budgets
----------------------------

core_clk is 833 ps and cfg_clk 1.666 ns, with one origin, the second rising
with every second core_clk edge. The external port delays stay in
picoseconds: 360 ps for the traversal links, 450 ps for the fill path,
900 ps for the AXI4-Lite slave, 450 ps for the core reset and scan, each
counted from the mean clock arrival at the block's registers. The block's
share of each port path is 67 ps shorter than at 1.11 GHz (Block
Specification, section 14.1). The registers on port paths lie within 5% of
the period of their clock's mean arrival: 41.7 ps for core_clk.

10.2 Pins and abstract
----------------------

The pins are those of release 1.0, each on its layer and rectangle: the flow
places them from release 1.0's committed LEF, and sign-off's frozen check
compares ports, pins, pin order and outline with release 1.0's final layout.
The LEF abstract built from the release 2.0 layout equals release 1.0's but
for its first comment line, which names the database that it was built
from. The M7 band, the supply straps and the blockages are unchanged.

10.3 Power
----------

The limit stays 3% of the supply per rail (21 mV at TT 0.70 V) for the block
and the top level together. The table gives release 2.0's own static drop from
its M7 pins down, fed ideally over the 21 pin shapes of each rail, on the
full-load power of the workload at 833 ps, with the SRAMs at their full-rate
power scaled to 1.20 GHz (3.79 mW for each fakeram_256x64, 2.17 mW for the
fakeram7_256x32). It is the ir check of sign-off runs rec-1200 and
release-2.0, which agree, and rests on the SRAMs' typical-only views, so it is
an estimate.

======  ===============  ===============  =====================================
Rail    Block's drop     Left to the top  Worst point
======  ===============  ===============  =====================================
VDD     0.85% (5.97 mV)  2.15% (15.0 mV)  clkbuf_leaf_102_core_clk (105.7, 42.9)
VSS     0.79% (5.56 mV)  2.21% (15.4 mV)  clkbuf_leaf_102_core_clk (105.7, 43.2)
======  ===============  ===============  =====================================

The review of the plan expected the block's drop to rise with the clock, to
about 1.03% and 0.89%. It fell instead, from 0.95% and 0.82% in release 1.0:
the worst point is a leaf buffer of the new clock tree, and the new
placement spreads the tree's leaves differently. The top level's grid
carries more current in a faster part, so its own share, 2.15% on VDD and
2.21% on VSS, must hold at 1.20 GHz. The block's power on the workload at
833 ps, by the sign-off power check, is 153.5 mW in all (cells and SRAMs;
138.8 mW at 900 ps in release 1.1). The project's power check gives the
standard cells 2.71 mW at idle, 11.90 mW at partial load and 68.89 mW at
full load at TT (3.9% and 17.3% of full load), and the power view of
``make g2-views`` the same three loads with the SRAMs.

10.4 Spare cells
----------------

The base layers of release 2.0 hold 910 spare cells for metal-only changes,
in 70 clusters on a 17.5 um grid over the rows, clear of the SRAMs and their
1 um halo. Each cluster holds the cells below. Every gate input and every
spare flop's data input is on the cluster's tie-low net, the gates' outputs
are open, and gates, tie cells and tie nets are dont_touch. The spare flops
clock on core_clk through the clock tree, select on scan_en and sit in the
scan chains like every other flop, so a change that uses one must keep its
chain or restitch it.

==================  =====  ===========  ======================================
Cell                Each   In all       Use
==================  =====  ===========  ======================================
NAND2x1             1      70
NOR2x1              1      70
AND2x2              1      70
OR2x2               1      70
INVx2               2      140
BUFx2               1      70
XOR2x2              1      70
XNOR2x2             1      70
AO22x1              1      70           multiplexer, with an INVx2 on its
                                        select (the library has no MUX2)
SDFHx1 (scan flop)  2      140          core_clk, in the chains
TIELOx1             1      70           the cluster's tie-low net
==================  =====  ===========  ======================================

``doc/ixu_1200_spares.txt`` lists every spare cell with its master and
place, as the flow reported it after the detailed placement of the stitch
stage (``make g2-spares-commit``). The clusters' rows run from south to
north and, in each row, from west to east.

10.5 Clock-tree and idle power against release 1.1
--------------------------------------------------

Release 2.0's clock tree draws 9.77 mW on the workload's full-load window at
TT, against 7.31 mW in release 1.1 (sign-off's clock figure, runs
release-2.0 and rec-eco1), and its standard cells draw 2.71 mW in the idle
window, against 1.62 mW (the project's power check, sections 8.6 and 10.3).
The clock figure is the power of the cells whose every output lies on a
clock net: the tree's buffers, the clock gates and the useful-skew buffers.
The flops' clock pins are counted with the sequential cells and the hold
cells with the combinational ones, so neither is part of it. Sign-off's
power check alone (``signoff run --only power``) gave the two clock figures
again on the same layouts (7.314 and 9.773 mW).

Both rises were split by cell group in run power-split (``make
power-split``, from ``scripts/power_split.mk``, in the workspace at commit
9f894f2 with the split's scripts added), on release 1.1's routed ECO layout
and on release 2.0's routed layout, which is unchanged. The run uses the
power check's own method: its gate-level runs of the workload give the pin
activity of each window, and the timer computes the power at TT with the
layout's parasitics and functional constraints. The split's cell power
equals the check's in both windows (1.617 and 2.714 mW at idle). Its clock
group at full load reads 3% above sign-off's in both releases (7.53 and
10.07 mW). Sign-off extracts its own parasitics and counts activity over a
window that starts 3 to 4 ns before the check's, and the split does not
reproduce its figure, so the shares below rest on the split's own figures.
The target prints the tables of this section and writes them to
``build/power_split/power_split_table.txt``.

To compare at one period, release 1.1's internal and switching power is
scaled by 900/833, because every clock net toggles twice a cycle and the
windows are counted in cycles. Leakage is not scaled. The scaled column and
the period row are derived, and every other figure was measured.

The table gives the clock group at full load (mW).

==========================================  =======  =======  =======  =======  ========
Group                                       1.1      1.1 at   2.0      Change   Share of
                                            900 ps   833 ps                     the rise
==========================================  =======  =======  =======  =======  ========
Shorter period                                                         +0.61    23.8%
Gated tree buffers                          5.62     6.07     7.38     +1.30    51.2%
Ungated tree buffers, less the spare flops  1.14     1.23     1.70     +0.47    18.6%
Clock cells of the spare flops              none     none     0.30     +0.30    11.7%
Useful-skew buffers                         none     none     0.04     +0.04    1.7%
Clock gates                                 0.77     0.83     0.65     -0.18    -7.0%
Hold cells (not clock cells)                0        0        0        0        0%
Clock group                                 7.53     8.13     10.07    +2.54    100%
==========================================  =======  =======  =======  =======  ========

The clock cells of the spare flops are the 55 ungated buffers below which
only spare flops lie, counted whole, and the switching power of the spare
flops' own pin load on the 23 leaves that they share with other registers.
The tree holds no inverters.

The flops' own clock pins lie outside the clock figure, among the
sequential cells. The table gives their power at full load (mW).

==========================================  =======  =======  =======  =======  ========
Clock pins                                  1.1      1.1 at   2.0      Change   Share of
                                            900 ps   833 ps                     the rise
==========================================  =======  =======  =======  =======  ========
Shorter period                                                         +0.91    60.2%
Gated flops (11,756 and 11,942)             11.21    12.11    12.50    +0.39    25.7%
Ungated flops (109)                         0.14     0.15     0.15     +0.00    0.1%
Spare flops (140)                           none     none     0.21     +0.21    14.0%
All flops                                   11.35    12.26    12.86    +1.52    100%
==========================================  =======  =======  =======  =======  ========

The next table gives the standard cells in the idle window (mW). Every clock
gate is closed there, so the ungated tree and the registers on it draw most
of the power.

==========================================  =======  =======  =======  =======  ========
Group                                       1.1      1.1 at   2.0      Change   Share of
                                            900 ps   833 ps                     the rise
==========================================  =======  =======  =======  =======  ========
Shorter period                                                         +0.108   9.8%
Ungated tree buffers, less the spare flops  1.138    1.229    1.701    +0.472   43.0%
Clock cells of the spare flops              none     none     0.298    +0.298   27.1%
Spare flops (clock pins)                    none     none     0.212    +0.212   19.3%
Ungated flops (clock pins)                  0.144    0.155    0.157    +0.002   0.2%
Clock gates                                 0.062    0.067    0.063    -0.004   -0.3%
Hold cells                                  <0.001   <0.001   <0.001   +0.000   0.0%
Other cells, mostly leakage                 0.273    0.273    0.283    +0.009   0.9%
Standard cells                              1.617    1.725    2.714    +1.097   100%
==========================================  =======  =======  =======  =======  ========

The last table gives the clock network of each layout, from the same run
except for the latency, which is sign-off's at SS (release-2.0, section 3).
Depth counts the clock cells from the port to a register, clock gates
included.

==============================================  ==================  ==================
Figure                                          1.1                 2.0
==============================================  ==================  ==================
Clock latency at SS (sign-off)                  352 ps              416 ps
Gated tree buffers                              719                 1,032
Their clock input capacitance                   857 fF              1,233 fF
Ungated tree buffers                            115                 294
Their clock input capacitance                   124 fF              273 fF
Of them, serving spare flops alone              none                55 (44 fF)
Clock gates                                     74                  74
Useful-skew buffers (BUFx12)                    none                3
Depth to a gated flop, mean (range)             7.0 (7 to 12)       9.2 (8 to 14)
Depth to an ungated flop, mean (range)          7.6 (6 to 11)       9.6 (8 to 13)
Registers, gated / ungated / spare              11,756 / 109 / 0    11,942 / 109 / 140
Register clock pin capacitance                  5,678 fF            5,865 fF
Clock net wire capacitance                      3,731 fF            3,870 fF
Hold cells                                      1,840               2,309
==============================================  ==================  ==================

Half of the clock-tree rise is the gated tree. It has 44% more buffers and
44% more input capacitance than release 1.1's, and reaches a gated flop
through 2.2 more clock cells on average, which goes with the 64 ps of added
latency. Its load grew much less: the register clock pins by 3% (186 more
gated flops) and the clock wire by 4%. The useful-skew buffers add
0.04 mW at full load and nothing at idle, because they sit behind the lanes'
stage-4 clock gates.

The ungated tree feeds the clock gates, the SRAMs, the 109 ungated flops and
the 140 spare flops, and toggles in every window, so it makes most of the
idle rise. The spare flops cost 0.51 mW at idle (0.30 mW in the cells that
clock them and 0.21 mW in their own clock pins), 46% of the idle rise, and
0.30 mW of the clock figure. This is a lower bound. The buffers above them
that also serve other sinks are counted in the ungated tree's row, which
grew from 115 to 239 cells besides the spare flops' 55. How much of that
growth the spare clusters' spread over the die calls for was not measured,
since it would need a layout without them.

The hold cells are data-path cells and add nothing to the clock figure. At
idle they draw 0.1 uW in release 1.1 and 0.3 uW in release 2.0, mostly
leakage. At full load they draw 0.29 mW, against 0.19 mW in release 1.1
(0.20 mW at 833 ps), among the combinational cells.

The split has these limits:

- A flop's clock-pin power is its internal power with the toggles of its
  data, scan and output pins removed and their duty kept, because the timer
  gives no power by pin.
- The register clock pins on the ungated clock (109 in 1.1, 249 in 2.0) take
  the clock's rate of two edges a cycle from the timer, not the simulated
  count, which for a free-running clock is one edge in 600 lower.
- As in the power check, the activity comes from a run without cell delays,
  so glitch power is left out.

11 Release 2.1: the direct-set mode
===================================

Release 2.1 adds the CACHE register to release 2.0 (Baroghila-IXU Interface
Specification, section 9) as a metal-only ECO on release 2.0's routed
layout. Ports, pins, pin order, outline, M7 band, clocks, port budgets and
base layers are release 2.0's, and sign-off's frozen check proves them
unchanged against release 2.0's final layout. The LEF abstract equals
release 2.0's but for its first comment line. The Liberty views differ in
their timing values, because the edit changes wires inside the block. The
views of release 2.1 replace those of release 2.0 at the top level.

11.1 CACHE register
-------------------

CACHE is at offset 0x08. Bit 0 (direct set, RW, reset 0 on cfg_rst_n, kept
by core_rst_n) selects the cache set ID[7:0] of release 1.0 when 1, and the
hashed set of release 1.1 when 0. A write that changes the bit invalidates
the cache as CTRL bit 4 does, so software that changes the mode sees a
cache without valid sets and the DROPS of outstanding fills, as after an
invalidate. Bits 31:1 read 0. Software written for release 2.0 never writes
0x08 and sees release 2.0's block.

11.2 Spare cells and masks
--------------------------

The edit uses 88 of release 2.0's 910 spare cells and leaves 822. The table
gives them by type, and ``doc/ixu_1200_eco1_spares.txt`` (made by ``make
e2-spares-commit``) lists each by instance, place and use.

==================  ====  ====  ==============================================
Cell                Used  Left  Use in release 2.1
==================  ====  ====  ==============================================
AND2x2              9     61    set selects, register decode, invalidate
OR2x2               10    60    set selects, register read-back, invalidate
NAND2x1             10    60    set selects, register decode
NOR2x1              12    58    set selects, register decode
AO22x1              8     62    set selects, CACHE next state
XOR2x2              1     69    change of the mode
XNOR2x2             0     70
INVx2               14    126   mode polarity, fill_set polarity
BUFx2               7     63    feed of the mode copies
SDFHx1              17    123   CACHE, direct_mode, 7 set_hash, 8 fill_set
TIELOx1             0     70
==================  ====  ====  ==============================================

The used cells lie in clusters 1, 4, 6, 7, 10, 11, 12, 21 and 22 (south-west,
by the cache's set logic) and 44, 45, 55, 56, 57, 68 and 69 (north-west, by
the register unit). The five clusters on the column x = 38 um beside the
cache's set logic (spare1, 4, 7, 10, 21) have only their XOR2, XNOR2, tie
cell and at most two other cells left, so a later change there must reach
the clusters at x = 3 um or x = 55 to 73 um.

One spare flop changes clock. spare69_flop1 (42.4, 143.6 um), which holds
CACHE bit 0, moved from the core_clk leaf clknet_leaf_78_core_clk to the
cfg_clk leaf clknet_leaf_4_cfg_clk and from scan chain 2 to chain 7. Chain
2 now has 1,735 flops and chain 7 51. The top level's scan patterns must
take the new lengths.

The masks that change are M1 to M6 and V1 to V5. The base layers, V6 and
M7 are release 2.0's.

12 Release 2.2: clock power at 833 ps
=====================================

Release 2.2 is release 2.1's function, RTL and pins, implemented again at
833 ps with a clock network planned for power (Baroghila-IXU Block
Specification, section 16). Ports, pins, pin order, outline, M7 band,
clocks, port budgets and registers are release 2.1's, and sign-off's frozen
check compares ports, pins, pin order and outline with release 2.0's final
layout. The top level sees a shorter clock insertion delay, less power and
new spare cells in the base layers. Every layer of the block is new, so
release 2.1's ECO and its list of used spare cells do not apply. The figures
of this section come from the layout of ``make lp-final`` at commit 755550c
and the runs named with them.

The views are built by ``make lp-views`` into ``build/ixu_1200_lp/views`` and
committed in ``views/ixu_1200_lp``. The LEF abstract equals release 2.0's but
for its first comment line, which names the database that it was built
from. The Liberty views are characterized again on the new layout, whose
trees, placement and wires are new. The views of release 2.2 replace those
of release 2.1 at the top level.

12.1 Clocks and insertion delay
-------------------------------

The clock requirements and port budgets of section 10.1 hold. The insertion
delay of each clock is shorter at every corner, core_clk at SS by 39 to
41 ps, and is given for each corner in the Baroghila-IXU Interface
Specification, section 11. The Liberty views carry the new clock tree
latency (section 8.4). The mean arrival at core_clk's registers and SRAMs at
SS is 383.1 ps (``make lp-latency-skew``), against 423.2 ps in release 2.1.

The scan chains are stitched anew. They hold 12,215 flops in 8 chains, the
13 enable flops of the spare gates included, so the top level's scan
patterns must be generated for release 2.2's chains.

12.2 Power
----------

The table gives the standard cells' power in the workload's three windows at
TT and 833 ps, from the project's power check (``make lp-checks``), with
release 2.1's figures by the same check.

=======  ==============  ==================  ======================
Load     Standard cells  Share of full load  Release 2.1
=======  ==============  ==================  ======================
Idle     2.062 mW        3.1%                2.715 mW, 3.9%
Partial  10.99 mW        16.5%               17.3%
Full     66.65 mW        100%                68.93 mW
=======  ==============  ==================  ======================

Sign-off's power check gives the block 151.29 mW on the workload (cells and
SRAMs, with the SRAMs at their stated power), against 153.5 mW in release
2.1, and a clock figure of 7.52 mW, against 9.78 mW (release run rel22c). The
block's own static drop is 1.21% per rail in the release run rel22c (an
estimate, with the SRAMs at their stated power). The limit
for the block and the top level together stays 3% per rail.

Idle power missed its target of 1.90 mW. The free-running tree's 152
buffers draw 1.52 mW of the 2.062 mW (section 12.3). Of the
standard cells' leakage, the threshold voltage recovery of the finish stage
took 0.055 mW off at idle by swapping 4,770 SLVT cells with setup slack to
spare for their LVT twins.

12.3 Clock power against releases 2.0 and 1.1
---------------------------------------------

The clock power of release 2.2 was split by cell group with the method of
section 10.5 (``make lp-power-split``) on the final layout. As there, the
split's clock group at full load (7.727 mW) reads above sign-off's clock
figure (7.52 mW), by 2.8%, and the shares rest on the split's own figures.
The columns of releases 1.1 and 2.0 are those of section 10.5, with release
1.1 scaled to 833 ps.

The table gives the clock group at full load (mW).

==========================================  =======  =======  =======  ========
Group                                       1.1 at   2.0      2.2      Change
                                            833 ps                     from 2.0
==========================================  =======  =======  =======  ========
Gated tree buffers                          6.07     7.38     5.167    -2.21
Ungated tree buffers, less the spare flops  1.23     1.70     1.522    -0.18
Clock cells of the spare flops              none     0.30     0.038    -0.26
Useful-skew buffers                         none     0.04     0.077    +0.04
Clock gates                                 0.83     0.65     0.924    +0.27
Clock group                                 8.13     10.07    7.727    -2.34
==========================================  =======  =======  =======  ========

In release 2.2 the clock cells of the spare flops are the 13 spare gates,
the buffers that serve the spare clocks alone and the spare pins' share of
the leaves that they share with other sinks. The clock gates' row leaves the
spare gates out. The hold cells draw 0.292 mW at full load, among the
combinational cells.

The flops' own clock pins lie outside the clock figure. The table gives
their power at full load (mW).

==========================================  =======  =======  =======  ========
Clock pins                                  1.1 at   2.0      2.2      Change
                                            833 ps                     from 2.0
==========================================  =======  =======  =======  ========
Gated flops                                 12.11    12.50    12.397   -0.10
Ungated flops, less the enable flops        0.15     0.15     0.164    +0.01
Enable flops of the spare gates             none     none     0.019    +0.02
Spare flops (140)                           none     0.21     0.000    -0.21
All flops                                   12.26    12.86    12.580   -0.28
==========================================  =======  =======  =======  ========

The next table gives the standard cells in the idle window (mW).

==========================================  =======  =======  =======  ========
Group                                       1.1 at   2.0      2.2      Change
                                            833 ps                     from 2.0
==========================================  =======  =======  =======  ========
Ungated tree buffers, less the spare flops  1.229    1.701    1.522    -0.179
Clock cells of the spare flops              none     0.298    0.038    -0.260
Spare flops (clock pins)                    none     0.212    0.000    -0.212
Ungated flops (clock pins)                  0.155    0.157    0.170    +0.013
Enable flops (clock pins)                   none     none     0.019    +0.019
Clock gates                                 0.067    0.063    0.070    +0.007
Other cells, mostly leakage                 0.273    0.283    0.243    -0.040
Standard cells                              1.725    2.714    2.062    -0.652
==========================================  =======  =======  =======  ========

The spare flops' whole clock power at idle is 0.057 mW in release 2.2
(``make lp-spare-power``), against 0.51 mW in release 2.0: the spare gates
0.006 mW, the buffers that serve the spare clocks alone 0.016 mW, the spare
pins' share of shared leaves 0.016 mW and the enable flops' clock pins
0.019 mW. The spare flops behind their closed gates draw leakage alone. The
other cells at idle include 0.004 mW of the gated flops' leakage.

12.4 Spare cells
----------------

The base layers of release 2.2 hold 949 spare cells for metal-only changes:
910 in 70 clusters of release 2.0's mix and 39 in the spare clock gates.
The clusters lie on a staggered grid of 28.53 by 17.00 um over the rows,
clear of the SRAMs and their halo, and every site of the rows lies within
15.34 um of a full cluster (``make lp-check-spares``). Every gate input and
every spare flop's data input of a cluster is on its tie-low net
``spare<N>_low``, and the gates' outputs are open. Each spare flop clocks
through a spare clock gate, which stays closed in function, so the spare
flops draw no clock power until a change opens their gate. The table gives
the cells by type.

==================  =====  ======  ================================================
Cell                Each   In all  Place and use
==================  =====  ======  ================================================
NAND2x1             1      70      clusters
NOR2x1              1      70      clusters
AND2x2              1      70      clusters
OR2x2               1      70      clusters
INVx2               2      140     clusters
BUFx2               1      70      clusters
XOR2x2              1      70      clusters
XNOR2x2             1      70      clusters
AO22x1              1      70      clusters, multiplexer with an INVx2 on its
                                   select
SDFHx1 (scan flop)  2      140     clusters, 138 behind the core_clk spare gates
                                   in chains 0 to 6, 2 (spare61) behind the
                                   cfg_clk spare gate in chain 7
TIELOx1             1      70      clusters, the tie-low net ``spare<N>_low``
ICGx1               \-     13      spare clock gates ``spare_gate0`` to
                                   ``spare_gate11`` and ``spare_gate_cfg``
SDFHx1 (scan flop)  \-     13      enable flops ``spare_gate<G>_enable``, beside
                                   their gates, on the gates' clocks
TIEHIx1             \-     13      tie-high cells ``spare_gate<G>_tie``, beside
                                   their gates
==================  =====  ======  ================================================

The clusters form twelve regions on core_clk, in three bands from south to
north, each cut in four from west to east. Each region's spare flops clock
through one of ``spare_gate0`` to ``spare_gate11``, which sits with its
enable flop beside the functional clock gate nearest the region's centre.
On cfg_clk, ``spare_gate_cfg`` sits beside the register unit's gate
``u_regs.u_rdata_gate`` and clocks the two flops of spare61, the cluster
nearest the register unit. These are the only spare flops that can join
cfg_clk. ``doc/ixu_1200_lp_spares.txt`` (made by ``make lp-spares-commit``)
lists every spare cell with its master and place, and the count of each
master.

12.5 Bringing a spare flop into use
-----------------------------------

A metal change brings a spare flop into use in these steps:

#. Open the region's spare gate by moving its enable flop's D from
   ``spare_gate<G>_high`` onto the tie-low net of a nearby cluster. The
   enable flop has no reset, so the gate passes edges from the second clock
   edge after the clock starts. Every spare flop of the region clocks from
   then on.
#. Move the chosen flop's D from its tie-low net onto its logic, and connect
   its output. The other flops of the region keep their D on the tie-low
   net.
#. For cfg_clk, open ``spare_gate_cfg`` in the same way (D onto
   ``spare61_low``) and use a flop of spare61, which is already in chain 7.

The enable flop then captures 0 in place of 1, which the top level's scan
patterns must take. The change was tried on each clock on the final layout
(``make lp-spare-trial``, not released). On core_clk, ``spare_gate10`` was
opened and spare51_flop0 made a toggle flop through its cluster's BUFx2. On
cfg_clk, ``spare_gate_cfg`` was opened and spare61_flop0 made a toggle flop
through spare61_buf. The table gives the worst slack of the changed paths.

================================  ==============  ============
Path                              Setup at SS     Hold at FF
================================  ==============  ============
core_clk spare flop               578.7 ps        47.3 ps
Enable pin of the opened gates                    94.2 ps
cfg_clk spare flop                1,473.7 ps      28.6 ps
================================  ==============  ============

The clock slew at the cfg_clk spare flop is 13.8 ps at SS and 6.2 ps at FF,
against the limit of 60 ps. The router rerouted only the trial's nets, 10,
with no violation, and the block's slack did not change.


13 Release 2.3: AXI4-Lite responses in a cfg reset
===================================================

Release 2.3 is release 2.2 with ``axi_bvalid`` and ``axi_rvalid`` low from
the first cfg_clk cycle after ``cfg_rst_n`` is sampled low (Baroghila-IXU
Interface Specification, section 10). A response that waits when the reset
starts, and the response of a transfer taken in its first cycle, are
dropped, so the top level's AXI4-Lite master must treat every transfer in
flight at a cfg reset as lost. Earlier releases showed these responses for
one cycle with the slave in reset.

The change is a metal-only ECO on release 2.2's routed layout with two of its
spare cells (``make e3``). Ports, pins, pin order, outline, placement, clock
trees, scan chains, base layers, V4 to V6 and M5 to M7 are release 2.2's,
and sign-off's frozen check proves them unchanged against release 2.2's
final layout. The masks that change are M1 to M4 and V1 to V3. The views are
built by ``make e3-views`` and committed in ``views/ixu_1200_lp_eco1``. The
LEF abstract equals release 2.2's but for its first comment line, and the
Liberty views gain the arcs from ``cfg_rst_n`` to the two valids' registers.
The views of release 2.3 replace those of release 2.2 at the top level.

Clock requirements, insertion delays, power at the three loads and the
scan chains are release 2.2's (sections 12.1 and 12.2), within 0.1 ps and
0.001 mW. The edit uses spare63_and (AND2x2) and spare63_mux (AO22x1, its B
inputs kept on the tie-low net) of the cluster at (44.5, 145.5) um beside
the register unit, and leaves the other 947 spare cells as section 12.4
gives them. A later change near that cluster finds its AND2 and AO22 in
spare62 (16.7, 145.3) or spare64 (73.2, 145.5), 28 um away.
