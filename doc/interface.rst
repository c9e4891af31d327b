=====================================
Baroghila-IXU Interface Specification
=====================================

1 Links and conventions
=======================

The block talks to the traversal unit over three links (entry, exit and
result), to the transform memory over two (fill request and fill response),
and to software over an AXI4-Lite slave. Each link except the AXI4-Lite
channels is a valid/ready link. A transfer takes place in a cycle in which
valid and ready are both high at the rising edge that ends the cycle. Cycle n
is the period that ends at rising edge n+1 of the link's clock.

The block's valid outputs do not wait for ready, and their payload holds
while valid is high and ready is low. The valids and readies that the block
drives come straight from flip-flops, and so do all other outputs
(``trv_res_data``, ``fil_req_inst``, ``axi_rdata``, ``axi_bresp`` and
``axi_rresp`` included). No ready of the block depends on a valid input
through logic in the same cycle.

This specification describes releases 1.1, 2.0, 2.1, 2.2 and 2.3. The
releases are given in the table. Release 2.0 has release 1.1's ports, pins,
payloads, registers and cycle behaviour. Its core_clk period is 833 ps
(1.20 GHz) and its cfg_clk period 1.666 ns, and the port budgets below stay
the same in picoseconds. Release 2.1 keeps release 2.0's ports, pins,
clocks and budgets, and adds the register CACHE (section 9). With CACHE bit
0 at 0 it behaves as release 2.0 in every cycle. Release 2.2 is release 2.1
in every cycle, with its ports, pins, clocks, budgets and registers, and a
new clock network that changes only the block's clock insertion delay
(section 11). Release 2.3 is release 2.2 in every cycle but cycle f+1 of a
cfg reset (section 10).

=======  ====================================================================
Release  Change
=======  ====================================================================
1.0      first release
1.1      cache set hashed from all three bytes of the instance ID (section
         6), so that instances that differ only in bits 23:8 no longer share
         a set
2.0      the 1.20 GHz speed grade: core_clk at 833 ps, cfg_clk at 1.666 ns,
         the same ports, budgets in picoseconds and behaviour
2.1      direct-set mode: CACHE bit 0 at offset 0x08 selects the set ID[7:0]
         of release 1.0 in place of the hash, and each change of the bit
         invalidates the cache (sections 6 and 9)
2.2      clock power: release 2.1's behaviour with a new clock network, which
         shortens the clock insertion delay (section 11)
2.3      AXI4-Lite reset: ``axi_bvalid`` and ``axi_rvalid`` low from cycle
         f+1 of a cfg reset (section 10), a metal-only edit of release 2.2
         with its spare cells and no other change
=======  ====================================================================

2 Ports
=======

The ports are listed in the table. The budget is the share of the period
that is taken outside the block, on inputs and on outputs, with a minimum of
0 ps. Each port is driven through a BUFx4_ASAP7_75t_R in analysis and loaded
with 5 fF.

=================  ===  =====  ========  ==========================================
Port               Dir  Width  Clock     Budget
=================  ===  =====  ========  ==========================================
core_clk           in   1                clock, 900 ps (2.0: 833 ps)
cfg_clk            in   1                clock, 1.8 ns (2.0: 1.666 ns), rises with every
                                         second rising edge of core_clk
core_rst_n         in   1      core_clk  450 ps
cfg_rst_n          in   1      cfg_clk   900 ps
trv_ent_valid      in   1      core_clk  360 ps
trv_ent_ready      out  1      core_clk  360 ps
trv_ent_data       in   352    core_clk  360 ps
trv_ext_valid      in   1      core_clk  360 ps
trv_ext_ready      out  1      core_clk  360 ps
trv_ext_ray        in   8      core_clk  360 ps
trv_res_valid      out  1      core_clk  360 ps
trv_res_ready      in   1      core_clk  360 ps
trv_res_data       out  330    core_clk  360 ps
fil_req_valid      out  1      core_clk  450 ps
fil_req_ready      in   1      core_clk  450 ps
fil_req_inst       out  24     core_clk  450 ps
fil_rsp_valid      in   1      core_clk  450 ps
fil_rsp_ready      out  1      core_clk  450 ps
fil_rsp_data       in   408    core_clk  450 ps
axi_awvalid        in   1      cfg_clk   900 ps
axi_awready        out  1      cfg_clk   900 ps
axi_awaddr         in   8      cfg_clk   900 ps
axi_wvalid         in   1      cfg_clk   900 ps
axi_wready         out  1      cfg_clk   900 ps
axi_wdata          in   32     cfg_clk   900 ps
axi_wstrb          in   4      cfg_clk   900 ps (ignored)
axi_bvalid         out  1      cfg_clk   900 ps
axi_bready         in   1      cfg_clk   900 ps
axi_bresp          out  2      cfg_clk   900 ps
axi_arvalid        in   1      cfg_clk   900 ps
axi_arready        out  1      cfg_clk   900 ps
axi_araddr         in   8      cfg_clk   900 ps
axi_rvalid         out  1      cfg_clk   900 ps
axi_rready         in   1      cfg_clk   900 ps
axi_rdata          out  32     cfg_clk   900 ps
axi_rresp          out  2      cfg_clk   900 ps
scan_en            in   1                450 ps in func (held at 0), 4 ns of
                                         10 ns in shift
