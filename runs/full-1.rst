.. =============================================================================
.. full-1.rst
.. First whole sign-off run on the routed design
.. =============================================================================

====================================
full-1: first whole sign-off run
====================================

1 Result
========

The first whole run of the sign-off command at commit f62db33 judged the
routed database and GDS of route-1. It was stopped after 36 minutes, while the
timing audit of the port budgets was still tracing 1,251 ports one by one, so
clocks, sdc, constrained, exceptions and the project checks have no verdict
from this run. The checks that ended are these.

=============================================  ===============================
Checks                                         Verdict
=============================================  ===============================
lock, size, placement, design, grid, bench,    pass
coverage, equiv, mutants, electrical,
parasitics, slack, corners, lvs, macros,
gatesim, rtl, power, routing, ir
structure                                      fail, 4 constant outputs and
                                               31 unread inputs not listed
crossings                                      fail, 618 crossings between
                                               cfg_clk and core_clk
drc                                            fail, 150 markers of M4.S.2
=============================================  ===============================

.. code-block:: text

   FAIL  drc  3 of 4 items passed
     fail rule/M4.S.2: 150 of 'Min. horizontal spacing between M4 : 40nm'
     at (114.23, 37.21) in ixu, (114.20, 37.21) in ixu ... stock blocks have none

2 Causes and fixes
==================

Every M4.S.2 marker lay at the pin edge of an SRAM (x = 32, 48, 104, 114,
148, 193 and 203 um). The GDS held the macros' LEF pins drawn as metal, and in
those the M4 supply rail ends 24 nm from the signal pins. The macros have no
layout of their own, so the stream now leaves their cells empty, as black
boxes (commit 82a5106). A run of drc and lvs alone (``drc-lvs-2``) then
passed both, with 0 markers judged.

The AXI responses are always OKAY and the upper write data and strobe bits are
not read, as the register map states. The two clocks keep a fixed phase, so
they were declared related and their paths left to timing. A run of structure
and crossings alone (``structure-1``) passed both (commit 092ce90).

===========  ===========  ==========
Check        full-1       After
===========  ===========  ==========
drc          150 markers  0 markers
structure    35 items     pass
crossings    618          pass
===========  ===========  ==========

The run also gave the mutant survivors that the specification lists as known
weaknesses: the issue unit's step bit in the lanes' valid (it changes no
output), an inverted clock into one clock gate (seen only with delays) and bit
28 of a 32-bit counter.
