..  ==========================================================================
..  testbench.rst : top-level testbench, runs and case files
..  ==========================================================================

=======================
Rockling-CAU Testbench
=======================

1. Testbench
============

The testbench ``cau_tb`` (``tb/cau_tb.sv``) instantiates the block once as
``dut`` and drives it only through the ports of the interface document
(Rockling-CAU Interface), Table 1. It reads its expected values from the case
files in ``tests/cases/``, which the reference model writes, and checks every
output against the rules of the interface document. It uses no DPI, writes no
file and overrides no parameter.

``core_clk`` runs at ``+period_ns`` (943 ps by default) and ``fabric_clk`` at
1876 ps, started 311 ps after time zero so that the two clocks never align.
``scan_en`` and ``scan_in`` are held at 0. Every input is driven at a falling
edge, and every output is sampled at the falling edge before the rising edge
that it belongs to. Because every output of the block comes from a flop, this
gives the values that the rising edge samples without any race between the
testbench and the design.

The testbench contains these parts:

* a candidate driver and a query driver, each a queue of items with an idle
  delay, which hold valid and data until the transfer is accepted;
* a scoreboard that holds the expected value and a defined flag for every
  field of every warp and lane, applies each candidate at its accepting edge
  and takes a snapshot for each query at its accepting edge, candidate first;
* a model of the matrix cache (valid bit, tag and matrix base of each entry,
  in candidate order), which gives the matrix base of each computed candidate
  and the line addresses that the block must request;
* a memory-system model that answers every request from the memory image
  with the latency that the run sets (fixed, random, or longer for vertex
  lines), in any order, and grants credits by a policy of the run;
* an AHB-Lite master on ``fabric_clk`` with ``ahb_ready`` tied to
  ``ahb_readyout``, as for a single slave.

A run ends with ``BENCH PASS`` when no check failed, and otherwise with
``BENCH FAIL``. A watchdog ends a run after 400 us of simulated time.

2. Checks
=========

The checks of Table 1 are made in every run. The readies and the core reset
are checked from the first edge, the power-on reset included, and the other
items from E6 of the power-on reset.

Table 1. Checks made in every run.

============================  =================================================
Item                          Check
============================  =================================================
Query response                Four beats on consecutive edges. Every lane that
                              the mask reads equals the scoreboard snapshot
                              of the accepting edge, unless no candidate has
                              written that field since the reset. Every
                              masked lane is zero. ``query_rsp_data`` is zero
                              without ``query_rsp_valid``.
Query latency                 At most 5 cycles from the accepting edge to the
                              edge that samples the first beat, for a query
                              none of whose lanes has a write pending. A query
                              with no first beat after 6000 cycles fails.
Readies                       ``cand_ready`` and ``query_req_ready`` are each
                              read 1 ps after every rising edge of
                              ``core_clk`` and 1 ps before the next, and the
                              two values must be equal, because each comes
                              straight from a flop. The value read after an
                              edge is the one that the next edge samples, and
                              a transfer is that value with valid high.
                              ``query_req_ready`` is low for the three cycles
                              after an acceptance.
Memory requests               The line is in the memory image, the tag is not
                              outstanding, and an accepted candidate needs the
                              line. At the end of a run, every line was
                              requested exactly as often as the cache model
                              requires.
Credits                       No request is made without a credit.
Core reset                    From A3 to E6 both readies are low and no
                              candidate or query is transferred. From A5 to
                              E6 ``query_rsp_valid`` and ``mem_req_valid``
                              are low and ``query_rsp_data`` is zero. A
                              credit and a return with a random tag are
                              presented at every edge from A4 to E5 and must
                              be lost: they count in neither ``CREDITS`` nor
                              ``STATUS``.
Registers at the end          ``CAND_COUNT``, ``QUERY_COUNT``, ``MISS_COUNT``,
                              ``COMPUTE_COUNT``, ``CREDITS`` and ``STATUS``
                              equal the values that the testbench counted.
AHB responses                 An ERROR response takes its two cycles. No
                              transfer waits more than 400 fabric cycles.
============================  =================================================

The reset phases are those of the interface document, sections 4.4 and 7.
Without delays in the simulation, A1 is the first rising edge of ``core_clk``
after the assertion, so the testbench takes A1 from the time of the
assertion. E1 is the first edge after the release, A4 is A1 + 3 and E6 is
E1 + 5. Until A4 the testbench works on as the block does. Transfers at A1 and
A2 enter the scoreboard, and beats and requests sampled up to A4, and returns
and credits up to A3, are checked and counted as usual. At A4 the testbench
clears the scoreboard, the cache model, its credit count and its memory
model, and keeps the tags still outstanding as stale tags.

The testbench knows that a lane has no write pending when it has had no
candidate since the reset, or when a query accepted at or after the lane's
last candidate has returned all its beats. Only such queries count towards
the latency check and ``FIGURE query_latency``. In the run ``query_stream``,
a lane whose candidate was accepted at least the completion bound of section
4 ago is also taken to have no write pending, so that a query of it checks
the bound.