scan_in            in   8      shift     4 ns of 10 ns, bit 7 on cfg_clk, the
                                         others on core_clk
scan_out           out  8      shift     4 ns of 10 ns, as scan_in
=================  ===  =====  ========  ==========================================

The AXI4-Lite slave has no awprot or arprot. ``scan_out`` is tied to 0 in the
RTL and connected when the chains are stitched after placement.

3 Payloads
==========

The entry payload has the fields in the table. The world-space values are
binary32.

=========  ==========================
Bits       trv_ent_data field
=========  ==========================
351:344    ray ID
343:320    instance ID
319:288    origin x
287:256    origin y
255:224    origin z
223:192    direction x
191:160    direction y
159:128    direction z
127:96     inverse direction x
95:64      inverse direction y
63:32      inverse direction z
31:0       tmax
=========  ==========================

The result payload has the fields in the table. Bits 319:0 have the same
layout as ``trv_ent_data[319:0]``.

=========  ==================================================================
Bits       trv_res_data field
=========  ==================================================================
329        kind, 0 for an entry result and 1 for a restore
328        empty, 1 for a restore of a slot with no save since the last core
           reset, 0 otherwise (always 0 for an entry result)
327:320    ray ID
319:224    origin x, y, z
223:128    direction x, y, z
127:32     inverse direction x, y, z
31:0       tmax
=========  ==================================================================

The fill request carries the instance ID in ``fil_req_inst[23:0]``. The fill
response carries the instance ID and the 3x4 matrix in row order, as in the
table.

=========  ===========  =========  ===========  =========  ===========
Bits       Field        Bits       Field        Bits       Field
=========  ===========  =========  ===========  =========  ===========
407:384    instance ID
383:352    m00          255:224    m10          127:96     m20
351:320    m01          223:192    m11          95:64      m21
319:288    m02          191:160    m12          63:32      m22
287:256    m03          159:128    m13          31:0       m23
=========  ===========  =========  ===========  =========  ===========

4 Results
=========

Each entry gives one entry result and each exit gives one restore. The table
gives the three kinds of result.

==============  =====  =====  ==========================================================
Result          kind   empty  Bits 319:0
==============  =====  =====  ==========================================================
Entry result    0      0      object-space origin, object-space direction, rebuilt
                              inverse of the object-space direction, the entry's tmax
                              passed unchanged (a subnormal or NaN tmax comes back
                              bit for bit)
Restore         1      0      ``trv_ent_data[319:0]`` of the latest save of the ray ID
                              (section 6)
Empty restore   1      1      zeros
==============  =====  =====  ==========================================================

The entry result is computed with the matrix M of the instance and the lane
operation and reciprocal of the Baroghila-IXU Block Specification, section 4,
for k = 0, 1, 2 (x, y, z):

* origin k = lane(m_k0, m_k1, m_k2, ox, oy, oz, m_k3),
* direction k = lane(m_k0, m_k1, m_k2, dx, dy, dz, 0x80000000),
* inverse direction k = recip(direction k).

The world inverse direction of the entry is saved and restored as it was
given, and is not used by the transform. The reference model
(``model/ixu_fp.py``, function ``transform``) gives the expected values.

5 Latency and throughput
========================

Latency is counted from the cycle of a request's transfer to the cycle in
which ``trv_res_valid`` first shows its result, in cycles in which the
pipeline is not frozen by a result-link stall (section 7). The table gives
the figures that the ports show.

