===========================
Baroghila-IXU Design Review
===========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. DR-1 to
DR-8 come from that review. DR-9 to DR-13 come from a second pass over the
corrected plan, and DR-14 to DR-17 are faults that the pipeline model found
in the corrected rules. DR-18 to DR-24 come from a reading of the signed-off
block and from the closing runs after it. The fixes below are part of the
Baroghila-IXU Block Specification, and no requirement was eased. The table gives each case with
the test or run that covers it. Testbench runs are named as in the Block
Specification, section 13.2, and they ran on the RTL with three lanes.
"Pipeline model" and "message model" are the Murphi models of the same
document, section 3.8, with the configurations named. synth-1 and place-1 are
the first synthesis and placement, and the other runs are those of the runs
table. A sign-off fault is a patch in ``tests/faults`` that undoes the fix,
which the sign-off command plants in a copy of the project, and the run named
with it is the one that fails. All eight failed their runs in release-1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The platform's macro models OR a write into the old word. Ray 5 is
       saved for instance I and then for J, and its restore returns the OR
       of both rays. Instances 0x000105 and 0x000205 share set 5, the second
       fill leaves tag 0x0003, the replay misses again and the entry path
       livelocks.
     - high
     - The project's own macro model: a write replaces the word, a read
       returns the word before the write, and the output is unknown after a
       cycle without access. Used by the testbench, the gate-level runs and
       sign-off.
     - reentry, and the sign-off gate-level runs of full-2 on both netlists.
       Sign-off fault sram_write_merges (a merging macro model) fails reentry.
   * - DR-2
     - Three lanes, both traversal links offered in each cycle. Exits are
       taken in each cycle, so the store is read in each cycle, the saves
       cannot be written and entries stop.
     - high
     - Each entry holds ``trv_ext_ready`` low in the next cycle, and its save
       is written in that gap. Save buffer and bypass removed.
     - saturate, workload, pipeline model (intake_schedule_l1 to l3, and
       intake_no_gap rejected). Sign-off fault exit_in_save_gap fails
       saturate.
   * - DR-3
     - Entry results took the link first. At partial load an exit meets the
       result of an earlier entry and waits 6 cycles, and with one lane each
       restore does at full load.
     - high
     - Each result's link cycle is claimed at issue and never moves, and an
       exit is refused when its cycle is taken. The fixed restore latency of
       this fix is replaced by DR-9.
     - latency, pipeline model (intake_schedule_l1 to l3)
   * - DR-4
     - An entry misses, its request goes out, and software invalidates. The
       old response matches the outstanding ID, writes the old matrix and
       sets the valid bit, so later entries hit a stale transform.
     - high
     - An invalidate marks the outstanding request stale. Its response is
       dropped and counted, and the entry sends a new request.
     - invalidate, fillrace, pipeline model (intake_cache). Sign-off fault
       stale_fill_replayed fails invalidate.
   * - DR-5
     - A reset falls in a cycle with ready and valid high. The transfer
       completes at the edge that resets the logic behind the port and is
       neither performed nor answered.
     - medium
     - The first low sample clears the ready registers, and the logic is
       reset one edge later, so the transfer of that cycle is taken by live
       logic and discarded. Readies rise one cycle after the logic leaves
       reset, and the minimum lengths include the extra cycle.
     - resets
   * - DR-6
     - The lane columns over the three matrix pairs put 11,100 um2 of cells
       into about 12,000 um2 (93%), and lane 0 under the store row gets 127%.
     - high
     - Store block moved to the west, lanes over 14,120 um2 in the east,
       and all regions derived at no more than 65% density.
     - synth-1 areas, hold-1 and the floorplan check. The west, cache and
       lane regions are planned at 49.0%, 32.9% and 55.1%, and placed at
       58.1%, 46.0% and 55.4% with 99.0%, 80.2% and 95.8% of their units'
       cells inside them. Densest 20 um square 66.0% (Block Specification,
       section 11.2).
   * - DR-7
     - With pin channels the store row needs 107.6 um and the cache row
       140.7 um, against 90 and 125 um planned, so the cache row ran into the
       M7 band and core_clk sat over a store macro.
     - medium
     - Macro rows derived from the macro widths, one channel for each
       facing pair sized by its nets (13.5 um for the store, 8 um for the
       matrix pairs), and 1 um halos. core_clk over standard-cell area.
     - place-1 and the floorplan check (passed)
   * - DR-8
     - M7 is vertical, so the east-west result and store buses cannot use
       it, and a band in the east third took 24% of lane 2's vertical tracks.
     - medium
     - East-west buses budgeted on M2, M4 and M6, with the M6 strap pitch set
       from them. The band is placed where the first global route shows the
       least vertical demand.
     - place-1 (vertical demand of a global route without the band, band at
       x = 0 to 80 um with 26.2% demand), route-1 (routed with the band,
       no overflow) and the floorplan check.
   * - DR-9
     - Three lanes, exits offered in each cycle. Entries in cycles 2, 4 and
       6 and then 9, 11 and 13. With a fixed restore latency of 4, the new
       entries' store gaps block the even cycles from 10 and the old
       entries' link claims the odd ones up to 19, so no exit is taken from
       cycle 9 to 20. After a miss with a backlog, exits can starve for good.
     - high
     - A restore takes link cycle b+4, else b+5 through a one-entry delay
       register. An exit is refused for its slots only when both are claimed,
       which bounds the wait to two cycles.
     - latency (phase changes), saturate, pipeline model (intake_schedule_l1
       to l3, and intake_fixed_restore and intake_wait_bound_1 rejected).
       Sign-off fault restore_slot_fixed (b+4 only) fails latency.
   * - DR-10
     - The skew between the core_clk and cfg_clk ports was neither limited
       nor timed. A path between the clocks could fail after integration.
     - medium
     - A maximum port skew of 20 ps, given in the integration notes and
       added to the uncertainty of the paths between the clocks.
     - The constraints, and full-2, whose setup and hold in both modes and
       corners pass with the allowance in.
   * - DR-11
     - A fill response from before a core reset arrives after it and is
       taken as the answer to a new request for the same instance, so the
       entry uses a matrix that changed across the reset.
     - high
     - The fill source is reset with ``core_rst_n`` and drops every request
       it holds (integration rule).
     - resets (a fill matrix changed across a core reset, and a response to
       a request from before a core reset sent after it), message model
       (messages_reset_response rejected). Sign-off fault
       outstanding_kept_over_reset fails resets.
   * - DR-12
     - The plan did not fix the sign of a zero sum. With an offset of +0, a
       direction row whose products are all -0 sums to +0, and the
       reciprocal gives +infinity for a negative direction.
     - medium
     - A zero sum is -0 only when all four terms are zeros with the sign bit
       set, and the direction pass uses the offset -0.
     - fpcorner, the reference model's unit tests. Sign-off fault
       direction_offset_positive fails fpcorner.
   * - DR-13
     - With cache enable 0 the replay after a fill looked the cache up again,
       missed, and fetched again for ever.
     - high
     - The replay uses the response's matrix directly. With cache enable 0
       each entry fetches once.
     - invalidate (cache enable 0), pipeline model (intake_cache_enable).
       Sign-off fault disabled_cache_filled (fills written with the cache
       disabled) fails invalidate.
   * - DR-14
     - A miss sends its request, and the invalidate reaches the core in the
       cycle in which the old response is transferred (or while the response
       waits in the receive register during a stall). The request is no
       longer outstanding, so nothing marks it stale. The entry is replayed
       with the old matrix and the old matrix is cached.
     - high
     - An invalidate marks stale the outstanding request, a response
       transferred in its cycle and a response in the receive register. An
       invalidate in the cycle of a fill write leaves the valid bit clear.
     - fillrace (invalidate swept across the response, with and without a
       stall), pipeline model (intake_cache_stall, and
       intake_late_invalidate rejected)
   * - DR-15
     - Entry E1 misses on instance 0 after an invalidate, and E2 of instance
       0 follows two cycles later. E2 reads the macros in its intake cycle,
       before the refill, keeps that read while it waits, and then hits on
       the old matrix because the refill has set the valid bit.
     - high
     - An entry that waits in the intake register reads the macros again in
       the cycle before its hit check, and no read is made in a fill write
       cycle.
     - fillrace (an entry behind a waiting one after an invalidate),
       pipeline model (intake_cache, and intake_held_read rejected)
   * - DR-16
     - Two lanes. Entry E2 hits while the issue pacing holds it in the hit
       stage, and an invalidate arrives before its issue. E2 keeps its first
       hit decision and is issued with the old matrix.
     - high
     - An entry enters the hit stage only in the last issue cycle of the
       entry ahead, so a hit is issued in the cycle of its hit check. A
       stall is the only hold, and the check after it sees any invalidate.
     - pipeline model (intake_cache_l2, and intake_latched_hit rejected),
       fillrace (a hit behind a replayed miss) with three lanes. Two lanes
       are not simulated.
   * - DR-17
     - One lane with a fill source that answers at once. A miss is
       replayed while the entry ahead still issues its passes, so two passes
       meet on one lane and the results come 5 cycles apart.
     - high
     - The same admission rule as DR-16. A miss is found only after the
       entry ahead has issued all its passes, so its replay keeps the pacing
       with any fill latency.
     - pipeline model (intake_cache_l1, and intake_unpaced_refill rejected),
       fillrace (two misses back to back with an immediate fill source) with
       three lanes. One lane is not simulated.
   * - DR-18
     - The testbench let the core-side effect of an invalidate lag its
       AXI4-Lite write by up to 8 cycles, where the Baroghila-IXU Interface
       Specification, section 9, gives 2. With the exact timing, an
       invalidate that reaches the core in the cycle in which a matching
       fill response is taken drops that response and refetches, but leaves
       the stale flag set from the outstanding request, so the response to
       the refetch is dropped too and a third request goes out (fillrace,
       write ending in cycle 1574).
     - medium
     - The testbench models the pipeline cycle by cycle with the stated
       timing. The stale flag is set from the outstanding request only when
       it is not answered in that cycle.
     - fillrace (invalidate swept over the response and the hit check in
       both cfg_clk phases). Sign-off fault refetch_marked_stale fails
       fillrace.
   * - DR-19
     - Three mutants survived the sign-off mutant check: bit 1 of the issue
       step in ``step != 0`` (lane valid bits held high, power only), an
       inverted clock into the gate of result stage 13 (registers take the
       same values half a cycle early) and bit 28 of a counter's increment
       (2^28 events). No port shows them in zero-delay simulation, and the
       sign-off benches may not look inside the design.
     - low
     - A probe bench checks the lanes' valid bits against the pass schedule
       of section 3.2 of the Block Specification, the clock pin of every
       clock gate against the two clocks, and counts every counter across
       each bit and the wrap at 2^32 from a backdoor preload. The top-level
       testbench drives inputs a quarter period after the falling edge and
       checks every output again just before the rising edge.
     - make check-probe (runs counters, backpressure, random, resets),
       which catches each of the three on a copy of the RTL with the mutant
       planted. The sign-off mutant check still lists the three survivors.
   * - DR-20
     - The resets were tested only from the state after an earlier reset,
       never from a random power-up state of the flops and macro words, and
       not in each cycle of a transfer between the clocks.
     - medium
     - Runs from a random state of every flop and macro word, with both
       resets together and each alone at the minimum length and an access
       in the first cycle after each, and sweeps of each reset over each
       core_clk cycle around counter and CTRL reads and writes.
     - make check-probe (restart, seeds 1 to 6), resets. A copy without the
       reset of the stale flag fails 3 of the 6 restart seeds.
   * - DR-21
     - route-1 inserted 5,746 hold buffers (6% of the placed cells, 481 um2).
       The cfg_clk tree of 50 flops was clocked 114 ps before core_clk at
       FF, hold was repaired twice (at the tree and on global routes, where
       597 ends came back a few ps under the margin) and padded ends that
       already met it, and the platform's pattern barred the delay cells, so
       each port bit took three or four buffers. Only 116 of the buffers sat
       on scan inputs.
     - medium
     - cfg_clk balanced to core_clk at its pin, one hold repair on global
       routes with the HB delay cells and only the missed ends padded, and
       a routed repair of the ends that extraction leaves under its margin.
     - hold-1 (1,967 hold cells of 152.8 um2, full-load standard-cell power
       63.96 to 61.85 mW), close-1 (1,840 hold cells of 134.2 um2, 60.46 mW)
       and release-1.0.
   * - DR-22
     - The intake and issue cells were reported at 193% of their strip, so
       the region plan was not true of the layout.
     - medium
     - Regions derived from the measured unit areas along the data flow
       (west, cache, lanes), each held by the floorplan check to at most
       70% density and to at least 75% of its units' cells. A fence over
       the cache row overflowed global routing (GRT-0116), so the cache
       region instead reaches 11 rows over the macros' halo for the cache's
       output registers, sized from their area.
     - hold-1, close-1 (99.1%, 90.2% and 94.6% of the units inside) and the
       floorplan check in release-1.0.
   * - DR-23
     - The floorplan derived the outline from each synthesized netlist.
       After the stale-flag fix of DR-18 synthesis gave 819 fewer cells and
       the die shrank to 220.48 x 147.15 um, off the frozen outline.
     - high
     - The frozen die is a setting of the flow, and the floorplan check
       compares the die with it.
     - The sign-off goal on the die area (which caught it), the floorplan
       check and release-1.0.
   * - DR-24
     - Sign-off read the hold of fill inputs up to 7 ps worse than the flow,
       with its own extraction and reference pins, and five ends missed by up
       to 1.6 ps at FF where the flow showed +5.4 ps.
     - high
     - The routed hold repair keeps 12 ps on every end in place of 5 ps.
     - release-1.0 (hold +6.9 ps at FF).

