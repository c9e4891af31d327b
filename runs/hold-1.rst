.. =============================================================================
.. hold-1.rst
.. Hold cells, regions and worst paths after route-1
.. =============================================================================

=====================================
hold-1: hold cells after the tree
=====================================

1 Run
=====

``make final`` at commit 1305b9b rebuilt the block from the placement of
place-1, which the commits since route-1 leave unchanged, through stitching,
clock trees, repair, routing and GDS. ``make check-flow check-floorplan
checks`` passed on it, and sign-off's slack, electrical and clocks checks ran
on the final layout (section 5).

2 Cause
=======

route-1 inserted 5,746 hold buffers. Read backwards from each buffer to its
driver and forwards to its loads, they sat as follows. Only 116 of them lay
on scan inputs, so the chain order was not the cause.

===================================================  ========
Driver and load                                      Buffers
===================================================  ========
Traversal and fill input port to a flop's D          2,490
Logic to a flop's D (result delay line, issue,       1,373
counters)
Flop to logic, mostly an inverter before D or SRAM   796
Logic to an SRAM's write data                        750
Other, among them 116 on scan inputs                 337
===================================================  ========

The hold paths before repair, at FF in func and shift alike, gave three
causes.

* cfg_clk's tree of 50 flops had about half the depth of core_clk's, so its
  registers were clocked 114 ps before core_clk's at FF (94 against 208 ps).
  A counter bit behind its clear flag missed hold by up to 99 ps::

     -99.0  u_regs.clear_flags[6]$_SDFF_PP0_/QN -> u_regs.g_counter[6].value[3]$_DFF_P_/D

* Hold was repaired twice, at the tree on placement estimates (3,255
  buffers at 1,647 ends) and again on global routes, where 597 ends that the
  first repair had left at the margin of 15 ps came a few ps below it and
  took 2,224 more buffers. The repair also padded ends that met the margin.
  On the extracted wires such ends kept 26 to 44 ps of hold, as this port
  input with four buffers shows::

     179.0  input external delay (mean core_clk arrival)
     195.4  input8707/Y (BUFx2)
     259.0  hold17203, hold17204, hold17205, hold22582 (BUFx2, 3 x BUFx4)
     205.8  u_intake.entry_data[313]$_DFF_P_/CLK
      44.0  slack (MET)

* The platform's dont-use pattern ``*xp*`` barred the HB delay cells, so each
  input bit that needed about 35 ps took three or four BUFx2 of 12 ps.

The port inputs need hold delay in any case. Their minimum input delay of 0
counts from the mean clock arrival, and their flops are clocked 20 to 30 ps
later with the derates, so each bit needs one delay cell. The SRAMs' write
data need one for the hold time of 50 ps.

3 Fix
=====

* Buffers at the cfg_clk pin bring its mean arrival to core_clk's at FF
  (7 BUFx4, clock tree stage).
* Hold is repaired once, on global routes, to 15 ps, with the HB1 to HB4
  delay cells allowed for that repair alone, and only ends under the margin
  are padded.
* After detailed routing the tool's routed repair gives the ends that
  extraction leaves under 5 ps a delay cell each (7 in this run).
* Setup repair on global routes, also within the hold repair, changes the
  cells of failing paths alone. Without that it sized every cell and took
  the block to 29.2% and then to 26.6% SLVT in two trial runs, over and near
  the limit of 28%.
* Slew and load are repaired on global routes with 10% in hand, with scan_en
  freed from its case analysis. Two trial runs failed sign-off's slew check
  at the eight pins of one net of the scan_en tree, at 0.337 and 0.341 ns
  against 0.32 ns (SS). The case analysis had hidden that net from the
  flow's timing, which read no slew on it.

The scan chains are unchanged. 65 hold cells sit on scan inputs.

4 Before and after
==================

Timing is the flow's own, on its extracted wires. Power is the project's
power check at TT on the workload's full-load window.