=================================================  ============================================
Figure                                             Value
=================================================  ============================================
Entry latency, cache hit, no wait for an earlier   17 (LANES 2 or 3), 18 (LANES 1)
entry, ``trv_res_ready`` high
Restore latency                                    4 or 5 (5 when link cycle b+4 is claimed)
Entry latency after a miss                         not fixed, 15 (LANES 1: 16) cycles after
                                                   the replay issue, which is in the cycle
                                                   after the fill response's transfer
Entry rate                                         at most one entry per 6/LANES cycles
Link rate at full load (all hits)                  entries plus exits equal the cycles
Exit wait, enables set, no stall                   refused in at most two cycles in a row
=================================================  ============================================

``trv_ext_ready`` is low in cycle b exactly when one of the following holds,
and high otherwise. It is computed in cycle b-1.

* Link cycles b+4 and b+5 are both claimed. An entry claims link cycle s+15
  (s+16 with one lane) in its issue cycle s, which is a+2 on a hit. An exit
  transferred in cycle b' claims b'+4, or b'+5 when b'+4 is claimed.
* An entry was transferred in cycle b-1.
* The result link is stalled (skid buffer full).
* CTRL exit enable is 0, or the core is in reset (section 10).

``trv_ent_ready`` is high when entry enable is 1, the core is not in reset,
the intake register is free at the next edge, the issue pacing allows, and
the result link is not stalled. A check may rely only on three properties
of it: it does not depend on ``trv_ent_valid`` in the same cycle, at full
load it admits one entry every 6/LANES cycles, and it is high in cycle c+2
of a core reset (section 10) when entry enable is 1.

6 Requests on one address or resource
=====================================

The store keeps one saved ray per ray ID (its slot), the cache one matrix per
set, and the fill link one outstanding request. The cache has 256 sets, and
the set of an instance is the XOR of the three bytes of its ID::

    set = ID[7:0] ^ ID[15:8] ^ ID[23:16]

The tag is ID[23:8], and set and tag together identify the instance, because
ID[7:0] = set ^ ID[15:8] ^ ID[23:16]. Release 1.0 used ID[7:0] as the set.
Instances that differ only in bits 23:8 (0x000100, 0x000200 and 0x000300)
then shared set 0, and a ray stream that alternated between them missed on
every entry. With the hash they fall in sets 0x01, 0x02 and 0x03. Two
instances now share a set when their hashes are equal, for example 0x000105
and 0x000206 (set 0x04). The set is seen by software only in the HITS,
MISSES, FILLS and DROPS counts of a given ray stream. Results, latency
figures, throughput, the invalidate and the outcomes in the table are the
same in both releases.

Release 2.1 lets software choose the set with CACHE bit 0 (section 9). With
the bit at 1 the set is ID[7:0], as in release 1.0, and with the bit at 0 it
is the hash above. The tag is ID[23:8] in both modes. Set and tag written
under one mode do not identify the instance under the other. Under the hash
0x000105 is held in set 0x04 with tag 0x0001, and under the direct set
0x000104 reads the same set and tag. Each change of the bit therefore
invalidates the cache, and the outcomes in the table hold in either mode.

