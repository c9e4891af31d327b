.. =============================================================================
.. README.rst
.. Runs of the ixu flow
.. =============================================================================

==========
ixu runs
==========

1 Table of runs
===============

Each run up to release-1.0b, and release-2.0, rel11-main, rel10-main,
rel20-main, rel21-c to rel21-e, rel22, rel22-rec (rel22's checkout and
build folder), rel22-main, rel22c-rec and rel22c, was made from a clean
build of the named commit. The 2.2 runs lp-a2 to lp-v7 were made in trial
folders of the workspace at four threads; a run without a commit is a
variant of the settings named in ``power-1.rst``, and lp-v7's final DEF
equals that of ``make lp-final`` at cdecac2. lp-v9 is ``make lp-final`` at
755550c in the workspace, which ran its finish stage again on lp-v7's
routed block, and lp-v9-so the sign-off command's power and slack checks
alone on it. The 2.3 edit e3 is ``make e3`` at 1c44dc3 in the workspace
(final DEF md5 bc1604a1..., the same at every later commit), and
rel23-rec and rel23 were made from clean builds of the named commits.
The other runs of release 2.0 (g2-measure to rec-1200) were made from builds
of the named commits in which every stage whose inputs' content differed ran
again.
skew-a is a variant in the workspace, not a commit (speed-1.rst), and so are
the ECO runs of release 2.1 without a commit (eco-2.rst); the ECO runs give
the flow's timing of the edit on its extracted wires, their hold and
overflow columns the flow's hold at FF and the edit's global-route overflow. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, hold at
the fast corner. A dash means that the run did not reach the stage that gives
the figure.

