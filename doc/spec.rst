=================================
Baroghila-IXU Block Specification
=================================

1 Design
========

The instance transform unit (``ixu``) sits beside the traversal unit of a
ray-tracing core. When a ray enters a bottom-level instance, the block
transforms the ray's origin and direction into object space with the
instance's 3x4 matrix, rebuilds the inverse of the object-space direction and
saves the world-space ray. When the ray leaves the instance, the block returns
the saved world-space ray without any arithmetic. The block is closed
as one flat ASAP7 level (top module ``ixu``) at 900 ps, with 12 SRAM macros and
about 84,000 standard cells.

The number of transform lanes is set by the parameter ``LANES`` (1 to 3) in
the package ``ixu_pkg``. It is 3 until the first synthesis, which sets it to
the value whose cell count comes nearest to 84,000. The ports, payload fields,
registers and the outcome of colliding requests are specified in the
Baroghila-IXU Interface Specification. This document gives the design behind
them.

2 Units
=======

The block consists of the units below. The cell counts are the plan's
estimate. They will be replaced by the measured counts of the first
synthesis.

=================  ==============  ===============================================  ================
Unit               Module          Function                                         Cells (estimate)
=================  ==============  ===============================================  ================
Intake and hazard  ``ixu_intake``  entry and exit intake, store port schedule,      5,000
                                   exit refusal, result-link slot table
Transform cache    ``ixu_xcache``  256 valid bits, tag compare, miss and fill,      1,500
                                   seven macros
Issue              ``ixu_issue``   pass sequencing over the lanes, ray sideband     1,500
Transform lanes    ``ixu_lane``    fused three-term dot product plus offset         3 x 21,000
Reciprocal array   ``ixu_recip``   seed table and Newton step, two pipes            2 x 4,000
Result             ``ixu_result``  result assembly, restore delay register,         3,000
                                   output register, skid buffer, stall
Saved-ray store    ``ixu_store``   five macros, 256 written bits                    300
Registers          ``ixu_regs``    AXI4-Lite slave, CTRL, eight event counters      1,800
Total              ``ixu``                                                          about 84,000
=================  ==============  ===============================================  ================

Each lane forms three exact 24x24 significand products with radix-4 Booth
encoding. The partial products are reduced by 4:2 compressor trees of the kind
described in "Area Efficient SAD Architecture for Block Based Video
Compression Standards", section II.B. The three products and the offset are
added in a two's-complement fixed-point accumulator that holds all the bits that
any of them can carry. Nothing is lost before the single rounding. The
lowest weight is that of the product of two least significant bits of the
smallest normal numbers, 2^-149 x 2^-149 = 2^-298. A product of two normal
numbers is below 2^256, so the sum of three products and a normal offset is
below 2^258 and its highest bit has weight 2^257. The accumulator therefore
holds weights 2^-298 to 2^257, 556 bits plus a sign bit, 557 bits in all. A
narrower frame is allowed only with a written proof that no result changes.

3 Pipeline
==========

Cycle numbers follow one convention throughout. Cycle n is the core_clk period
that ends at rising edge n+1, and a transfer in cycle n means that valid and
ready were both high during cycle n. All cycle counts below are counted in
cycles without a result-link stall (section 3.7).

3.1 Entry on a hit
------------------

The table gives the schedule of an entry that hits in the transform cache with
three lanes. The entry is transferred in cycle a, and its issue cycle is
s = a+2.

============  ===============================================================
Cycle         Step
============  ===============================================================
a             Entry transferred on the entry link
a+1           Intake register holds the entry. The tag macro and the six
              matrix macros are read at index instance ID[7:0].
a+2 = s       Hit check from the macros' read data (valid bit, tag equal to
              instance ID[23:8], cache enable). On a hit the direction pass is
              issued and the result's link cycle s+15 is claimed. The matrix
              read data is captured, hit or not. The save is written to the
              store, hit or not.
s+1           Origin pass issued
s+1 to s+8    Direction pass in the lanes (eight stages)
s+2 to s+9    Origin pass in the lanes
s+9 to s+12   Reciprocals of direction rows 0 (pipe 0) and 1 (pipe 1)
s+9           Direction row 2 waits one cycle for pipe 0
s+10 to s+13  Reciprocal of direction row 2 (pipe 0)
s+14          Result assembled
s+15 = a+17   Result in the output register, ``trv_res_valid`` high
============  ===============================================================

The entry latency is therefore 17 cycles against the specification's limit
of 18. Only the transfer cycle, the issue cycle and the link cycle are seen
at the ports. The stage boundaries inside the lanes and the reciprocal pipes
may move as long as a pass takes 8 cycles in a lane and 4 in a reciprocal
pipe.

3.2 Pass issue and lane count
-----------------------------

Each entry needs six passes, in this order: direction rows 0, 1 and 2, then
origin rows 0, 1 and 2. The issue unit sends LANES passes a cycle, and lane j
in issue cycle k takes pass k*LANES+j. A direction pass uses the offset -0
(0x80000000) in place of m_k3. The table gives the schedule for each value of
LANES.

=====  ==========================  ==========================  ===========  ==========  ==========
LANES  Issue cycles                Direction row 2 leaves      Link cycle   Entry       Entries
                                   the lanes                                latency     taken
