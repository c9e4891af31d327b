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
the saved world-space ray without any arithmetic. The block is closed as one
flat ASAP7 level (top module ``ixu``) at 900 ps, with 12 SRAM macros and
77,508 standard cells in the first synthesis (synth-1).

The number of transform lanes is set by the parameter ``LANES`` (1 to 3) in
the package ``ixu_pkg``. The first synthesis chose the value whose cell count
comes nearest to the planned 84,000. Three lanes gave 77,508 cells and two
lanes 57,663, so ``LANES`` is 3. One lane was not synthesized, because it can
only be smaller still. The ports, payload fields, registers and the outcome
of colliding requests are specified in the Baroghila-IXU Interface
Specification. This document gives the design behind them.

This document describes releases 1.1, 2.0, 2.1, 2.2 and 2.3. Release 1.1 was
made as an ECO on the routed layout of release 1.0. Release 2.0 (revision 2.0
of this document, section 14) is release 1.1's function at 833 ps (1.20 GHz),
as a new implementation in release 1.0's slot and pins. Release 2.1 (revision
2.1, section 15) adds a register bit that selects the cache set of release
1.0, made as a metal-only ECO on the routed layout of release 2.0. Release 2.2
(revision 2.2, section 16) implements release 2.1's function again at 833 ps
with a clock network planned for power. Release 2.3 is release 2.2 with
``axi_bvalid`` and ``axi_rvalid`` cleared at the first edge of a cfg reset
(section 8). The releases are given in the table.

=======  ====================================================================
Release  Change
=======  ====================================================================
1.0      first release
1.1      cache set hashed from all three bytes of the instance ID (section
         3.3), so that instances that differ only in bits 23:8 no longer share
         a set
2.0      the 1.20 GHz speed grade: release 1.1's function, cycle for cycle,
         at 833 ps, with stage-3 registers of the lanes replicated by bit
         group and 910 spare cells (section 14)
2.1      direct-set mode: CACHE bit 0 selects the set ID[7:0] of release
         1.0 in place of the hash, with an invalidate on every change, made
         with the spare cells of release 2.0 in metal only (section 15)
2.2      release 2.1's function, RTL and pins implemented again at 833 ps
         with a clock network planned for power and spare flops behind spare
         clock gates (section 16)
2.3      AXI4-Lite reset: ``axi_bvalid`` and ``axi_rvalid`` cleared with the
         readies at the first edge of a cfg reset (section 8), made with the
         spare cells of release 2.2 in metal only, with no other change
=======  ====================================================================

2 Units
=======

The block consists of the units below. The cell counts are those of the first
synthesis (synth-1), with the plan's estimate beside them.

=================  ==============  ===========================================  ========  ==========
Unit               Module          Function                                     Cells     Estimate
=================  ==============  ===========================================  ========  ==========
Intake             ``ixu_intake``  entry and exit intake, store port schedule,  432       5,000
                                   exit refusal, result-link slot table
Transform cache    ``ixu_xcache``  hit stage, 256 valid bits, tag compare,      2,341     1,500
                                   miss and fill, seven macros
Issue              ``ixu_issue``   pass sequencing over the lanes, ray          2,645     1,500
                                   sideband
Transform lanes    ``ixu_lane``    fused three-term dot product plus offset     19,692    3 x 21,000
                                                                                19,393
                                                                                19,749
Reciprocal array   ``ixu_recip``   seed table and Newton step, two pipes        2,275     2 x 4,000
                                                                                2,182
Result             ``ixu_result``  result assembly, restore delay register,     4,262     3,000
                                   output register, skid buffer, stall
Saved-ray store    ``ixu_store``   five macros, 256 written bits, read capture  1,758     300
Registers          ``ixu_regs``    AXI4-Lite slave, CTRL, eight event counters  1,329     1,800
Top level          ``ixu``         cells that synthesis keeps outside the       1,450     none
                                   units
Total              ``ixu``                                                      77,508    84,000
=================  ==============  ===========================================  ========  ==========

The three lanes hold 76% of the cells. The block came out 7.7% below the plan.
The lanes, the reciprocal pipes and the intake are smaller than estimated, and
the result, the issue unit, the cache and the store are larger.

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
              matrix macros are read at the instance's set (section 3.3).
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

3.3 Lookup, miss, fill and replay
---------------------------------

The cache has 256 sets. The set of an instance is the XOR of the three bytes
of its ID, and its tag is ID[23:8]::

    set = ID[7:0] ^ ID[15:8] ^ ID[23:16]

Set and tag together identify the instance, because
ID[7:0] = set ^ ID[15:8] ^ ID[23:16]. Release 1.0 took ID[7:0] as the set.
Instances that differ only in bits 23:8 (0x000100, 0x000200, 0x000300) then
shared set 0, and a ray stream that alternated between them missed on every
entry. The hash places them in sets 0x01, 0x02 and 0x03. Instances with equal
hashes share a set instead, such as 0x000105 and 0x000206 (set 0x04). The
set is used in the five places given in the table, and each forms it from
the instance ID that it holds.

==============================================  =================================
Use of the set                                  Instance ID taken from
==============================================  =================================
Macro address of a lookup (entry move)          entry's ID field, as the hit
                                                stage loads it
Valid bit sampled with the lookup               entry's ID field
Macro address of the repeated read in a stall   hit-stage ID register
Macro address of a fill write                   fill receive register
Valid bit set by a fill                         fill receive register
==============================================  =================================

An entry moves from the intake register into the hit stage when the hit stage
is empty or when the entry ahead of it is in its last issue cycle. In the
cycle of that move it reads the tag macro and the six matrix macros at its set
and samples that set's valid bit, and its hit check follows in the next cycle.
The issue is always free in that cycle, so a hit is issued in the cycle of its
hit check. An entry that does not wait moves in cycle a+1 and is checked and
issued in cycle a+2, as in section 3.1. An entry that waits in the intake
register reads the macros only when it moves, so its hit check uses data read
after every earlier fill write, and an entry of the same instance behind a
miss hits on the new fill. No macro read is made in the cycle of a fill write.
The two cannot meet, because the hit stage holds the waiting entry in that
cycle.

On a miss the entry stays in the hit stage, and the entries behind it wait in
the intake register and on the entry link. Its save is still written in cycle
a+2. Exits keep flowing and see the new save. The block raises
``fil_req_valid`` with the instance ID on ``fil_req_inst`` and holds both
until ``fil_req_ready``. Only one fill is outstanding. A request counts as
outstanding from its transfer until its response is used or dropped, and a
response can answer only a request transferred in an earlier cycle.

A response is a match when its instance ID equals the outstanding request's
and it is not stale. The fill receive register takes the response, and a match
is used in the next cycle that a stall does not freeze. In that cycle, when
cache enable is 1, it is written to the tag macro and the six matrix macros at
the set of its instance ID, and that set's valid bit is set. The waiting entry
is issued with the response's matrix directly, whatever the cache enable. Its
result goes to the link 15 cycles after that issue (16 with one lane), claimed
at the issue as on a hit. The replay never waits for the issue pacing, because
the entry entered the hit stage only after the entry ahead had issued all its
passes. This holds for any fill latency, with one lane too. Because the replay
does not read the macros again, an entry completes even when the cache is
disabled or when another fill has since replaced the set. With cache enable 0
all lookups miss, fills write nothing, and each entry fetches its matrix once.
The cycles between the miss, the request and the response depend on the fill
source and are not fixed at the ports.

An invalidate (CTRL bit 4) clears all valid bits at the edge that ends the
core_clk cycle in which it reaches the core. It marks stale the outstanding
request, a request transferred in the same cycle, a response transferred in
the same cycle, and a response held in the fill receive register. A response
is therefore stale when an invalidate falls in any cycle from its request's
transfer up to its fill write. A stale response is dropped and counted in
DROPS, and the waiting entry sends a new request. An invalidate in the cycle
of a fill write drops that response, and the valid bit stays clear.

An entry whose hit check is in the cycle of the invalidate still uses the old
matrix, and one whose hit check is in a later cycle misses. Once checked, an
entry stays in the hit stage only when a result-link stall holds it. During
the stall the macros are read again at the set of the hit-stage entry, and an
invalidate clears the sampled valid bit, so the check after the stall sees the
invalidate, and a hit is issued only from a cycle in which it hits.

All other responses are accepted, dropped and counted in DROPS: a response
with no request outstanding and one with another instance ID. HITS and MISSES
count the first hit check of an entry that is not held by a stall, and FILLS
counts the matching responses used for a replay.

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
cycle never moves. Two entries cannot claim one cycle, because issues are at
least two cycles apart. An exit's claim is at most five cycles ahead and
cannot take a cycle that a later issue needs. An exit transferred in cycle b
takes link cycle b+4 if no entry and no earlier exit has claimed it, else b+5
if that is free.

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

The save, restore, miss and fill rules are checked by two Murphi models. The
message model takes entries, exits, fill requests and responses, foreign
responses, invalidates, results and core resets as atomic steps, with two ray
slots, two instances in one cache set and up to two entries and two exits in
flight. The pipeline model follows the intake pipeline cycle by cycle with
the store port, the exit gap, the result-link slots, the valid bits and tags,
the single-port cache macros, the fill request with its receive register and
stale flag, the invalidate, cache enable and the result-link stall. The
pipeline model is checked in two parts, because the whole did not finish
within the five-minute limit. The schedule part keeps exits, the store and
the slot table with one ray slot and one cached instance whose invalidate and
fill timing are free, so that replays fall in every phase. The cache part has
two sets with two instances each and no exits or slot table. Both models give
each instance a set and a tag that together identify it, as both releases
do, so their results do not depend on the set function. They were not
changed for release 1.1.

The pipeline model found four faults in the earlier rules. Sections 3.3 and
3.7 contain the fixes.

* An invalidate that reached the core in the cycle of the fill response, or
  while the response waited in the receive register during a stall, left the
  response unmarked. The entry was replayed with the old matrix, and the old
  matrix was cached.
* An entry that waited in the intake register behind a miss kept the macro
  read of its own cycle a+1. After an invalidate and a refill it hit on the
  old matrix.
* With two lanes, a hit that waited in the hit stage for the issue pacing kept
  its first hit decision and was issued with a matrix invalidated in the
  meantime.
* With one lane, a fill that came back within a few cycles was replayed while
  the entry ahead was still issuing, so that two passes met on one lane.

The model settled the open points as written in sections 3.3 and 3.7. The
invalidate takes effect at the next edge, clear wins over a fill write in the
same cycle, the fill handshakes and the invalidate go on during a stall, an
entry's save is written in cycle a+2 whatever stage holds it, and cache
enable acts on the hit check and the fill write of its own cycle.

The models fix the last two faults by holding a hit or a replay in the hit
stage until the pacing allows and by repeating the hit check meanwhile. The
RTL instead admits an entry to the hit stage only in the last issue cycle of
the entry ahead (section 3.3), so no hit and no replay waits for the pacing.
The models do not contain that admission rule. Their results cover the rules
of sections 3.3 to 3.7, and the admission rule itself is exercised only by
the testbench, with three lanes (section 13).

The table gives the results of one run of the models' run script with four
threads, which took 2 min 9 s and exited with 0. Each configuration ran
under a five-minute limit. The configurations that end in a broken rule pass
only when the verifier rejects them, which shows that the properties can
fail.

=========================  =====  ============================================  =========  =====
Configuration              Lanes  Result                                        States     Time
=========================  =====  ============================================  =========  =====
messages                   n/a    no error, every request can be answered       2,072,781  21 s
intake_schedule_l3         3      no error                                      505,561    17 s
intake_schedule_l2         2      no error                                      256,950    8 s
intake_schedule_l1         1      no error                                      172,817    5 s
intake_cache               3      no error                                      9,792      1 s
intake_cache_l2            2      no error                                      14,928     1 s
intake_cache_l1            1      no error                                      52,928     3 s
intake_cache_stall         3      no error                                      10,016     0 s
intake_cache_enable        3      no error                                      24,160     3 s
intake_late_invalidate     3      rejected, stale matrix (first fault above)
intake_held_read           3      rejected, stale matrix (second fault)
intake_latched_hit         2      rejected, stale matrix (third fault)
intake_unpaced_refill      1      rejected, issue pacing (fourth fault)
intake_held_refill         1      rejected, stale matrix (held replay kept
                                  across an invalidate)
intake_no_gap              3      rejected, store read meets a save
intake_fixed_restore       3      rejected, exit refused too long (b+4 only)
intake_wait_bound_1        3      rejected, exit refused too long (bound 1)
messages_early_restore     n/a    rejected, restore empty flag
messages_reset_response    n/a    rejected, stale matrix (fill response kept
                                  across a core reset)