============  =======  ============  =======  =========  =====  ========  =====  ==============
Run           Commit   Stage         WNS ps   TNS ps     Hold   Overflow  DRC    Area um2
============  =======  ============  =======  =========  =====  ========  =====  ==============
synth-1       c147410  synthesis     -230.8   -292076    \-     \-        \-     18,972
place-1       c147410  placement     -43.0    -63.3      \-     0         \-     12,304 + 8,281
route-1       f62db33  GDS           +18.8    0          +14.6  0         0      21,437
full-1        f62db33  sign-off      pass     \-         pass   \-        150    \-
full-2        02a2bb3  sign-off      +24.4    0          +14.0  \-        0      13,218
clean-1       b9fa7b2  sign-off      +24.4    0          +14.0  \-        0      13,218
hold-1        1305b9b  GDS           +11.6    0          +6.3   0         0      21,014
close-0       036811c  GDS           +12.8    0          +5.4   0         0      \-
fence-1       \-       global route  \-       \-         \-     yes       \-     \-
close-1       42fdc8d  GDS           +14.8    0          +12.0  0         0      20,796
release-1.0   6734330  sign-off      +23.2    0          +6.9   \-        0      12,576
eco-1         e6fd1a0  ECO, GDS      +14.8    0          +12.1  0         0      \-
eco-layout    e6fd1a0  sign-off      +22.8    0          +8.2   \-        0      12,584
rec-eco1      736dd41  sign-off      +22.8    0          +8.2   \-        0      12,584
release-1.1   2c024e9  sign-off      +22.8    0          +8.2   \-        0      12,584
release-1.0b  2c024e9  sign-off      +23.2    0          +6.9   \-        0      12,576
g2-measure    9205eb3  GDS (833 ps)  +8.3     0          +12.1  0         0      \-
g2-lane       7e7587f  GDS (833 ps)  +17.6    0          +12.1  0         0      \-
g2-spare      736c36c  GDS (833 ps)  +3.7     0          +12.3  0         0      \-
skew-a        \-       GDS (833 ps)  +2.1     0          +12.2  0         0      \-
g2-skew       0e0651f  GDS (833 ps)  +18.5    0          +12.1  0         0      \-
g2-pins       7ed9f6b  GDS (833 ps)  +13.5    0          +12.2  0         0      \-
rec-1200      308c1c9  sign-off      +22.6    0          +8.3   \-        0      13,406
release-2.0   2f1422b  sign-off      +22.6    0          +8.3   \-        0      13,406
rel11-main    3d6454b  sign-off      +22.8    0          +8.2   \-        0      12,584
rel10-main    3d6454b  sign-off      +23.2    0          +6.9   \-        0      12,576
e2-a          \-       ECO (833 ps)  -178.3   -26623     +6.2   6         0      \-
e2-b          \-       ECO (833 ps)  -222.2   -38651     +5.8   0         0      \-
e2-c          \-       ECO (833 ps)  -91.0    -9561      +6.0   8         0      \-
e2-d          \-       ECO (833 ps)  -53.6    -441       +6.1   0         0      \-
e2-e          \-       ECO (833 ps)  -33.4    -277       +6.9   0         0      \-
e2-f          \-       ECO (833 ps)  -7.9     -7.9       +5.8   0         0      \-
e2-g          f379a2b  ECO (833 ps)  -3.3     -3.3       +6.4   0         0      \-
e2            3aa0388  ECO, GDS      +1.8     0          +6.5   0         0      \-
rel20-main    3aa0388  sign-off      +22.6    0          +8.3   \-        0      13,406
rel21-c       9566750  sign-off      +12.7    0          +4.8   \-        0      13,406
rel21-d       190d827  sign-off      +12.7    0          +4.8   \-        0      13,406
rel21-e       b45a529  sign-off      +12.7    0          +4.8   \-        0      13,406
lp-a2         \-       GDS (833 ps)  +14.9    0          +12.2  \-        0      \-
lp-a3         \-       finish        +5.0     0          +12.1  \-        0      \-
lp-c5         \-       finish        +12.4    0          +12.2  \-        0      \-
lp-d1         \-       finish        +9.8     0          +12.2  \-        0      \-
lp-e1         fac940a  GDS (833 ps)  +7.8     0          +12.6  \-        0      \-
lp-v1         \-       finish        +0.7     0          +12.4  \-        0      \-
lp-v6         \-       finish        +7.3     0          +12.3  \-        0      \-
lp-v7         cdecac2  GDS (833 ps)  +15.6    0          +12.3  \-        0      \-
lp-rec        cdecac2  sign-off      +21.8    0          +7.3   \-        \-     \-
rel22         ce901e1  sign-off      +21.8    0          +7.3   \-        0      13,375
rel22-rec     ce901e1  sign-off      +21.8    0          +7.3   \-        0      13,375
rel22-main    5da0ce5  sign-off      +21.8    0          +7.3   \-        0      13,375
lp-v9         755550c  GDS (833 ps)  +15.5    0          +12.3  \-        0      \-
lp-v9-so      755550c  sign-off      +21.7    0          +7.3   \-        \-     \-
rel22c-rec    c2843ae  sign-off      +21.7    0          +7.3   \-        0      13,375
rel22c        1268cf4  sign-off      +21.7    0          +7.3   \-        0      13,375
e3            1c44dc3  ECO, GDS      +15.5    0          +12.3  0         0      \-
rel23-rec     3461f90  sign-off      +21.7    0          +7.3   \-        0      13,375
rel23         342cfd3  sign-off      +21.7    0          +7.3   \-        0      13,375
============  =======  ============  =======  =========  =====  ========  =====  ==============

The synthesis slack is the synthesis tool's own estimate with ideal clocks and
fan-out wires, before any repair. The placement area is the movable cells plus
the macros and taps inside the core, the routed area the design area that the
flow reports. The DRC count of full-1 is the sign-off deck's markers, which
the fix of the SRAM stream took to 0 (``drc-lvs-2``). The area of the sign-off
runs from full-2 on is the sign-off's standard-cell area without fill,
taps and macros. The hold column of the sign-off runs is the sign-off
command's, that of the GDS runs the flow's own.

2 Records
=========

- ``synth-1.rst``: the first synthesis at full size and the choice of LANES.
- ``place-1.rst``: the first floorplan and placement, and the position of the
  M7 band.
- ``route-1.rst``: scan stitching, clock trees, repair, routing and GDS.
- ``full-1.rst``: the first whole sign-off run, its failures and their fixes.
- ``full-2.rst``: the first passing whole sign-off run, and ``clean-1``, the
  same from a clean checkout by ``make signoff``.