=====  ==========================  ==========================  ===========  ==========  ==========
3      s: dir 0, 1, 2              s+8 (waits one cycle)       s+15         17          1 in 2
2      s: dir 0, 1                 s+9                         s+15         17          1 in 3
       s+1: dir 2, org 0
       s+2: org 1, 2
       s+1: org 0, 1, 2
1      one pass a cycle, s to s+5  s+10                        s+16         18          1 in 6
=====  ==========================  ==========================  ===========  ==========  ==========

Direction row 0 always enters pipe 0 and row 1 pipe 1. Row 2 enters pipe 0
one cycle after row 0. With three lanes it waits one cycle for that. With two
lanes it leaves the lanes one cycle later anyway, and with one lane two cycles
later, which moves the result to s+16. The issue unit takes a new entry at
most every 6/LANES cycles, and the entry link accepts at the same rate, which
is the throughput that the specification asks for.

3.3 Miss, fill and replay
-------------------------

On a miss the entry stays in the hit stage, and the entries behind it wait in
the intake register and on the entry link. Its save is still written in cycle
a+2. Exits keep flowing and see the new save. The block raises
``fil_req_valid`` with the instance ID on ``fil_req_inst`` and holds both
until ``fil_req_ready``. Only one fill is outstanding. A request counts as
outstanding from its transfer until its response arrives.

A response is a match when its instance ID equals the outstanding request's
and it is not stale. A match is written to the tag macro and the six matrix
macros at index ID[7:0] in one cycle, with the valid bit set, when cache
enable is 1 in that cycle. No macro read is made in the cycle of a fill
write. The waiting entry is then issued with the response's matrix directly,
whatever the cache enable, and its result goes to the link 15 cycles after
that issue (16 with one lane), claimed at the issue as on a hit. Because the
replay does not read the macros again, an entry completes even when the cache
is disabled or when another fill has since replaced the set. With cache
enable 0 all lookups miss, fills write nothing, and each entry fetches its
matrix once. The cycles between the miss, the request, the response and the
replay issue depend on the fill source and are not fixed at the ports.

An entry that waits in the intake register reads the tag and matrix macros
again in the cycle before it enters the hit stage. Its hit check therefore
uses data read after every earlier fill write, and an entry of the same
instance behind a miss hits on the new fill. A hit entry that is held in the
hit stage by the issue pacing repeats its hit check in every cycle. HITS and
MISSES count the first hit check of an entry in the hit stage.

All other responses are accepted, dropped and counted in DROPS: a response
with no request outstanding, one with another instance ID, and one that is
stale. An invalidate (CTRL bit 4) clears all valid bits at the next edge. It
also marks stale the outstanding request, a response transferred in the same
cycle, and a response held in the fill receive register. In other words a
response is stale when an invalidate falls in any cycle from its request's
transfer up to its fill write. When a stale response arrives it is dropped,
and the waiting entry then sends a new request. An entry whose hit check is
in the cycle of the invalidate still uses the old matrix, and one whose hit
check is in a later cycle misses, including a hit entry held by the pacing.
An invalidate in the cycle of a fill write leaves the valid bit cleared.

3.4 Exit
--------

The table gives the schedule of an exit transferred in cycle b.

=============  ============================================================
Cycle          Step
=============  ============================================================
b              Exit transferred on the exit link
b+1            Intake register holds the ray ID. The five store macros are
               read at index ray ID, and the slot's written bit is read.
b+2            Read data at the macro outputs
b+3            Read data captured
b+4            Restore in the output register (Lr = 4), or in the one-entry
               delay register when link cycle b+4 is claimed
b+5            Restore in the output register after the delay (Lr = 5)
=============  ============================================================

The macros do not hold their outputs. The read data is therefore captured in
the cycle after the read in all cases, and the delay register sits after the
capture.

3.5 Store port and ordering
---------------------------

The store has a single port. The save of an entry transferred in cycle a is
written in cycle a+2. An exit transferred in cycle b reads in cycle b+1. An
entry transferred in cycle a drives ``trv_ext_ready`` low in cycle a+1 from a
register, so no exit is transferred in cycle a+1 and no read falls in cycle
a+2. Two saves cannot meet either, because entries are at least two cycles
apart. The port therefore needs no arbiter, and a read never meets a write.

This schedule fixes the order of saves and restores. An exit transferred in
the same cycle as an entry reads in cycle a+1, before that entry's save, and
counts as the older request. Exits transferred later read in cycle a+3
or later, after the save. A restore therefore returns the latest save of its
ray whose entry was transferred in an earlier cycle than the exit, or the
empty result when there is none since the last core reset. No save is in
flight when a younger exit reads, and the restore path needs no compare or
bypass. At full load entries take one store cycle in every 6/LANES and exits
take the others.

3.6 Result link slots
---------------------

Each link cycle carries at most one result. An entry claims its link cycle
(s+15, or s+16 with one lane) when its direction pass is issued, and that
cycle never moves. Two entries cannot claim one cycle, because issues are at least two cycles
apart. An exit's claim is at most five cycles ahead and cannot take a cycle
that a later issue needs. An exit transferred in cycle b takes
link cycle b+4 if no entry and no earlier exit has claimed it, else b+5 if
that is free.

