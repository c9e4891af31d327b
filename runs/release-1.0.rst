.. =============================================================================
.. release-1.0.rst
.. Release run of the ixu block
.. =============================================================================

==============================
release-1.0: the release run
==============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
6734330 into an empty build folder. It rebuilt the block from synthesis to
GDS, built the LEF and Liberty views, ran the sign-off command with the
release bars, and then the project's own checks, the other hand-off views and
their read-back. The layout is close-1's, and the final DEF equalled the one
of that run byte for byte. The command's last line was::

   SIGNOFF PASS ixu: 30 passed; not applicable: lock, frozen, antenna, levels

The clean checkout lay outside the project's workspace, where the locked
limits are not found, so the lock check had nothing to compare. ``signoff
lock`` in the workspace, with the same limits file, gave LOCK PASS. Nothing
stands in ``signoff/pending`` or ``tb/pending``. The whole target took
4,425 s (73.8 minutes), about 52 minutes of it in the sign-off command, whose port
audit of the clocks, sdc, constrained and exceptions checks is the longest
step.

2 Sign-off report
=================

Lines of the report, in the order of the run::

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 362 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  rtl          7 of 7 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  drc          3 of 3 items passed, 680 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  power        4 of 4 items passed, 728 s
   PASS  routing      6 of 6 items passed, 796 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  clocks       16 of 16 items passed, 3028 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 112 s
   PASS  record       28 of 28 items passed, 0 s

The table gives the main figures of the run.

============================  ==============================  ==================
Figure                        Value                           Limit
============================  ==============================  ==================
Setup slack, SS               +23.2 ps, u_recip0.s2_seed[2]   0
                              to u_recip0.s3_error[11]
Hold slack, FF                +6.9 ps, fil_rsp_data[222] to   0
                              u_xcache.response_matrix[222]
Port-register skew            11.5 ps (core_clk, SS)          45 ps
Clock slew                    28.2 ps (TT)                    60 ps
Static IR drop                0.95% VDD, 0.82% VSS            3% per rail
Power, full-load window       138.8 mW (TT, SRAMs stated)     none
Die area                      32,559.2 um2                    the frozen outline
Synthesized cells             76,689                          168,000
Mutants caught                93.3% all, 95% control          85%, 70%
Coverage                      99.6% lines, 98.7% branches     90%
============================  ==============================  ==================

Paths through the SRAMs, the SRAM power and the IR drop rest on the SRAMs'
typical-only views and are estimates. The DRC deck ran on 69 of the die's
345 windows. The eight faults of the design's own hazards each failed their
covering bench run.

3 Own checks
============

The project's own checks ran on the same build after the command::

   FLOW CHECK: PASS
   FLOORPLAN CHECK PASSED: 0 failure(s)
   gated_flops: 99.08% (>= 92%) PASS
   slvt_cells: 18.40% (<= 28%) PASS
   fourstate: rtl 0 of 600, netlist 0 of 600 unknown samples (0) PASS
   power_ratios: idle/full 2.7% (<= 15%), partial/full 16.2% (<= 35%) PASS
   scan: 8 chains, 11865 flops, 0 tracing problems, shift delivered PASS
   probe: 10 of 10 runs passed in 4 s PASS

The standard-cell power at TT was 1.62, 9.78 and 60.46 mW in the idle,
partial and full-load windows.

4 Hand-off views
================

``make views views-check`` built every view and read it back. The LEF and
the three Liberty views equalled the committed ones (rebuilt check). The
read-back lines were::

   pins: 0 differences PASS
   constraints func: 0 slacks beyond 0.5 ps of the flow's report PASS
   constraints shift: 0 slacks beyond 0.5 ps of the flow's report PASS
   views ixu_ss.lib at ss: 0 port checks beyond +1 / -18 ps PASS
   views ixu_tt.lib at tt: 0 port checks beyond +1 / -18 ps PASS
   views ixu_ff.lib at ff: 0 port checks beyond +1 / -18 ps PASS
   views-check-faults: LEF with trv_ent_valid one M4 track off: found
   views-check-faults: func constraints with a core_clk period of 905 ps: found
   views-check-faults: FF view against the SS flat run: found

=================  ========  ==============================================
View               Size      Read back by
=================  ========  ==============================================
ixu.gds            150.2 MB  KLayout, pins against the LEF
ixu.lef            200.5 kB  OpenROAD in the wrapper, pins against GDS and
                             netlist
ixu_ss/tt/ff.lib   3.3 MB    OpenROAD wrapper against the flat block
ixu.v, ixu.spef    17.0 MB,  the flow's timer with the stand-alone SDC
                   108.4 MB
ixu_func.sdc,      585 kB,   the flow's timer on the final netlist and
ixu_shift.sdc      586 kB    SPEF
ixu_power.rpt      642 B     written from the power check's runs
=================  ========  ==============================================

The power report gives the block at 39.0, 47.2 and 98.0 mW for idle,
partial and full load, of which 37.4 to 37.6 mW are the SRAMs' estimate.

5 Worst paths
=============

The ten worst setup paths at SS in func are shared between two registers
that drive wide fan-outs. The sign bit of a lane's stage 3 selects the
negation of every bit of the 500-bit sum, and the reciprocal's seed register
feeds the error term. In both the clock-to-output of the launching scan flop
(SDFHx4) into its fan-out is the largest term, 80 to 96 ps::

   rank  slack ps depth  data ps  skew ps  largest contributor
      1      14.8    24    800.9     45.3  cell g_lane[1].u_lane.s3_sign[1]$_DFF_P_ (SDFHx4_ASAP7_75t_R), 96.1 ps
      2      15.7    20    800.9     52.2  cell u_recip0.s2_seed[2]$_DFF_P_ (SDFHx4_ASAP7_75t_R), 84.0 ps
     10      17.9    18    798.8     43.5  cell u_recip0.s1_x[18]$_DFF_P_ (SDFHx4_ASAP7_75t_R), 85.7 ps

The shift-mode setup paths run from the AXI4-Lite address to the read data
register with over 5.4 ns to spare, and are bound by the 4 ns input budget.
The worst hold paths are the same in both modes: scan_in[4] into a lane's
window register (+12.0 ps, 24.8 ps of clock skew) and register outputs into
the SRAMs' write data, where the macros' 50 ps hold time is the largest
term (+12.2 ps and up). The flow reads these slacks on its own extraction.
The sign-off command read +6.9 ps on a fill input, as section 2 gives.

For more setup margin, the next step is to replicate the stage-3 sign and
the seed registers by bit group, so that no single flop drives the whole
sum, ahead of any change of Vt. For hold, the fill inputs would take their
delay cell at the port buffer, where the sign-off command and the flow
disagree least.
