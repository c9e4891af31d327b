.. =============================================================================
.. close-1.rst
.. Closing layout after the stale-flag fix
.. =============================================================================

==========================================
close-1: closing layout of the release
==========================================

1 Runs
======

The stale-flag fix of DR-18 changed the RTL after hold-1, so the block was
laid out again. Three layouts decided the closing flow. Each was built by
``make final`` and judged by the sign-off command's slack, electrical, goals,
placement and size checks and the project's floorplan check.

==========  =======  =========================================  ====================================
Run         Commit   Change                                     Result
==========  =======  =========================================  ====================================
close-0     036811c  hold-1's flow with the RTL fix             die 220.48 x 147.15 um, hold -1.6 ps
                                                                at FF, cache region 74.7%
fence-1     none     close-0 with a fence over the cache row    global route overflow (GRT-0116)
close-1     42fdc8d  frozen die, routed hold margin 12 ps,      every check below passed
                     cache region with its register band
==========  =======  =========================================  ====================================

2 close-0
=========

After the fix synthesis gave 76,689 cells, 819 fewer than synth-1. The
floorplan derived the die from the synthesized area, so the outline shrank,
and the sign-off goal on the die area failed::

   fail die_area_um2/min: 32444 (at least 32559)

Sign-off also failed hold at FF in both modes on five fill inputs, where the
flow had read +5.4 ps::

   fail hold/func/FF: -0.001558 ns (at least 0), fil_rsp_data[304] to
        u_xcache.response_matrix[304]$_DFF_P_/D; 5 of 24544 endpoints miss

The sign-off run counts the input delay from a register near the mean clock
arrival (u_xcache.response_id[17] at 181 ps here) and extracts the wires
itself. On these paths it read hold up to 7 ps worse than the flow, so the routed repair's margin of
5 ps was too small. The floorplan check failed on the cache region, which held
74.7% of its units' cell area against the 75% that the plan requires. Its
top, the edge of the cache row's halo, ran through the cluster of matrix and
lane operand registers that load the lanes above.

3 fence-1
=========

A fence over the cache row, with every cell of the cache region in its group,
held the units inside, but the rows between the matrix macros then carried
the register cluster and global routing ended with overflow (GRT-0116). Its
count was not kept. The fence was dropped.

4 close-1
=========

The die is now a setting of the flow, 220.86 x 147.42 um, and the floorplan
check compares it. The routed hold repair keeps 12 ps. The cache region
reaches 2.97 um (11 rows) over the halo, the height that the 280 um2 of
matrix and operand registers need at the planned density over the 153 um of
rows. The table gives the layout's figures. Timing is the flow's, on its
extracted wires. The sign-off figures are from run rec3 of the command's
bench, size, placement, routing, slack and power checks, which renewed
``runs/signoff.csv``.

=====================================  ================  ================
Figure                                 hold-1            close-1
=====================================  ================  ================
Synthesized cells                      77,508            76,689
Die                                    220.86 x 147.42   220.86 x 147.42
Hold cells                             1,967             1,840
Area of the hold cells                 152.8 um2         134.2 um2
Setup at SS, func (flow)               +11.6 ps          +14.8 ps
Hold at FF, func and shift (flow)      +6.3 ps           +12.0 ps
Setup and hold, sign-off slack check   +16.8 / +4.6 ps   +23.2 / +6.9 ps
SLVT share of the cells                18.36%            18.40%
Flops behind clock gates               99.08%            99.08%
Full-load standard-cell power          61.85 mW          60.46 mW
Idle and partial load / full           3.2%, 16.7%       2.7%, 16.2%
Cache region, its units inside         80.2%             90.2%
=====================================  ================  ================

On close-1 the command's size, placement, electrical, slack, routing,
power and bench checks passed in two partial runs, and so did the project's
flow, floorplan, early sign-off, probe, gating, SLVT, four-state, power and
scan checks. The whole
sign-off run on this layout is the release run (``release-1.0.rst``).