``trv_ext_ready`` is driven from a register that is computed in cycle b-1 for
cycle b. It is low in cycle b when any of these holds:

* link cycles b+4 and b+5 are both claimed, counting the claim of an exit
  transferred in cycle b-1,
* an entry was transferred in cycle b-1 (the store gap of section 3.5),
* the result link is stalled,
* exit enable is 0, or the core is in reset.

An exit is refused for no other reason. With both enables set and no stall,
an exit that is held valid waits at most two cycles. Link cycle b+5 can only
be claimed by an entry, because the exits that could take it are the ones
transferred in cycles b and b+1. Both b+4 and b+5 are therefore claimed only
when the exit of cycle b-1 was accepted and took b+4. An exit first offered in
cycle b0 can thus be refused for its slots only in cycle b0, because a later
refusal of that kind would need an exit accepted in the cycle before. A
refusal for an entry in the previous cycle cannot happen twice in a row,
because entries are at least two cycles apart. The exit is therefore accepted
by cycle b0+2 at the latest, and exits do not starve while entries flow.

At full load, with both links offered in every cycle and all entries hitting,
entries are taken every 6/LANES cycles and exits in all the other cycles, so
that entries and exits together equal the number of cycles. With three lanes,
entries in even cycles claim odd link cycles, exits are taken in even cycles
and land in even link cycles with Lr = 4. With one lane, entry claims meet
the exits' b+4 cycles once per entry period, and the restores settle at
Lr = 5.

A phase change of the entry stream shows why the second slot is needed. With
three lanes, entries are transferred in cycles 2, 4 and 6 and then, one cycle
late, in 9, 11 and 13. The first three claim link cycles 19, 21 and 23, the
later ones 26, 28 and 30. Exits are now taken in odd cycles. Those of cycles
15, 17 and 19 find b+4 (19, 21, 23) claimed and take b+5 (20, 22, 24) with
Lr = 5. The exit of cycle 21 finds 25 free, and the restores are back at
Lr = 4. With a single fixed slot at
b+4, the exits of cycles 9 to 20 would all be refused (the old claims block
the odd cycles and the store gap the even ones), and after a miss with a
backlog the refusals could last indefinitely.

3.7 Result-link stall
---------------------

``trv_res_valid`` and ``trv_res_data`` come from the output register. When
that register holds a result that is not taken (``trv_res_ready`` low), the
next result moves into a one-entry skid buffer. While the skid buffer is full,
the pipeline is frozen in lockstep: the entry path, the hit check, the issue,
the lanes, the reciprocal pipes, the restore path, the slot schedule, the
store accesses, the fill write and the replay. ``trv_ent_ready`` and
``trv_ext_ready`` are low during the freeze. The fill request and response
handshakes and the invalidate keep acting, and the fill receive register
takes at most one response and holds it until the freeze ends. The stall is
driven from one register and buffered to every stage, because it fans out to
the enables of all clock gates. Results are neither lost nor reordered, and
the order on the link is the order of link cycles. Latencies are counted in
cycles without a freeze. A result that went through the skid buffer appears
later at the port than its link cycle.

3.8 Protocol model
------------------

The save, restore, miss and fill rules are checked by two Murphi models, one
of the messages and one of the intake pipeline cycle by cycle with the store
slots, the valid bits and tags, the exit gap, the result-link slots and the
outstanding fill with its stale flag. The pipeline model found two faults in
the earlier rules, and the rules of sections 3.3 and 3.7 contain their
fixes.

* An invalidate that reached the core in the cycle of the fill response, or
  while the response waited in the receive register during a stall, left the
  response unmarked. The entry was replayed with the old matrix and the old
  matrix was cached. The stale rule now covers both cases.
* An entry that waited in the intake register behind a miss kept the macro
  read of its own cycle a+1. After an invalidate and a refill it hit on the
  old matrix. The entry now reads the macros again before its hit check.

The model settled the open points as written in sections 3.3 and 3.7: the
invalidate takes effect at the next edge, clear wins over a fill write in the
same cycle, a held hit entry repeats its hit check, the fill handshakes go on
during a stall, and the counters count the first hit check. The model
represents saved rays and matrices by a few symbolic values and leaves out
the arithmetic and the AXI4-Lite side. It also leaves out a second response with the outstanding instance
ID, which the fill source does not send. Deliberately wrong rule variants
(no exit gap, a single restore slot, a held macro read, an invalidate that
ignores a received response) are kept as run options, to show that the
properties fail on them.

The runs that have finished are given in the table. They were made with the
models' run script, each under a five-minute limit.

======================  ====================================  =========  ======
Configuration           Result                                States     Time
======================  ====================================  =========  ======
messages                no error                              2,072,781  34 s
intake_schedule_l3      no error                              505,561    31 s
intake_held_read        fails, the held macro read above
intake_late_invalidate  fails, the late invalidate above
intake_no_gap           fails as intended, read meets a save
======================  ====================================  =========  ======