- ``release-1.0.rst``: the release run, ``make signoff`` with the release
  bars from a clean checkout, with the own checks, the hand-off views and the
  worst paths.
- ``release-1.1.rst``: the release run of release 1.1, ``make signoff`` with
  the release bars from a clean checkout, which rebuilt 1.0 and the ECO and
  ran the ECO's own checks and views, its figures against 1.0, the command's
  notes that limit a check, the DRC windows of the edit, and release-1.0b,
  ``make signoff-1.0`` with the release bars in the same checkout.
- ``close-1.rst``: the closing layout after the stale-flag fix, with close-0
  (outline and hold misses) and fence-1 (a fence that overflowed routing).
- ``eco-1.rst``: the release 1.1 ECO on the routed 1.0 block (eco-a to
  eco-1), its bound and frozen figures, the entry-side slack before and
  after, its partial sign-off run eco-layout, the DRC windows of the edit
  (drc-seeds, the DRC check alone over further seeds, and drc-windows, the
  stand-in for the windows that no seed drew), and rec-eco1, the whole sign-off run of the ECO's configuration.
- ``hold-1.rst``: the cause of route-1's hold buffers and the flow after the
  tree that cut them from 5,746 to 1,967, with sign-off's slack, electrical
  and clocks checks on its layout.
- ``views-1.rst``: the hand-off views of the route-1 layout and their
  read-back. It changes no figure of the table above, so it has no row.
- ``speed-1.rst``: release 2.0 at 833 ps: g2-measure (release 1.1's RTL at
  833 ps on release 1.0's floorplan, the endpoint histogram by unit and the
  twenty worst paths), g2-lane (register replicas), g2-spare (spare cells),
  skew-a and g2-skew (useful skew on the lanes' stage-4 gates), g2-pins
  (release 1.0's pins), each with its histogram, and rec-1200, the whole
  sign-off run of release 2.0's configuration in the workspace, with
  ``--record``.
- ``release-2.0.rst``: the release run of release 2.0, ``make signoff`` with
  the release bars from a clean checkout, its figures against 1.1, the
  command's notes that limit a check, and rel11-main and rel10-main, ``make
  signoff-1.1`` and ``make signoff-1.0`` with the release bars in one clean
  checkout of main (section 7).
- ``eco-2.rst``: the release 2.1 ECO on release 2.0's routed block (e2-a to
  e2): the paths, spares and nets read before the edit, the edit, its runs,
  the touched paths before and after, the histogram, the layers and the nets
  rerouted.
- ``release-2.1.rst``: the sign-off of release 2.1, rel21-a to rel21-e, its
  figures against 2.0, the command's notes that limit a check, the own
  checks, the DRC windows of the edit, and rel20-main, ``make signoff-2.0``
  with the release bars in a clean checkout of main.
- ``power-1.rst``: release 2.2's clock power closure: the causes of release
  2.0's tree growth (ct-1.1, ct-2.0, ct-trial), the attempts lp-a2 to lp-v9
  with their trees, timing and sign-off power, the threshold voltage
  recovery of lp-v9, the release layout against the targets, and the metal
  trial of a spare flop on each clock.
- ``release-2.2.rst``: the sign-off runs of release 2.2: rel22, which failed
  its record check for want of rows, rel22-rec, which wrote them, and
  rel22-main on lp-v7's layout; rel22c-rec and the release run rel22c on
  lp-v9's; its figures against 2.1, the command's notes that limit a check,
  the own checks and views, and releases 2.1, 2.0, 1.1 and 1.0 from main.
- ``eco-3.rst``: release 2.3's edit on release 2.2's spare cells (run e3):
  the cause of the AXI4-Lite responses in a cfg reset, the choice of an
  edit, the edit, the touched paths before and after, the layers, the own
  checks and what the testbench does not reach.
- ``release-2.3.rst``: the sign-off runs of release 2.3: rel23-rec, which
  wrote the record and failed one fault that no longer applied, the faults
  check again, and the release run rel23; its figures against 2.2, the DRC
  windows of the edit and the own checks.