Release 1.1
===========

Release 1.1 hashes the cache set from all three bytes of the instance ID
(Baroghila-IXU Block Specification, section 3.3) and is made as an ECO on the
routed layout of release 1.0. Its plan was reviewed by working the
testbench's instance pools, its run count and the sign-off checks of the
frozen layout through the new set. ECO-1 to ECO-5 come from that review.

The five uses of the set given in section 3.3 of the Block Specification were
checked against the cache RTL and found complete. Set and tag together still
identify the instance. Apart from the address of its repeated read, the stall
does not use the set, because the valid bit sampled with the lookup is held
and only an invalidate clears it. The special cases (invalidate races, the
disabled cache and a core reset during a fill) do not depend on the set
either.

The table gives each case with its fix and the test or run that covers it.
Testbench runs are named as in the Block Specification, section 13.2, and
run on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - ECO-1
     - The latency run draws its instances from 0x20kkkk, k = 0 to 5, and
       all six hash to set 0x20. Every lookup misses on the tag of the
       instance before it, so no uncontended hit is measured and the run
       fails without measuring the entry latency goal.
     - high
     - Every pool of the testbench is chosen again by its hash. Each run
       checks at its start that the sets of its pool are distinct where it
       expects hits and equal where it expects conflicts.
     - latency on the patched RTL with its pool check, with entry_latency
       taken from hits.
   * - ECO-2
     - Conflict traffic of release 1.0 turns into hits. 0x000105 and
       0x000205 hash to sets 0x04 and 0x07, the 24 miss IDs of saturate
       spread over 24 sets, and the stride pools of the random runs spread
       as well. A rule that the upper bytes be nonzero misses that a slip
       at a use of the set shows only where ID[15:8] and ID[23:16] differ.
     - medium
     - The rule is ID[15:8] != ID[23:16]. Conflict pools are rebuilt from
       equal hashes, such as 0x000105 with 0x000206 (set 0x04).
     - reentry, saturate and random (seeds 2 and 3) with their pool checks,
       and a fault planted at each use of the set.
   * - ECO-3
     - Two new testbench runs would make 14, where the sign-off command
       takes twelve, so the design check fails in sign-off and in CI.
     - medium
     - Both new streams run inside existing runs, each with FIGURE lines of
       its own.
     - The design check of the release 1.1 configuration.
   * - ECO-4
     - The frozen check's placement item compares only cells with signal
       pins. A filler that gives way to a new cell is never reported, and
       an exception for the fillers matches no change and fails.
     - medium
     - Placement is kept frozen without an exception, and the ECO's run
       record gives the fillers' reason.
     - The frozen check of the release 1.1 configuration.
   * - ECO-5
     - The DRC check draws about a fifth of the die's 10 um windows by seed
       (69 of 345 in release-1.0), so a release run can pass without
       checking any added cell or rerouted net.
     - medium
     - The ECO's run record lists the windows of the edit, and DRC is run
       with further seeds until each of them has been checked.
     - DRC runs with the recorded seeds on the ECO layout.


   * - ECO-6
     - The first ECO stage moved each set load of the entry register onto
       one new hash gate, off the repeater tree that had buffered it. The
       upper bytes' registers lie about 95 um away, and the sampled valid
       bit missed setup at SS by 143.9 ps (+95.9 ps in 1.0).
     - high
     - Where most loads serve the set, the hash drives the register's old
       net with its tree, and the few other loads move to the register.
       SLVT XOR2x2 gates drive the long wire, and 30 gates of the touched
       paths take the SLVT flavour of the same footprint. Setup +22.7 ps
       on that path, +22.8 ps for the block at sign-off.
     - eco-1 and rec-eco1 (runs, eco-1).
   * - ECO-7
     - A new net took the name of its new cell, and the sign-off command's
       netlist reader refused the final netlist (a signal of that name
       already exists), which failed the structure and crossings checks.
     - medium
     - New nets are named eco1_net_*, new cells eco1_*.
     - eco-layout (runs, eco-1).
   * - ECO-8
     - The DRC check draws 69 of 345 windows a seed, and its draw is
       uneven: over 78 seeds it drew the windows over the SRAMs 0 to
       4 times each, windows of logic up to 41 times. It
       drew 73 of the 77 windows of the edit. The other 4 lie over
       the store's SRAMs with rerouted wires alone, and the command cannot
       be pointed at a window.
     - medium
     - A stand-in check (make eco-drc-windows) runs the flow's deck on
       those windows, clipped from the 1.0 and the ECO GDS, and fails on a
       marker that 1.0 lacks; a planted M5 square fails it. The item stays
       pending with a 'tool:' reason.
     - DRC runs of seeds 0 to 55, 100 to 110 and 200 to 210 and drc-windows (runs, eco-1, section 6).