The message model has two ray slots, two instances in one set, up to two
entries and two exits in flight, and core resets, invalidates and foreign
fill responses at any time. It shows one outstanding fill, correct restore
data and fresh matrices at issue, and that from every reachable state all
accepted requests can still be answered. That is a check that no state traps
the requests, not a liveness proof under fairness. Two wrong variants of it
(an early restore and a response kept across a reset) fail as intended. The
schedule model with three lanes has one ray slot and one instance, with free
fill and invalidate timing so that replays fall in every phase. It shows that
a store read never meets a save, that restores return the latest older save
or the empty result, that no link cycle carries two results, that the issue
pacing holds, and that an offered exit is refused in at most two cycles in a
row, which agrees with section 3.6. The schedule model with two lanes, the
cache configuration of the pipeline model and the single-slot restore variant
had not finished at this revision, so nothing is claimed for them.

4 Number format
===============

All values are IEEE binary32. The rules below are bit-exact, and the reference
model in ``model/ixu_fp.py`` implements them.

4.1 Lane operation
------------------

A lane computes r = a0*b0 + a1*b1 + a2*b2 + c. The rules apply in this order.

1. An input with exponent field 0 is read as a zero of the same sign.
2. Any NaN input gives 0x7FC00000.
3. A product of an infinity and a zero gives 0x7FC00000. A product with an
   infinite factor is an infinity whose sign is the XOR of the factors'
   signs.
4. If infinite terms (products or c) are present, infinities of both signs
   give 0x7FC00000, and otherwise the result is the infinity of their sign.
5. Otherwise S is the exact sum of the three exact products and c.

   a. If S = 0, the result is -0 when all four terms are zeros with the sign
      bit set, and +0 otherwise. The sign of a product is the XOR of its
      factors' signs, and c keeps its own sign. A cancellation of nonzero
      terms gives +0.
   b. Otherwise S is rounded to a 24-bit significand, to nearest with ties to
      even, with an unbounded exponent. A rounded magnitude of at least 2^128
      gives the infinity of the sign of S. A rounded magnitude below 2^-126
      gives the zero of the sign of S. Any other result is the normal number.

The object-space origin component k is
lane(m_k0, m_k1, m_k2, ox, oy, oz, m_k3). The direction component k is
lane(m_k0, m_k1, m_k2, dx, dy, dz, 0x80000000). The offset -0 is the identity
of the addition, so a direction row whose products are all -0 keeps the sign
(for example row (1, +0, +0) with direction (-0, -1, -1) gives -0, whose
reciprocal is -infinity).

4.2 Reciprocal
--------------

The reciprocal recip(x) treats special inputs as follows. A NaN gives
0x7FC00000. A zero or a subnormal gives the infinity of the same sign. An
infinity gives the zero of the same sign.

A normal x has sign s, biased exponent ex (1 to 254) and fraction f (23 bits).
The significand seed comes from two 64-entry tables indexed by the six upper
fraction bits and a linear step over the next eight bits. One Newton step
follows. The quantities and their widths are these.

========================================================  ==================================
Quantity                                                  Width
========================================================  ==================================
X = 2^23 + f                                              24 bits
i = f[22:17]                                              6 bits
d = f[16:9]                                               8 bits
A[i] = floor((2^23 + 64 + i) / (128 + 2i))                17 bits
B[i] = floor((2^23 + (64+i)(65+i)) / (2(64+i)(65+i)))     10 bits
Y0 = A[i] - floor(B[i]*d / 2^8)                           17 bits (y0 = Y0 / 2^16)
T = X * Y0                                                41 bits
E = T - 2^39                                              signed
Et = floor(E / 2^11)                                      17 bits, signed (arithmetic shift)
Y1 = Y0 * 2^28 - Y0 * Et                                  y1 = Y1 / 2^44
R = floor((Y1 + 2^19) / 2^20)                             R / 2^24 in [0.5, 1]
========================================================  ==================================

If R = 2^24, the magnitude is 2^(127-ex), with biased exponent 254-ex and
fraction 0. Otherwise 2^23 <= R < 2^24, and the result has biased exponent
253-ex and fraction R[22:0]. A biased exponent of 0 or less gives the zero of
sign s.

The result is within 1 ulp of 1/x, as the specification requires. The
reference model's exhaustive check (``model/check_recip.py``, run over all
8,388,608 fractions at one exponent, the exponent edges and the special
inputs) reports a largest error of 0.7875 ulp, at fraction 0x00C5FC, and no
fraction over 1 ulp.

5 Memories
==========

The 12 macros are the platform's fakeram views behind the wrappers
``ixu_sram_256x64`` and ``ixu_sram_256x32`` (ports clk, ce, we, addr[7:0],
wdata, rdata). Their instances and contents are given in the table.

======================================  ====================  ================================================
Instances                               Macro                 Contents at index
======================================  ====================  ================================================
``u_xcache/u_tag``                      fakeram7_256x32       [15:0] instance ID bits 23:8, [31:16] zero,
                                        (8.36 x 42 um)        index instance ID[7:0]
``u_xcache/u_mat0`` to ``u_mat5``       fakeram_256x64        macro k holds row k/2, [63:32] column
                                        (16.72 x 42 um)       2(k mod 2), [31:0] column 2(k mod 2)+1
