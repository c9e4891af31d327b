.. =============================================================================
.. route-1.rst
.. First run through clock trees, routing and GDS
.. =============================================================================

=======================================
route-1: clock trees, routing and GDS
=======================================

1 Run
=====

``make final`` at commit f62db33 took the placed design of place-1 through
scan stitching, clock trees, repair, routing, finish and GDS in about three
minutes at eight threads. The figures of each stage are these.

===========  ===================  ==========  =======================================
Stage        Setup WNS / TNS, SS  Hold (FF)   Other
===========  ===================  ==========  =======================================
place        -43.0 / -63.3 ps     \-          64.8% utilization
stitch       \-                   \-          chains 0 to 6 of 1,687 or 1,688 core_clk
                                              flops, chain 7 of 50 cfg_clk flops
cts          +16.4 / 0 ps         +15.0 ps    skew 13.9 ps, latency 368 to 382 ps
route        +18.8 / 0 ps         +14.6 ps    no overflow, 0 router violations
finish       +18.8 / 0 ps         +14.6 ps    91,478 cells, 5,746 hold buffers, 67%
===========  ===================  ==========  =======================================

Before repair the tree stage read -95.2 ps of setup and -130.6 ps of hold,
and global routing -56.7 ps of setup before its own repair. The SDC was sourced
again after the tree, so the port budgets count from the propagated clock.

2 Decisions
===========

The SRAM clock pins were first taken off before the tree and hung on the
register tree after it. That put the seven cache macros on one leaf up to
142 um away, with -492 ps of hold. Left on core_clk, each macro got its own
leaf within the registers' spread (401 to 413 ps against 399 to 413 ps), and
the clock stage now checks every macro's arrival against that spread.

Most hold buffers sit on scan inputs. Keeping the flops of one clock gate
together in a chain brought them from 7,339 to 5,746.

3 Not checked in this run
=========================

Port-register skew against the sign-off limit of 30 ps was left to sign-off.
The timer of the flow puts core_clk registers up to 68.8 ps apart with the
derates in.
