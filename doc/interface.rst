..  ==========================================================================
..  interface.rst : ports, registers and protocol outcomes
..  ==========================================================================

======================
Rockling-CAU Interface
======================

1. Ports
========

Every port of the block ``cau`` is listed in Table 1. All core ports are
sampled and driven on the rising edge of ``core_clk``, and the AHB-Lite ports on
the rising edge of ``fabric_clk``. Every output is driven directly by a flop, and
no input reaches an output through logic alone.

Table 1. Ports.

=====================  ====  =====  ==========  ==============================
Port                   Dir   Width  Clock       Edge of the outline
=====================  ====  =====  ==========  ==============================
``core_clk``           in    1                  north, mid-length
``core_rst_n``         in    1      (async)     north, mid-length
``cand_valid``         in    1      core_clk    north
``cand_data``          in    416    core_clk    north
``cand_ready``         out   1      core_clk    north
``query_req_valid``    in    1      core_clk    south
``query_req_warp``     in    3      core_clk    south
``query_req_field``    in    4      core_clk    south
``query_req_mask``     in    32     core_clk    south
``query_req_ready``    out   1      core_clk    south
``query_rsp_valid``    out   1      core_clk    south
``query_rsp_data``     out   256    core_clk    south
``mem_req_valid``      out   1      core_clk    west
``mem_req_addr``       out   40     core_clk    west
``mem_req_tag``        out   8      core_clk    west
``mem_rtn_valid``      in    1      core_clk    west (ECO: west end of south)
``mem_rtn_tag``        in    8      core_clk    west (ECO: west end of south)
``mem_rtn_data``       in    128    core_clk    west (ECO: west end of south)
``mem_rtn_credit``     in    1      core_clk    west (ECO: west end of south)
``fabric_clk``         in    1                  east
``fabric_rst_n``       in    1      fabric_clk  east
``ahb_sel``            in    1      fabric_clk  east
``ahb_addr``           in    12     fabric_clk  east
``ahb_trans``          in    2      fabric_clk  east
``ahb_write``          in    1      fabric_clk  east
``ahb_size``           in    3      fabric_clk  east
``ahb_wdata``          in    32     fabric_clk  east
``ahb_ready``          in    1      fabric_clk  east
``ahb_rdata``          out   32     fabric_clk  east
``ahb_readyout``       out   1      fabric_clk  east
``ahb_resp``           out   1      fabric_clk  east
``scan_en``            in    1      (test)      east
``scan_in``            in    16     (test)      east
``scan_out``           out   16     (test)      east
=====================  ====  =====  ==========  ==============================

``scan_en`` must be held low in functional operation. ``scan_in`` is ignored
and ``scan_out`` carries no functional meaning while ``scan_en`` is low.

2. Attribute store
==================

The block holds sixteen 32-bit fields for each lane of each of 8 warp slots of
32 lanes. Field ``f`` is the low half (bits 31:0) of word ``f/2`` when ``f`` is
even and the high half (bits 63:32) when ``f`` is odd. Table 2 lists the fields.

Table 2. Fields.

=====  ====  ===========================================  =========
Field  Word  Content                                      Source
=====  ====  ===========================================  =========
0      0     hit distance t                               candidate
1      0     primitive index                              candidate
2      1     instance index                               candidate
3      1     geometry index                               candidate
4      2     custom index, zero-extended from 24 bits     candidate
5      2     hit kind, zero-extended from 8 bits          candidate
6      3     object-space ray origin x                    computed
7      3     object-space ray origin y                    computed
8      4     object-space ray origin z                    computed
9      4     object-space ray direction x                 computed
10     5     object-space ray direction y                 computed
11     5     object-space ray direction z                 computed
12     6     barycentric u                                computed
13     6     barycentric v                                computed
14     7     determinant                                  computed
15     7     status word (Table 3)                        computed
=====  ====  ===========================================  =========

The computed fields are defined bit-exactly in the specification, section 4.
A candidate whose demand mask has any of bits 6 to 15 set is a computed
candidate. It writes all of fields 0 to 15. Any other candidate writes fields 0
to 5 only, and fields 6 to 15 of its lane keep their earlier values. A field
that no candidate has written since the last core reset reads an undefined
value.

Table 3. Status word (field 15).

=======  ==============  =================================================
Bits     Name            Meaning
=======  ==============  =================================================
15:0     demand          the demand mask of the candidate
16       vertices        the triangle's vertices were fetched
17       det_zero        the determinant (field 14) is +0 or -0
31:18    (zero)
=======  ==============  =================================================