``u_store/u_ray0`` to ``u_ray4``        fakeram_256x64        saved trv_ent_data bits [319:256], [255:192],
                                                              [191:128], [127:64] and [63:0] of slot ray ID
======================================  ====================  ================================================

The 256 valid bits of the cache and the 256 written bits of the store are
flip-flops. The core reset clears them in one cycle, and no initialization
sweep is needed.

The platform's own simulation models OR a write into the old word and start
unknown, which would corrupt a rewritten slot or a refilled set. The project's
own model of each macro (``tb/models/``, same module names) is used by the
testbench, the gate-level runs and the sign-off configuration instead. At a
rising edge with ce = 1, a write replaces the word, and the read output takes
the word as it was before that edge's write. At an edge with ce = 0 the
output becomes unknown. Read data is therefore valid only in the cycle right
after a read, and the design captures or uses it in that cycle.

The views have typical timing only, with a clock-to-output delay of 218 ps.
The constraints derate the macros by 10%, which gives 240 ps, and timing
figures that rest on them are estimates. The hit check works on the
read data directly, so the 900 ps cycle leaves about 635 ps (900 less 240 less
25 ps uncertainty) for the tag compare, the valid bit, the issue select onto
the lane input registers and their setup.

6 Registers
===========

The registers sit on an AXI4-Lite slave on cfg_clk with an 8-bit address and
32-bit data. The map is given below. The bit-level access rules and the
outcome of colliding accesses are in the Baroghila-IXU Interface
Specification, section 9.

======  ========  ==========  =========================================================
Offset  Name      Reset       Content
======  ========  ==========  =========================================================
0x00    CTRL      0x0000000F  [0] entry enable, [1] exit enable, [2] cache enable,
                              [3] count enable, [4] invalidate (write 1, reads 0)
0x10    ENTRIES   0           entries transferred
0x14    EXITS     0           exits transferred
0x18    HITS      0           entries whose first lookup hit
0x1C    MISSES    0           entries whose first lookup missed
0x20    FILLS     0           matching fill responses used
0x24    EMPTY     0           restores with empty = 1
0x28    STALLS    0           core cycles with trv_res_valid = 1 and trv_res_ready = 0
0x2C    DROPS     0           fill responses dropped
======  ========  ==========  =========================================================

The enables reset to 1, and the block works without software. The counters
are 32 bits wide, count on core_clk while count enable is 1, and wrap. A write
of any value clears the counter written. The counters are read across the
synchronous clock boundary of section 7 with no synchronizer.

7 Clocks and timing budgets
===========================

The block has two clocks, given in the table. cfg_clk is divided from
core_clk outside the block and rises with every second rising edge of
core_clk. Both clocks are defined on their ports with one origin, so the paths
between them are timed as synchronous and need no synchronizer.

=========  =======  =========  ============================================
Clock      Period   Frequency  Registers
=========  =======  =========  ============================================
core_clk   900 ps   1.11 GHz   everything but the AXI4-Lite slave and CTRL
cfg_clk    1.8 ns   555 MHz    AXI4-Lite slave, CTRL
=========  =======  =========  ============================================

The skew between the core_clk and cfg_clk ports is allowed to be at most
20 ps. The constraints add that allowance to the setup and hold uncertainty
of the paths between the two clocks. Setup uncertainty is 25 ps and hold
uncertainty 8 ps on all paths, with 5% OCV at all corners. Timing is signed
off at SS 0.63 V 100 C for setup, and hold is also met at FF.

The port budgets are the external share of the cycle. The table derives the
time that is left inside the block before OCV.

=================================  ===========  =========  =================================
Path                               Period       External   Left inside the block
=================================  ===========  =========  =================================
Traversal ports to or from a flop  900 ps       360 ps     900 - 360 - 25 = 515 ps
Fill ports to or from a flop       900 ps       450 ps     900 - 450 - 25 = 425 ps
AXI4-Lite ports to or from a flop  1.8 ns       900 ps     1800 - 900 - 25 = 875 ps
core_clk to cfg_clk, or back       900 ps       none       900 - 25 - 20 = 855 ps
=================================  ===========  =========  =================================

A path between the clocks is at its tightest when it is launched at the
core_clk edge between two cfg_clk edges (or captured there), which leaves one
core_clk period. All outputs are driven straight from flops, and the output
budgets hold the clock-to-output delay and the wire only. The readies are
computed from inputs that arrive 360 ps into the cycle, and their cones are
kept short.

8 Resets
========

Both resets are synchronous and active low. ``core_rst_n`` is timed to
core_clk and ``cfg_rst_n`` to cfg_clk. Each pin is sampled by a register at
every edge of its clock. The edge that first samples it low clears the ready
registers of its ports. The rest of the domain's logic, valid outputs
included, is reset one edge later from the registered sample. The table gives
what each reset clears and what it leaves alone.

==============  ==========================================  ============================================
Reset           Clears                                      Keeps
==============  ==========================================  ============================================
core_rst_n      pipelines, skid buffer, cache valid bits,   CTRL, the AXI4-Lite state, an AXI read of a
                store written bits, the outstanding fill    counter (which returns the counter's
                and its stale flag, the counters            current value)