Release 2.0: the 1.20 GHz speed grade
=====================================

The plan for release 2.0 (release 1.1's function at 833 ps in release 1.0's
slot) was reviewed once before design work, in one pass over the
requirements, the plan, its draft limits and the released design's
documents, scripts and Makefile, looking for faults between the plan's parts
in ordinary operation, at mode changes and against the budgets. SG-1 to SG-5
come from that review and were taken into the plan. SG-6 to SG-8 are what the
work found. The runs are those of the run record speed-1 and of the runs
table. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG-1
     - Spare scan flops with a tied clock stop the stitch stage ("clocked by
       neither core_clk nor cfg_clk"), and spare flops created after
       stitching sit in no chain, so the floorplan check ("every scan flop
       in exactly one chain") and the scan check fail.
     - high
     - Spare flops are scan flops on core_clk, created at the stitch stage
       before the chains are stitched and stitched like every other flop,
       with only their data input tied (``flow/lib/spares.tcl``). They are
       not dont_touch, so that stitching and the tree builder reach their
       pins; the spare gates are.
     - Stitching of g2-spare and later runs (140 spare flops in the eight
       chains), the floorplan and scan checks on the 2.0 layout in CI and
       in the release run.
   * - SG-2
     - CI took 1,216 s with the 1.0 flow and the 1.1 ECO. A third flow at
       full size with its checks adds about 12 minutes.
     - medium
     - CI runs 2.0's flow and checks in full, and only the lock, design and
       bench checks for 1.0 and 1.1. Their flows, the ECO stage and their
       equivalence run in ``make signoff-1.0`` and ``make signoff-1.1``.
     - CI from a clean clone (README).
   * - SG-3
     - The integration notes split the 3% IR limit between the block (0.95%
       VDD, 0.82% VSS) and the top level. At 833 ps the block's drop rises,
       so the split no longer adds up, although the block passes its limit.
     - medium
     - The limit stays 3% per rail. The integration notes give the block's
       drop at 833 ps and restate the share left to the top level.
     - The ir check of the 2.0 sign-off run, integration notes section 10.3.
   * - SG-4
     - The power check ran the workload without a period, and the locked
       bench then runs at 900 ps, so 2.0's power figures and ratios would be
       900 ps figures, about 8% low.
     - medium
     - The power check takes ``--period-ns``, and make passes the grade's
       core_clk period (0.833 ns) and constraints to it, for the check and
       the power view.
     - The power check and the power view of the 2.0 release run.
   * - SG-5
     - The views' read-back planted its period fault by replacing
       "-period 900.0000" in the stand-alone SDC. 2.0's SDC states 833.0000,
       so no fault would be planted and the read-back target would stop on
       "exit 0, where 1 was due".
     - medium
     - The read-back takes the core_clk period from the view's own SDC,
       plants it 5 ps longer, and fails if the planted copy equals the
       original.
     - ``make g2-views-check`` in the 2.0 release run.
   * - SG-6
     - A new implementation places its pins anew. With release 1.0's pin
       constraints, the pin placer put 992 of the 1,251 pins of the 2.0
       netlist elsewhere on their edges, and the LEF differed from 1.0's in
       those pins, so the part would not be pin-compatible and the frozen
       check would fail.
     - high
     - The 2.0 floorplan places every signal pin on the layer and rectangle
       of release 1.0's committed LEF, core_clk FIXED as in 1.0.
     - The pins of the 2.0 floorplan equal those of 1.0's final DEF; the
       2.0 LEF equals 1.0's but for its generator line; the frozen check of
       the 2.0 sign-off.
   * - SG-7
     - Useful skew with a BUFx4 behind each lane's stage-4 clock gate
       (skew-a): the gate drives its leaf buffers directly, so the BUFx4
       took 87 ps, more than stage 4 to 5 could give. Hold at FF on the
       stage-3 to stage-4 paths fell short, and the hold repair put delay
       cells (an HB4 of 112 ps among them) into the stage-3 cones: setup
       +2.1 ps, against +3.7 ps without the skew.
     - medium
     - A BUFx12 in its place; hold is repaired on the global routes and
       checked at FF on the routed block.
     - g2-skew and g2-pins (runs, speed-1).
   * - SG-8
     - Two makes that built release 2.0 into different folders wrote release
       1.1's patched copies at once, and the second patch run found the
       first's work ("Reversed (or previously applied) patch detected").
     - low
     - The copies are written under a lock.
     - Two grade builds side by side (speed-1 runs).

Release 2.1: the direct-set mode
================================

Release 2.1 adds CACHE bit 0, which selects the cache set of release 1.0 in
place of the hash, as a metal-only ECO on the routed layout of release 2.0
with its spare cells (Baroghila-IXU Block Specification, section 15). Its
plan was reviewed once before design work, in one pass over the
requirements, the plan and release 2.0's documents, RTL, testbench,
spare-cell list and sign-off configurations, which worked the change through
cycle by cycle and against the places of the spare cells. DS-1 to DS-4 come
from that review and were taken into the plan. The first draft of the plan
put the mode in CTRL bit 5. No requirement was eased.

The review found sound the aliasing case and the need to invalidate on every
change of the bit, the cfg reset included, the stale marking of outstanding
and held fills, the repeated read of a stall across a change, the reason that no
core_clk flop can take the AXI4-Lite write data, the LEF staying equal to
release 2.0's, and the time of CI.

The table gives each case with its fix. The last column names the run that
is to show the fix. Testbench runs are named as in the Block Specification,
section 13.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DS-1
     - The axi run writes 0xFFFFFFE0 | v to CTRL and expects v back. With
       the mode in CTRL bit 5, the first write (v = 0) reads back 0x00000020
       and sets the direct set with an invalidate that the testbench's model
       does not expect, so the axi run fails on release 2.1 and the locked
       testbench no longer runs unchanged. Any software that writes ones to
       the unused CTRL bits would change the set as well.
     - high
     - The mode is bit 0 of a new register, CACHE at offset 0x08, which
       reads 0 in release 2.0. The locked testbench reads 0x08 as 0 after
       reset and never writes it (its writes to unused offsets fall at
       0x04 + 12k).
     - The locked testbench with release 1.1's patch, all twelve runs, on
       release 2.1's RTL and on the ECO netlist (make e2-locked-bench).
   * - DS-2
     - With the change's invalidate high in cycle N, a mode that switches one
       edge early (at the start of N) or late (N+2) shows the same port
       values as the plan's edge, because the invalidate masks every lookup
       and fill write in those cycles. Faults planted that way fail no run,
       and the faults check fails. The hazards lie at the edge that starts
       N-1, where an entry that moves in N-1 reads the new set with the old
       valid bits and 0x000104 hits the matrix of 0x000105, and at the edge
       that starts N+4, where a miss checked in N is written at the old set
       in N+3 with a fill latency of one cycle.
     - high
     - The rule is a window. Every use of the set switches at an edge from
       the start of cycle N to the start of N+3 (Block Specification,
       section 15.2). The faults switch a use at the edge just outside each
       end, and testbench cases reach both: an entry that moves in the
       first core_clk cycle after the write reaches the core, and a miss
       checked in the invalidate's cycle with a fill latency of one cycle.
     - The two window faults, each failing a testbench run.
   * - DS-3
     - The mode's own paths had no budget. From the register unit (about x
       19 to 47 um, y 130 to 147 um) the selects lie 70 to 150 um away. At
       release 1.1's measured 145 ps for 95 um from an x1 driver at SS, the
       mode reaches them 100 to 200 ps after its clock-to-output, 40 to
       150 ps later than the hash, into paths whose worst end had +44.9 ps
       in release 2.0, where no cell may be resized.
     - high
     - The mode is registered near the register unit and copied by a spare
       flop beside each group of selects, which the window allows, so every
       long wire lies on a path between flops. The ECO's record lists these
       paths among the touched paths.
     - The ECO's timing at SS, with the mode's paths listed before and
       after the edit (run record eco-2).
   * - DS-4
     - Below y = 47 um there are spare clusters only at x of about 5, 40 and
       198 um. The eight nearest AO22 cells to the fill receive register
       (about x 72, y 23 um) lie 33 to 72 um away, a detour of 66 to 144 um
       on each fill address and fill valid bit, which had +81.0 and
       +90.8 ps at 900 ps in release 1.1.
     - medium
     - At every fill write the instance ID in the fill receive register
       equals the one in the hit-stage ID register, so release 2.1's RTL
       takes the fill write's address and valid bit from the hit stage's
       set, as the repeated read of a stall does, and no fill selects are
       needed. The Block Specification, section 15.4, gives the argument.
     - The testbench's assertion of the equality at every fill write, and
       release 1.1's two faults of the fill's uses of the set planted at
       the new source.

The work on release 2.1 found the cases below. Runs e2-a to e2-g and e2
are those of the ECO's record (eco-2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - DS-5
     - With the valid bit that a fill sets taken from the hit stage's set,
       the path from the hit-stage ID register (y of about 40 um) runs down
       to the valid bits' decoder roots (y of 2 to 9 um), which sat beside
       the fill receive register, and back up into the 256 valid bits. Its
       slack fell from +52.8 ps to between -91.0 and -222.2 ps in runs e2-a
       to e2-c, whatever the placement of the select gates.
     - high
     - The valid bit is taken from ``fill_set``, a copy of the hit stage's
       set one cycle old in eight spare flops, which equals the set at
       every fill write (Block Specification, section 15.4). The RTL has
       the register, and the long wire lies between flops (+177 ps).
     - Sign-off's equivalence check on the ECO layout, the probe bench's
       assertion of the equality at every fill write (make e2-fill-check),
       and the ECO's timing from run e2-d on.
   * - DS-6
     - Only one spare cluster (spare7) lies within 12 um of the 20 selects
       at y of about 40 um. Gates taken one select at a time, nearest
       first, put later selects 30 to 60 um from their loads, and the set
       paths missed setup by up to 53.6 ps (run e2-d).
     - medium
     - The 31 select gates are placed together by least detour, then moved
       by trial ECO runs on the failing paths (make e2-search), and entry
       bit 2's mix is rewired so that no gate lies on its later input. The
       placement is committed with its generator.
     - The ECO's timing at SS (+1.8 ps in run e2) and sign-off's slack
       check in the release run.
   * - DS-7
     - The core's copy of the mode, one x1 flop output, fed the seven
       ``set_hash`` copies across the south-west corner with 0.6 ns of slew
       at SS, over the 0.32 ns limit, which sign-off's electrical check
       failed on the layout of run e2-g.
     - medium
     - The copies are fed through their clusters' spare buffers as a tree
       of fanout two.
     - Sign-off's electrical check in the release run.
   * - DS-8
     - The plan asks for a change of the bit in the same cycle as a CTRL
       invalidate. The slave takes a write at most every second cfg_clk
       cycle, and a cfg reset writes no invalidate, so the two never fall
       in one cycle through the ports, and the OR of the two causes in the
       invalidate register is not exercised.
     - low
     - None in the design. The testbench drives the two writes back to
       back in both orders, four core_clk cycles apart, with a fill
       outstanding. The case is a listed miss.
     - Not covered (testbench README, section 6).
   * - DS-9
     - The router moves neighbouring wires to make way for the edit's nets:
       145 nets besides the edit's 213, one of them a clock leaf net, in
       run e2.
     - low
     - None; the cells, places and sinks of the clock tree stay as they
       were, and the bound on nets rerouted allows one neighbour for each
       net of the edit (2 x 213).
     - The frozen check's nets_rerouted figure against its goal in the
       release run.
   * - DS-10
     - A ``fill_set`` that holds while the pipeline is stalled sets the old
       mode's valid bit for a fill whose request goes out in the cycle after
       a change's invalidate and whose response waits out a stall across
       the switch of the set. The twelve runs passed on that slip, and only
       the probe bench's set check failed it.
     - medium
     - None in the design. The fillrace run gains a case that stalls the
       result link from the cycle after the invalidate until the response
       waits, then looks the instance up again, and fails unless such a
       fill was written. The slip is planted as ``fill_set_stall_hold``.
     - The fillrace run, sign-off's fault check (25 faults) and
       make e2-fill-set-stall (testbench README, section 6).

Release 2.2: clock power at 833 ps
==================================

Release 2.2 implements release 2.1's function, RTL and pins again at 833 ps
with a clock network planned for power (Baroghila-IXU Block Specification,
section 16). The release 2.2 plan was reviewed once before design work, in
one pass over the requirements, the plan, the earlier plans and release
2.0's and 2.1's documents, flow scripts, constraints and sign-off
configurations, which looked for faults in ordinary operation, at mode
changes and later ECOs, and against the budgets. PW-1 to PW-5 come from that
review and were taken into the plan. No requirement was eased.

The review found sound the choice of a new implementation to rebuild the
tree, release 2.1's RTL as the design, release 1.0's frozen pins, the idle
target and the steps of the release.

The table gives each case with its fix and the run that covers it. Runs are
named by their make targets, and sign-off runs by the configuration
``ixu_1200-lp``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - PW-1
     - The first draft stopped the spare flops' clock in function, by a
       spare clock gate with its enable on the tie-low net or by clock pins
       on tie cells. In ``func`` scan_en is 0, so the gate's output is
       constant and the spare flops carry no clock. The timer's setup checks
       report them, and their arrival falls outside every skew figure.
       Opening such a gate by tying its enable high fails too, because the
       kit's clock gate with its enable held at 1 passes no rising edge in
       the flow's timer (the sign-off command's notes).
     - high
     - Each spare gate's enable comes from a spare enable flop on the
       free-running tree, and its test enable is on scan_en. Every spare
       flop stays clocked and timed and counts in the skew target. The
       tie-cell option is dropped. The kit's scan flop has only an inverted
       output, so the enable flop's D sits on the tie-high net
       ``spare_gate<G>_high`` and its QN drives the gate's ENA, which holds
       the gate closed in function. A metal change opens the gate by moving
       D onto a cluster's tie-low net. The gate and its enable flop are
       placed beside a functional clock gate (PW-7), and sign-off compares
       the spare flops with their gates held open (PW-8) (Block
       Specification, sections 16.2 and 16.4).
     - ``make lp-check-spares`` and ``make lp-check-spares-bad`` (an enable
       flop's data on a tie-low net, a spare flop on the free-running tree,
       release 2.0's layout without spare gates); ``make lp-spare-trial``,
       the metal change that brings one spare flop into use on each clock,
       timed (core_clk setup +578.7 ps at SS, cfg_clk +1,473.7 ps);
       sign-off's equivalence check.
   * - PW-2
     - "Every spare flop can go onto core_clk or cfg_clk by metal" cannot
       hold. cfg_clk reaches about 51 flops near the register unit at
       (40, 140) um, and a spare flop at (212, 56) um lies about 250 um
       away. Release 2.1's mode wires of 70 to 150 um already cost 100 to
       200 ps, so an unbuffered clock wire that long breaks the 60 ps clock
       slew limit. A cfg_clk branch to every region would draw about
       0.15 mW against the 0.10 mW target, and each moved flop would need a
       long scan reroute into chain 7.
     - high
     - Spare flops on cfg_clk only beside the register unit: the two flops
       of spare61 behind ``spare_gate_cfg``, which sits beside
       ``u_regs.u_rdata_gate`` on the cfg_clk tree, stitched in chain 7, and
       core_clk everywhere else. That gate counts in the 0.10 mW.
     - ``make lp-spare-trial``, the metal change onto cfg_clk with its slew
       (13.8 ps at SS) and timing; ``make lp-spare-power``, the spare flops'
       clock power at idle (0.057 mW).
   * - PW-3
     - The gated-share target counted spare flops. Release 2.0's 97.96% is
       11,942 of 12,191 flops, with the 140 spare flops counted as ungated,
       and release 2.1's RTL adds 11 registers that load in every cycle.
       With the spare flops off the clock the share falls to 97.87% and
       misses. With them behind their own gates it rises to about 99.0%
       whatever happens to the functional gating, so the target would
       measure bookkeeping.
     - medium
     - The share is measured over the functional flops, with the spare
       flops and enable flops reported apart, and held no lower than
       release 2.1's synthesized netlist measured the same way (99.005%,
       11,942 of 12,062). The requirement's 92% still holds with every flop
       counted.
     - ``make lp-check-gating`` on release 2.2, ``make e2-gating-floor`` on
       release 2.1's synthesized netlist and ``make lp-check-gating-bad``
       (one flop off its gate).
   * - PW-4
     - "No point more than 15 um from a cluster" had no metric, and release
       2.0's grid misses it. Its generator keeps the first 70 grid points in
       row order, so the north row at y = 143.6 um holds only three
       clusters, at x = 2 to 37 um, and (115, 147) um lies about 21 um from
       the nearest. Read as a distance along x plus along y, 15 um needs a
       15 um pitch, about 105 clusters and 1,360 cells, which presses the
       area goal.
     - medium
     - Every standard-cell site lies within 20 um of a full cluster, along
       x plus along y, with the clusters spread evenly over the core rather
       than cut in row order. The count that the rule needs is given before
       the spare cells are placed: 62 clusters are needed and 70 are placed,
       with the worst site 15.82 um from a full cluster at the stitch stage
       and 15.34 um on the final layout.
     - ``make lp-check-spares`` on release 2.2 and ``make
       lp-check-spares-bad`` (a cluster removed, release 2.0's layout).
   * - PW-5
     - The clock goal of 7.90 mW was release 1.1's tree scaled to 833 ps,
       with no room for the load that release 2.2 must drive: the
       registers' clock pins and clock wire are 9,735 fF in release 2.0
       against 9,409 fF in release 1.1. The workload goal of 151.5 mW lay
       0.12 mW below its own basis (153.5 mW less the 1.88 mW clock
       saving), so a layout that met the clock goal exactly and changed
       nothing else failed it and, with nothing open allowed, blocked the
       release.
     - medium
     - The clock goal is 8.20 mW, release 1.1's tree at 833 ps scaled by
       the 3.5% more clock load. The workload goal is 152.0 mW, release
       2.1's figure less that saving, rounded up.
     - Sign-off of ``ixu_1200-lp`` with ``--only power,goals`` on a routed
       layout, run lp-rec on lp-v7's layout (clock 7.52 mW, workload
       151.62 mW), and the release run rel22c on the final layout (clock
       7.52 mW, workload 151.29 mW).