==================================  ==================  ==================
Figure                              route-1             hold-1
==================================  ==================  ==================
Hold cells                          5,746 buffers       1,967 (1,686 delay
                                                        cells, 281 buffers)
Area of the hold cells              481.3 um2           152.8 um2
Standard cells                      91,478              87,494
Design area, utilization            21,437 um2, 67%     21,014 um2, 66%
Setup at SS, func                   +18.8 ps            +11.6 ps
Setup at SS, shift                  +5,463.2 ps         +5,492.3 ps
Setup at FF, func                   +225.1 ps           +223.1 ps
Hold at FF, func and shift          +14.6 ps            +6.3 ps
Hold at SS, func and shift          +31.4 ps            +31.5 ps
SLVT share of the cells             24.8%               18.36%
Full-load standard-cell power       63.96 mW            61.85 mW
Power of the hold cells, full load  0.91 mW             0.23 mW
Idle and partial load / full        3.3%, 16.6%         3.2%, 16.7%
==================================  ==================  ==================

Of the 1,967 hold cells, 994 sit on traversal and fill inputs and 549 on the
SRAMs' write data. Between trial runs of the same flow the count moved from
1,660 to 1,997, mostly on the result's delay line (7 to 188 cells), as the
repairs took different turns. The worst hold paths at FF are these
(``build/ixu/reports/worst_paths.rpt``)::

   rank  slack ps depth  data ps  skew ps  largest contributor
      1       6.3     2     73.2     31.5  clock skew, 31.5 ps
                                          from u_regs.g_counter[7].value[6]$_DFF_P_
                                          to   u_regs.axi_rdata[6]$_DFF_P_
      2       6.6     2     82.5     23.7  hold time, 50.0 ps
                                          from u_xcache.response_matrix[118]$_DFF_P_
                                          to   u_xcache.u_mat4.u_macro

The first is a path from core_clk into cfg_clk, which carries 28 ps of hold
uncertainty and shares no clock path.

5 Sign-off and checks
=====================

``signoff run signoff/ixu.toml --only slack,electrical,clocks`` on the
final layout gave these lines and figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        36 of 36 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 3094 s
   figures: period_ns=0.9 setup_slack_ns=0.016806 hold_slack_ns=0.004555

===========  ====================  ====================  ====================
Mode         SS setup / hold       FF setup / hold       TT setup / hold
===========  ====================  ====================  ====================
func         +16.8 / +30.7 ps      +222.5 / +4.6 ps      +166.3 / +19.7 ps
shift        +5,497.5 / +30.7 ps   +5,733.5 / +4.6 ps    +5,653.3 / +19.7 ps
===========  ====================  ====================  ====================

Sign-off read hold at FF 1.7 ps under the flow's 6.3 ps, and setup at SS
5.2 ps over the flow's 11.6 ps. The port-register skew is 13.8 ps (limit
30 ps), the clock slew at the flops 25.8 ps (limit 60 ps at TT), and the
mean clock arrivals at FF are 198 ps for core_clk and 202 ps for cfg_clk.
The clocks check spent 52 minutes on its audit of the 1,251 ports.

The floorplan check passed with the new region rules (specification,
section 11.2). The gating, SLVT, four-state, power and scan checks passed, and
``make equivalence`` proved the synthesized and the final netlist equal to
the RTL and found the changed gate of its mutant.

6 Not done or not checked
=========================

The whole sign-off run was not repeated on hold-1, so DRC, LVS, IR drop and
the bench on the final netlist rest on full-2. ``make early`` passed its five
checks on the stitched layout, which is that of route-1. The project's own
checks ran on a copy of the final layout's files, through ``make checks``
with the build folder pointed at the copy. Hold at FF now keeps 4.6 ps at
sign-off instead of 14.0 ps. Clocking the port flops before the mean arrival
was not tried, because the same flops feed the SRAMs' write data, which
would lose the hold slack that the inputs gain.