=========================  =====  ============================================  =========  =====

The schedule parts show, for each lane count, that a store read never meets a
save, that restores return the latest older save or the empty result, that
no link cycle carries two results, that the issue pacing holds, that an
undelayed hit issues in its first hit-stage cycle, and that an offered exit
is refused in at most two unstalled cycles in a row. The bound of two is
tight, because the same model with a bound of one fails. The cache parts show
one outstanding fill and that every entry is issued with a matrix fetched
after the last invalidate. The message model shows the same for restores and
matrices with two ray slots and core resets, and that from every reachable
state all accepted requests can still be answered. That is a check that no
state traps the requests (AG EF), not a liveness proof under fairness.

Both models leave out the arithmetic, the AXI4-Lite side, the event counters
and all payload fields but the ray ID and the instance ID, and they hold the
entry and exit enables at 1. Neither sends a second response with the
outstanding instance ID, which the fill source does not send. The message
model has no timing and performs store accesses in acceptance order by
construction, so it checks the consequence of the ordering rule and not the
schedule that produces it. The pipeline model leaves out the following.

* The lanes, the reciprocal pipes and the result register are folded into
  the slot table, so the entry and restore latencies hold by construction
  and only the schedule that produces them is checked.
* The skid buffer, the output register and the restore delay register are
  not modelled. The schedule part leaves the stall out, because it freezes
  the pipeline in lockstep, and the cache part models it.
* The schedule part has one ray slot. With two it did not finish (2.59
  million states after 290 s with 480,000 still queued).
* Core reset is in the message model only.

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
                                        (8.36 x 42 um)        index the instance's set (section 3.3)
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
0x08    CACHE     0           [0] direct set (release 2.1, section 15.1)
0x10    ENTRIES   0           entries transferred
0x14    EXITS     0           exits transferred
0x18    HITS      0           entries whose first lookup hit
0x1C    MISSES    0           entries whose first lookup missed
0x20    FILLS     0           matching fill responses used
0x24    EMPTY     0           restores with empty = 1
0x28    STALLS    0           core cycles with trv_res_valid = 1 and trv_res_ready = 0
0x2C    DROPS     0           fill responses dropped
======  ========  ==========  =========================================================

Offset 0x08 reads 0 and ignores writes up to release 2.0. The enables reset
to 1, and the block works without software. The counters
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

Inside the block the cfg_clk tree of 50 flip-flops is delayed at its pin, so
that the mean clock arrival of its registers equals that of core_clk at FF,
where the hold checks between the clocks bind. Without that delay its
registers were clocked 114 ps before those of core_clk (route-1), and every
path from cfg_clk into core_clk needed as much hold delay.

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
registers of its ports, and in the cfg domain the valid outputs as well. The
rest of the domain's logic, the core domain's valid outputs included, is
reset one edge later from the registered sample. The table gives what each
reset clears and what it leaves alone.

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