The work on release 2.2 found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - PW-6
     - The net from each enable flop to its spare gate was named like the
       flop, ``spare_gate<G>_enable``. A Verilog netlist cannot hold a net
       and a cell of one name, so sign-off's gate-level power run stopped on
       the final netlist of release 2.2.
     - medium
     - The enable net is named ``spare_gate<G>_open``. The nets that the
       spare scheme creates end in ``_low``, ``_high``, ``_open`` and
       ``_clock``, and no instance name does.
     - Sign-off's power check on release 2.2.
   * - PW-7
     - The tree builder gave the spare gates and their enable flops, placed
       at the centre of their regions' clusters, branches of their own on
       the free-running tree, 23 buffers that drew 0.12 mW at idle, above
       the spare flops' whole budget of 0.10 mW. It also sized the spare
       gates up to ICGx8DC in SLVT, although they never open in function.
     - medium
     - Each spare gate and its enable flop are placed beside the functional
       clock gate nearest their region's centre, so that the builder takes
       them into that gate's leaf, and both are dont_touch at their
       smallest size (ICGx1 and SDFHx1).
     - ``make lp-spare-power`` (0.057 mW at idle) and ``make
       lp-spare-power-bad``.
   * - PW-8
     - Sign-off's equivalence check compared the spare flops with their
       spare gates closed. A closed gate leaves its flops holding a free
       start state, and the next states of 27 spare flops were left
       undecided (run lp-d1-checks).
     - medium
     - Sign-off compares the spare flops with every spare gate's ENA held
       at 1 and scan_en at 0, as release 2.0's spare flops were compared on
       the free-running clock.
     - Sign-off's equivalence check on release 2.2.
   * - PW-9
     - The setup repair of the clock stage sized 1,400 flops to SDFHx3 and
       SDFHx4, which cost 2.5 mW at full load, more than the smaller tree
       saved, and took the workload power to 153.15 mW against the goal of
       152.0 mW (run lp-e1).
     - medium
     - The clock stage's setup repair may not size a flop to SDFHx3 or
       SDFHx4. The repair on global routes may still size the few flops
       that it needs.
     - Sign-off's power goal (151.62 mW on lp-v7, run lp-rec; 151.29 mW on
       the final layout, run rel22c).
   * - PW-10
     - The SLVT target of 18.21% was missed at 18.89% (run lp-v7). The
       timing repairs pick SLVT cells on the paths that they repair, and
       the routed block kept 5,814 of them on paths with 50 ps or more of
       setup slack at SS. A first swap of such cells for their LVT twins
       also took the clock gates in SLVT, whose slower capture clock cost
       2.6 ps of hold at FF on a scan path.
     - low
     - The finish stage of release 2.2 swaps SLVT cells with 45 ps or more
       of setup slack for their LVT twins on the routed block, in rounds of
       falling slack with a floor of 40 ps, keeps clock gates and every cell
       on a clock network, and stops if the worst setup slack at SS or the
       worst hold slack at either corner comes out more than 0.5 ps worse.
       4,770 cells were swapped (run lp-v9), and the share is 13.76%.
     - ``make lp-check-vt``; ``make lp-check-recovery-bad`` (the clock
       network's cells swapped too: the stage stops on hold, 12.3 to
       9.8 ps at FF); sign-off's slack and power checks (run lp-v9-so) and
       the release run rel22c.