The table gives the outcome wherever requests meet on one of these
resources. An entry is transferred in cycle a and an exit in cycle b.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Entry and exit of one ray in one cycle (b = a)
     - The exit is the older request. Its restore returns the save before
       this entry, or the empty restore if there is none.
   * - Exit one cycle after an entry (b = a+1)
     - Not possible, because ``trv_ext_ready`` is low in cycle a+1. The exit
       is taken in cycle a+2 or later.
   * - Exit two or more cycles after an entry of the same ray
     - The restore returns this entry's save. This holds on a miss too, so
       the restore can reach the link before the entry's own result.
   * - Two entries of one ray
     - Both give entry results, in transfer order. An exit transferred after
       the second entry returns the second save, an exit between them the
       first.
   * - Two exits of one ray
     - Both return the same save. A read does not clear the slot.
   * - Exit with no entry of its ray since the last core reset
     - Empty restore with bits 319:0 zero. EMPTY counts it.
   * - Entries of two instances on one set (equal hashes)
     - Each miss fills the set and replaces the other instance. Results are
       correct in any order.
   * - Entry behind an entry that waits for a fill
     - It waits in the intake register and is looked up after the fill has
       been written. With cache enable 1 and the same instance it hits on
       the new matrix and counts in HITS.
   * - Invalidate in any cycle from a request's transfer to the write of its
       response, the cycle of the response's transfer and a stall with the
       response in the receive register included
     - The response is stale. It is dropped and counted in DROPS, and the
       waiting entry sends a new request and uses that response's matrix.
   * - Invalidate while ``fil_req_valid`` waits for ``fil_req_ready``
     - The request is not yet outstanding and does not become stale. Its
       response is a match and is used.
   * - Invalidate in the cycle of a fill write
     - The response is stale and is not written. The valid bit stays clear.
   * - Invalidate with no request outstanding
     - All valid bits are cleared, and later lookups miss.
   * - CACHE bit 0 changed by a write or by a cfg reset (release 2.1)
     - The change acts as a CTRL invalidate written at the same cfg_clk
       edge, and every outcome of an invalidate in this table applies.
       Lookups and fill writes after it use the new set.
   * - Write to CACHE that leaves bit 0 as it is (release 2.1)
     - Nothing changes. The valid bits are kept and hits go on.
   * - Invalidate in the hit-check cycle of an entry
     - The entry uses the old matrix. An entry whose hit check comes later
       misses, a hit entry held in the hit stage by a result-link stall
       included. A hit is issued only from a cycle in which it hits.
   * - Fill response while the entry ahead is still issuing its passes
     - Not possible. An entry is looked up only once the entry ahead has
       issued all its passes, so its miss, request and replay come later and
       the entry rate of section 5 holds with any fill latency.
   * - Invalidate written near a request's transfer or an entry's hit check,
       inside the window of section 9
     - The order is free. The outcome is that of one of the two orders.
   * - Fill response with no request outstanding, including one sent before
       the request's own transfer or in the same cycle
     - Accepted, dropped and counted in DROPS. The cache does not change.
   * - Fill response with another instance ID
     - Accepted, dropped and counted. The request stays outstanding.
   * - Cache enable 0
     - All lookups miss and each entry fetches its matrix once. Fills are
       used for the replay and written nowhere.
   * - Cache enable changed while an entry waits for a fill
     - The replay uses the response in either case. The response is written
       when cache enable is 1 at the write.
   * - Counter write against a counter event
     - The counter is cleared as given in section 9. An event in the
       window of that section may be lost.
   * - Change of count enable against a counter event
     - An event in the window of section 9 is counted under the old or the
       new value.
   * - AXI read and write of one register in one cfg_clk cycle
     - The order is free. The read returns the old or the new value.

7 Backpressure
==============

The table gives the effect of backpressure at each point.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Point
     - Effect
   * - ``trv_res_ready`` low
     - The output register holds its result, and the next result moves into
       a one-entry skid buffer. While the skid buffer is full, the pipeline
       is frozen and ``trv_ent_ready`` and ``trv_ext_ready`` are low. The
       fill link and the invalidate keep working, and the fill receive
       register takes one response and holds it until the freeze ends. No
       result is lost or reordered. STALLS
       counts each cycle with ``trv_res_valid`` high and ``trv_res_ready``
       low.
   * - ``fil_req_ready`` low
     - ``fil_req_valid`` and ``fil_req_inst`` hold. The missing entry and the
       entries behind it wait, and exits keep flowing.
   * - ``fil_rsp_valid`` late
     - The missing entry waits for any number of cycles. Exits keep flowing.
   * - ``trv_ent_ready`` or ``trv_ext_ready`` low
     - The traversal unit holds its request. The block takes nothing in that
       cycle.
   * - ``axi_bready`` low
     - ``axi_bvalid`` and ``axi_bresp`` hold. No further write is taken until
       the response has been taken.
   * - ``axi_rready`` low
     - ``axi_rvalid``, ``axi_rdata`` and ``axi_rresp`` hold. No further read
       is taken until the response has been taken.

``fil_rsp_ready`` is high whenever the fill receive register is free and the
core is not in reset. The register is full from the cycle after a
response's transfer to the first cycle without a freeze, in which the
response is used or dropped, so ``fil_rsp_ready`` is low in those cycles.

8 Fill link
===========

The block sends at most one request at a time. A request counts as outstanding
from its transfer until its response is used or dropped, and a response can
match only a request transferred in an earlier cycle. A response matches when
its instance ID equals the outstanding request's and the request is not stale,
and an invalidate can make it stale (section 6). The fill source may answer
in any cycle after the request's transfer. It must answer every request
once, and it must be reset with ``core_rst_n`` and drop every request that it
holds, so that no response from before a core reset reaches the block after
it (section 10).