Vertices are fetched exactly when the demand mask has any of bits 12 to 15 set.
Otherwise the computation uses +0 for every vertex coordinate.

3. Candidate port
=================

A candidate is transferred at a rising edge of ``core_clk`` at which
``cand_valid`` and ``cand_ready`` are both high. ``cand_ready`` does not depend
on ``cand_valid`` or on ``cand_data`` in the same cycle. A source may lower
``cand_valid`` or change ``cand_data`` before the transfer. The layout of
``cand_data`` is given in Table 4.

Table 4. Candidate layout.

==========  ===================================================================
Bits        Content
==========  ===================================================================
2:0         warp slot
7:3         lane
39:8        hit distance t (FP32)
71:40       primitive index
103:72      instance index
135:104     geometry index
159:136     custom index
167:160     hit kind
183:168     field-demand mask, bit ``f`` for field ``f``
215:184     world ray origin x (FP32)
247:216     world ray origin y
279:248     world ray origin z
311:280     world ray direction x
343:312     world ray direction y
375:344     world ray direction z
415:376     line address of the triangle's first vertex line (16-byte lines)
==========  ===================================================================

Candidates are processed in the order in which they are accepted. A candidate
whose warp and lane already have a candidate in progress waits at the intake
until that candidate's last write has landed, and every later candidate waits
behind it. The writes to one lane therefore land in candidate order.

The block takes at least one candidate every cycle when only fixed fields are
demanded and nothing waits. A full-demand candidate stream with a warm matrix
cache, a memory return latency of 64 cycles and a memory system that keeps 16
credits granted beyond the requests it has seen is accepted at one candidate
every 48 / ``FMA_PIPES`` cycles (24 at the configured two pipes).

4. Memory port
==============

4.1 Requests
------------

A request is one cycle in which ``mem_req_valid`` is high. It reads one 16-byte
line at the line address ``mem_req_addr`` and carries the tag ``mem_req_tag``.
Tags are opaque to the memory system. No two outstanding requests carry the
same tag. Requests are made for two purposes:

* the three lines of an instance's world-to-object matrix, at line addresses
  ``MATRIX_BASE + 3 * instance + r`` for row ``r`` of 0 to 2, taken modulo 2^40;
* the three vertex lines of a triangle, at the candidate's line address plus 0,
  1 and 2, taken modulo 2^40.

The order of requests is free.

4.2 Credits
-----------

The block holds a credit count, which a core reset sets to zero. Each cycle in
which ``mem_rtn_credit`` is high adds one credit, and each request uses one. A
request is made only with a credit. The count saturates at the credit capacity
of 16 (``ID.CREDIT_CAPACITY``). A credit that arrives with the count at the
capacity is ignored and sets ``STATUS.CREDIT_OVERFLOW``, unless a request is
made in the same cycle or in one of the two cycles after it. The current count
is readable in ``CREDITS``.

4.3 Returns
-----------

A return is one cycle in which ``mem_rtn_valid`` is high. It carries the tag of
an outstanding request and the line's 128 bits in ``mem_rtn_data``, with the
32-bit words x, y, z and w in bits 31:0, 63:32, 95:64 and 127:96. Returns may
come in any order and at any latency of one cycle or more, and every return is
accepted. A return whose tag is not outstanding is dropped and sets
``STATUS.UNKNOWN_TAG``.

A matrix line ``r`` holds row ``r`` of the 3x4 world-to-object matrix, with
columns 0 to 2 in x, y and z and the translation in w. A vertex line ``k``
holds vertex ``k`` in x, y and z, and its w word is ignored.

4.4 After a core reset
----------------------

The block holds no credits and sends no request until credits are granted.
Let E1 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled high. Credits and returns are sampled from the edge E6, five cycles
after E1. The memory system may therefore raise ``mem_rtn_credit`` for the
first time in the cycle that ends at E6. ``cand_ready`` and
``query_req_ready`` are first high in the cycle after E6. An AHB access whose
address phase comes within two core cycles and two fabric cycles after E6 may
still end with ERROR. The release of ``core_rst_n`` must meet the setup time
of ``core_clk`` at E1. A credit or return presented before E6 is lost. The
memory system must drain or drop every request made before the reset (edge A4
of section 7) before it grants the first credit.

5. Query port
=============

5.1 Request and response
------------------------

