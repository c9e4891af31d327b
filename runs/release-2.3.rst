.. =============================================================================
.. release-2.3.rst
.. Sign-off runs of release 2.3
.. =============================================================================

===========================
Release 2.3 sign-off runs
===========================

Release 2.3 is release 2.2's routed layout with the edit of ``make e3``
(``eco-3.rst``), signed off by ``signoff/ixu_1200_lp_eco1.toml`` with the
locked limits of the 1.20 GHz grade, a ``[frozen]`` table on release 2.2's
final DEF and its own goals (release 2.2's four, and no cell added,
removed, moved or resized, at most 12 nets rerouted). Every run below was
made from a clean checkout with an empty build folder and an empty HOME,
beside the locked limits. The final DEF had md5
bc1604a191f233ba902ce8c2cca01ae6 in each of them and in the workspace.

1 Runs
======

The table gives each run with its verdict.

============  =======  =================================  =================================================
Run           Commit   Command                            Verdict
============  =======  =================================  =================================================
rel23-rec     3461f90  ``make signoff                     SIGNOFF FAIL ixu_1200-lp-eco1, 30 passed; failed
                       SIGNOFF_FLAGS=--record``           faults (25 of 26); 35 figures written
e3-faults     \-       ``signoff run ... --only           SIGNOFF PARTIAL, faults 26 of 26
                       faults`` in the workspace
rel23         342cfd3  ``make signoff                     SIGNOFF PASS ixu_1200-lp-eco1, 32 passed
                       SIGNOFF_FLAGS=--release``
============  =======  =================================  =================================================

rel23-rec wrote the 35 figures that commit 342cfd3 holds in
``runs/signoff.csv`` (setup 0.021726 ns, hold 0.007332 ns, workload 151.294
mW, cell area 13,374.6 um2, 83,363 synthesized cells). Its faults check
failed on one fault whose patch no longer applied::

    ERROR faults       25 of 26 items passed, 390 s
            error mode_reset_kept_valid: the fault's build failed, which is no catch (...):
            1 out of 2 hunks FAILED -- saving rejects to file rtl/ixu_regs.sv.rej

The first hunk of ``eco2/faults/mode_reset_kept_valid.patch`` has the line
``axi_bvalid <= bvalid_next;`` in its context, which the edit changes. The
same fault is planted again at 2.3's source by
``eco3/faults/mode_reset_kept_valid.patch``, and every other fault patch of
the configuration was checked to apply to 2.3's copies. The faults check
alone on the workspace then caught 26 of 26 (``--only faults --out
build/ci/e3_faults``, 2,659 s with other runs on the machine).

rel23 passed every check with the release bars. The lines of its report::

    PASS  frozen       8 of 8 items passed, 346 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  drc          3 of 3 items passed, 748 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  faults       26 of 26 items passed, 340 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS ixu_1200-lp-eco1: 32 passed; not applicable: antenna, levels

The goals held no cell added, removed, moved or resized and 6 nets
rerouted (at most 12), with release 2.2's four targets (clock 7.5169 mW,
workload 151.29 mW, setup 0.021726 ns, cell area 13,374.6 um2). The
verdict came about 84 minutes after make started, most of them in the timing check's audit at
SS. The figures equal those of rel23-rec.

2 Before and after
==================

The table gives the sign-off figures of release 2.2 (rel22c) and 2.3
(rel23).

=================================  ==================  ==================
Figure                             2.2 (rel22c)        2.3 (rel23)
=================================  ==================  ==================
Setup at SS                        +21.7 ps            +21.7 ps
Hold at FF                         +7.3 ps             +7.3 ps
Clock power                        7.52 mW             7.52 mW
Workload power                     151.29 mW           151.29 mW
Cell area                          13,374.6 um2        13,374.6 um2
Port-register skew                 14.2 ps             14.2 ps
Clock slew (TT)                    31.8 ps             31.8 ps
IR drop, VDD                       1.21%               1.21%
Synthesized cells                  83,762              83,363
Nets rerouted, cells changed       \-                  6 (at most 12), 0
Faults caught                      25 of 25            26 of 26
=================================  ==================  ==================