9 Registers
===========

The registers are 32 bits wide at the offsets in the table. Reads of other
offsets return 0, and writes to them are ignored. ``axi_bresp`` and
``axi_rresp`` are always OKAY (0), and ``axi_wstrb`` is ignored. All writes
are full-word writes.

======  ========  ======  ==========  =============================================
Offset  Name      Access  Reset       Content
======  ========  ======  ==========  =============================================
0x00    CTRL      RW      0x0000000F  control bits below
0x08    CACHE     RW      0           direct set in bit 0, from release 2.1 on
0x10    ENTRIES   RC      0           entries transferred
0x14    EXITS     RC      0           exits transferred
0x18    HITS      RC      0           entries whose first lookup hit
0x1C    MISSES    RC      0           entries whose first lookup missed
0x20    FILLS     RC      0           matching fill responses used
0x24    EMPTY     RC      0           restores with empty = 1, each counted in
                                      cycle b+2 of an exit transferred in cycle
                                      b (cycles counted as in section 5)
0x28    STALLS    RC      0           core_clk cycles with ``trv_res_valid`` = 1
                                      and ``trv_res_ready`` = 0
0x2C    DROPS     RC      0           fill responses dropped
======  ========  ======  ==========  =============================================

RC means that a read returns the count and a write of any value clears it.
The counters count on core_clk while count enable is 1, and wrap at 2^32.
They are cleared by the core reset and keep counting through a cfg reset. At
a quiet point, with no request in flight and count enable held at 1 since the
counters were cleared, ENTRIES equals HITS plus MISSES.

The CTRL bits are given in the table.

====  ===============  =====  ========================================================
Bit   Name             Reset  Function
====  ===============  =====  ========================================================
0     entry enable     1      0 holds ``trv_ent_ready`` low
1     exit enable      1      0 holds ``trv_ext_ready`` low
2     cache enable     1      0 makes every lookup miss and stops fills from being
                              written
3     count enable     1      0 holds all counters
4     invalidate       0      a write of 1 clears all valid bits and marks the
                              fill in progress stale (section 6). Reads 0.
31:5  reserved         0      reads 0, writes ignored
====  ===============  =====  ========================================================

CTRL takes a written value at the cfg_clk edge that ends the write's transfer
cycle, and the core acts on it within the two core_clk cycles that follow
that edge. The enables reach the core in the first of them, so a hit check or
fill write in that cycle uses the new cache enable, and ``trv_ent_ready`` and
``trv_ext_ready`` follow the new entry and exit enables from the second. An
invalidate reaches the core in the second cycle. A hit check in that cycle
still uses the old matrix, and the valid bits are clear from the next cycle
on. A write to a counter clears it at the two core_clk edges that follow, so
it counts the events from the second core_clk cycle after the write's edge.
Events are registered once before they are counted, so a change of count
enable already applies to an event in the core_clk cycle just before the
edge. The window of a CTRL or counter write is therefore the core_clk cycle
before that edge and the two after it, and the order of the write and a core
event in the window is free.

The CACHE bits are given in the table.

====  ===============  =====  ========================================================
Bit   Name             Reset  Function
====  ===============  =====  ========================================================
0     direct set       0      1 takes the cache set from ID[7:0], 0 from
                              ID[7:0] ^ ID[15:8] ^ ID[23:16] (section 6). Each
                              change invalidates the cache.
31:1  reserved         0      reads 0, writes ignored
====  ===============  =====  ========================================================

CACHE takes a written value at the cfg_clk edge that ends the write's
transfer cycle, as CTRL does. A change of bit 0 acts in the core as a CTRL
invalidate written at that edge. It reaches the core in the second core_clk
cycle after the edge, a hit check in that cycle still uses the old matrix,
and the valid bits are clear from the next cycle on. Lookups and fill writes
after that cycle use the new set. The window of a CACHE write is that of a
CTRL write, and the order of the change and a core event in the window is
free. A write that leaves bit 0 as it is has no effect in the core.

The slave takes one read and one write at a time. ``axi_awready`` and
``axi_wready`` are always equal. Outside cycles f+1 to c+1 of a cfg reset
(section 10), they are high in a cycle exactly when, in the cycle before,
``axi_awvalid`` and ``axi_wvalid`` were both high, no write was taken, and
no write response was left waiting (``axi_bvalid`` low, or high with
``axi_bready``). The slave thus waits for both valids, as the AXI protocol
allows. A write is taken in the cfg_clk cycle after it is first offered, or,
when it is offered while a response waits, in the cycle after that response
is taken. The master must present the address and the data together and
hold both until they are taken. ``axi_arready`` is high exactly when
``axi_rvalid`` is low, outside the same cycles of a cfg reset. A read of a
counter during a core reset returns the counter's current value.