3. Case files
=============

The case files are written by ``python3 -m model.gen_cases`` from a fixed
seed, and ``python3 -m model.gen_cases --check`` fails when a committed file
differs from a fresh one. The arithmetic comes from the reference model
``model/cau_fp.py``, which follows the specification (Rockling-CAU
Specification), section 4, bit for bit. ``model/cau_model.py`` holds the
candidate layout, the memory image and the cache and store rules. Both have a
self-test (``python3 -m model.cau_fp`` and ``python3 -m model.cau_model``).
The files are listed in Table 2.

Table 2. Case files.

================  ===========  ================================================
File              Entries      Content
================  ===========  ================================================
``memory.hex``    710 lines    matrix lines of 38 instances at the reset base
                               (0) and at the second base (``0xFF_FFFF_FF00``),
                               of 97 more instances at the reset base only,
                               and the vertex lines of 64 triangles
``workload.hex``  256 records  full-demand candidates of instances 0 to 7
``directed.hex``  176 records  candidates of fixed instance and demand, used
                               by index in the directed runs: 32 general
                               ones, 16 with special rays (from index 32),
                               and for the entry sweep a matrix-only
                               candidate of the first (from index 48) and
                               of the second instance (from index 112) of
                               each cache entry
``random.hex``    1024         mixed demand over 38 instances that share cache
                  records      entries, 8% with NaN, infinite, subnormal,
                               huge or tiny inputs
================  ===========  ================================================

A memory entry is 176 bits, {flags, line address, data}. Entry 0 holds the
number of lines in its address field and the second matrix base in its data
field. A candidate record is 1056 bits, {fields 6 to 15 at the second base,
fields 6 to 15 at the reset base, candidate}, and entry 0 holds the record
count. The testbench replaces the warp, the lane and the primitive index of
each record (the primitive index becomes a serial number), which leaves the
computed fields unchanged.

The triangle at ``0xFF_FFFF_FFFE`` wraps past 2^40, and the instances
``0x00FFFFC1`` and ``0xFFFFFFFF`` wrap the second base, so the modulo rule of
the interface document, section 4.1, is exercised.

The instances of the reset base alone give every cache entry two instances
with different tags. Entries 0 to 15 use instances 0 to 15 and 64 to 79, and
entries 16 to 63 use instances 144 to 191 and 208 to 255. Their records hold
zeros for the second base, which no run uses for them. Instance 131 has
1 + 2^-10 in columns 0 and 1 and a translation of -2^-60. With a ray origin
x of 1.5 and a direction of (2^-70, -1.0, z), the operations ``a_r`` and
``f_r`` subtract a tiny addend from a product whose low 35 bits are zero, so
the borrow runs through the whole low part of the FMA adder. These records
and instances come from generators of their own, so the earlier records,
lines and sets did not change when they were added.

No case file holds a determinant that is an exact power of two, or a scaled
product ``u`` or ``v`` that overflows from finite operands, so the testbench
builds four more candidates from directed record 30 (instance 14, full
demand). It replaces their rays and sets the triangle to 62
(``0x40_0000_00F8``). Instance 14 has a diagonal matrix at the reset base,
and triangle 62 has its edges on the x and y axes, so the determinant is set
by the direction's z component alone. The rays and the expected fields 6 to
15 are constants in the testbench, written by
``python3 tb/reciprocal_records.py`` from the reference model, and
``python3 tb/reciprocal_records.py --check`` fails when the testbench holds
other values. Table 3 gives the results that they reach.

Table 3. Reciprocal cases.

====  ===================================  ====================================
Case  Ray                                  Result
====  ===================================  ====================================
0     o = (1.25, -2.5, 0.75),              det = -2^-122, ``r`` = -2^122,
      d = (0.5, -0.25, 1880.791)           ``u`` and ``v`` finite
1     as 0 with d.z negated                det = +2^-122
2     o = (2^61, 2^62, 0.75),              ``u`` = +inf from finite operands,
      d = (0.5, -0.25, 2000)               ``v`` = -2.3058e38, below the
                                           largest finite value
3     o = (-2^61, 2^63, 0.75),             ``u`` = ``v`` = -inf from finite
      d = (0.5, -0.25, 2000)               operands
====  ===================================  ====================================

4. Runs
=======

The runs are selected by ``+test=NAME`` (and ``+seed=N`` for the random runs)
and are listed in Table 4. Unless the table says otherwise, the memory return
latency is 64 cycles and a credit is granted in the cycle of each request, so
that credits never limit.

Table 4. Runs.

=========================  ====================================================
Run                        Content and checks
=========================  ====================================================
``workload``               Warms instances 0 to 7, then sends 200 full-demand
                           candidates in lane order (warps 0 to 6), with
                           queries every 18 to 25 cycles to warp 7 and to
                           lanes already written. Prints the three figures of
                           section 5 and fails if the interval exceeds
                           48 / ``FMA_PIPES``. No matrix request is allowed
                           after the warm-up.