cfg_rst_n       AXI4-Lite state, CTRL (to 0xF)              the counters (which keep counting), all
                                                            core state and traffic
both            all of the above                            nothing
==============  ==========================================  ============================================

The ready registers cleared first are ``trv_ent_ready``, ``trv_ext_ready``
and ``fil_rsp_ready`` for the core reset, and ``axi_awready``,
``axi_wready`` and ``axi_arready`` for the cfg reset.

The sequence of one reset is the same in both domains, counted in that
domain's cycles. The pin is first low in cycle f.

* Cycle f: a transfer in this cycle is taken by live logic and is then
  discarded with all other work in flight.
* Edge f+1: the ready registers are cleared. A valid output shown in cycle
  f+1 is genuine and may be taken.
* Edge f+2: the rest of the logic is reset. From cycle f+2 all readies and
  valid outputs of the domain are low.
* The pin is first high again in cycle c. The logic is reset for the last
  time at edge c+1, and the readies rise in cycle c+2.

The minimum length is 4 core_clk cycles for ``core_rst_n`` and 4 cfg_clk
cycles (8 core_clk cycles) for ``cfg_rst_n``. The block itself needs two
edges, one to clear the readies and one to reset the logic from the
registered sample, and the cycle of the falling pin adds one transfer that
has to be absorbed. Partners that are reset from the same pin, above all the
fill source, need their own two-edge sampling and one whole handshake cycle
in which both sides of the link are quiet. With four cycles the block's
outputs are quiet from cycle f+2, and its logic is held in reset on edges f+2
to f+5, which covers a partner that samples the pin one edge later than the
block. For the cfg domain the same count in cfg_clk cycles also spans each
transfer between the clocks (a CTRL write seen by the core, a counter value
captured for a read), because each of them is a register transfer that
completes within one cfg_clk cycle.

The fill source must be reset with ``core_rst_n`` and drop every request that
it holds, so that no response from before a core reset reaches the block after
it. The block cannot tell such a response from the answer to a new request for
the same instance ID, and would write a matrix that may have changed across
the reset.

9 Modes, clock gating and scan
==============================

The block has two modes. In ``func`` scan_en is held at 0. In ``shift``
scan_en is held at 1, both clocks run at 10 ns (100 MHz), and each port has a
budget of 4 ns of the 10 ns period.

Every pipeline register group sits behind the clock-gate wrapper
``ixu_clock_gate``, which instantiates ICGx1_ASAP7_75t_R with its test enable
on scan_en. Its enable is the stage's valid and not the stall. At least 92% of
the flip-flops must be behind a gate, counted on the synthesized netlist. If
the cache valid bits, the store written bits and the counters stay ungated
(768 flip-flops), the rule needs at least 9,600 flip-flops in all. The eight
stages of the three lanes alone are expected to exceed that (estimate), so
the remaining control flip-flops fit under the 8% that may stay ungated.

The design has full scan. Flip-flops are replaced by scan flip-flops after the
floorplan and stitched after global placement into eight chains. Chains 0 to
6 hold the core_clk flip-flops, balanced in length, and chain 7 holds the
cfg_clk flip-flops alone, so no chain crosses clocks. The chain lengths follow
from the flip-flop count of the first synthesis. ``scan_out`` is tied to 0 in
the RTL and connected by the stitching.

10 Power and threshold voltage
==============================

Standard-cell power at idle (clocks running, no requests) must be at most 15%
of the full-load power, and at partial load (one entry every 16 cycles, one
exit every 4) at most 35%, at TT 0.70 V 25 C. The workload run of the
testbench has an idle window, a partial-load window and a full-load window
with both links offered in every cycle, and prints their start and end times
as FIGURE lines. The power of each window is computed from that run's
activity, and the two ratios are taken from the three figures.

Clock gating by stage valid stops the lanes' wide accumulators when no pass
is in flight, and the SRAMs are enabled only for an access. The idle power is
left to leakage, the clock tree up to the gates and the ungated flip-flops.
At partial load the activity that follows the entries scales with the ratio
of entry rates, 6/(16 x LANES), and the activity of the exit path with the
ratio of exit rates. The table gives both ratios (estimate).

=====  ==========================  ==========================
LANES  Entry activity              Exit activity
=====  ==========================  ==========================
3      1/16 against 1/2, 12.5%     1/4 against 1/2, 50%
2      1/16 against 1/3, 18.8%     1/4 against 2/3, 37.5%
1      1/16 against 1/6, 37.5%     1/4 against 5/6, 30%
=====  ==========================  ==========================

The lanes and the reciprocal pipes carry most of the activity. With one
lane the partial-load ratio is expected above 35% before leakage is counted.
The choice of LANES after the first synthesis has to take this into account.
With two or three lanes the idle ratio is the binding one.

RVT is the base threshold flavour, used for the flip-flops and the clock tree.
LVT serves most logic, and SLVT is used only where timing needs it, on at most
28% of the cells.

11 Floorplan
============

11.1 Outline
------------

The die is a 3:2 rectangle, wide to tall, at a utilization of 62% that counts
standard cells and macros over the core. The outline below is derived from the
plan's area estimates. The first synthesis replaces them, the regions are
derived again from its areas, and the outline is fixed at RTL freeze.