3 DRC windows of the edit
=========================

The edit touches two of the die's 345 DRC windows, (4,14) at 38.4 to 48.0
um and (5,14) at 48.0 to 57.6 um in x, both at the north edge (``make
e3-windows``: 2 cells, 6 edited nets, no net moved by the router). The DRC
check of rel23 drew 69 windows and neither of these, so its pass does not
cover them. ``make e3-drc-windows``, run in rel23's checkout on its GDS,
clipped both from the 2.2 and the 2.3 GDS and ran the flow's deck on each::

       4,14     38.41   137.59    48.01   147.42       0.4198     12     12     0
       5,14     48.01   137.59    57.62   147.42       0.1342     12     12     0
    drc_edit_windows: PASS: 2 of 2 windows with no marker that the layout before the ECO lacks

``make e3-drc-windows-bad`` plants an M5 square in window (4,14), which
then fails with three new markers (M5.W.1 once, M5.W.5 twice). Other seeds
of sign-off's draw were not tried, so the item stays open as a tool
limit, as for releases 1.1 and 2.1.

4 Own checks and views
======================

The own checks ran in the workspace on the same layout (``eco-3.rst``,
section 6), and rel23 ran them again after the command on its own
checkout's layout of the same md5. All of them ran (make -k). They passed
as below but for ``e3-check-spares`` on its reach rule and
``e3-latency-skew`` on the two clock targets that 2.3 keeps from 2.2, so
``make signoff`` ended with exit 2 after 6,526 s.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Flow results (``e3-check-flow``)    FLOW CHECK: PASS, 0 router violations
Floorplan (``e3-check-floorplan``)  passed, 0 failures
Gated flops                         every flop 98.91%; functional 99.005%, 11,942
(``e3-check-gating-spares``)        of 12,062
SLVT cells                          13.76% (at most 28%)
Four-state                          0 of 600 unknown samples on 2.3's RTL and on
                                    its final netlist
Power ratios at 833 ps              idle 3.1%, partial 16.5% of full (2.062,
                                    10.991 and 66.652 mW of cells), 2.3's
                                    testbench
Scan shift                          8 chains, 12,215 flops, shift delivered
Spares (``e3-check-spares``)        2 used, 908 left (at least 900); reach
                                    25.65 um, over 20 um (fails, pending)
Latency and skew                    mean 383.1 ps (370, missed), skew 44.6 ps
                                    (35, missed), as 2.2
Spare flops' clock at idle          0.057 mW (at most 0.10)
Probe bench                         10 of 10 runs
2.3 testbench (``e3-bench``)        12 of 12 runs on 2.3's RTL; on 2.2's RTL the
                                    resets run fails on the AXI valids
                                    (``e3-bench-bad``)
Equivalence (``e3-equivalence``)    synthesized and final netlists proved equal
                                    to 2.3's RTL; the changed gate found; 2.2's
                                    final netlist differs (at ``axi_rvalid``)
Views read-back                     pins, constraints, Liberty at SS, TT and FF
                                    (0 port checks beyond +1 / -16.66 ps)
Planted view faults                 LEF pin off track, period planted long, FF
                                    view against the SS flat run: each found
==================================  ==============================================

The LEF of ``views/ixu_1200_lp_eco1/`` equals release 2.2's but for its
generator line.

5 Releases 2.2 and older from main
==================================

``make signoff-2.2`` signs off release 2.2 as released. Its ``make -n``
commands at this commit equal those of ``make signoff`` at e373528, but for
the name of the folder in which each make copies the sources
(``src.new.PID``). The own checks that its recipe runs changed in two ways:
the four-state check's RTL half now simulates the release's own RTL, and
the power check drives the netlist with the release's testbench. On 2.2's
layout both give the figures of rel22c (``release-2.2.rst``, section 5).
Release 2.1's edit, which 2.3 does not need, passed in CI at 9346a6d and is
left to ``make e2`` and ``make signoff-2.1``. rel22c, rel21-e, rel20-main,
rel11-main and rel10-main stand.