``same_bank``              The same stream sent only to lanes 3, 11, 19 and
                           27, all in bank 3. Fails if the interval exceeds
                           48 / ``FMA_PIPES``.
``core_reset``             Core reset during random traffic with memory
                           requests outstanding and an AHB read open. The
                           read must end with ERROR, or with OKAY within the
                           window of section 6. From E1 a candidate and a
                           query are presented, which must both be taken at
                           E7. At E6 come a return with a tag from before
                           the reset and the first credit, and an AHB read
                           starts at the first fabric edge after the
                           release, which must end with ERROR. Then
                           ``STATUS.UNKNOWN_TAG`` is 1, ``CREDITS`` counts
                           exactly (also after five more credits), and 120
                           candidates of normal traffic are checked.
``fabric_reset``           Fabric reset during an AHB read, during a write
                           and during a read again, while candidates and
                           queries continue. ``ahb_readyout`` is high during
                           the reset. A read in the first cycle after the
                           release must succeed, and the cut write either took
                           effect or did not.
``ahb_core_reset``         Register map (reset values, read-only and unused
                           bits, size, alignment and address errors, IDLE and
                           BUSY), then a core reset 0 to 5 fabric cycles into
                           the data phase of a read and of a write. The
                           access must end with ERROR, or with OKAY within
                           the window of section 6, an access during the
                           reset must end with ERROR, and the next accesses
                           must work.
``matrix_alias``           Candidates A (instance 0), B (instance 64) and C
                           (instance 0) back to back with vertex returns
                           delayed to 300 cycles: with entry 0 cold, warm
                           with instance 0, and with B computing no
                           barycentrics. Then the 16 records with special
                           rays back to back: determinants NaN, infinite
                           and -0 between normal ones, an infinite origin,
                           and the long borrows of section 3, followed by
                           the four reciprocal cases of Table 3. Every
                           field and every request is checked.
``query_stream``           Queries to warps 4 to 7 with ``query_req_valid``
                           always high. First no gap may appear in 100
                           cycles with every write queue empty. Then the
                           one-bank cases of section 4.1 go to warps 0 to 3.
                           Then 8 fixed-only candidates (one at a time,
                           below the high-water mark) and 48 computed
                           candidates, two of them for one lane, go to warps
                           0 to 3. Every candidate must complete within the
                           bound of section 4.
``visibility``             Sixteen fixed-only candidates accepted on 16
                           consecutive edges, then queries of one lane 24+j
                           with a candidate for that lane at the same edge
                           (visible) and at the next edge (not visible, and
                           the query does not wait), a query of complete
                           lanes beside a pending lane, two candidates for
                           one lane before a query, and a waiting query with
                           a candidate for another of its lanes one edge
                           later (not visible). Last, in every bank, 24
                           fixed-only candidates, each followed one edge
                           later by a waiting query of field 0, 2 or 4 of
                           its lane, with 1 to 8 idle cycles between them so
                           that the write queue is met at every phase.
``invalidate``             Hits and misses pending (matrix latency 30 to 50,
                           vertex latency 150). Writes of ``MATRIX_BASE_LO``
                           and ``MATRIX_BASE_HI`` with misses between them
                           must use the old base. ``CONTROL`` is written 1
                           while they are pending, written 1 again while it
                           reads 1, and must return to 0. Later candidates
                           miss and use the second base, and the instances
                           filled after the invalidate then hit. Last, the
                           entry sweep: the first instance of each of the
                           64 cache entries back to back (all miss); once
                           the sequencer has drained, the second instance
                           of each, one at a time and 100 cycles apart (all
                           miss, each with nothing ahead of it and 64 slots
                           after the first); the second instances again
                           (all hit); an invalidate; and the second
                           instances once more (all miss).
``credits``                Ten, sixteen and eighteen credits (``CREDITS``
                           saturates, ``STATUS.CREDIT_OVERFLOW`` is set and
                           cleared bit by bit), a ``STATUS`` clear under a
                           stream of excess credits (the bit stays set),
                           unknown tags, exactly 16 requests for 60 lines
                           with 16 credits, then random credits and
                           out-of-order returns of latency 1 to 150.
``random`` (seeds 1, 2)    1500 random records to random warps and lanes (one
                           in eight to four hot lanes), random queries and
                           masks, random credits with occasional excess,
                           unknown tags, returns of latency 1 to 150, and AHB
                           reads of counters (within their bounds) and writes
                           of the shadow base, which must change no request.