=======================================  ===========================================
Quantity                                 Derivation (estimate)
=======================================  ===========================================
Macro area                               11 x 16.72 x 42 + 8.36 x 42 = 8,076 um2
Standard-cell area after repair          sum of the regions below, 15,600 um2
Core area at 62%                         (15,600 + 8,076) / 0.62 = 38,190 um2
Core at 3:2                              240 x 160 um (61.7% utilization)
=======================================  ===========================================

11.2 Regions
------------

The regions follow the data flow from west to east. Entries and exits arrive
at the west edge, the store sits next to them, the reciprocals and the result
assembly follow, and the lanes fill the east over the cache row. No region is
planned above 65% cell density. The table gives the regions (x from the west
edge, y from the south edge).

======================  =======================================  ===========  ==================================  ===========
Region                  Units                                    Cells (um2)  Place                               Density
======================  =======================================  ===========  ==================================  ===========
Port strip              entry, exit and result link registers    1,200        x 0 to 15, full height              50%
Store block             five store macros                        macros       x 15 to 58.4, y 0 to 130         
Intake and issue        intake, store schedule, issue, cache     1,000        north of the store block,           44%
                        control                                               x 15 to 60, 2,290 um2 free
Reciprocal and result   two reciprocal pipes, result assembly,   2,000        x 60 to 80, full height             63%
                        skid buffer
Cache row               tag macro, then the pairs of rows 0, 1   macros       x 93.3 to 240, y 0 to 42
                        and 2
Lanes                   three lane columns, lane k over the      11,100       x 80 to 240 north of the cache      60%
                        pair of row k                                         row, 19,150 um2 with the corner
                                                                              west of the cache row
Registers               AXI4-Lite slave, CTRL, counters          300          north edge, in the lanes region
======================  =======================================  ===========  ==================================  ===========

The lanes' density includes the registers.

11.3 Macro rows
---------------

The macros have their signal pins on the west edge on M4 and block M1 to M4.
Two macros form a facing pair when one is mirrored (MY, pins to the east) and
the other is not (R0, pins to the west), with one pin channel between them.
A pair has 2 x 139 signal pins. A channel of 8 um holds 222 M3 and 166 M5
tracks, which leaves room for the vertical escape of those pins beside the
power straps. Each channel is therefore 8 um wide. Each macro sits flush
with the core edge or with its neighbour's halo of 2 um. The rows are derived in the
table.

===========  ==================================================  ======================
Row          Arrangement                                         Size
===========  ==================================================  ======================
Store block  west column u_ray0 to u_ray2 (MY), 8 um channel,    41.44 x 130 um
             east column u_ray3 and u_ray4 (R0)                  (16.72 + 8 + 16.72
                                                                 by 3 x 42 + 2 x 2)
Cache row    8 um channel, u_tag (R0), then the pairs            146.68 x 42 um
             u_mat0/u_mat1, u_mat2/u_mat3 and u_mat4/u_mat5,     (8 + 8.36 +
             each MY then R0, 2 um between neighbours            3 x 41.44 + 3 x 2)
===========  ==================================================  ======================

The store block starts at x = 15 um on the south edge. The cache row ends at
the east edge of the core, and its west end, the tag macro's channel, is at
x = 93.3 um.

11.4 Pins
---------

The signal pins are placed by edge as in the table. The counts follow from the
port widths.

=====  ===========================================================  =====  ==========================================
Edge   Ports                                                        Pins   Placement
=====  ===========================================================  =====  ==========================================
West   entry link 354, exit link 10, result link 332                696    M4 and M6, entries and exits to the north,
                                                                           results to the south
South  fill request 26, fill response 410                           436    west of the cache row
North  AXI4-Lite 98, clocks and resets 4, scan 17                   119    core_clk over standard-cell area near
                                                                           the middle
East   none                                                         0
=====  ===========================================================  =====  ==========================================

On the west edge 696 pins on two layers over 160 um leave 0.46 um per pin on
each layer, about 9 M4 tracks and 7 M6 tracks. The supply pins are on the M7
straps (section 12).

11.5 M7 band
------------

Signals use M2 to M7. M7 is vertical, so the east-west buses (the result bus
of 330 bits and the store data of 640 bits) are budgeted on M2, M4 and M6.
The M6 strap pitch over the macros is set from that count. The top level keeps
a third of the M7 tracks for the SM's load-store return bus. The block leaves
one vertical band of full height free of its own M7 signal wires, as a routing
blockage.

The die has 240 / 0.064 = 3,750 M7 tracks, and a third of them is 1,250
tracks, or 80 um. The band keeps the block's M7 supply straps (section 12),
so it is widened by their share s of the tracks to 80 / (1 - s) um. For
example, strap pairs that cover 0.75 um of every 10.8 um give s = 7% and a
band of about 86 um (estimate). The band is placed where the first global
route shows the least vertical demand. Its x range is fixed with the outline
and given in the Baroghila-IXU Integration Notes, section 6. M8 and M9
belong to the top level.

12 Power grid
=============

The grid uses the layers in the table. The supply pins are on the M7 straps,
where the top level's M8 connects.

