===============================
Baroghila-IXU Integration Notes
===============================

1 Block
=======

``ixu`` is one flat ASAP7 block with 12 SRAM macros and 77,508 standard cells
in its first synthesis, placed once beside the traversal unit of each
ray-tracing core. The table gives the outline of the first placement
(place-1), derived from the synthesized area in the Baroghila-IXU Block
Specification, section 11.1. The block routes signals and
supplies up to M7, and M8 and M9 belong to the top level.

==========  ==================  =========================================
Item        Size                Note
==========  ==================  =========================================
Die         220.86 x 147.42 um  3:2, origin at the south-west corner
Core        218.70 x 145.26 um  1.08 um inside the die on every side
==========  ==================  =========================================

The floorplan derives the outline from each synthesized netlist, so a change
of the cell area moves it.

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

The signal pins are placed on three edges, as given in the table (place-1).
The east edge has no pins.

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
level's M8 connects. The block's static IR drop is held to 3% of the supply
per rail (21 mV at TT 0.70 V) from its M7 pins down. The drop in the top
level's grid adds to it and must be budgeted by the top level.

For IR analysis the macros are taken at the power in the table, at full
rate. The standard-cell power at the three loads (idle, partial and full)
comes with the hand-off views. Early figures from the placed netlist, before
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

The Makefile builds the views in the table from the signed-off database.

=============  ============================================================
View           Content
=============  ============================================================
GDS            merged layout of the block with the macros
LEF            abstract with pins, obstructions and the M7 band
Liberty        timing and power models at SS, TT and FF
Netlist        final Verilog netlist
SPEF           extracted parasitics of the final layout
SDC            constraints for the func and shift modes
Power          standard-cell power at idle, partial and full load
=============  ============================================================

At this revision no view has been built. The block is signed off only when
the ``signoff`` command reports SIGNOFF PASS on it.