The registers cleared first are ``trv_ent_ready``, ``trv_ext_ready`` and
``fil_rsp_ready`` for the core reset, and ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` for the cfg reset. The
AXI4-Lite valids are cleared at the first edge because a slave in reset must
drive them low (AMBA AXI and ACE Protocol Specification, section A3.1.2).

The sequence of one reset is counted in that domain's cycles, with the pin
first low in cycle f.

* Cycle f: a transfer in this cycle is taken by live logic and is then
  discarded with all other work in flight.
* Edge f+1: the registers listed above are cleared. A valid output of the
  core domain shown in cycle f+1 is genuine and may be taken.
* Edge f+2: the rest of the logic is reset. From cycle f+2 all readies and
  valid outputs of the domain are low.
* The pin is first high again in cycle c. The logic is reset for the last
  time at edge c+1, and the readies rise in cycle c+2, ``axi_awready`` and
  ``axi_wready`` only when a write is offered in cycle c+1.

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
transfer between the clocks, because each of them completes within one
cfg_clk cycle. A CTRL write acts in the core within the two core_clk cycles
after the edge that ends its transfer (Baroghila-IXU Interface
Specification, section 9), and a counter value is captured for a read at a
cfg_clk edge.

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
on scan_en. A pipeline stage is enabled by its valid and not the stall. The
cache valid bits, the store written bits and the counters are gated as well,
with their reset, write and count conditions as enables. At least 92% of the
flip-flops must be behind a gate. The first synthesis has 11,865 flip-flops,
of which 11,756 (99.1%) are gated (synth-1).

The design has full scan. Flip-flops are replaced by scan flip-flops after the
floorplan and stitched after global placement into eight chains. Chains 0 to
6 hold the core_clk flip-flops, balanced in length, and chain 7 holds the
cfg_clk flip-flops alone, so no chain crosses clocks. ``scan_out`` is tied to
0 in the RTL and connected by the stitching.

10 Power and threshold voltage
==============================

Standard-cell power at idle (clocks running, no requests) must be at most 15%
of the full-load power, and at partial load (one entry every 16 cycles, one
exit every 4) at most 35%, at TT 0.70 V 25 C. The workload run of the
testbench has an idle window, a partial-load window and a full-load window
with both links offered in every cycle, and prints their start and end times
as FIGURE lines. The power of each window is computed from that run's
activity, and the two ratios are taken from the three figures.

Clock gating by stage valid stops the lanes' wide accumulators when no pass is
in flight, and the SRAMs are enabled only for an access. The idle power is
left to leakage, the clock tree up to the gates and the few ungated flip-
flops. The table gives the first figures, from the project's power check on
the placed netlist of place-1 at TT with the workload run's activity. They are
early figures, taken before the clock tree and without parasitics. The clock
tree adds power to every window, so both ratios will rise.

=========  ==========  ==============  =====
Window     Power       Share of full   Limit
=========  ==========  ==============  =====
Idle       0.43 mW     1.1%            15%
Partial    6.71 mW     16.6%           35%
Full       40.3 mW     100%
=========  ==========  ==============  =====

RVT is the base threshold flavour, used for the flip-flops and the clock tree.
LVT serves most logic, and SLVT is used only where timing needs it, on at most
28% of the cells. SLVT cells are 4.4% of the synthesized netlist (synth-1).

11 Floorplan
============

11.1 Outline
------------

The die is a 3:2 rectangle, wide to tall, with a margin of 1.08 um around the
core. The core is sized so that the standard cells, each flip-flop counted at
the size of its scan flip-flop, and the macros fill 62% of it. The table
derives the outline of the first placement (place-1) from the areas of the
first synthesis.

===========================  ==========================  ===========================================
Quantity                     Value                       Derivation
===========================  ==========================  ===========================================
Standard-cell area           11,839 um2                  synth-1, flip-flops at scan size
Macro area                   8,076 um2                   11 x 16.72 x 42 + 8.36 x 42
Core area at 62%             32,121 um2                  (11,839 + 8,076) / 0.62
Core                         218.70 x 145.26 um          538 rows of 0.27 um, 4,050 sites of
                             (31,768 um2)                0.054 um
Die                          220.86 x 147.42 um          core and 1.08 um on each side
Starting utilization         62.7%                       (11,839 + 8,076) / 31,768
Placed utilization           64.8%                       place-1, (12,304 + 8,281) / 31,768, cells
                                                         after repair, macros and taps
===========================  ==========================  ===========================================

The core came out 1.1% below the area aimed at, so the cells and macros start
at 62.7% of it rather than 62%.

The RTL is frozen with this outline (commit f62db33). The die of
220.86 x 147.42 um, the core of 218.70 x 145.26 um, the M7 band at x = 0 to
80 um and the pin ranges of section 11.4 are fixed from then on. An RTL change
after the freeze needs a reason from a report, a review or a failing test.
The floorplan script takes the die as a setting and only reports the
utilization that a netlist gives in it. Until the stale-flag fix of DR-18 it
derived the outline from each synthesis. After that fix synthesis gave 819
fewer cells (76,689), and the die shrank to 220.48 x 147.15 um. The
sign-off goal on the die area caught it, and the floorplan check now compares
the die with the frozen outline.

11.2 Regions
------------

The regions follow the data flow. Entries and exits arrive on the upper half
of the west edge and results leave on its lower half, so the units that take
a ray in and give it back sit in the rows beside the store block. Fill
responses arrive on the south edge, and the lanes take their operands from
the cache row and fill the east above it. Each region is named by the
instance patterns of its units, and a cell belongs to the first region whose
pattern it matches. The regions are not fenced in placement. No region is
planned above 65% cell density, and on the placed layout each region must
hold at least 75% of its units' cell area and stay under 70% cell density
(floorplan check).

Two units are split by function. The cache's hit stage (valid bits, the
ray's origin, direction and tmax, and its unnamed logic) serves the intake
and goes west, while its fill response and matrix registers stay over the
cache row. The issue unit's ray sideband runs to the result in the west,
while the lanes' a and c operands, loaded from the matrix registers, sit
over the cache row and the b operands and the pass control with the lanes.

The cache region reaches 2.97 um (11 rows) over the halo of the cache row.
That band holds the cache's output registers, the matrix and the lanes' a
and c operands (280 um2 at scan size), at the planned density over the
153 um of rows. With the region ending at the halo, its top ran through
that cluster and only 74.7% of the unit lay inside it (close-0).

The table gives the regions in die coordinates. The planned cell areas are
those of the closing synthesis at scan size, as the floorplan reports them,
and the room is the region less the macros and their halos. The placed
figures are those of the floorplan check on the placement of close-1. The
95 um2 of top-level cells belong to no region.

=======  ==================================  ======================  =======  ======  =======  ======  =======
Region   Units                               Place (um)              Planned  Room    Planned  Placed  Placed
                                                                     um2      um2     density  share   density
=======  ==================================  ======================  =======  ======  =======  ======  =======
West     intake, cache hit stage, store      x 1.08 to 66.02,        2,619    5,351   48.9%    99.1%   57.4%
         control, result, reciprocals,       full height
         registers, issue ray sideband
Cache    cache fill and matrix registers,    x 66.02 to 219.78,      454      1,833   24.8%    90.2%   45.5%
         lane operands a and c               y 1.08 to 47.05
Lanes    three lanes, lane operands b,       x 66.02 to 219.78,      8,603    15,267  56.4%    94.6%   55.6%
         pass control                        y 47.05 to 146.34
=======  ==================================  ======================  =======  ======  =======  ======  =======

The placed density counts every cell whose centre lies in the region, taps
and repair buffers included. The west region holds the port strip of 14 um,
the least that still gets taps beside a macro, the store's channel and the
rows north of the store block. The densest 20 um square of the placement is
at 66.1% (close-1).

11.3 Macro rows
---------------

The macros have their signal pins on the west edge on M4 and block M1 to M4.
Two macros form a facing pair when one is mirrored (MY, pins to the east) and
the other is not (R0, pins to the west), with one pin channel between them.
Every net of a pair leaves its channel on the vertical layers M3 and M5,
which have 27.8 and 20.8 tracks per um. The M5 straps take 7% of M5, and 15%
of the rest is kept for hold buffers at the macro inputs, so a channel carries
40.1 nets per um. A channel is as wide as its nets need, rounded up to 0.5 um,
and at least 8 um. The table derives the channels.

=============  ===========================================  =========  ============================
Channel        Macros whose nets cross it                   Nets       Width
=============  ===========================================  =========  ============================
Store block    u_ray0 and u_ray1 (west), u_ray3 and u_ray4  522        522 / 40.1 = 13.0, 13.5 um
               (east), the macros below the top of the
               shorter column
Matrix pair    the two macros of the pair                   266        266 / 40.1 = 6.6, 8 um
=============  ===========================================  =========  ============================

Each of these macros has 64 write-data and 64 read-data nets of its own and
shares the address, chip enable and write enable, 10 nets, with its
neighbours, which gives 4 x 128 + 10 = 522 and 2 x 128 + 10 = 266.

Every macro has a halo of 1 um and sits flush with the core edge or with its
neighbour's halo. The platform's usual halo of 2 um would take 14 um more
along the south edge, and only 11.1 um are left between the rows at 62%. The
rows are given in the table.

===========  ====================================================  =======================
Row          Arrangement                                           Size
===========  ====================================================  =======================
Store block  west column u_ray0 to u_ray2 (MY) at x = 16.08,       48.94 x 128 um
             13.5 um channel, east column u_ray3 and u_ray4 (R0)   (16.72 + 1 + 13.5 + 1
             at x = 48.30, from the south edge                     + 16.72 by 3 x 42 + 2)
Cache row    u_tag (R0) at x = 78.10, then the pairs u_mat0 and    141.68 x 42 um
             u_mat1, u_mat2 and u_mat3, u_mat4 and u_mat5, each    (8.36 + 3 x 43.44
             MY then R0 around an 8 um channel, 1 um between       + 3 x 1)
             neighbours, ending at the core's east edge
===========  ====================================================  =======================

The tag macro's pins face west towards the store block. Between the store's
east column and the tag macro lie 11.1 um of cells outside the halos, more
than the 8 um channel that the tag needs.

11.4 Pins
---------

The signal pins are placed by edge as in the table. The counts follow from
the port widths, and the floorplan check confirmed the edge and layer of all
1,251 pins in place-1.

=====  ==========================================  =====  ===============  ====================================
Edge   Ports                                       Pins   Layers           Placement
=====  ==========================================  =====  ===============  ====================================
West   entry link 354, exit link 10, result link   696    M4 (401),        results from y = 1.08 to 70.37 um,
       332                                                M6 (295)         entries and exits above, split in
                                                                           proportion to the pin counts
South  fill request 26, fill response 410          436    M5               x = 1.08 to 78.10 um, west of the
                                                                           cache row
North  AXI4-Lite 98, clocks and resets 4, scan 17  119    M5               core_clk at x = 110.4 um, over
                                                                           standard cells near the middle
East   none                                        0
=====  ==========================================  =====  ===============  ====================================

On the west edge 696 pins on two layers over 145.26 um leave 0.42 um per pin
on each layer, about 8.7 M4 tracks or 6.5 M6 tracks. The supply pins are on
the M7 straps (section 12).

11.5 M7 band
------------

Signals use M2 to M7. M7 is vertical, so the east-west buses (the result bus
of 330 bits and the store data of 640 bits) are budgeted on M2, M4 and M6.
The top level keeps a third of the M7 tracks over the block for the SM's
load-store return bus. The block therefore leaves one vertical band of full
height free of its own M7 signal wires, as a routing blockage. M8 and M9
belong to the top level.

The band keeps the block's M7 supply straps (section 12). A strap of 0.288 um
with its spacing covers 6 tracks of 0.064 um, so a VDD and VSS pair every
10.8 um takes 12 of 168.75 tracks, or 7.1%. The band's width is derived in
the table.

================================  =======================================
Quantity                          Derivation
================================  =======================================
M7 tracks over the die            220.86 / 0.064 = 3,451
A third of them                   1,150 tracks, 73.6 um
Band with the straps' share       73.6 / (1 - 0.071) = 79.3, 80 um
Free tracks in the band           1,161 (floorplan check on place-1)
================================  =======================================

The band is placed at x = 0 to 80 um. A global route without the band
measured the vertical demand in 10 um columns (place-1), and the west window
of 80 um had the least, 26.2% of its vertical tracks against about 31% over
the die. The band covers the port strip, the store block and the reciprocal
and result column. The lane columns, east of x = 81.7 um, keep all their M7
tracks.

12 Power grid
=============

The grid uses the layers in the table. The supply pins are on the M7 straps,
where the top level's M8 connects.

=====  ==========  ==================  ==============================================
Layer  Direction   Width and pitch     Use
=====  ==========  ==================  ==============================================
M1     rails       0.018 um            standard-cell rails, following the cell pins
M2     rails       0.018 um            standard-cell rails, following the cell pins
M5     vertical    0.12 um, 5.4 um     straps over the core, and over each macro
                                       crossing its M4 rails
M6     horizontal  0.288 um, 5.4 um    straps
M7     vertical    0.288 um, 10.8 um   straps, supply pins for the top level, kept
                                       in the band
=====  ==========  ==================  ==============================================

The static drop must be at most 3% per rail. Static IR is analysed at TT
0.70 V, so the budget is 21 mV on VDD and 21 mV on VSS. It is the block's
share from its M7 pins down. The drop in the top level's grid comes on top
and is budgeted by the top level. The macros' power for the analysis is given
in the table with the current it draws.

===================  =====  ===============  ==============  ==============
Macro                Count  Power each       Current each    Current total
===================  =====  ===============  ==============  ==============
fakeram_256x64       11     3.5 mW           5.0 mA          55.0 mA
fakeram7_256x32      1      2.0 mW           2.9 mA          2.9 mA
===================  =====  ===============  ==============  ==============

The estimate below gives the drop for each 100 mW of standard-cell power,
spread evenly over the 218.70 x 145.26 um core (4.5 uA per um2 at 0.70 V). It
uses the platform's layer resistances with the strap widths and pitches of
the table above, and treats each strap as fed from both ends.

==========================================  ==============  ===============
Segment                                     Span            Drop (estimate)
==========================================  ==============  ===============
M1 and M2 rails between M5 straps           5.4 um          0.1 mV
M5 straps between M6 straps                 5.4 um          0.4 mV
M6 straps between M7 straps                 10.8 um         0.5 mV
M6 straps across a band without M7 straps   80 um           25 mV
==========================================  ==============  ===============

With the M7 straps kept everywhere, the drop is about 1 mV for each 100 mW,
so strap pitches are set by routing rather than by IR. At the early
full-load figure of 40.3 mW (section 10) it is about 0.4 mV. A band without
M7 straps would exceed the budget at 100 mW in its middle, which is why the
straps continue through it. Over each SRAM, M5 straps cross the macro's M4
supply rails (54 VDD rails at 0.768 um pitch), and three straps give 162 vias
for the 5 mA of a macro. Static IR has not been analysed yet.

13 Verification and sign-off
============================

13.1 Models
-----------

The specification and the bit-exact reference model in Python come first. The
model gives the lane operation, the reciprocal and the entry transform, and a
small transaction model of the store, the cache and the counters. Its
exhaustive reciprocal check gives the accuracy figure of section 4.2. The
save, restore, miss and fill protocol is model-checked in Murphi with the
results of section 3.8.

13.2 Testbench
--------------

The self-checking testbench is written from the specification, not from the
RTL. It keeps its own model of the block and compares every result in full.
The model follows the pipeline of sections 3.3 to 3.7 cycle by cycle: the
intake register, the hit stage, the fill receive register, the link slots,
the output register, the skid buffer and the freeze. A CTRL write acts on the
core in the cycles that the Baroghila-IXU Interface Specification, section 9,
gives, so every race between an invalidate and a lookup or a fill has one
outcome. The testbench checks ``trv_res_valid`` and the kind of each result,
``trv_ext_ready``, ``fil_rsp_ready``, the latencies, the fill requests and the
AXI4-Lite responses in every cycle, and reads the counters at quiet points.
Inputs change a quarter period after the falling edge of core_clk, and every
output is checked again just before the rising edge. Its twelve runs, the
most that the sign-off command takes, are listed in the table.

====================  ===============================================================
Run                   Content
====================  ===============================================================
workload              idle, partial-load and full-load windows with their FIGURE
                      lines
latency               isolated and paced hits, misses, partial load and a changing
                      entry phase with exits always offered, FIGURE entry_latency
                      and restore_latency
saturate              both links offered in every cycle, all hits and then conflict
                      misses, throughput and the longest exit wait
reentry               one ray saved twice, two instances on one set, empty
                      restores, entry and exit of one ray in one cycle and one
                      cycle apart, exits while an entry waits for its fill
invalidate            invalidate between a miss and its fill, unexpected and
                      mismatching fill responses, cache enable 0
resets                core reset in each cycle around the entry, exit and fill
                      handshakes, cfg reset around the AXI4-Lite handshakes, both
                      together, all at minimum length, a fill matrix changed across
                      a core reset, a response to a request from before a core
                      reset sent after it, each reset alone and both together in
                      mid-traffic, and each reset falling in each core_clk cycle
                      around a counter read, a CTRL read, a CTRL write and a counter
                      clear, with an access in the first cycle after each reset
fpcorner              the reference model's lane and reciprocal vectors, zeros,
                      infinities, NaN, subnormals, overflow and cancellation
axi                   every register, write to clear, unused offsets, wstrb,
                      concurrent read and write, the four enables, address and data
                      offered in different cycles
backpressure          ``trv_res_ready`` low at random, in long stretches and for
                      single cycles at every point, the STALLS counter
random (seed 2)       long random traffic with misses, stalls, core resets and CTRL
                      changes at quiet points
random (seed 3)       as random (seed 2), with another seed
fillrace              invalidate reaching the core from before to after a fill
                      response and a hit check, in both cfg_clk phases, with and
                      without a stall, an entry behind a waiting one after an
                      invalidate or a core reset, misses of two instances back to
                      back with an immediate fill source
====================  ===============================================================

The testbench's model forms the set of section 3.3 by itself. A use of the
set that took ID[7:0] instead would go unseen for every ID whose bytes 15:8
and 23:16 are equal, because they cancel in the hash (0x050505 falls in set
0x05 either way). Every run that exercises a use of the set therefore draws
its instance IDs with ID[15:8] != ID[23:16]. Each such run checks its pool
of instance IDs at its start, before any traffic, and fails unless the sets
are distinct among the instances on which it expects hits and equal among
those that it expects to conflict.

Two streams show the change of release 1.1. Each runs inside an existing
run with FIGURE lines of its own, so the bench keeps its twelve runs. The
table gives the streams.

======  =======  =========================================================  ==================
Stream  Run      Content                                                    FIGURE lines
======  =======  =========================================================  ==================
stride  latency  Four rounds through the 16 instances 0x000100 x k (k = 1   stride_lookups,
                 to 16), which differ only in bits 23:8. With the set of    stride_hits,
                 release 1.0 every lookup after the first round misses.     stride_misses
                 With the hash 48 of the 64 lookups hit.
pair    reentry  The instances 0x000105 and 0x000206 alternated, ten        pair_lookups,
                 entries one at a time and ten back to back. Their ID[7:0]  pair_hits,
                 differ, but both hash to set 0x04, so each of the 20       pair_misses
                 lookups misses.
======  =======  =========================================================  ==================

The sign-off configuration of release 1.1 holds the stride stream to goals
of at least 48 hits and at most 16 misses.

A probe bench around the testbench adds the checks that no port shows. It
checks the lanes' valid bits against the pass schedule of section 3.2 and the
clock pin of every clock gate against the two clocks, fills every macro word
at random and preloads the event counters. The simulator draws every flop of
the block at random from the run's seed. Its runs are listed in the table,
and ``make check-probe`` makes them in about 3 seconds.

====================  ===============================================================
Run                   Content
====================  ===============================================================
restart (seeds 1-6)   from the random power-up state, both resets together, the cfg
                      reset then the core reset, or the core reset, the cfg reset
                      and the core reset again, each at minimum length with an
                      access in the first cycle after it, then the reset sequences
                      of the resets run
counters              every counter preloaded to 2^k - 2 for k = 1 to 32 and
                      counted across bit k, and across the wrap at 2^32, read over
                      AXI4-Lite
backpressure,         the testbench runs with the probe's checks
random, resets
====================  ===============================================================

The release run of section 13.4 gives the bench, coverage and mutant
figures. The bench's figures are given in the table against the
specification's limits.

=====================================  ==================================  ============  ========
Figure                                 Value                               Limit         Run
=====================================  ==================================  ============  ========
Entry latency, uncontended hit         17 cycles                           at most 18    latency
Largest restore latency                5 cycles                            at most 5     latency
Full-load window                       600 cycles, 300 entries, 300 exits                workload
Entry throughput, entries x 6 /        1.0                                 at least 1.0  workload
(LANES x cycles)
Link throughput, (entries + exits) /   1.0                                 at least 1.0  workload
cycles
=====================================  ==================================  ============  ========

13.3 Implementation
-------------------

The first synthesis (synth-1) and the first floorplan and placement (place-1)
were run at commit c147410. At the slow corner with ideal clocks, 5% OCV and
25 ps of uncertainty, place-1 misses setup at five endpoints, all in stage 2
of lane 2, by 43.0 ps at worst and 63.3 ps in total. No timing repair had run
yet. The worst path goes from the Booth partial products through about five
full adders of the 4:2 tree. If the repair after the clock tree does not
close it, the last 4:2 level moves into the next lane stage.

The project's own checks cover what the command does not measure. Each of
them was seen to fail on a broken input. The table gives their results on the
placed netlist and layout of place-1, before the clock tree and without
parasitics.

==================================  =====================  ===============
Check                               Result                 Limit
==================================  =====================  ===============
Flip-flops behind a clock gate      99.08%                 at least 92%
SLVT share of the cells             16.2%                  at most 28%
Unknown control outputs after       none in 650 samples    none
reset, four-state simulation
Power ratios at idle and partial    section 10             15% and 35%
load
Floorplan check on place-1          passed, no failure
==================================  =====================  ===============

The floorplan check covers utilization, density, the regions of section
11.2, keep-outs, macro placement and orientation, pin edges and layers, the
M7 band and the routing layers.

After placement the flow stitches the scan chains, builds the clock trees,
delays the cfg_clk tree to the mean arrival of core_clk (section 7), and
repairs setup. Hold is repaired once, on the global routes, whose estimate is
nearest to the routed wires, to a margin of 15 ps at FF. The library's delay
cells HB1 to HB4 are allowed for that repair alone, because one HB4 gives
about 40 ps at FF where a BUFx2 gives 12 ps. On the global routes the flow
also repairs slew and load with 10% of each limit in hand, with scan_en freed
from its case analysis so that its buffer tree is seen, and setup repair, also
inside the hold repair, changes the cells of failing paths alone, which keeps
SLVT cells far under their limit. After detailed routing the ends that the
extracted wires leave under 12 ps of hold get a delay cell each. The margin
was 5 ps in hold-1, and the sign-off command, which reads port-input hold up
to 7 ps worse than the flow, then failed five fill inputs (close-0). The die
is a setting of the flow, the frozen outline, and is not derived from the
netlist.

The table compares route-1 with hold-1, which was built with this flow from
the same placement. Timing is the flow's own, on its extracted wires.

==================================  ==================  ==================
Figure                              route-1             hold-1
==================================  ==================  ==================
Hold cells                          5,746 buffers       1,967 (1,686 delay
                                                        cells, 281 buffers)
Area of the hold cells              481.3 um2           152.8 um2
Standard cells                      91,478              87,494
Design area, utilization            21,437 um2, 67%     21,014 um2, 66%
Setup at SS, func                   +18.8 ps            +11.6 ps
Hold at FF, func and shift          +14.6 ps            +6.3 ps
Hold at SS, func and shift          +31.4 ps            +31.5 ps
SLVT share of the cells             24.8%               18.36%
==================================  ==================  ==================

The closing layout close-1, with the routed margin of 12 ps, the frozen die
and the RTL of the stale-flag fix, has 1,840 hold cells of 134.2 um2, +14.8 ps
of setup at SS and +12.0 ps of hold at FF in the flow's timing.

The finish stage also writes the ten worst setup paths at SS and hold paths
at FF of each mode to ``build/ixu/reports/worst_paths.rpt``, with the term
that costs each path most. ``make units-picture`` draws the final placement
coloured by unit (``doc/images/ixu_units.png``).

13.4 Sign-off
-------------

Sign-off is the installed ``signoff`` command with the configuration in
``signoff/``, which includes the locked limits. It checks the testbench on the
RTL and on the netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC, LVS, the
throughput and latency goals, and power on the workload. Only SIGNOFF PASS is
sign-off, and each item that is not met stands in ``signoff/pending`` with
its figure.

The release run (release-1.0) was ``make signoff`` with the release bars
from a clean checkout of commit 6734330. It rebuilt the block to GDS and gave
SIGNOFF PASS with 30 checks passed and nothing pending, and every one of the
project's own checks and the read-back of the hand-off views passed on the
same layout. The layout is that of close-1, whose flow is described in
section 13.3. The table gives its figures.

==========================  ======================  ====================================
Figure (release-1.0)        Value                   Limit
==========================  ======================  ====================================
Setup slack                 +23.2 ps                0, every mode and corner
Hold slack                  +6.9 ps                 0, every mode and corner
Port-register skew          11.5 ps                 45 ps for core_clk (sign-off bar)
Clock slew at the flops     28.2 ps                 60 ps at the typical corner
Static IR drop              0.95% VDD, 0.82% VSS    3% per rail
Synthesized cells           76,689
Hold cells                  1,840 (134.2 um2)
Flip-flops behind gates     99.08%                  at least 92%
SLVT cells                  18.40%                  at most 28%
Idle and partial load       2.7%, 16.2% of full     15% and 35%
Coverage                    99.6% lines,            90%
                            98.7% branches
Mutants caught              93.3% (95% control)     85% (70%)
==========================  ======================  ====================================

Eight faults of the design's own hazards, each a patch in ``tests/faults``
that undoes one fix of the design review, are planted by the sign-off
command, and each failed its covering bench run. Paths through the SRAMs,
and the power and IR drop, rest on the SRAMs' typical-only views and are
estimates. The DRC deck ran on 69 of the die's 345 windows.

The first whole run (full-1, route-1's layout) failed on M4 spacing at the
SRAM pin edges, on two unlisted structure items and on the crossings between
the clocks, and full-2 and clean-1 passed after the fixes. The close-0 layout
after the stale-flag fix failed the die-area goal and hold on five fill
inputs in partial runs (runs/close-1.rst).

Release 1.1 is signed off with a configuration of its own, on the patched
RTL and the layout of release 1.0 changed by the ECO. The ports, pins, pin
order, outline, placement and clock tree of release 1.0 are held frozen, and
no exception is taken. The fillers that give way to the new cells have no
signal pins, so the placement item does not compare them, and the ECO's run
record gives their reason. The DRC check draws its windows by seed, so the
record lists the windows of the edit, and DRC was run with further seeds.
The windows that no seed drew are checked by the project's stand-in (section
13.5). The RTL, testbench, models, constraints and flow of release 1.0 are
unchanged, and they still build and sign off release 1.0.

The release run of release 1.1 (release-1.1) was ``make signoff`` with the
release bars from a clean checkout of commit 2c024e9. It rebuilt release 1.0
and the ECO and gave SIGNOFF PASS ixu-eco1 with 32 checks passed and nothing
in sign-off's pending list, and the ECO's own checks and the read-back of its
views passed.
Its figures equal those of the table above but for setup (+22.8 ps), hold
(+8.2 ps), port skew (11.6 ps), 78,596 synthesized cells of the patched RTL,
SLVT 18.48% and 13 of 13 faults. In the same checkout, release 1.0's
configuration gave SIGNOFF PASS with the release bars and release-1.0's
figures (release-1.0b).

13.5 Known weaknesses
---------------------

The weaknesses below are known and open.

* Three mutants survive the sign-off mutant check, because no port shows them
  in zero-delay simulation and the sign-off benches may not reach inside the
  design. One sets step[1] in the ``step != 0`` test of ``u_issue``, which
  keeps the lanes' valid bits high. Synthesis keeps the three ``lane_valid``
  flip-flops and the 21 valid flip-flops of the lanes, which enable the 24
  lane clock gates, so the mutant opens every lane gate in every cycle and
  costs only power. One inverts the clock into the gate of result stage 13,
  whose registers then take the same values half a cycle early. One holds bit
  28 of the MISSES counter's increment at 0, which needs 2^28 events. The
  probe bench catches all three (lane valid bits, clock pins of the gates and
  counter preload), each seen on a copy of the RTL with the mutant planted.
* The probe runs start from a random state with both pins high for two to four
  cycles before the first reset, and the core runs meanwhile. A register
  that settles by itself in those cycles, such as the issue pacing counter,
  is not tested from a random value: a copy without the counter's reset
  passed all ten probe runs.
* The block's own assertions in ``ixu_result`` wait for a reset through a
  register that an initial block clears and the clock also writes. From a
  random start they fire before the first reset, so the probe runs leave them
  out.
* ``scan_out`` is not checked by the testbench, because the chains exist only
  after stitching. The project's scan shift check covers them on the final
  netlist, without delays and without a capture cycle.
* Counter wrap at 2^32 and the carry through every counter bit are checked
  by the probe bench only, with the counters preloaded.
* ``trv_ent_ready`` is checked for its three properties of the
  Baroghila-IXU Interface Specification, section 5, and low during a freeze,
  not cycle by cycle. The cycle of a fill request after its miss is not
  checked, because the specification leaves it open.
* Only three lanes are simulated. One and two lanes are covered by the
  protocol models alone, and the hit-stage admission rule of section 3.3 by
  the testbench alone (section 3.8).
* The densest 20 um square of the placement is at 66.1% against the planned
  65% (close-1, section 11.2).
* Every traversal and fill input bit needs a hold delay cell, because its
  minimum input delay of 0 counts from the mean clock arrival and its
  register is clocked later than the mean. The SRAMs' write data need one
  as well for their hold time of 50 ps. Together these took 1,543 of the
  1,967 hold cells of hold-1. The count moved from 1,660 to 1,997 between
  trial runs of the same flow, mostly on the result's delay line.
* The sign-off command reads the hold of port inputs up to 7 ps worse than
  the flow (close-0), so the routed repair keeps 12 ps. The sign-off hold
  slack of the closing layout is given in section 13.4.
* Figures that rest on the SRAMs' typical-only views (their paths, their
  power and the IR drop) are estimates.
* A region fence was tried once for the cache row and overflowed global
  routing (close-1 record), so the regions are held by the floorplan check
  and not by the placer.
* Release 1.1: sign-off's DRC check drew 73 of the 77 windows that the
  ECO's cells and rerouted wires touch, over 78 seeds (eco-1 record).
  The other 4, over the store's SRAMs with rerouted wires alone, were
  checked only by the project's stand-in, which runs the flow's deck on
  clips of the 1.0 and the ECO layout and compares their markers. A
  violation that the clip's border hides, or that 1.0 has at the same place,
  would pass it.
* Release 1.1: no hash expression was drawn by the mutant check. The five
  set-slip faults are the only test of the uses of the set.

14 Release 2.0: the 1.20 GHz speed grade
========================================

Revision 2.0 of this specification. Release 2.0 is release 1.1's function,
cycle for cycle, closed at 833 ps (1.20 GHz) at SS in release 1.0's die,
pins and pin order. It is a new implementation: synthesis, placement, clock
trees and routing are new. Its sources are release 1.1's RTL with the patch
``speed/rtl.patch``, its constraints ``constraints/ixu_1200_func.sdc`` and
``constraints/ixu_1200_shift.sdc``, its flow settings
``flow/ixu/grade_1200.tcl`` over those of release 1.0, and its sign-off
configuration ``signoff/ixu_1200.toml``. Sections 1 to 13 hold for release
2.0 but where this section says otherwise.

14.1 Clocks and budgets
-----------------------

==========  ========  =========  ============================================
Clock       Period    Frequency  Registers
==========  ========  =========  ============================================
core_clk    833 ps    1.20 GHz   everything but the AXI4-Lite slave and CTRL
cfg_clk     1.666 ns  600 MHz    AXI4-Lite slave, CTRL
==========  ========  =========  ============================================

cfg_clk stays core_clk divided by two, with one origin. Uncertainty (25 ps
setup, 8 ps hold, 20 ps more between the clocks), 5% OCV and the corners (SS
for setup, SS and FF for hold) are those of section 7. Scan shift stays at
100 MHz. The external port delays stay in picoseconds, since the wires from
the traversal unit and the fill path are no shorter in a faster part, so the
block's own share of each port path shrinks by the full 67 ps:

=================================  ===========  =========  =================================
Path                               Period       External   Left inside the block
=================================  ===========  =========  =================================
Traversal ports to or from a flop  833 ps       360 ps     833 - 360 - 25 = 448 ps
Fill ports to or from a flop       833 ps       450 ps     833 - 450 - 25 = 358 ps
AXI4-Lite ports to or from a flop  1.666 ns     900 ps     1666 - 900 - 25 = 741 ps
core_clk to cfg_clk, or back       833 ps       none       833 - 25 - 20 = 788 ps
=================================  ===========  =========  =================================

The port-register skew limit is restated for 833 ps: the registers on port
paths lie within 5% of the period of their clock's mean arrival at every
corner, 41.7 ps for core_clk (45 ps at 900 ps) and 83.3 ps for cfg_clk. The
clock slew limit at the flops' clock pins, 60 ps at the typical corner, is
a limit of the slew itself and does not change with the period. The SRAMs'
full-rate power for the IR drop is 3.79 mW (256x64) and 2.17 mW (256x32),
their 1.11 GHz figures scaled by 900/833. The bars on SLVT share (28%),
static IR drop (3% per rail), gated flops (92%) and idle and partial power
(15%, 35%) are those of sections 9, 10 and 12, measured at 833 ps.

14.2 RTL changes and their proof
--------------------------------

The testbench checks the entry latency cycle for cycle, so release 2.0 adds
no pipeline stage. The only RTL change replicates three kinds of stage-3
registers of each lane (``ixu_lane``, stage 2 to 3) by bit group:

=================================  =========  ======================================
Register                           Copies     Loads of each copy
=================================  =========  ======================================
Product sign (3 a lane)            9 each     the sign fill and high bits of one
                                              frame block
Offset sign (1 a lane)             9          the sign fill of one frame block
Block select (3 x 9 a lane)        2 each     one 32-bit half of the two blocks
                                              that the select gates
=================================  =========  ======================================

The product sign register stays for the +1 corrections at frame bit 0. The
single block select register is replaced by its two copies.

Proof that the ports see the same values in the same cycles. Each copy is
written in the same ``always_ff`` block as the register that it copies,
clocked by the same stage-3 gated clock, with the same expression as data
(``s2_sign[k]``, ``s2_c_negative``, ``block_select[k]``) and, like it, no
reset. At every edge where the gate passes the clock both take the same
value, and at every other edge both hold. So from the first stage-3 load on,
each copy equals its original in every cycle, and each placed frame bit is
the same function of the same values as before. Before the first load they
are unknown, like the original, and no port reads them then: stage 4 loads
only with a valid pass that stage 3 has loaded. The runs that show it:

* the locked testbench (twelve runs, with the entry latency of 17 and the
  restore latency of 5) and the probe testbench, whose runs start from a
  random state of every flop, on the release 2.0 RTL;
* the equivalence proofs of the synthesized and the routed netlist against
  release 2.0's RTL (``make g2-equivalence``).

A proof of release 2.0's synthesized netlist against release 1.1's RTL
(``make g2-equivalence-1.1``, with the registers free) ended undecided (exit
2, "no relation between the registers was found"): the copies have no reset,
so from a free start state a copy can differ from its original until the
first stage-3 load, and the proof found no relation that holds from every
start. It is listed in section 14.6 and is not counted as a proof.

Three faults plant a slip in each kind of copy (``speed/faults``): one sign
copy loaded through stage 2's gate, one select copy loaded with another
product's select, one offset sign copy loaded through stage 2's gate. Each
fails the latency run (section 14.5).

14.3 Closure
------------

The steps and the endpoint slack histogram of each are in the run record
speed-1. Release 1.1's RTL, synthesized at 833 ps and placed on release
1.0's floorplan, missed setup at 71 ends with ideal clocks, 70 of them in
the lanes, and reached +8.3 ps with 622 ends within 25 ps on the routed
block (flow timer). The failing ends start at a few wide-fan-out registers,
so the closure changed RTL structure in the lanes and the clock of one
stage, and no lane stage was rebalanced:

#. Replicas of the stage-3 sign and select registers by bit group (section
   14.2): +17.6 ps, 79 ends within 25 ps.
#. Spare cells (section 14.4): the detailed placement around the clusters
   cost 13.9 ps, +3.7 ps with 653 ends within 25 ps.
#. Useful skew on named clock nets: one BUFx12 behind each lane's stage-4
   clock gate moves that stage's registers later, where stage 3 to 4 had
   the least slack and stage 4 to 5 about 50 ps. A BUFx4 there (87 ps) took
   more than stage 4 to 5 could give, and the hold delay cells that followed
   fell into the stage-3 paths. With the BUFx12: +18.5 ps, 7 ends within
   25 ps, hold +12.1 ps at FF.
#. Placement keeps release 1.0's regions along the data flow (section
   11.2). Vt: SLVT is picked by the repair on failing paths only.
#. Release 1.0's pins, placed from its LEF (Baroghila-IXU Integration
   Notes, section 10.2): the layout of release 2.0, +13.5 ps with 151 ends
   within 25 ps, hold +12.2 ps, SLVT 18.21% of the cells, 2,309 hold
   cells (flow timer).

14.4 Spare cells
----------------

Releases 1.0 and 1.1 have no spare cells. Release 2.0 carries 910 (about 1%
of its cells) for metal-only changes: 70 clusters on a 17.5 um grid over the
rows, clear of the macros and their halo (``flow/lib/spares.tcl``). Each
cluster has a NAND2x1, a NOR2x1, an AND2x2, an OR2x2, two INVx2, a BUFx2, an
XOR2x2, an XNOR2x2, an AO22x1 (a multiplexer with one of the inverters on its
select; the library has no MUX2 cell), two SDFHx1 scan flops and a TIELOx1.
The gates are created after global placement, at the stitch stage, with
every input on the cluster's tie-low net and their outputs open; gates, tie
cells and tie nets are dont_touch. The spare flops clock on core_clk, select
on scan_en, have their data input on the tie-low net, and are created before
the chains are stitched and stitched like every other flop. They are left
free for the tree builder. The integration notes list the clusters by place.

14.5 Sign-off
-------------

Release 2.0 is signed off with ``signoff/ixu_1200.toml``, which includes the
locked limits of the speed grade, runs the twelve testbench runs of release
1.1 at 833 ps (the command passes the first clock's period to the bench),
proves equivalence against release 2.0's own synthesis, and keeps release
1.0's ports, pins, pin order and outline frozen from release 1.0's final
DEF. Its sixteen faults are the three replica slips of section 14.2 and the
thirteen of release 1.1, planted in release 2.0's sources. The whole run
rec-1200 on the closing layout gave SIGNOFF PASS ixu_1200 (31 passed) and
wrote the record of its figures.

==========================  ======================  ====================================
Figure (rec-1200)           Value                   Limit
==========================  ======================  ====================================
Setup slack                 +22.6 ps                0, every mode and corner
Hold slack                  +8.3 ps                 0, every mode and corner
Port-register skew          9.8 ps                  41.7 ps for core_clk (5% of 833 ps)
Clock slew at the flops     23.9 ps                 60 ps at the typical corner
Static IR drop              0.85% VDD, 0.79% VSS    3% per rail
Synthesized cells           83,417
Hold cells                  2,309 (flow)
Spare cells                 910
Flip-flops behind gates     97.96%                  at least 92%
SLVT cells                  18.21%                  at most 28%
Idle and partial load       3.9%, 17.3% of full     15% and 35%
Coverage                    99.6% lines,            90%
                            98.8% branches
Mutants caught              93.3% (95% control)     85% (70%)
Faults                      16 of 16
==========================  ======================  ====================================

The release run of release 2.0 (release-2.0) was ``make signoff`` with the
release bars from a clean checkout of commit 2f1422b. It built release 1.0
(whose final DEF equals release 1.0's, byte for byte) and release 2.0 to GDS
and gave SIGNOFF PASS ixu_1200 with 32 checks passed and nothing pending;
the frozen check found release 1.0's ports, pins, pin order and outline
unchanged, the record check every figure equal to rec-1200's, and the
project's own checks and the read-back of the views passed on the same
layout, whose final DEF equals that of rec-1200. Since release 2.0,
``make signoff`` signs off release 2.0, and the configurations of releases
1.1 and 1.0 are signed off by ``make signoff-1.1`` and ``make
signoff-1.0``; both gave SIGNOFF PASS with the release bars in one clean
checkout of commit 3d6454b (runs rel11-main and rel10-main).

14.6 Known weaknesses of release 2.0
------------------------------------

* The equivalence of release 2.0's netlist with release 1.1's RTL is not
  proved: the proof with the registers free ended undecided (section 14.2).
  That the ports see the same values in the same cycles rests on the
  argument of section 14.2 and on the testbench runs.
* Whether each replica lies beside the bit group that it drives was not
  measured (run record speed-1, section 6).
* The stage-1 paths of the lanes through the 4:2 tree, with full adders of
  up to 130 ps, miss at the placement with ideal clocks and are closed by
  the repair after the tree. They were not changed.

15 Release 2.1: the direct-set mode
===================================

Revision 2.1 of this specification. Release 2.1 lets software choose between
the cache set of release 1.0 and the hashed set of release 1.1 through a new
register, CACHE. Instances whose hashes collide, such as 0x000105 and
0x000206 (set 0x04), conflict under the hash where release 1.0 kept them
apart, and the direct set brings release 1.0's placement back. Its sources
are release 2.0's RTL with the patch ``eco2/rtl.patch``. The ports, CTRL,
the counters, the latencies, the throughput and the order rules do not
change, and with CACHE bit 0 at 0 the ports show release 2.0's values in
every cycle. Sections 1 to 14 hold for release 2.1 but where this section
says otherwise.

Release 2.1 is made as an ECO on the routed layout of release 2.0 and
changes metal and vias only. It uses only the spare cells of section 14.4.
No cell is added, removed, moved or resized, and no cell changes its
threshold voltage, because a swap of flavour changes the implant masks. The
inputs of the spare gates that are used leave their tie-low nets, and their
open outputs are connected. No timing exception is added, and the clocks,
budgets and corners of section 14.1 stay as they are.

15.1 CACHE register
-------------------

CACHE is at offset 0x08, which reads 0 in release 2.0. Its bits are given in
the table.

=====  ==========  ======  =====  ===================================================
Bit    Name        Access  Reset  Function
=====  ==========  ======  =====  ===================================================
0      direct set  RW      0      1 selects the set ID[7:0] of release 1.0, 0 the
                                  hashed set of section 3.3
31:1   reserved    RO      0      read 0, ignored on write
=====  ==========  ======  =====  ===================================================

The set under each mode is::

    set = ID[7:0]                          direct set, bit 0 = 1
    set = ID[7:0] ^ ID[15:8] ^ ID[23:16]   hashed set, bit 0 = 0

The tag stays ID[23:8] in both modes, so set and tag identify the instance
within one mode. They do not across a change. Under the hash, 0x000105 is
held in set 0x04 with tag 0x0001. Under the direct set, 0x000104 reads set
0x04, finds tag 0x0001 and would hit the matrix of 0x000105. A change of the
mode therefore invalidates the cache (section 15.2).

The bit is a register of its own and not a CTRL bit. Software written for
release 2.0's map may write ones to CTRL bits 31:5, and the locked testbench
does so in its CTRL read-back, which would change the set (Baroghila-IXU
Design Review, DS-1). The locked testbench reads offset 0x08 after reset and
never writes it.

The bit is held in a cfg_clk flip-flop of the register unit
(``cache_direct``), which takes ``axi_wdata[0]`` at the cfg_clk edge that
ends an accepted write to 0x08. Bits 31:1 of the write data are not used.
The cfg reset clears the bit together with the rest of the cfg logic
(section 8), and the core reset keeps it, as it keeps CTRL. A read of 0x08
returns the bit in bit 0 and zeros above it.

In the ECO the flip-flop is a spare flop in the register unit's region. Its
clock pin is moved by metal onto a cfg_clk leaf net beside it, and its scan
input and output move from its core_clk chain into chain 7, which holds the
cfg_clk flops alone (section 9). A core_clk flop cannot take the write data,
because ``axi_wdata`` arrives 900 ps after a cfg_clk edge and a core_clk
flop would be timed to the core_clk edge 833 ps after that edge.

15.2 Change of the mode
-----------------------

Every change of the bit invalidates the cache as CTRL bit 4 does (section
3.3). The valid bits are cleared, and an outstanding fill and one held in
the fill receive register are made stale, so their responses are dropped and
counted in DROPS. A change by a write and a change by the cfg reset, with
the bit at 1, act alike. A write that leaves the bit as it is does not
invalidate, and hits go on.

The bit reaches the uses of the set through the registers in the table. All
of them but ``cache_direct`` are on core_clk, and those without a reset
follow ``cache_direct``, so a core reset keeps the mode.

================  ========  =====  =================================================
Register          Clock     Reset  Loaded at every edge with
================  ========  =====  =================================================
``cache_direct``  cfg_clk   cfg    ``axi_wdata[0]`` on an accepted write to 0x08,
                                   else itself
``direct_mode``   core_clk  none   ``cache_direct``
``invalidate``    core_clk  core   the CTRL bit-4 pulse, or ``cache_direct`` XOR
                                   ``direct_mode``
``set_hash``      core_clk  none   NOT ``direct_mode``
``fill_set``      core_clk  none   the hit stage's set (section 15.4)
================  ========  =====  =================================================

Let the bit change at cfg_clk edge E, which is also a core_clk edge. In the
core_clk cycle that starts at E, ``cache_direct`` and ``direct_mode`` differ,
so the invalidate is high in the next cycle, called N here. A CTRL
invalidate written at edge E reaches the core in the same cycle N
(Baroghila-IXU Interface Specification, section 9). ``direct_mode`` takes the
new value at the edge that starts N and ``set_hash`` at the edge that starts
N+1, so every use of the set switches at that edge.

The two causes share one invalidate register, and a change together with a
CTRL invalidate would give one invalidate. Through the ports the two never
fall in one cycle. The slave takes a write at most every second cfg_clk
cycle, and a cfg reset writes no invalidate, so a CTRL invalidate and a
change are at least one cfg_clk cycle apart and give two invalidates.

The invalidate register is held at 0 during a core reset, and a change of
the bit then gives no invalidate. The core reset clears the valid bits and
the outstanding fill itself. ``set_hash`` has switched by edge c+2 of the
reset sequence of section 8, and the first entry taken after the reset moves
into the hit stage in cycle c+3.

The uses need not switch at edge N+1. A use may switch at any edge from the
one that starts cycle N to the one that starts cycle N+3, and the ports show
the same values. The table derives the bounds from the pipeline of section
3.3, cycle by cycle around the invalidate.

========  ========================================================================
Cycle     Pipeline
========  ========================================================================
N-1       An entry that moves into the hit stage reads the macros and samples
          its valid bit. Its hit check falls in cycle N, which still uses the
          old matrix, so it must read the old set. At the new set it would
          sample the old valid bits, and 0x000104 would hit the matrix of
          0x000105.
N         The invalidate is high. An entry that moves samples its valid bit
          together with the invalidate and misses. A fill write in this cycle
          is dropped. The valid bits are clear from the end of the cycle.
N+1, N+2  Every lookup misses, because the valid bits are clear. No fill is
          written, because a response used in these cycles answers a request
          transferred in cycle N or earlier, which the invalidate made stale.
N+3       The first fill that can be written. A miss checked in cycle N sends
          its request in cycle N+1, a fill source that answers in the next
          cycle returns the response in cycle N+2, and the fill is written in
          cycle N+3. It must be written at the new set.
========  ========================================================================

A switch at the edge that starts N-1 therefore lets a lookup hit another
instance's matrix, and one at the edge that starts N+4 writes a fill at the
old set. The lower bound is set by the lookups and the upper one by the fill
write. Between the bounds every lookup misses and no fill is written, so the
uses need not switch together and the mode can be carried to them through
registers. Two faults switch a use at the edge just outside each bound,
and each must fail a testbench run (Baroghila-IXU Design Review, DS-2).

A write taken in the first cycle of a cfg reset can set the bit and the
reset clear it one cfg_clk cycle later. The two invalidates then fall two
core_clk cycles apart, and their windows overlap. Every lookup from the
first invalidate's cycle to the second cycle after the second invalidate
misses, and the first fill can be written in the third cycle after it, so a
use that switches within the window of each change gives the same port
values.

A checked entry that a result-link stall holds in the hit stage across a
change reads the macros again at the hit stage's set, in either mode. The
invalidate clears its sampled valid bit, so it misses after the stall, as it
does for a CTRL invalidate.

The selects lie 70 to 150 um from the register unit (Baroghila-IXU Design
Review, DS-3). The ECO switches at the same edge as the RTL.
``direct_mode`` is a spare flop near the register unit, and ``set_hash`` is
a spare flop beside each group of selects, each loaded from ``direct_mode``
in every cycle, so every long wire of the mode lies on a path between
flops. Like the replicas of
section 14.2, the copies are equal in every cycle after the first edge.

15.3 Uses of the set
--------------------

Every use of the set of section 3.3 takes the mode from ``set_hash``::

    set = ID[7:0] ^ (set_hash ? ID[15:8] ^ ID[23:16] : 0)

The fill write takes its set from the hit stage (section 15.4), so two
sources of the instance ID remain. The table gives the uses in release 2.1.

==============================================  =================================
Use of the set                                  Instance ID taken from
==============================================  =================================
Macro address of a lookup (entry move)          entry's ID field, as the hit
                                                stage loads it
Valid bit sampled with the lookup               entry's ID field
Macro address of the repeated read in a stall   hit-stage ID register
Macro address of a fill write                   hit-stage ID register
Valid bit set by a fill                         hit-stage ID register
==============================================  =================================

In the ECO each of the 16 set bits of the two sources keeps its cells, and
the mode enters through two spare gates per bit, beside a local copy of
``set_hash`` (section 15.5). The set paths end at the SRAM address pins and
at the 256:1 select of the valid bits, and their slack in release 2.0
decides which spare gates lie near enough.

15.4 Set of a fill write
------------------------

At every fill write the instance ID in the fill receive register equals the
one in the hit-stage ID register. Release 2.1 therefore takes the macro
address of a fill write and the valid bit that a fill sets from the hit
stage's set, as the repeated read of a stall does. The equality follows from
the rules below.

#. A response is used only when its instance ID equals that of the
   outstanding request, ``fil_req_inst`` (section 3.3).
#. ``fil_req_inst`` is loaded from the hit-stage ID register at the entry's
   miss. A new request after a stale response keeps it.
#. The hit-stage ID register loads only when an entry moves into the hit
   stage. No entry moves in while the hit stage waits for a fill, so the
   register holds the missing entry's ID up to its replay, which falls in
   the cycle of the fill write.
#. A core reset clears the outstanding request, so no request from before
   the reset is answered after it.

With equal IDs and one mode, both registers give the same set, so the ports
see release 2.0's fill writes.

The valid bit that a fill sets is taken from ``fill_set``, a register loaded
with the hit stage's set at every core_clk edge, so one cycle old. It equals
the hit stage's set at every fill write. The hit-stage ID register holds
from the entry's move, at least three cycles before the fill write, and
``set_hash`` switches at the edge that starts cycle N+1 of a change, while
the first fill write after the change falls in cycle N+3 (section 15.2). The
register puts the long wire from the hit stage to the valid bits between
flops (section 15.5). The fill write's macro address is taken from the hit
stage's set itself. The testbench checks the equality with an
assertion at every fill write. Release 1.1's two faults of the fill's uses
of the set are planted at the new source, and each must fail a testbench run
(Baroghila-IXU Design Review, DS-4).

In the ECO the fill inputs of the eight address multiplexers move by metal
onto the hit stage's set beside them, whose selects the stall read already
needs, and the roots of the valid bits' decoder move onto ``fill_set``. The
set logic of the fill receive register is left in place without loads, and
no selects are needed there.

15.5 ECO
--------

The edit is written by ``flow/lib/eco2_plan.py`` from release 2.0's final
netlist and placement and applied by ``flow/ixu/eco2.tcl`` to its routed
database. The table gives the registers of the change and the spare flops
that hold them.

=================  ======================  =====================================
Register           Spare flops             Place
=================  ======================  =====================================
``cache_direct``   spare69_flop1           register unit (42.4, 143.6 um),
                                           cfg_clk leaf clknet_leaf_4_cfg_clk,
                                           chain 7
``direct_mode``    spare44_flop1           beside the invalidate register
                                           (42.5, 108.8 um)
``set_hash``       seven copies: spare1,   beside the set selects, one in each
                   4, 6, 7, 10, 11, 21     cluster that holds select gates
                   flop0
``fill_set``       eight: spare4, 7, 10,   between the address multiplexers
                   11, 12, 22              and the valid bits
=================  ======================  =====================================

Each copy of ``set_hash`` gives the direct mode at its output and the hash
mode through its cluster's inverter. The copies are fed from
``direct_mode`` through their clusters' buffers as a tree of fanout two.

A hit-stage set bit is an FA cell that sums the three bytes. Both its
upper-byte inputs are gated to the same constant in direct mode (AND2 or
AO22 with the hash mode, NOR2 of the other polarity with the direct mode,
or OR2 and NAND2 for a constant 1), so the sum becomes the low byte. Entry
bits 0, 1 and 3 to 6 are an AO32 mix of the low and middle bytes, XORed
with the upper byte. The AO32 is rewired by metal to (~low & middle & h) |
(low & g), with g = ~(middle & h) from one spare gate and h the hash mode,
and the upper byte's input of the XOR is gated. Entry bit 2 mixes the
middle and upper bytes first, and its AO32 becomes (~middle & upper & h) |
(middle & g), g = ~upper & h. Entry bit 7 is an FA cell like the hit
stage's. The planner evaluates each of the 16 set bits for every value of
its three ID bits and the mode, and the fill pins for the polarity they
had, before it writes the edit.

The write select of offset 0x08 is built from the register unit's decode
nets (accepted write, awaddr[1:0] = 0, awaddr[4] = 0 with the cfg reset,
awaddr[7:5] = 0) and awaddr[3:2] with five gates, and the read-back of
0x08 from araddr with seven gates into ``axi_rdata[0]``'s next state. The
change is an XOR2 of ``cache_direct`` and ``direct_mode``, ANDed with the
core reset and ORed into the invalidate register's next state.

The edit uses 88 spare cells: 9 AND2, 10 OR2, 10 NAND2, 12 NOR2, 8 AO22, 1
XOR2, 14 inverters, 7 buffers and 17 flops. Their nets are routed on M2 to
M6, so the masks of M1 to M6 and V1 to V5 change, and V6 and M7 with the
base layers stay release 2.0's. The integration notes list the spares used
and those left, and the record of the ECO gives its runs.

15.6 Sign-off
-------------

Release 2.1 is signed off by ``signoff/ixu_1200_eco1.toml`` (``make
signoff``), which includes the speed grade's locked limits, runs the twelve
testbench runs with release 1.1's and 2.1's testbench patches and proves the
layout equal to 2.1's own synthesis. Its frozen check starts from release
2.0's final DEF and keeps ports, pins, pin order, outline, base layers, the
clock tree (but for the CACHE flop's clock pin) and the layers M7 and V6, so
that the change is metal only by the command's finding. Its goals hold the
cells added, removed, moved and resized at 0, the nets rerouted at 426 or
fewer, the hashed stride stream at release 2.0's figures and the direct-set
stride stream at release 1.0's (no hit, 64 misses of 64). The own checks of
section 13.4 run on the ECO layout. Release 2.0 stays signed off by ``make
signoff-2.0`` from the same sources. The runs are recorded in the sign-off
record of release 2.1.

16 Release 2.2: clock power at 833 ps
=====================================

Revision 2.2 of this specification. Release 2.2 is release 2.1's function,
RTL and pins, implemented again at 833 ps with a clock network planned for
power, and it replaces release 2.1 as the block's production release. Release
2.0's clock network grew far more than its load. Against release 1.1 the
registers' clock pins grew by 3% and the clock wire by 4%, while the gated
tree gained 44% more buffers and sign-off's clock figure rose from 7.31 to
9.77 mW (Baroghila-IXU Integration Notes, section 10.5). The run record
power-1 traces the growth to the 140 spare flops on core_clk's free-running
tree, the balance of the deeper tree that they cause, the leaf slew aim that
the shorter period sets, and clock gates placed away from their sinks.

Nothing changes for software or for the top level's logic. The ports, the
register map (CACHE included), the latencies, the throughput and the order
rules are release 2.1's. What changes at the top level is the block's clock
insertion delay and its power. The insertion delay of each clock at each
corner is given in the Baroghila-IXU Interface Specification, section 11,
and the power at three loads in the Baroghila-IXU Integration Notes, section
12.

The sources are release 2.1's RTL (release 2.0's sources with
``eco2/rtl.patch``), copied by ``make lp-sources`` with any patch in
``power/`` applied over it. No power or timing report of release 2.2 pointed
at the RTL, so ``power/`` holds no patch, and synthesis gives release 2.1's
netlist again (83,762 cells, sign-off run lp-rec). The constraints are
release 2.0's (``constraints/ixu_1200_func.sdc`` and
``constraints/ixu_1200_shift.sdc``). The flow settings are
``flow/ixu/grade_1200_lp.tcl`` over those of release 2.0, with a stitch
stage, a clock stage and spare cells of its own (``flow/ixu/stitch_lp.tcl``,
``flow/ixu/clock_lp.tcl``, ``flow/ixu/spares_lp.tcl`` and
``flow/lib/spare_grid.py``). The sign-off configuration is
``signoff/ixu_1200_lp.toml``. Sections 1 to 15 hold for release 2.2 but
where this section says otherwise.

Release 2.2 is a new implementation, so the ECO of section 15.5 does not
apply. The registers of the direct-set mode (``cache_direct``,
``direct_mode``, ``set_hash`` and ``fill_set``) are synthesized from the RTL
with the rest of the block, and every spare cell is unused.

16.1 Clock network
------------------

The clock network keeps the 74 clock gates of the RTL, 73 on core_clk and
``u_regs.u_rdata_gate`` on cfg_clk. Each is an ICGx1_ASAP7_75t_R in the
wrapper ``ixu_clock_gate`` with its test enable on scan_en (section 9). No
functional gate is added, removed or merged, and each stays where placement
puts it. No gate is moved to the centre of its sinks, although in release
2.0 eight gates lay 5 um or more from it, ``u_recip1.g_gate[1]`` and
``g_gate[2]`` 43 and 54 um away (run record power-1, section 1.2).

The trees are built from a BUFx12 root with BUFx4, BUFx6f and BUFx12
buffers, as in release 2.0, and hold no inverters. Where a clock's sinks lie
more than 20 um from its pin, a BUFx12 beside the pin drives the trunk. The
leaf slew aim is left to the builder. In release 2.0 it aimed at 33.1 ps;
on release 2.2's layout, with the spare flops behind their gates, it aims at
37.5 ps at the same period (the clock stage's log of run lp-v7). Set
through the builder's own options, the aim did not act as its own aim, and
with the spare flops off the free-running tree it added 302 to 419 buffers
(run record power-1, section 1.4). Trees of the strongest buffers (BUFx16f and BUFx24,
with a BUFx24 root) met the latency target of section 16.3, at 325 to
361 ps, but took the clock figure to 8.0 to 8.2 mW and left the workload
power within 0.2 mW of its goal or over it (run record power-1, section 2),
so release 2.0's buffers are kept. Depth counts the clock cells from the pin
to a sink, clock gates included, and the table gives the core_clk tree of release 2.0 and of
release 2.2 (runs ct-2.0 and ct-2.2, ``make lp-clock-tree``).

============================================  ===============  ===============
Figure                                        2.0 (ct-2.0)     2.2 (ct-2.2)
============================================  ===============  ===============
Buffers                                       1,306            684
Ungated buffers                               271              152
Gated buffers                                 1,035            532
Buffers below the spare clock gates           none             50
Buffers, BUFx4 / BUFx6f / BUFx12              not traced       31 / 256 / 397
Buffer input capacitance                      1,491 fF         802.6 fF
Leaf buffers                                  946              521
Leaf fanout, mean (max)                       12.6 (28)        21.5 (43)
Depth to a clock gate, mean (range)           7.0 (5 to 9)     5.9 (4 to 7)
Depth to a gated flop, mean (range)           9.2 (8 to 10)    7.6 (7 to 9)
Depth to an SRAM, mean (range)                9 (9 to 9)       7.8 (7 to 8)
============================================  ===============  ===============

cfg_clk has 27 buffers in release 2.2. The builder's own count at the clock
stage was 680 core_clk buffers.

The trunk is the part of the free-running tree above the clock gates and the
SRAMs. It carries every sink's edge and toggles in every window, idle
included. It is routed on the builder's default rule on the clock layers M4
to M7, as in release 2.0. A wider rule at every level of the tree gave the
same tree at the clock stage and 4 ps less median arrival once routed (run
lp-ndr), and was not kept.

The SRAMs stay on core_clk's tree. Each SRAM is clocked within the spread of
the core_clk registers' arrival, widened by the builder's skew limit of
30 ps, which the clock stage checks. cfg_clk keeps its balance at the pin
(section 7), with BUFx4 buffers that bring its mean arrival at FF to that of
core_clk.

Release 2.0 delays each lane's stage-4 registers by one BUFx12 behind the
stage-4 gate (``g_lane[k].u_lane.g_gate[4]``), because stage 3 to 4 had the
least slack and stage 4 to 5 about 50 ps (section 14.3). Release 2.2 keeps
the three buffers, because the lanes' stage-3 paths still need them.
Without them those paths lost 4.5 ps at the clock stage, where the worst
setup slack at SS fell from +14.8 to +10.3 ps (run lp-nousk). The registers behind each of the three gates (561 each) form a
named useful-skew group, which is left out of the skew target. No other
group is named.

The seed paths of the reciprocal pipes had 52 to 59 ps of launch-late skew
in release 2.0. Balancing their registers at their branch depths cost setup
slack (runs lp-e1, lp-v6 and lp-v7), so they are left to the margin as in
release 2.0.

Hold is repaired as in release 2.0 (section 13.3). In release 2.0 the flow's
timer read hold at FF 3.9 ps more kindly than sign-off (+12.2 against
+8.3 ps), so the routed hold margin of 12 ps keeps that gap. Release 2.0 has
2,309 hold cells and release 2.2 has 2,292, of which 1,913 are HB delay
cells (flow, ``make lp-final``).

The setup repair of the clock stage may not size a flop to SDFHx3 or
SDFHx4. Left free, it sized 1,400 flops up, which cost 2.5 mW at full load,
more than the tree saved, and took the workload power to 153.15 mW (run
lp-e1). The repair on global routes may still size the few flops that it
needs.

16.2 Spare cells
----------------

Release 2.2 carries release 2.0's spare cells, 910 in 70 clusters of 13
cells (section 14.4), on a new grid, and adds spare clock gates so that a
spare flop draws no clock power until a change uses it. The spare cells are
created at the stitch stage from the placed layout, before the chains are
stitched. Every gate input and every spare flop's data input of a cluster
``spare<N>`` is on its tie-low net ``spare<N>_low``, as in release 2.0.

Every site of the standard-cell rows lies within 20 um of a full cluster,
counted along x plus along y (Baroghila-IXU Design Review, PW-4). Release
2.0's generator kept the first 70 points of its grid in row order, so its
north row at y = 143.6 um holds three clusters, at x = 2 to 37 um, and
(115, 147) um lies about 21 um from the nearest. Release 2.2 places its
clusters on a staggered grid, with each row of clusters shifted by half the
x pitch against the one below, so that the diamonds of 20 um around the
clusters tile the core. The generator keeps 2 um of the rule for
legalization and works to 18 um. It tries grids from coarse to fine, snaps
each point to a row position clear of the macros and their halo, and
measures the farthest site. On release 2.2's placement the fewest clusters
that meet the rule are 62. The count is set by the cells instead. At least
900 cells of release 2.0's mix take 70 clusters, which the generator places
on a 28.53 by 17.00 um grid with the farthest site at 15.82 um (stitch stage
of ``make lp-final``). On the final layout ``make lp-check-spares`` finds
every site within 15.34 um of a full cluster (runs rel22-main and rel22c).

The clusters are grouped in twelve regions of four to six clusters, in three
bands of equal count from south to north, each band cut in four from west to
east. The spare flops of a region clock through a spare clock gate. The gate
and its enable flop are placed beside the functional clock gate nearest the
centre of the region, so that the tree builder takes them into that gate's
leaf. Both are dont_touch and keep their smallest size (ICGx1 and SDFHx1).
Placed at the centre of their clusters, they had been given branches of
their own (23 buffers, 0.12 mW at idle), and the gates had been sized up to
ICGx8DC in SLVT (Baroghila-IXU Design Review, PW-7). The table gives the
cells of spare gate G and their connections.

=========================  ====================  ==========================================
Instance                   Cell                  Connections
=========================  ====================  ==========================================
``spare_gate<G>``          ICGx1_ASAP7_75t_R     CLK on core_clk's free-running tree, SE on
                                                 scan_en, ENA on ``spare_gate<G>_open``,
                                                 GCLK on ``spare_gate<G>_clock``
``spare_gate<G>_enable``   SDFHx1_ASAP7_75t_R    CLK on core_clk's free-running tree, SE on
                                                 scan_en, SI and QN in a scan chain, D on
                                                 ``spare_gate<G>_high``, QN on
                                                 ``spare_gate<G>_open``
``spare_gate<G>_tie``      TIEHIx1_ASAP7_75t_R   H on ``spare_gate<G>_high``
=========================  ====================  ==========================================

``spare_gate<G>_clock`` clocks the region's spare flops through the buffers
that the tree builder puts below the gate. The enable net is named
``spare_gate<G>_open`` and not after its flop, because a Verilog netlist
cannot hold a net and a cell of one name (Baroghila-IXU Design Review,
PW-6).

In ``func`` scan_en is 0 and the enable flop loads 1 at every edge. The
kit's scan flop has only an inverted output, so the gate's enable is 0 and
the region's spare flops receive no edge. The timer sees the enable come from
a flop and not from a constant, so every spare flop stays clocked and timed,
and its arrival counts in the skew target. A gate with its enable tied would
not serve. Tied to 0 it leaves its flops without a clock in the timer and
outside every check, and the kit's clock gate with its enable tied to 1
passes no rising edge in the flow's timer, as the sign-off command's notes
state (Baroghila-IXU Design Review, PW-1). In ``shift`` scan_en opens every
spare gate and selects the enable flops' scan inputs, so the spare flops and
the enable flops shift like every other flop.

A metal change opens a region's gate by moving the enable flop's D from
``spare_gate<G>_high`` onto the tie-low net of a nearby cluster. The enable
flop has no reset, so the gate is known to pass edges only from the second
edge after the clock starts. Every spare flop of the region then clocks. The
one taken into use has its D moved from the tie-low net onto its logic, and
the others keep theirs on the tie-low net.

Spare flops on cfg_clk are offered only beside the register unit. cfg_clk
reaches about 51 flops near (40, 140) um. A spare flop on the far side of the
die, about 250 um away, could not be reached with the clock slew under its
60 ps limit, nor stitched into chain 7 without a long reroute, and a cfg_clk
branch to every region would draw about 0.15 mW, more than the spare flops'
whole budget of section 16.3 (Baroghila-IXU Design Review, PW-2). The gate
``spare_gate_cfg``, with ``spare_gate_cfg_enable`` and
``spare_gate_cfg_tie``, sits on the cfg_clk tree beside the register unit
and clocks the two spare flops of the cluster nearest it (spare61, at 29.6,
130.1 um), which is left out of the twelve regions. Those two flops and the
enable flop are in chain 7 with the cfg_clk flops. Every other spare flop and
enable flop is on core_clk in chains 0 to 6. The scheme counts in the limits
of section 16.3 like the rest of the spare cells.

The table gives the spare cells of release 2.2.

=================================  =====  ==========================================
Cells                              Count  Place and clock
=================================  =====  ==========================================
Clusters of release 2.0's mix      70     staggered grid over the rows
Cells in the clusters              910    13 a cluster
Spare flops (SDFHx1) on core_clk   138    behind ``spare_gate0`` to
                                          ``spare_gate11``, chains 0 to 6
Spare flops (SDFHx1) on cfg_clk    2      spare61, behind ``spare_gate_cfg``,
                                          chain 7
Spare clock gates (ICGx1)          13     12 on core_clk, each beside the
                                          functional gate nearest its
                                          region's centre, one on cfg_clk
                                          beside ``u_regs.u_rdata_gate``
Enable flops (SDFHx1)              13     beside their gates, on the gates' clocks
Tie-high cells (TIEHIx1)           13     beside their gates
=================================  =====  ==========================================

With the 910 cells of the clusters, release 2.2 carries 949 spare cells.
The gates, enable flops and tie-high cells take 13 x 0.671 = 8.7 um2, the
area of about 85 BUFx4.

A metal change that brings a spare flop into use was tried on each clock on
the final layout (``make lp-spare-trial``, not released). On core_clk,
``spare_gate10`` was opened by moving ``spare_gate10_enable``'s D from
``spare_gate10_high`` onto a cluster's tie-low net, and spare51_flop0 was
made a toggle flop, its QN fed back to D through the cluster's BUFx2. On
cfg_clk, ``spare_gate_cfg`` was opened likewise (D onto ``spare61_low``),
and spare61_flop0 was made a toggle flop through spare61_buf. The table gives
the worst slack of each change.

================================  ==============  ============
Path                              Setup at SS     Hold at FF
================================  ==============  ============
core_clk spare flop               578.7 ps        47.3 ps
Enable pin of the opened gates                    94.2 ps
cfg_clk spare flop                1,473.7 ps      28.6 ps
================================  ==============  ============

The clock slew at the cfg_clk spare flop is 13.8 ps at SS and 6.2 ps at FF.
The router reported no violation and rerouted only the trial's nets (10),
and the block's slack did not change.

16.3 Targets
------------

Each target is held at 833 ps, at SS for setup and at FF and SS for hold,
with release 2.0's uncertainty and OCV (section 14.1) and every locked limit
of the speed grade. The table gives the targets with release 2.1's figures
(sign-off run rel21-c and the project's checks on its layout) and release
2.2's. Release 2.1 keeps release 2.0's tree, and its spare flops' clock power
is release 2.0's (Baroghila-IXU Integration Notes, section 10.5). Release
2.2's sign-off figures come from the record run rel22c-rec and the release
run rel22c on the final layout, and the project's checks ran on the same
layout.

=================================  ============  =================  =============  ======  =======================
Figure                             2.1           Target             2.2            Result  Measured by
=================================  ============  =================  =============  ======  =======================
Clock figure (clock_power_mw)      9.78 mW       at most 8.20 mW    7.52 mW        met     sign-off goal (rel22c)
Workload power (power_mw)          153.5 mW      at most 152.0 mW   151.29 mW      met     sign-off goal (rel22c)
Standard cells at idle, TT         2.715 mW      at most 1.90 mW    2.062 mW       missed  power check (section 10)
Idle and partial load, share of    3.9%, 17.3%   at most 3.9%,      3.1%, 16.5%    met     power check (section 10)
full load                                        17.3%
core_clk latency at SS             417 ps        at most 370 ps     383.1 ps       missed  make lp-latency-skew
core_clk skew at SS                46.7 ps       at most 35 ps      44.6 ps        missed  make lp-latency-skew
Setup slack (setup_slack_ns)       +12.7 ps      at least +12.7 ps  +21.7 ps       met     sign-off goal (rel22c)
Cell area (cell_area_um2)          13,406 um2    at most 13,406     13,374.6 um2   met     sign-off goal (rel22c)
                                                 um2
Functional flops behind clock      99.005%       at least 99.005%   99.005%        met     make lp-check-gating
gates, spares apart                (synthesis)
All flops behind clock gates       97.96%        at least 92%       98.91%         met     make lp-check-gating
SLVT share                         18.21%        at most 18.21%     13.76%         met     SLVT check (section 13.3)
Spare cells                        910 in 70     at least 900,      910 in 70      met     make lp-check-spares
                                   clusters      20 um rule         clusters,
                                                                    15.34 um
Spare flops' clock power at idle   0.51 mW       at most 0.10 mW    0.057 mW       met     make lp-spare-power
=================================  ============  =================  =============  ======  =======================

The 2.1 figures of latency and skew are sign-off's on release 2.0's layout.
On release 2.1's layout ``make lp-latency-skew`` gives 423.2 ps of latency
and 25.1 ps of skew. Its skew figure then left out the lanes' stage-4
registers, as it does for release 2.2, and sign-off's 46.7 ps counts them.
Release 2.2's tree therefore has less latency than release 2.1's and more
skew outside the lanes' stage-4 group.

Three targets are missed:

* Latency, 383.1 ps against 370 ps. It is set by release 2.0's buffers,
  which the clock and workload targets require. The builder's trees of the
  strongest buffers met the target at 325 to 361 ps but took the clock
  figure to 8.0 to 8.2 mW and left the workload power within 0.2 mW of its
  goal or over it (section 16.1).
* Skew, 44.6 ps against 35 ps. The functional registers arrive from 360.4
  to 404.4 ps (366.9 to 392.2 ps from the 1st to the 99th percentile). The
  latest are the ``u_xcache.instance_id`` registers at 402 to 404 ps, and the
  earliest a lane-2 stage-1 register at 360 ps. The spare flops arrive from
  359.8 to 385.4 ps, so the earliest of them adds 0.6 ps. The lanes' stage-4
  registers, outside the figure, reach 418.0 ps.
* Standard cells at idle, 2.062 mW against 1.90 mW. The free-running tree's
  152 buffers draw 1.52 mW at idle, the largest share, and the spare scheme
  adds 0.057 mW (Baroghila-IXU Integration Notes, section 12). The
  0.162 mW still missing is two thirds of the standard cells' leakage left
  (0.247 mW), and the SLVT cells left lie on paths with less than 45 ps of
  setup slack or fell under the recovery's floor when swapped.

The SLVT share is met by the finish stage's threshold voltage recovery. The
timing repair picks SLVT cells on the paths that it repairs (section 14.3),
and the routed block kept many of them on paths with slack to spare: 18.89%
of the cells were SLVT before the recovery. On the routed block the finish
stage swaps each SLVT cell whose worst setup slack at SS is 45 ps or more
for its LVT twin, whose layout differs only in the threshold implant, so no
cell or wire moves. It works in rounds of falling slack (100, 80, 60, 50 and
45 ps) and gives a cell its SLVT master back when its slack then falls under
40 ps, 25 ps above the worst path's. Clock gates and every cell on a clock
network keep their masters, since a slower capture clock costs hold. The
stage stops if the worst setup slack at SS or the worst hold slack at either
corner comes out more than 0.5 ps worse. On the release's layout it swapped
4,770 cells, took the SLVT share to 13.76% and the standard cells' leakage
at idle from 0.302 to 0.247 mW, and left the worst setup and hold slack of
the flow within 0.1 ps.

The clock target is release 1.1's clock figure at 833 ps scaled by the clock
load that release 2.2 must drive. Release 1.1's 7.31 mW times 900/833 is
7.90 mW. The registers' clock pins and the clock wire are 9,735 fF in release
2.0 (5,865 and 3,870 fF) against 9,409 fF in release 1.1 (5,678 and
3,731 fF), 3.5% more (Baroghila-IXU Integration Notes, section 10.5). That
gives 8.17 mW, rounded up to 8.20 mW. A target of 7.90 mW would leave no room
for that load (Baroghila-IXU Design Review, PW-5).

The workload target is release 2.1's 153.5 mW less the clock saving of
1.58 mW (9.78 less 8.20 mW), which is 151.92 mW, rounded up to 152.0 mW. A
layout that meets the clock target and changes nothing else meets it too.

The idle target is release 1.1's 1.73 mW at 833 ps (1.617 mW at 900 ps,
Baroghila-IXU Integration Notes, section 10.5) with 0.17 mW of room for what
release 2.2 adds at idle. Release 2.1's RTL adds 11 flops that load in every
cycle (120 ungated functional flops against 109), and the spare scheme adds
its gates, enable flops and the buffers that serve them alone, which the
spare target below holds to 0.10 mW. The shares of idle and partial load in
full load stay at or below release 2.0's, well within the 15% and 35% of
section 10.

The latency target takes back, from release 2.1's 417 ps, the depth that the
spare flops added to release 2.0's tree, about two clock cells and 45 to
56 ps (run record power-1, section 1.5). That leaves 361 to 372 ps, and the
target is 370 ps, 18 ps above release 1.1's 352 ps. Latency is the mean clock
arrival at the registers and the 12 SRAMs at SS, as sign-off reports it.

The skew target covers the registers, the SRAMs, the spare flops and the
enable flops at SS, outside the named useful-skew groups of section 16.1. It
lies 7.6 ps above release 1.1's 27.4 ps, whose tree had no spare flops among
its sinks, 11.7 ps below release 2.0's 46.7 ps, and 5 ps above the tree
builder's skew limit of 30 ps.

Setup slack is held at release 2.1's +12.7 ps, so that no timing margin is
given for power. The cell area is held at release 2.1's 13,406 um2, so the
8.7 um2 of the spare gates (section 16.2) is paid for by the smaller tree and
the fewer hold cells. The SLVT share is held at release 2.0's and 2.1's
18.21%.

The gated share is measured over the functional flops, with the 140 spare
flops and the 13 enable flops apart. Spare flops behind their own gates would
raise the share whatever the functional gating did, and spare flops on the
free-running clock would lower it (Baroghila-IXU Design Review, PW-3).
Release 2.1's synthesized netlist has 11,942 of its 12,062 flops behind
clock gates, 99.005% (``make e2-gating-floor``), and release 2.2 must match
it, so one gated flop fewer fails. With every flop counted, the share
must still reach the 92% of section 9.

The spare cells are at least 900 of release 2.0's mix, which takes 70
clusters, under the distance rule of section 16.2.

The spare flops' clock power at idle counts the spare gates, the enable
flops' clock pins, the buffers that serve the spare scheme alone and the
spare flops' own clock pins, the cfg_clk gate included. In release 2.0 the
spare flops drew 0.51 mW at idle. At release 2.0's rates (Baroghila-IXU
Integration Notes, section 10.5) the 13 enable flops' clock pins take about
0.020 mW (1.5 uW each) and the 13 closed spare gates about 0.011 mW (0.85 uW
each). That leaves about 0.07 mW, about 12 of release 2.0's spare-only
buffers at 5.4 uW each, for the buffers that feed the gates. The spare flops
behind closed gates draw leakage alone.

16.4 Verification and sign-off
------------------------------

The testbench is locked with release 2.2: the top-level and probe
testbenches with release 1.1's and 2.1's patches, the macro models and the
vector files. Its twelve runs run unchanged on release 2.2's RTL and on its
final netlist (``make lp-locked-bench`` and ``make lp-locked-netlist``), and
all twelve passed on each. The faults of release 2.1 are planted in
release 2.2's sources, and each fails a testbench run. Sign-off proves the
final netlist equal to release 2.2's own synthesis. The project's proof of
release 2.2's synthesized netlist against release 2.1's RTL is run as well
and ends proven, with free start states and with each register copy's start
state tied to its original's. Each proof fails on a planted difference.

Sign-off compares each spare flop with its spare gate held open (ENA of
every ``spare_gate*`` at 1, with scan_en at 0). With the gates closed, a
spare flop holds its free start state, and the comparison left the next
states of 27 spare flops undecided (run lp-d1-checks, Baroghila-IXU Design
Review, PW-8). Held open, the spare flops are compared as release 2.0's were
on the free-running clock.

The project's checks of release 2.2 are given in the table, each with the
bad inputs that it must fail on.

=========================  ======================  ============================================
Check                      Target                  Bad inputs (target)
=========================  ======================  ============================================
Spare distance and scheme  ``lp-check-spares``     release 2.0's layout, a cluster removed, an
                                                   enable flop's D on a tie-low net, a spare
                                                   flop on the free-running tree
                                                   (``lp-check-spares-bad``)
Functional gating          ``lp-check-gating``     release 2.1's netlist with one flop off its
                                                   gate (``lp-check-gating-bad``)
Latency and skew           ``lp-latency-skew``     release 2.0's layout (``lp-latency-skew-bad``)
Spare clock power at idle  ``lp-spare-power``      release 2.0's layout (``lp-spare-power-bad``)
=========================  ======================  ============================================

On the final layout the four-state check, the scan check (8 chains, 12,215
flops), the floorplan check and the flow results check passed as well.

Release 2.2 is signed off by ``signoff/ixu_1200_lp.toml`` (name
``ixu_1200-lp``), which includes the speed grade's locked limits, runs the
locked testbench with both patches and proves equivalence against release
2.2's own synthesis. Its frozen check starts from release 2.0's final DEF and
keeps ports, pins, pin order and outline, so that release 1.0's pins stay the
command's finding. Its goals are the sign-off rows of section 16.3 and
release 2.1's goals on the hashed and direct-set stride streams. The power
goals are tried early with ``signoff run --only power,goals`` on a routed
layout. From release 2.2 on, ``make signoff`` signs off release 2.2, and
releases 2.1 and 2.0 stay signed off by ``make signoff-2.1`` and ``make
signoff-2.0`` from the same sources.

The final layout is that of ``make lp-final`` at commit 755550c and later,
with four threads: lp-v7's routed block (commit cdecac2) with the threshold
voltage recovery of section 16.3. Its views are those of commit 755550c and
its record that of commit 1268cf4. The table gives its sign-off figures,
from the release run rel22c.

==========================  ======================  ====================================  =======
Figure                      Value                   Limit                                 Run
==========================  ======================  ====================================  =======
Workload power              151.29 mW               152.0 mW                              rel22c
Clock figure                7.52 mW                 8.20 mW                               rel22c
Setup slack                 +21.7 ps                +12.7 ps at SS                        rel22c
Hold slack                  +7.3 ps                 0, every mode and corner              rel22c
Synthesized cells           83,762                                                        rel22c
Cell area                   13,374.6 um2            13,406 um2                            rel22c
Port-register skew          14.2 ps                 41.7 ps for core_clk (5% of 833 ps)   rel22c
Clock slew at the flops     31.8 ps                 60 ps at the typical corner           rel22c
Static IR drop              1.21% (estimate)        3% per rail                           rel22c
Faults                      25 of 25                                                      lp_function
==========================  ======================  ====================================  =======

Run lp_function (``--only lock,design,bench,coverage,mutants,faults``) passed
every check that it ran, with the mutants that survive release 2.1 (4, 12
and 97) surviving again.

The release run of release 2.2 (run rel22c) is ``make signoff`` with the
release bars from a clean checkout of commit 1268cf4, whose record run
rel22c-rec (``--record``, commit c2843ae) wrote the rows that it compares.
It gave SIGNOFF PASS ixu_1200-lp with nothing open (32 passed, not applicable antenna and levels). lp-v7's layout had passed the same bars in run
rel22-main (commit 5da0ce5) before the recovery replaced it (run record
release-2.2). Sign-off reads the clock
latency as 358 ps for core_clk and 367 ps for cfg_clk, and the skew as
46.7 ps with the lanes' stage-4 registers counted; the targets above are
those of the project's script.