A query is accepted at a rising edge at which ``query_req_valid`` and
``query_req_ready`` are both high. It names a warp slot (``query_req_warp``), a
field (``query_req_field``) and a lane mask (``query_req_mask``, bit ``l`` for
lane ``l``). A source may lower ``query_req_valid`` or change the request
fields before the query is accepted. An accepted query is answered by four
beats in consecutive cycles, each marked by ``query_rsp_valid``. Beat ``b``
carries lanes 8b to 8b+7, with lane 8b+j in ``query_rsp_data[32j+31:32j]``. A
lane whose mask bit is clear reads as zero.
``query_rsp_data`` is zero in every cycle in which ``query_rsp_valid`` is low.

5.2 Latency
-----------

When none of the lanes that a query reads has a write pending, the first beat
is sampled by the receiver 4 cycles after the accepting edge (at edge n+4 for
acceptance at edge n), and the last at edge n+7. The bound is 5 cycles.

A lane has a write pending from the edge at which a candidate for it is
accepted until the last write of that candidate has landed in the attribute
store. A query that reads such a lane waits until those writes have landed,
and the 5-cycle bound does not apply.

5.3 Ready
---------

``query_req_ready`` is high whenever the request register is free, with these
exceptions:

* it is low while the core is in reset;
* it is low for the three cycles after an acceptance, and while an accepted
  query waits for pending writes;
* it is low for one cycle whenever a bank write queue has reached its
  high-water mark of 6 entries, or its oldest entry has waited 16 cycles.

The last rule gives each bank a write cycle under a query stream that never
pauses.

5.4 Visibility
--------------

A query returns, for each lane that it reads, the fields written by every
candidate accepted at or before the query's accepting edge, and by none
accepted after it. A candidate accepted after a query for a warp and lane that
the query reads is held at the intake until the query's last read has been
made. Candidates for other lanes are not held.

6. Registers
============

The registers are reached through the AHB-Lite slave at the byte addresses of
Table 5. Only 32-bit transfers (``ahb_size`` = 2) at word-aligned addresses are
supported. Every register sits in the core clock domain and is reset by the
core reset alone.

Table 5. Registers.

=======  ==================  ====  ==========================================
Address  Name                Type  Content
=======  ==================  ====  ==========================================
0x000    ``ID``              RO    [7:0] revision (0x01), [11:8] ``FMA_PIPES``,
                                   [23:16] credit capacity (16)
0x004    ``CONTROL``         RW    [0] invalidate: write 1 to start, reads 1
                                   until the invalidate is complete
0x008    ``STATUS``          W1C   [0] ``UNKNOWN_TAG``, [1] ``CREDIT_OVERFLOW``,
                                   sticky, cleared by writing 1
0x00C    ``MATRIX_BASE_LO``  RW    [31:0] of the next matrix base line address
0x010    ``MATRIX_BASE_HI``  RW    [7:0] of the next matrix base, bits 39:32
0x014    ``CREDITS``         RO    [4:0] current credit count
0x020    ``CAND_COUNT``      RO    candidates accepted
0x024    ``QUERY_COUNT``     RO    queries accepted
0x028    ``MISS_COUNT``      RO    matrix cache misses that requested a fill
0x02C    ``COMPUTE_COUNT``   RO    candidates issued to the FP32 sequencer
=======  ==================  ====  ==========================================

Unused bits read as zero and ignore writes. Writes to RO registers are
ignored and get OKAY. The counters wrap at 2^32. ``MATRIX_BASE_LO`` and
``MATRIX_BASE_HI`` read back the values written. They are shadow registers:
the base used for requests is copied from them when an invalidate completes,
and both the shadow and the live base are zero after a core reset.

6.1 Invalidate
--------------

Writing 1 to ``CONTROL`` bit 0 starts an invalidate. The intake stops starting
matrix lookups, every pending candidate that uses the matrix cache reads its
matrix, and every fill in flight lands. Then all valid bits are cleared and the
live matrix base is loaded from ``MATRIX_BASE_LO`` and ``MATRIX_BASE_HI`` in
one cycle, and ``CONTROL`` bit 0 reads 0 again. Writing 1 during an
invalidate has no further effect. Every candidate accepted before the
invalidate completes that looked up the cache before it started uses the old
matrix. Every later lookup misses and fetches from the new base.

6.2 AHB-Lite transfers
----------------------