``reset_edge``             A candidate (fixed-only, or one in four a random
                           record) and a query presented in every cycle,
                           returns of latency 5 to 60; a third of the
                           queries read only lanes with no write pending.
                           72 core resets at a phase that steps from 1/144
                           to 143/144 of the period, of three kinds in
                           turn: A1 at an edge with both readies high; A1
                           three edges after a query with no write
                           pending, so that the query port is ready again
                           at A2; A1 one or two edges after a query, with
                           the query port busy at A1 and A2. Each reset is
                           released so that E1 falls at A4 to A8, with 20
                           to 80 cycles of traffic after each E6. The run
                           prints the candidates and queries taken at A1
                           and at A2 and those presented at A3, fails if
                           any of the four counts at A1 and A2 is below
                           10, and waits at most 4000 cycles for an edge
                           of the wanted kind.
                           Then every field is read, the registers are
                           checked and 120 candidates of normal traffic
                           follow.
``stale_return``           Two rounds of 256 full-demand and computed
                           candidates on distinct lanes, returns of latency
                           5 to 40. In every cycle without a return due,
                           the memory presents a stale return of the free
                           tag that followed the last requested tag when
                           the block last issued it. At least 20 must meet
                           the edge that issues their tag. Then 16 single
                           stale returns, each at the first request of one
                           full-demand candidate, with vertex lines
                           returned after 150 cycles. ``STATUS.UNKNOWN_TAG``
                           must read 1 before the real line is due, and at
                           least 8 must meet the issuing edge.
``shared_bank``            Instances 0 to 15 made resident, then two streams
                           of 400 full-demand candidates presented in every
                           cycle, candidate i on instance i mod 16. The
                           first has warp i mod 8 and lane 7 floor(i / 8)
                           mod 32, so eight consecutive candidates write one
                           bank. The second has warp floor(i / 4) mod 8 and
                           lane 8 (i mod 4) + floor(i / 32) mod 8, 32 per
                           bank. Each fails if the interval over its last
                           200 acceptances exceeds 48 / ``FMA_PIPES``.
=========================  ====================================================

A run may name several runs separated by commas
(``+test=core_reset,reset_edge``). They follow each other in one simulation,
each after a reset of both domains, and the run passes only if all of them
pass. The sign-off command takes at most twelve runs, so ``shared_bank``,
``reset_edge`` and ``stale_return`` follow ``same_bank``, ``core_reset`` and
``credits`` in the sign-off list.

The candidates of ``shared_bank`` are the random records of instances 0 to
15 that fetch vertices. Their demand mask is set to 0xFFFF and bits 15:0 of
the expected field 15 with it, which leaves every other field unchanged,
because a candidate that fetches vertices computes the same values whatever
its other demand bits. The stale returns of ``stale_return`` are found from
the ports alone: the testbench records which tag followed each tag in the
order of requests, and after each request presents the tag that followed it
the previous time, if that tag is free. A return of a free tag must set
``STATUS.UNKNOWN_TAG``, and the run also fails on a tag requested while
outstanding and on any field that differs from the case file.

Every run ends by reading every field of the warps it used, and by checking
the registers and the request counts of Table 1.

The completion bound of ``query_stream`` is 100 cycles from acceptance for a
fixed-only candidate and 400 cycles for a computed candidate (800 for the
second of two candidates for one lane, which waits for the first). The
slowest computed candidate measured under this stream completed in 377
cycles.

4.1 Write gaps under a query stream
-----------------------------------

A gap is an edge that samples ``query_req_ready`` low, with
``query_req_valid`` high, more than three cycles after the last acceptance.
Throughout ``query_stream`` a gap must last exactly one cycle unless a query
waits for pending writes. Under a query stream that never pauses, a bank is
written only in the gaps that the interface document, section 5.3, gives to
a full or aged write queue, and each gap writes one word in every bank. The
testbench therefore sends candidates for one bank with nothing else queued
in any bank, and counts the gaps from the accepting edge A of the first
candidate to the end of a window. The cases are listed in Table 5.

Table 5. One-bank cases of ``query_stream``.

=============================  =====  ======  =================================
Case                           Words  Window  Gaps
=============================  =====  ======  =================================
one fixed-only candidate,      3      60      the first after A + 16, the
8 in each bank (tail at each                  others every 5 edges
queue entry)
two fixed-only candidates      6      60      the first by A + 16, the other
back to back, one pair per                    five every 5 edges
bank
one computed candidate for     8      400     the first after A + 16
each of lanes 7, 15, 23, 31
=============================  =====  ======  =================================

The number of gaps in the window must equal the number of words. A word
enters its queue no earlier than the edge after A, so no gap that the age
rule explains can come before A + 17. Once the oldest word has waited 16
cycles, the other words of its group have too, so their gaps follow at
every fourth edge after the acceptance that ends the previous gap, which is
every fifth edge. Two groups reach the high-water mark long before either
has waited 16 cycles, so the first of their gaps must come by A + 16. After
the window, a query of each lane must find no write pending (a first beat
within 5 cycles) and read the new value, which bounds the completion of
every candidate by the window. On the present RTL the first gap of a single
group comes 23 or 24 cycles after A and the last 34 cycles after it, the
high-water gap 7 cycles after A, and the last gap of a computed candidate at
most 206 cycles after A.