Release 2.3: AXI4-Lite responses in a cfg reset
================================================

Release 2.3 mends a fault of the register unit that every earlier release
has, as a metal-only edit of release 2.2 (Baroghila-IXU Block
Specification, section 8). The architecture is unchanged, so no plan was
reviewed before the work. RS-1 is the fault, and RS-2 to RS-4 are
weaknesses of the checks of release 2.2 found with it.

The table gives each case with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RS-1
     - A write response waiting when ``cfg_rst_n`` first falls (cycle f),
       or the response of a write or read taken in cycle f, shows in cycle
       f+1 with the slave in reset, because the valids were cleared from
       the registered sample of the pin, one edge after the readies.
       AMBA AXI and ACE Protocol Specification, section A3.1.2, requires
       BVALID and RVALID low during reset.
     - high
     - The valids' next state is gated with the pin, so they clear at the
       readies' edge: ``eco3/rtl.patch``, laid out with the AND2 and AO22
       of spare cluster 63 (run e3).
     - The resets run of 2.3's testbench; ``make e3-bench-bad`` (it fails
       on 2.2's RTL); sign-off's fault ``reset_valid_late``; release run
       rel23.
   * - RS-2
     - The testbench checked the cfg domain's valids low only from cycle
       f+2 and held a waiting response to its rule through f+1, so it
       passed RS-1.
     - medium
     - ``eco3/bench.patch``: the valids are checked low from f+1 to c+1,
       and the hold rule of a response ends at f+1. No run has a read
       response waiting in cycle f, which stays a listed weakness.
     - ``make e3-bench`` (12 of 12 on 2.3's RTL), ``make e3-bench-bad``.
   * - RS-3
     - The four-state check's RTL half simulated release 1.0's RTL, and the
       power check drove every release's netlist with release 1.0's
       testbench, whatever release they reported.
     - low
     - Both take the checked release's sources (RTL_ROOT and BENCH_ROOT).
     - ``make e3-checks``; a missing source root or a copy of the RTL with
       a reset removed makes them fail.
   * - RS-4
     - For release 2.2 no early sign-off ran, and no run proved the flow's
       final netlist equal to the RTL, though spare cells, clock stages,
       routed repair and the threshold voltage swap all change it.
     - medium
     - ``make lp-early`` and ``make lp-equivalence-final`` for 2.2;
       ``make e3-early`` and ``make e3-equivalence`` for 2.3, in CI.
     - CI at 3f89d59; the equivalence proofs end equivalent, their changed
       gates not equivalent.
