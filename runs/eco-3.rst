.. =============================================================================
.. eco-3.rst
.. Release 2.3 response valids as a metal-only ECO
.. =============================================================================

===================================================
eco-3: response valids on release 2.2's spare cells
===================================================

Release 2.3 clears the AXI4-Lite response valids at the first edge of a cfg
reset (Baroghila-IXU Block Specification, section 8). The RTL is release
2.2's with ``eco3/rtl.patch``, and its synthesis at 833 ps is the reference
of the equivalence proof. The layout is release 2.2's routed database,
changed by the ECO stage (``make e3``: ``flow/ixu/eco3.tcl``). Only spare
cells of release 2.2 are used and only metal and vias change.

1 Cause
=======

Releases 1.0 to 2.2 cleared ``axi_awready``, ``axi_wready`` and
``axi_arready`` from the pin ``cfg_rst_n`` at edge f+1, but ``axi_bvalid``
and ``axi_rvalid`` only from the registered sample of the pin, one edge
later. At edge f+1 the two valids still loaded their next state, which held
a response waiting in cycle f and the response of a write or read taken in
cycle f. Both showed in cycle f+1 with the slave in reset, against AMBA AXI
and ACE Protocol Specification, section A3.1.2. The fault is in the RTL of
the register unit, so every release had it.

The testbench checked the valids low only from cycle f+2 and held a waiting
response to its rule through f+1, so it passed the fault. With the two
changes of ``eco3/bench.patch`` (valids low from f+1, the hold rule ending
at f+1), the resets run fails on release 2.2's RTL with 12 errors, the first
of them::

    ERROR cycle 3950 (3294.508 ns): AXI valid high in reset: b 0 r 1

``eco3/rtl.patch`` gates each valid's next state with the pin, so both clear
at the readies' edge. All twelve runs pass on 2.3's RTL. The old bench fails
2.3's resets run once ("write response changed before it was taken", cycle
4008), which is the rule that the patch ends at f+1.

2 Edit or new run
=================

The change is one two-input AND in front of each of two flops. In release
2.2's layout both flops lie at the north edge, ``u_regs.axi_bvalid`` at
(45.5, 145.0) um and ``u_regs.axi_rvalid`` at (43.9, 145.8) um, and spare
cluster 63 lies among them: its AND2 at (44.5, 145.5) um and its AO22 at
(47.5, 145.8) um. An AO22 whose B inputs stay on the cluster's tie-low net
is an AND2. A new run would synthesize, place and route all 84,000 cells
again and close release 2.2's targets anew, where the edit leaves every
path but these untouched, so the change is made as a metal-only ECO.

The reset input of both gates is the pin's net behind its input buffer and
hold buffer (``net12188``), the net that already reaches the readies and the
reset sampler, so the new paths keep the readies' hold margin.

3 The edit
==========

The table gives the gates that the edit wires (``reports/edit.rpt``).

=============================  ===========  ==========  =================  ==========
Flop                           Gate         Master      Next-state net     Reset net
=============================  ===========  ==========  =================  ==========
``u_regs.axi_bvalid$_DFF_P_``  spare63_and  AND2x2      ``u_regs._0755_``  net12188
``u_regs.axi_rvalid$_DFF_P_``  spare63_mux  AO22x1      ``u_regs._0754_``  net12188
=============================  ===========  ==========  =================  ==========

The pins of six nets change: the two next-state nets, the two new gate
outputs (``eco3_axi_bvalid_next``, ``eco3_axi_rvalid_next``), the reset net
and the cluster's tie-low net ``spare63_low``. They are routed again on M2
to M6 by the router's incremental mode; no other net moves in the flow. The
configuration bounds the rerouted nets at twice the edited ones, 12.

The stage ran in 16 s at four threads::

    edit routed: overflow 0.0 edges 0 violations 0 setup 15.356475830078127 hold 12.343242645263672 tns 0.0

4 Touched paths before and after
================================

The table gives the flow timer's worst slack of each group of paths that the
edit touches, at SS for setup and FF for hold, from ``paths_before.rpt`` and
``paths_after.rpt``.

========================  ==================  ==================
Paths                     2.2 setup / hold    2.3 setup / hold
========================  ==================  ==================
write channel to bvalid   +391.5 / +17.1 ps   +355.2 / +31.4 ps
read channel to rvalid    +473.9 / +17.9 ps   +423.8 / +35.2 ps
bvalid to bvalid          +1399.3 / +68.4 ps  +1365.8 / +82.7 ps
rvalid to rvalid          +1396.2 / +70.4 ps  +1352.2 / +87.8 ps
cfg reset to bvalid       none                +479.3 / +42.6 ps
cfg reset to rvalid       none                +468.4 / +45.0 ps
bvalid to port            +574.7 / +49.2 ps   +574.7 / +49.2 ps
rvalid to port            +571.4 / +50.4 ps   +571.0 / +50.6 ps
========================  ==================  ==================

The block's worst slack stays release 2.2's in the flow: +15.5 ps at SS and
+12.3 ps hold at FF in the functional mode, +20.7 ps hold at SS in the shift
mode.

5 Layers
========

``make e3-layers`` compares the two GDS files. No cell of the kit or macro
is placed differently (422,299 of 422,299), and only M1 (the via pads of the
pins), V1, M2, V2, M3, V3 and M4 differ. V4 to V6, M5 to M7 and every base
layer are release 2.2's.

6 Spare cells and own checks
============================

``make e3-check-spares`` passes the edit's two cells with the tie-low rule
for the other 11 cells of cluster 63 and counts 908 spare cells left (897 in
69 full clusters and 11 in cluster 63), against at least 900. Its reach
rule fails: the worst site, at (47.1, 146.2) um beside cluster 63, is
25.65 um from a full cluster, where release 2.2 had 15.34 um at worst and
the limit is 20 um. Any edit leaves its cluster short in this way, and the
clusters at the edge lie 28 um apart. The spare gates, their enable flops
and the 140 spare flops pass as in release 2.2.

The own checks on the layout (workspace, DEF md5
bc1604a191f233ba902ce8c2cca01ae6) gave release 2.2's figures: gated share
98.91% and 99.005% of the functional flops, SLVT 13.76%, four-state 0 of
600 unknown samples on 2.3's RTL and on the final netlist, power at idle
and partial load 3.1% and 16.5% of full load (2.062, 10.991 and 66.652 mW
of cells, with 2.3's testbench), scan shift through 8 chains of 12,215
flops, the probe bench 10 of 10, mean core_clk latency 383.1 ps and skew
44.6 ps at SS (both over 2.2's targets, as in 2.2). The insertion delays
differ from 2.2's by 0.1 ps at most.

7 Not checked
=============

None of the twelve testbench runs has a read response waiting when the pin
first falls (the resets run has one waiting write, and six writes and five
reads taken in cycle f), so the clearing of a waiting read response rests
on a directed run outside the testbench, which passed on 2.3's RTL and
failed on 2.2's.
