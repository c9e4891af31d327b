.. =============================================================================
.. README.rst
.. Runs of the ixu flow
.. =============================================================================

==========
ixu runs
==========

1 Table of runs
===============

Each run below was made from a clean build of the named commit. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, hold at
the fast corner. A dash means that the run did not reach the stage that gives
the figure.

=========  =======  ===========  =======  =========  =====  ========  =====  ==========
Run        Commit   Stage        WNS ps   TNS ps     Hold   Overflow  DRC    Area um2
=========  =======  ===========  =======  =========  =====  ========  =====  ==========
synth-1    c147410  synthesis    -230.8   -292076    \-     \-        \-     18,972
place-1    c147410  placement    -43.0    -63.3      \-     0         \-     12,304 + 8,281
=========  =======  ===========  =======  =========  =====  ========  =====  ==========

The synthesis slack is the synthesis tool's own estimate with ideal clocks and
fan-out wires, before any repair. The placement area is the movable cells plus
the macros and taps inside the core.

2 Records
=========

- ``synth-1.rst``: the first synthesis at full size and the choice of LANES.
- ``place-1.rst``: the first floorplan and placement, and the position of the
  M7 band.