10 Resets
=========

Both resets are synchronous and active low, each on its own clock, and each
may be asserted alone or together with the other. The table gives the
port-visible sequence of one reset in its own clock's cycles, with the pin
first low in cycle f and first high again in cycle c.

===========  ====================================================================
Cycle        Ports of the domain
===========  ====================================================================
f            A transfer is taken, then discarded with all other work in flight.
             It gives no result and no response.
f+1          Readies low. A valid output of the core domain shown in this cycle
             is genuine and may be taken. ``axi_bvalid`` and ``axi_rvalid``
             are low.
f+2 to c+1   Readies and valid outputs low. No transfer is accepted.
c+2          Readies rise, subject to the enables and the rules of section 5.
             ``axi_awready`` and ``axi_wready`` rise only as section 9 gives.
===========  ====================================================================

The core domain's readies are ``trv_ent_ready``, ``trv_ext_ready`` and
``fil_rsp_ready``, and its valid outputs ``trv_res_valid`` and
``fil_req_valid``. The cfg domain's readies are ``axi_awready``,
``axi_wready`` and ``axi_arready``, and its valid outputs ``axi_bvalid`` and
``axi_rvalid``. The minimum length is 4 core_clk cycles for ``core_rst_n``
and 4 cfg_clk cycles for ``cfg_rst_n``. The derivation is in the
Baroghila-IXU Block Specification, section 8.

The table gives what each reset does to the rest of the block.

==============  ==================================================================
Reset           Outcome
==============  ==================================================================
core alone      Results and requests in flight are lost. Cache valid bits, store
                written bits, the outstanding fill and the counters are cleared,
                so each exit after the reset gives an empty restore until its
                ray is saved again. CTRL and CACHE keep their values, and AXI
                accesses continue.
cfg alone       AXI state is cleared, and a write or read in flight gets no
                response. CTRL returns to 0x0000000F and CACHE to 0. If CACHE
                bit 0 was 1, the cache is invalidated as by a CTRL invalidate.
                The core keeps working, and the counters keep counting.
both            All of the above. The block starts as after power-up.
==============  ==================================================================

A write taken in the first cycle of a cfg reset may or may not have taken
effect (a counter cleared), and it gets no response. The fill source is reset
with ``core_rst_n`` and drops every request it holds. A fill response that
was taken in the first cycle of a core reset is discarded.

11 Clock insertion delay
========================

The insertion delay of a clock is the delay from its port to the clock pins
of the registers and SRAMs that it clocks. The port budgets of section 2 count
from the mean clock arrival at the block's registers, so the top level needs
the insertion delay to balance its own clock tree against the block. Each
figure below gives the earliest early arrival and the latest late arrival of
the rising edge, with the block's on-chip derates, at each corner. core_clk
counts 12,173 sinks in release 2.2 (its registers, spare flops and spare
gates' enable flops, and the 12 SRAMs) and cfg_clk 54.

Release 2.2 builds its clock trees anew (Baroghila-IXU Block Specification,
section 16.1), and its insertion delay is shorter than release 2.1's at every
corner. Release 2.1 keeps release 2.0's trees. The table gives both
releases, from ``make lp-latency-skew`` on each release's final layout.

========  ======  ====================  ====================
Clock     Corner  Release 2.1           Release 2.2
========  ======  ====================  ====================
core_clk  SS      352 to 459 ps         313.4 to 418.0 ps
core_clk  TT      249 to 324 ps         219.1 to 294.9 ps
core_clk  FF      190 to 248 ps         165.7 to 232.5 ps
cfg_clk   SS      389 to 446 ps         342.2 to 393.4 ps
cfg_clk   TT      270 to 310 ps         239.0 to 273.8 ps
cfg_clk   FF      203 to 233 ps         178.4 to 206.1 ps
========  ======  ====================  ====================

The latest core_clk arrivals are those of the lanes' stage-4 registers,
which a buffer behind their clock gates delays on purpose. The mean arrival
at core_clk's registers and SRAMs at SS is 383.1 ps in release 2.2 and
423.2 ps in release 2.1.
