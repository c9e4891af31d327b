.. =============================================================================
.. place-1.rst
.. First floorplan and placement
.. =============================================================================

==================================
place-1: floorplan and placement
==================================

1 Outline and band
==================

The outline was derived from the synthesized area (synth-1). The cells, counted
at the size of their scan flip-flops (11,839 um2), and the 12 macros
(8,076 um2) fill 62% of a 3:2 core, which gives a die of 220.86 x 147.42 um
and a core of 218.70 x 145.26 um. The store's pin channel had to be 13.5 um
wide, not 8 um, because 522 nets cross its mouth.

A global route without the M7 band measured the vertical demand in 10 um
columns. The 80 um window with the least demand is x = 0 to 80 um, at 26.2% of
its vertical tracks against about 31% over the die, so the band was placed
there. The lane columns, east of x = 80 um, keep all their M7 tracks.

=============  ======  ======  ======  ======
x (um)         M3      M5      M7      all
=============  ======  ======  ======  ======
0 to 10        57.1%   22.0%   0.0%    31.8%
20 to 30       0.3%    5.0%    0.0%    1.8%
40 to 50       67.5%   39.7%   0.0%    42.0%
100 to 110     62.5%   31.5%   27.8%   44.0%
150 to 160     66.6%   30.5%   26.4%   45.1%
=============  ======  ======  ======  ======

2 Placement
===========

Timing-driven global placement, design repair and detailed placement gave a
utilization of 64.8% (the densest 20 um square at 66.0%) and no overflow in the
trial global route. At the slow corner with ideal clocks, 5% OCV and 25 ps of
uncertainty, five endpoints miss.

.. code-block:: text

   worst setup slack       -43.0 ps
   total negative         -63.3 ps
   Startpoint: g_lane[2].u_lane.s1_double[19]
   Endpoint:   g_lane[2].u_lane.s2_sum[77]

The worst path runs from the Booth partial products of lane 2 through about
five full adders in series of the 4:2 tree into stage 2, then the scan
flip-flop's 52 ps setup. The next are -8.8, -6.7, -4.7 and -0.1 ps on the same
stage. This is within the 45 ps (5% of the period) that the trial netlist
aimed at. No timing repair ran in this stage. The repair after the clock tree
comes next, and the lane's fallback, if it is not enough, is to move the last
4:2 level into the next stage.

3 Not checked
=============

Hold, the shift mode, routing, power and IR drop were not run in this stage.
