.. =============================================================================
.. full-2.rst
.. First passing whole sign-off run
.. =============================================================================

==================================
full-2: whole sign-off run, pass
==================================

1 Result
========

The second whole run of the sign-off command, with ``--record``, judged the
routed database of route-1 with the GDS streamed after the fix of full-1
(commit 02a2bb3). It ended in about 43 minutes.

.. code-block:: text

   SIGNOFF PASS ixu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The main figures are these. They stand in ``runs/signoff.csv``.

==========================  ===========  =========================================
Figure                      Value        Limit
==========================  ===========  =========================================
Setup slack                 +24.4 ps     0, every mode and corner
Hold slack                  +14.0 ps     0, every mode and corner
Clock skew                  22.5 ps      \-
Port-register skew          11.6 ps      30 ps (ASAP7)
Clock slew at the flops     26.0 ps      60 ps at the typical corner
Clock latency               360 ps       \-
Static IR drop              1.15%        3% per rail (8.0 mV of 0.70 V)
Power, full-load window     142.4 mW     \- (78.3 mW of it the SRAMs' stated power)
Placed cells                91,478       \-
Utilization                 67.5%        \-
Entry, link throughput      1.0, 1.0     at least 1.0
Entry, restore latency      17, 5        at most 18, 5
==========================  ===========  =========================================

2 What the run left out or estimated
====================================

The command's notes name these limits of the run. Paths through the SRAMs and
the power and IR drop rest on their typical-only views, so those figures are
estimates. The DRC deck ran on 69 of the die's 345 windows. The equivalence and
RTL checks compare with scan_en at 0, and the scan outputs are not compared;
the project's scan shift check covers the chains. Of 36,863 compare points of
the RTL check, 97 rest on 20,000 random cycles rather than a proof. The
crossing search did not cover the shift mode, and the two clocks are left to
timing as related clocks. Activity for power comes from a run without cell
delays, so glitch power is left out. The IR drop was computed with ideal
supplies on the 21 M7 pin shapes of each rail.

3 Rebuilt from a clean checkout (clean-1)
=========================================

``make signoff`` in a fresh clone of commit b9fa7b2 rebuilt the block from
the RTL to GDS, ran the whole sign-off and then the project's own checks. The
verdict was the same, and the record check held every figure to
``runs/signoff.csv``.

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS ixu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FLOW CHECK: PASS
   FLOORPLAN CHECK PASSED: 0 failure(s)
   gated_flops: 99.08% (>= 92%) PASS
   slvt_cells: 24.79% (<= 28%) PASS
   fourstate: rtl 0 of 600, netlist 0 of 600 unknown samples (0) PASS
   power_ratios: idle/full 3.3% (<= 15%), partial/full 16.6% (<= 35%) PASS
   scan: 8 chains, 11865 flops, 0 tracing problems, shift delivered PASS