A transfer is started by an address phase with ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` high. The data phase inserts wait states
(``ahb_readyout`` low) while the access crosses into the core domain and back.
It ends with an OKAY response, or with the two-cycle ERROR response of
AHB-Lite (``ahb_resp`` high with ``ahb_readyout`` low, then high) when:

* ``ahb_size`` is not 2, or the address is not word-aligned;
* the address is not in Table 5;
* the core is in reset, or has not yet become ready after a core reset, when
  the access is made or while it is open.

An ERROR of the last case withdraws a request that the access has already
raised toward the core, and the slave then settles for five fabric cycles as
after a fabric reset (section 7). An access that starts while the slave still
settles, after such an ERROR or after a fabric reset (section 7), is held until
the settle ends, and then ends with ERROR only if the core is still not ready.

IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_readyout`` is high while
``fabric_rst_n`` is low.

7. Resets
=========

Table 6 states what the reset of each clock domain alone does.

Table 6. Resets.

================  ==============================================================
Reset             Effect
================  ==============================================================
``core_rst_n``    Asserted asynchronously and released through a two-stage
                  synchronizer. The block samples the assertion once, at A1,
                  the first or second rising edge of ``core_clk`` after it,
                  and takes its reset at A4, three cycles after A1. The reset
                  clears every register of Table 5, the credit count, every
                  valid bit of the matrix cache, every pending bit, pending
                  slot, queued write and outstanding request. SRAM contents
                  become undefined for reading until written again. Until A4
                  the core works on: a candidate or query transferred after
                  the assertion and before A3 is taken and then discarded at
                  A4 with all that the block holds, and requests, returns,
                  credits and response beats still pass. ``cand_ready`` and
                  ``query_req_ready`` come from flops that fall at A2, so they
                  are low at every rising edge from A3, at any phase of the
                  assertion, and stay low until the core is ready (section
                  4.4): no candidate or query is transferred at an edge at
                  which the core takes or holds its reset. Returns and
                  credits are ignored from A4 (section 4.4). An AHB access
                  that is open or starts during this time ends as section 6.2
                  states, and an access ending
                  within five core cycles and three fabric cycles of the
                  assertion may still end OKAY with the state from before the
                  reset, because the core-ready status falls at A4 and
                  reaches the slave through a core flop and a two-stage
                  synchronizer. An ERROR access may still be made once in the
                  core after the reset, so a write that ended with ERROR may
                  or may not take effect.
``fabric_rst_n``  Synchronous to ``fabric_clk``. Resets the AHB slave only. No
                  register of Table 5 changes. A write whose data phase was open
                  at the reset may or may not take effect. After the reset the
                  slave accepts transfers at once and holds their data phase
                  until the crossing is idle and five more fabric cycles have
                  passed, so that a late acknowledge of the withdrawn request
                  cannot complete the next transfer. The clocks must keep
                  4 x T(``fabric_clk``) > 5 x T(``core_clk``) + 1,886 ps,
                  which the rated periods meet. The core domain works without
                  ``fabric_clk``. The registers are then out of reach.
================  ==============================================================

8. Conflicts and order
======================

Table 7 gives the outcome wherever requests meet on one address or resource.

Table 7. Conflicts.

====================================  ========================================
Case                                  Outcome
====================================  ========================================
Two candidates for one warp and lane  The second waits at the intake until the
                                      first's last write lands. Its writes
                                      land after the first's.
Query and candidate on one lane       Section 5.4: visible if accepted at or
                                      before the query's accepting edge.
Query and bank write in one cycle     The read goes first. A query's four-cycle
                                      read window blocks writes in all eight
                                      banks, masked lanes included.
Two instances on one cache entry      The later lookup misses, rewrites the
                                      tag and fetches its matrix. The fill is
                                      written only after every earlier
                                      candidate that uses the old matrix has
                                      read it. A lookup of the old instance
                                      after that misses again.
Lookup of an instance being filled    The candidate waits for that fill; it is
                                      no second miss.
Invalidate with lookups pending       Section 6.1.
Base written between LO and HI        No effect on requests until the next
                                      invalidate.
Request and credit in one cycle       Both take effect.
Credit at capacity                    Ignored, ``STATUS.CREDIT_OVERFLOW`` set,
                                      unless a request is made in that cycle
                                      or the two after it.
Return with an unknown tag            Dropped, ``STATUS.UNKNOWN_TAG`` set.
STATUS write and a new error event    The event wins: its bit stays set.
AHB access during core reset          ERROR (section 6.2).
====================================  ========================================