4.2 Other pipe counts
---------------------

The sign-off list runs at the frozen ``FMA_PIPES`` = 2. ``tests/pipes/run.sh``,
which ``make unit`` calls, builds the testbench with Verilator at other pipe
counts through the define ``CAU_FMA_PIPES`` and runs ``shared_bank``,
``workload`` and ``same_bank`` at four pipes and ``shared_bank`` at three.
The model is compiled without C++ optimization. A run passes on the same
terms as in the sign-off list. Other runs are given as ``PIPES:RUN``
arguments (``tests/pipes/run.sh 4:reset_edge``).

5. Figures
==========

The run ``workload`` prints the figures of Table 6.

Table 6. Figures.

=============================  ================================================
Figure                         Definition
=============================  ================================================
``FIGURE candidate_interval``  Mean interval between the acceptances of stream
                               candidates 100 and 199, when the pending store
                               has long been full. An integer when every
                               interval in the window is equal, else the mean
                               rounded up at the fourth decimal.
``FIGURE fma_pipes``           ``ID[11:8]``, read over AHB.
``FIGURE query_latency``       The largest latency of a query with no write
                               pending to its lanes, over the whole run.
=============================  ================================================

6. Readings of the interface
============================

Four points of the interface document admit more than one reading. The
testbench takes the readings below.

* An AHB access that is open at a core reset may end with OKAY if it ends
  within five core cycles and three fabric cycles of the assertion. The
  testbench measures this time from the assertion to the rising edge of
  ``fabric_clk`` that ends the data phase, against 10,343 ps at the rated
  periods (5 x 943 ps + 3 x 1876 ps). Any later end must be ERROR. An access
  whose address phase comes within two core cycles and two fabric cycles
  after E6 may end with ERROR and is then retried, and the first access after
  the power-on reset is made after that window.
* The credit count can be read at the port (a request counts in the cycle in
  which ``mem_req_valid`` is high) or at the launching edge, one cycle
  earlier. The readings differ only when a credit arrives with the count at
  the capacity. The testbench tracks both and fails only when the block
  breaks both, and accepts ``CREDITS`` and ``STATUS`` if they match a reading
  that the block has not broken.
* A return with an unknown tag sampled at E6 sets ``STATUS.UNKNOWN_TAG``.
  Between A4 and E6 returns are presented only with random tags, and must be
  lost.
* A request is outstanding from the edge that samples its cycle of
  ``mem_req_valid`` until the edge that samples its return. A return sampled
  at the edge that launches a request, one cycle earlier, therefore carries
  a free tag, and must be dropped and set ``STATUS.UNKNOWN_TAG``.

7. Results
==========

The results on the present RTL (``FMA_PIPES`` = 2) are given in Table 7. They
come from ``signoff run signoff/cau.toml --only lock,design,bench -j 4``, the
command of ``make bench-check``, which runs the sign-off list through the
sign-off command (Verilator, C++ at ``-O1``, 4 jobs). All 16 items of the
bench check passed. The twelve entries took 7.5 s of simulation together,
and the whole check took 60 s, most of it in the build of the testbench. The readies were compared at every core edge of
every run, from 2,042 edges in ``ahb_core_reset`` to 36,913 in ``random``
seed 1.

Table 7. Results.

====================  ======  ================================================
Run                   Result  Note
====================  ======  ================================================
``workload``          pass    interval 24, ``FMA_PIPES`` 2, query latency 4
``same_bank``         pass    interval 24 into one bank
``shared_bank``       pass    interval 24 with eight and with 32 candidates
                              per bank
``core_reset``        pass    the read open at the reset ended OKAY 5.892 ns
                              after the assertion, the candidate and the
                              query presented from E1 were taken at E7
``reset_edge``        pass    72 assertions, 640 edges from A3 to E6
                              checked, 60 candidates taken at A1 and 43 at
                              A2, 24 queries taken at A1 and 18 at A2, a
                              candidate and a query presented at each A3
``fabric_reset``      pass
``ahb_core_reset``    pass    eight accesses ended OKAY, 2.202 to 7.991 ns
                              after the assertion
``matrix_alias``      pass
``query_stream``      pass
``visibility``        pass
``invalidate``        pass
``credits``           pass
``stale_return``      pass    722 of 11,282 stale returns at the issuing edge,
                              13 of 16 single ones
``random`` seed 1     pass
``random`` seed 2     pass
====================  ======  ================================================

The runs of ``bash tests/pipes/run.sh`` gave the results of Table 8. The
script took 90 s, with its two builds side by side and each run taking 3 to
12 s.

Table 8. Results at other pipe counts.

=================  =====  ======  =============================================
Run                Pipes  Result  Interval
=================  =====  ======  =============================================
``shared_bank``    4      pass    12 with eight and with 32 candidates per bank
``workload``       4      pass    12, query latency 4
``same_bank``      4      pass    12
``shared_bank``    3      pass    16 with eight and with 32 candidates per bank
=================  =====  ======  =============================================