=====  ==========  ==========================================================
Layer  Direction   Use
=====  ==========  ==========================================================
M1     rails       standard-cell rails, following the cell pins
M2     rails       standard-cell rails, following the cell pins
M5     vertical    straps over the whole core, crossing each macro's M4 rails
M6     horizontal  straps, pitch set with the east-west bus budget
M7     vertical    straps, supply pins for the top level, kept in the band
=====  ==========  ==========================================================

The static drop must be at most 3% per rail. Static IR is analysed at TT
0.70 V, so the budget is 21 mV on VDD and 21 mV on VSS. It is the block's
share from its M7 pins down. The drop in the top level's grid comes on top
and is budgeted by the top level. The macros' power for the analysis is given in the table
with the current it draws.

===================  =====  ===============  ==============  ==============
Macro                Count  Power each       Current each    Current total
===================  =====  ===============  ==============  ==============
fakeram_256x64       11     3.5 mW           5.0 mA          55.0 mA
fakeram7_256x32      1      2.0 mW           2.9 mA          2.9 mA
===================  =====  ===============  ==============  ==============

The standard-cell current comes from the full-load power analysis. The
estimate below gives the drop for each 100 mW of standard-cell power, spread
evenly over the 240 x 160 um core (3.7 uA per um2 at 0.70 V). It uses the
platform's layer resistances, with M5 straps of 0.12 um, M6 and M7 straps of
0.288 um, M5 and M6 at a pitch of 5.4 um and M7 at 10.8 um, and treats each
strap as fed from both ends.

==========================================  ==============  ===============
Segment                                     Span            Drop (estimate)
==========================================  ==============  ===============
M1 and M2 rails between M5 straps           5.4 um          0.1 mV
M5 straps between M6 straps                 5.4 um          0.3 mV
M6 straps between M7 straps                 10.8 um         0.4 mV
M6 straps across a band without M7 straps   80 um           21 mV
==========================================  ==============  ===============

With the M7 straps kept everywhere, the drop is a small part of the 21 mV
budget, and the strap pitches are set by routing rather than by IR. A band
without M7 straps would use the whole budget at 100 mW in its middle, which
is why the straps continue through it. Over each SRAM, M5 straps cross the
macro's M4 supply rails (54 VDD rails at 0.768 um pitch), and three straps
give 162 vias for the 5 mA of a macro.

13 Verification and sign-off
============================

The specification and the bit-exact reference model in Python come first. The
model gives the lane operation, the reciprocal and the entry transform, and a
small transaction model of the store, the cache and the counters. Its
exhaustive reciprocal check gives the accuracy figure of section 4.2. The save, restore, miss and fill protocol is model-checked in
Murphi (section 3.8). The models are run by ``make model`` outside CI.

The self-checking testbench is written from the specification, not from the
RTL. Its runs, at most twelve and 40 seconds together, are listed in the
table.

============  ===============================================================
Run           Checks
============  ===============================================================
workload      idle, partial-load and full-load windows, FIGURE lines for the
              throughput goals and the power windows
latency       entry latency on an uncontended hit (17, or 18 with one lane)
              and the largest restore latency over all traffic, phase
              changes and misses included
saturate      both links offered in every cycle, throughput, no exit starved
reentry       one ray saved twice then restored, conflict misses on one set,
              exit with no entry, entry and exit of one ray in one cycle and
              one cycle apart, an entry behind a miss on the same instance
              after an invalidate
invalidate    invalidate between a miss and its fill, an invalidate swept
              from two cycles before to two after a fill response, with
              and without a stall, unexpected and mismatching fills,
              cache enable 0
resets        each reset alone and both together at minimum length, in each
              cycle of a handshake, an access in the first cycle after reset,
              a fill matrix that changes across the core reset
fpcorner      the model's lane and reciprocal vectors through the block,
              special values, the zero-sign case
axi           every register, write-to-clear, the enables
backpressure  result-link stalls at random and in long stretches, the STALLS
              counter
random        long mixed traffic with a second seed
============  ===============================================================

Sign-off is the installed ``signoff`` command with the configuration in
``signoff/``, which includes the locked limits. It checks the testbench on the
RTL and on the netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC, LVS, the
throughput and latency goals, and power on the workload. Only SIGNOFF PASS is
sign-off, and each item that is not met stands in ``signoff/pending`` with
its figure.

CI runs the lock, design and bench checks of the command on each change,
mutants from the first passing testbench on and coverage from RTL freeze on.
It also runs the flow at full size through detailed routing, an equivalence
check of the last netlist against the RTL, the command's early check on the
placed design, and the project's floorplan check (utilization, keep-outs, pin
sides, macro orientation, scan chains and routing layers). ``make signoff``
rebuilds the block from a clean checkout to GDS outside CI and runs the
command together with the project's own scripts for what the command does not
measure: the clock-gated share, the SLVT share, the two power ratios, skew and
insertion delay, a scan shift simulation through all chains, and a
four-state simulation in which no control output is unknown after reset.

At this revision the reference model's reciprocal check has been run, and
the protocol models have run in part (section 3.8). The testbench, synthesis,
the flow and sign-off have not been run, and all other figures in this document are estimates with their
derivation.
