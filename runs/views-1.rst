.. =============================================================================
.. views-1.rst
.. Hand-off views and their read-back
.. =============================================================================

========================================
views-1: hand-off views and read-back
========================================

1 Result
========

``make views views-check`` at commit 110643c built the hand-off views from the
routed layout of route-1, which the flow left unchanged, into an empty
``build/ixu/views`` and read every one back. Every step passed, and each of
the three planted faults was found. The run took 9 min 51 s with 4 threads a
tool. ``make views`` took about 5.5 minutes, 4.7 of them in the simulations
of the power report, and ``make views-check`` about 4.5 minutes, most of it in
the three flat runs of the open timer.

.. code-block:: text

   pins: 1251 signal pins and 2 supply pins (VDD, VSS on M7), 1293 LEF shapes against build/ixu/views/ixu.gds, 1251 netlist ports
   pins: 0 differences PASS
   constraints func: 0 slacks beyond 0.5 ps of the flow's report PASS
   constraints shift: 0 slacks beyond 0.5 ps of the flow's report PASS
   views ixu_ss.lib at ss: setup through the view +0.14 ps at most (fil_rsp_data[82]), -10.02 ps at least (axi_araddr[2])
   views ixu_ss.lib at ss: hold through the view +0.31 ps at most (fil_rsp_data[152]), -2.28 ps at least (trv_ext_valid)
   views ixu_ss.lib at ss: 0 port checks beyond +1 / -18 ps PASS
   views-check-faults: LEF with trv_ent_valid one M4 track off: found
   views-check-faults: func constraints with a core_clk period of 905 ps: found
   views-check-faults: FF view against the SS flat run: found

The views, their sizes and the full read-back results are given in the
Baroghila-IXU Integration Notes, section 8. A second build of the LEF and the
Liberty views equalled the first byte for byte, and the sign-off command's
``rebuilt`` check passed on the committed copies (4 of 4 items).

2 Findings
==========

The first read-back of the SS view left the block's derates off the wrapper.
The outputs then read 14 to 32 ps better through the view than in the flat
block, while the inputs agreed within 0.3 ps. The view's delay arcs carry no
derate and its setup and hold arcs do, so the top level has to derate the
view's cell delays as its own. With the block's derates of 0.95 and 1.05 on
the wrapper, as the top level applies them, the outputs agree.

==============================  ==================  ==================
SS view less flat block         Without derates     With derates
==============================  ==================  ==================
Outputs, setup                  +15.5 to +32.4 ps   +0.1 to -0.5 ps
Outputs, hold                   +14.4 to +29.5 ps   -0.1 to -0.9 ps
Inputs, setup                   +0.1 to -10.0 ps    +0.1 to -10.0 ps
==============================  ==================  ==================

The open timer read slacks on the 31 unread inputs of the flat block,
against a required time of 0, where the view has no arcs. The port slacks
now come from a path search wherever a port has no other required time, and
those ports read as untimed in both runs.

The first read-back of the stand-alone shift SDC in the open timer gave
9,144.6 ps of setup slack at SS, against 5,463.2 ps in the flow's report. That
timer passes no clock edge through a clock gate whose test enable is held at
1, so most registers went untimed in shift mode. The SDC is now read back by
the flow's own timer, which agrees with its reports within 0.1 ps in both
modes.

3 What was left out
===================

The wrapper compared each port at one point of the view's tables, with the
ideal input slew and the 5 fF load of the constraints. Other slews and loads
were not compared. The scan port arcs were compared in functional mode only.
The abstract was read in the wrapper and its pins compared, but no top-level
route over it or supply grid on it was tried. The SRAM parts of the timing,
leakage and power rest on their typical-only views and are estimates. The
power comes from activity without cell delays, so glitch power is left out.