Every run of Table 9 was seen to fail on the RTL of commit ``8106c46``, which
lacks the present handling of a return at the issuing edge, the readies that
clear at the assertion of the core reset, and the bank write queue sized from
the interval. The runs were made with ``tests/pipes/run.sh`` on a copy of that
commit carrying the testbench of that time. The four-pipe runs also needed the
``CAU_FMA_PIPES`` define of ``cau_pkg.sv``, which that commit lacks, added to
the copy.

Table 9. Runs on the RTL before the repairs.

===================  =====  ===================================================
Run                  Pipes  Result on commit ``8106c46``
===================  =====  ===================================================
``reset_edge``       2      fails at the first assertion: ``cand_ready`` and
                            ``query_req_ready`` high at the first edge with
                            ``core_rst_n`` low, at each of the 20 assertions
                            made before the run stopped at 40 failures
``ahb_core_reset``   2      fails in the same way at its first core reset
``stale_return``     2      fails from edge 134 on: tags requested while
                            outstanding, then fields 6 to 12 read wrong
``stale_return``     2      with the traffic rounds left out, each of the 4
                            single stale returns that met the issuing edge
                            left ``STATUS`` at 00000000
``shared_bank``      4      intervals 16.5227 (eight per bank) and 17.6081
                            (32 per bank) against 12
``same_bank``        4      interval 18.1225 against 12
===================  =====  ===================================================

The traffic rounds of ``stale_return`` were left out of the copy for its
second row, since the whole run stopped at 40 failures before it reached the
single returns. The other runs of Tables 7 and 8 were not repeated on that
commit, and none of Table 9 was repeated with the present testbench.

The present testbench was also run on the RTL of commit ``d9fb642``, the last
before the present core reset. Its two ready flops are cleared asynchronously
at the assertion, its core takes the reset at the first edge after the
assertion, and its ports act from E3. The sign-off command ran the bench check
with a copy of ``design.json`` whose source files point to that commit's RTL
(``signoff run signoff/cau.toml --only design,bench -j 4 -D design=FILE``),
first with ``reset_edge`` alone and then with all twelve entries. Every entry
fails, as Table 10 shows. Each fails first at the power-on reset, at the same
time, with this message for ``reset_edge``:

.. code-block:: text

   BENCH FAIL reset_edge: 16.501 ns, core edge 17: cand_ready high at E4 of a core reset

The same follows for ``query_req_ready`` and for both readies at E5 and E6.

Table 10. Present testbench on the RTL of commit ``d9fb642``.

=========================  ==================================================
Run                        Failures after those of the power-on reset
=========================  ==================================================
``reset_edge``             at the first assertion (490.830 ns, core edge
                           520) ``cand_ready changed from 1 to 0 between
                           rising edges of core_clk``, and the same for
                           ``query_req_ready``, then response beats cut
                           short, candidates and queries transferred at E4
                           to E6 and lanes read wrong, until the run stops
                           at 40 failures
``core_reset``             the candidate and the query presented from E1
                           transferred at E4, then requests made without a
                           credit
``ahb_core_reset``         ``STATUS`` reads 00000003 after the power-on
                           reset, and at each of the four core resets made
                           before the run stops at 40 failures the readies
                           change between rising edges and are high at E4
                           to E6
``credits``                ``CREDITS`` reads 3 after the power-on reset
                           instead of 0, and ``STATUS`` is set
``stale_return``           the readies change between rising edges at the
                           power-on reset, which follows ``credits`` in the
                           same simulation
``shared_bank``            ``STATUS`` of ``same_bank`` at its end, and the
                           readies change between rising edges at the
                           power-on reset that follows it
``random`` seed 2          requests made without a credit from core edge 37
``random`` seed 1          none
other runs                 ``STATUS`` reads 00000003 instead of 00000000 at
                           the end
=========================  ==================================================

The credits and returns presented from E3 to E5 explain the rows on
``CREDITS``, ``STATUS`` and requests without a credit, because that RTL
takes them.

Gate-level runs were not run.

7.1 Coverage
------------

Before the reciprocal cases of Table 3 were added, the coverage check
reached 99.5% of lines and 99.1% of branches, with three items not reached.
Table 11 gives how each was answered. With the cases and the exclusion it
reached 100% of 1096 lines and of 376 branches, over all twelve runs. On the
present RTL, with the present testbench and the twelve entries of Table 7,
``make mutant-check SIGNOFF_JOBS=4`` reached 100% of 1104 lines and of 380
branches. It took 7.2 minutes for coverage and mutants together.

Table 11. Coverage items not reached.

================================  ============================================
Item                              Answer
================================  ============================================
``cau_recip``, ``final_power``    Reciprocal cases 0 and 1 (determinants
branch of the reciprocal pack     -2^-122 and +2^-122).
``cau_recip``, overflow branch    Reciprocal cases 2 and 3 (``u`` and ``v``
of the scaling multiply           overflow from finite operands).
``cau_regs``, ``default`` arm of  Excluded in the sign-off configuration.
the read decode                   The AHB slave decodes the whole address,
                                  ends every unmapped one with ERROR and
                                  forwards only the ten mapped word
                                  addresses, so no input reaches the arm.
================================  ============================================

Each case was seen to fail once. With the expected determinant of case 0
and the expected ``u`` of case 2 changed by one bit, ``matrix_alias`` failed
on exactly those two values. With the reciprocal built to give the largest
finite value on overflow, it failed on fields 12 and 13 of cases 2 and 3,
and with the exponent of a power-of-two reciprocal one too small, on fields
12 and 13 of cases 0 and 1.

7.2 Mutants
-----------

The mutant check stops with an error while a run fails with no mutant on,
so it was run with ``same_bank`` left out of the list while that run failed.
Its results are given in Table 12. The default draw was repeated with the
reciprocal cases and the late result buffer of the attribute store, still
without ``same_bank``, and gave the same score and the same two survivors.
Seed 2 was not repeated. On the present RTL, with the present testbench, the
default draw, run with all twelve entries of Table 7 by ``make mutant-check
SIGNOFF_JOBS=4``, caught 29 of 30 mutants and 19 of 20 in control logic. The
survivors were ``core_chain_end[14]`` stuck at 1 and the reciprocal ``load``
inverted for ``iterate_nan``.

Table 12. Mutant check without ``same_bank``.

============  =========================  ==========================
Draw          Mutants caught (all)       Mutants caught (control)
============  =========================  ==========================
default       29 of 30                   19 of 20
seed 2        28 of 30                   20 of 20
============  =========================  ==========================

Each survivor changes nothing that the ports can show, as Table 13 explains.

Table 13. Surviving mutants.

=====================================  ========================================
Mutant                                 Reason
=====================================  ========================================
``core_chain_end[14]`` stuck at 1      Drives ``scan_out[14]``, which has no
                                       functional meaning and is not checked.
                                       Once the chains are stitched it
                                       carries a chain tail, so a check of
                                       zero would fail on the netlist.
Reciprocal ``load`` inverted for       ``iterate_nan`` is then loaded on each
``iterate_nan``                        step instead, from the operand register,
                                       which holds until the next start.
                                       Starts come once an interval (24
                                       cycles) and a reciprocal takes 13, so
                                       the value at the last step is the same.
Bank 7 ``used_case`` bit 1 stuck at 1  The sum that it tests is at least 3 for
in ``space_both_case``                 every reachable count (at most 8), so
                                       the compare with 0 stays false.
``capture`` inverted for               The register then follows
``access_wdata``                       ``cross_wdata`` in every other cycle.
                                       ``cross_wdata`` changes only with a
                                       new request, at least two core cycles
                                       before the synchronized request allows
                                       a capture, and holds until the write.
=====================================  ========================================

8. Gate-level simulations
=========================

Two short simulations run on a netlist of the block in Icarus. The cell
models are written at run time by ``scripts/gate_cells.py`` from the Liberty
functions of the platform's slow-corner libraries, and the SRAMs use the
models in ``rtl/macro_models``. Combinational cells and clock gates have no
delay, and every flop changes its output 1 ps after its clock edge, so every
clock edge of the tree lands in one time step before any data moves. A clock
edge or an asynchronous control that is unknown leaves a flop unknown unless
it could not have changed it.

8.1 Scan shift
--------------

``scripts/scan_shift.py`` first traces every chain of a flat netlist. From
each ``scan_in`` port it follows the SI pins flop by flop, through buffers and
inverters, to the ``scan_out`` port, and compares the order with the chain
order file that scan stitching writes (``scan_chains.txt``). The trace also
requires that ``scan_en`` drives the SE pin of every scan flop and clock gate,
that every scan flop is clocked from ``core_clk`` or ``fabric_clk`` (chain 15
from ``fabric_clk`` only), that every scan flop lies in exactly one chain,
and that the two flops of the core reset synchronizer are the only flops
without scan.

The testbench ``scan_shift_tb`` (``tests/gate/scan_shift_tb.sv``) then holds
both resets asserted and every functional input idle, and sets ``scan_en``
high. Chains 0 to 14 are shifted with ``core_clk`` alone and chain 15 with
``fabric_clk`` alone, at 100 MHz, so a flop on the wrong clock cannot shift.
Each chain receives the flush sequence 0011 four times and then a
pseudo-random sequence of its own, for twice its length plus 16 cycles. From
the cycle equal to the chain length onwards, every bit at ``scan_out`` is
compared with the input delayed by the length that the order file gives.
The SDFH flop has only a QN output, so the expected bit is inverted when the
length plus the number of inverters between flops is odd. A run fails on a
wrong or unknown bit, on a chain without flops, on fewer compared bits than
the chain length plus 16, and on any change of ``scan_out[14:0]`` while only
``fabric_clk`` runs.

8.2 Reset with unknown values
-----------------------------

``scripts/reset_xcheck.py`` runs ``reset_xcheck_tb``
(``tests/gate/reset_xcheck_tb.sv``) on a synthesized, placed or routed
netlist. Both clocks run at their functional periods of 943 ps and 1876 ps,
the second starting 311 ps later. ``core_rst_n`` and ``fabric_rst_n`` are
asserted for 16 core cycles with ``scan_en`` low and every other input idle
(valids and data at zero, ``ahb_trans`` IDLE, ``ahb_ready`` high). Each reset
is released at a falling edge of its own clock. The outputs of Table 14 are
sampled at every falling edge of their clock from the fourth core edge of
the reset until 64 core cycles after the release, and an unknown or floating
bit fails the run. Unknown values of ``mem_req_addr``, ``mem_req_tag``,
``ahb_rdata`` and ``scan_out`` are counted and printed but do not fail,
because the interface does not define them in these cycles.

Table 14. Outputs that must be known during and after reset.

=====================  ============  ==========================================
Output                 Clock         Note
=====================  ============  ==========================================
``cand_ready``         core_clk
``query_req_ready``    core_clk
``query_rsp_valid``    core_clk
``mem_req_valid``      core_clk
``query_rsp_data``     core_clk      every bit, since it is zero without
                                     ``query_rsp_valid``
``ahb_readyout``       fabric_clk
``ahb_resp``           fabric_clk
=====================  ============  ==========================================

8.3 Commands
------------

The commands of Table 15 take any netlist file. ``NETLIST`` must be flat for
the scan shift, which rules out the synthesized netlist, and ``CHAINS`` must
be the chain order file of the same flow run. A netlist is written from a
database with OpenROAD as follows:

.. code-block:: bash

   openroad -no_init -no_splash -threads 1 -exit \
     <(printf 'read_db %s\nwrite_verilog %s\n' DATABASE.odb NETLIST)

Table 15. Commands.

=====================  ========================================================
Check                  Command
=====================  ========================================================
Scan shift             ``python3 scripts/scan_shift.py --netlist NETLIST
                       --chains CHAINS --out build/gate_sims/scan_NAME``
Reset                  ``python3 scripts/reset_xcheck.py --netlist NETLIST
                       --out build/gate_sims/xcheck_NAME``
Scan shift, bad input  ``scripts/scan_shift_faults.sh NETLIST CHAINS
                       build/gate_sims/scan_faults_NAME``
Reset, bad inputs      ``scripts/reset_xcheck_faults.sh NETLIST
                       build/gate_sims/xcheck_faults_NAME``
=====================  ========================================================

Each check prints ``SCAN SHIFT PASS`` or ``XCHECK PASS`` and exits with 0
only when it passes. The two scripts for bad inputs make faulty inputs under
their work folder and exit with 0 only when the check rejects every one of
them. ``scan_shift_faults.sh`` swaps the SI nets of the flops at position
500 of chains 3 and 7 with awk, and makes ``cand_ready``'s flop a plain
DFFHQNx1 without SE and SI, which the check must name as a flop that is
not a scan flop. ``reset_xcheck_faults.sh`` leaves
``core_rst_n`` high, then ``fabric_rst_n`` high (``--omit-reset``), and
finally ties the RESETN pins of the reset synchronizer high with sed.

8.4 Results
-----------

The results on the placed netlist (``3_place.odb``) and on the synthesized
netlist (``1_2_yosys.v``) are given in Table 16. The times were taken on a
loaded machine. On the placed netlist of run r33, the first with the present
reset and both ready flops on the chains, the scan shift traced 15,882 scan
flops in 16 chains with no fault and passed every chain (1,052 or 1,053
flops in each core chain, 88 in chain 15), the scan check rejected both bad
inputs, and the reset check with unknown values passed; these runs were not
timed.

Table 16. Gate-level results.

=========================  ==================================  ===============
Run                        Result                              Time
=========================  ==================================  ===============
Scan shift, placed         pass, 15,261 scan flops in 16       3.4 min
                           chains (14 of 1011 or 1012 flops,
                           chain 15 of 88), 1029 to 1030 bits
                           compared in each core chain
Scan, SI nets swapped      fails on the trace and in chains    3.1 min
                           3 and 7 (516 of 1029 bits wrong)
Reset, placed              pass                                22 s
Reset, synthesized         pass                                23 s
Reset, bad inputs          all three fail after the release,   54 s (placed),
                           on placed and synthesized netlists  50 s (synth.)
=========================  ==================================  ===============

On the placed netlist ``scan_out`` is unknown in every sample of the reset
run. Synthesis removes the constant flops that the RTL puts at the chain
ends, so scan stitching drives each ``scan_out`` from the last flop of its
chain, which is a data flop without reset. The scan shift says nothing of
shift timing, which static timing judges in the scan mode, and it is not
run with the resets released.
