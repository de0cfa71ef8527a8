..  ==========================================================================
..  design_review.rst : findings against the plan and their cover
..  ==========================================================================

=========================
Rockling-CAU Design Review
=========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding that could be shown with a failing case is listed in Table 1 with
its severity, the fix taken into the specification, and the bench run, flow run
or check that covers it. Bench runs are named by their ``+test=`` argument.

Table 1. Findings of the first review.

=====  ==========================================================  ========  ===============================================  ===============================
ID     Failing case                                                Severity  Fix                                              Cover
=====  ==========================================================  ========  ===============================================  ===============================
R1     A waits for its vertices, B (another instance, same          high      A miss rewrites the tag and sets fill-pending    bench ``matrix_alias``
       entry) misses, C (A's instance) then hits and reads B's                at the intake. Each entry records its youngest
       matrix or hangs.                                                       reader, and a fill waits for that reader.
R2     Queries to idle warps every 4 cycles keep every bank         high      ``query_req_ready`` is withheld for one cycle    bench ``query_stream``
       reading, so writes never land and candidates stop.                     when a write queue reaches its high-water mark.
R3     A query with only lane 24+j set skips bank j's reads for     medium    A query's window blocks writes in all banks,     bench ``visibility``
       three beats, and a same-edge candidate lands between them.             masked lanes included.
R4     A core reset with requests outstanding loses credits or      high      No credits after reset until granted; unknown    bench ``core_reset``
       accepts a late return on a reused tag.                                 tags and excess credits are dropped and
                                                                              flagged.
R5     A reset of one side of the AHB handshake leaves a stale      high      The slave waits for the acknowledge to be seen   bench ``fabric_reset``,
       acknowledge or replays a request.                                      low after its reset; the core serves nothing     ``ahb_core_reset``
                                                                              until it has seen the request low.
R6     An invalidate clears an entry that a waiting hit still       medium    An invalidate drains the slots that use the      bench ``invalidate``
       needs, a miss between the base writes fetches from                     cache and the fills in flight, then clears the
       neither table, and misses postpone it without limit.                   valid bits and loads the base from shadows.
R7     A rotated 64x256 macro can be neither routed nor powered.    high      No SRAM is rotated.                              floorplan check in CI
R8     The sequencer region cannot hold its logic at 53%.           high      Regions are sized from the synthesis, module     first placement run in
                                                                              by module, with guides.                          ``runs/``
R9     The vertex buffer that the throughput needs does not fit.    medium    ceil(64 / II) + 2 entries, sized from the        bench ``workload``
                                                                              synthesis.                                       (``candidate_interval``)
R10    The query latency was 5 cycles and waited on the whole       medium    Ready means the request register is free, and    bench ``visibility`` and
       warp.                                                                  a query waits only for its own lanes.            ``workload``
                                                                                                                               (``query_latency``)
R11    The flow never repairs scan-shift hold.                      medium    The flow's SDC leaves ``scan_en`` free.          sign-off timing, mode ``scan``
R12    The AHB input-to-output budget was misstated.                low       Corrected; no such path exists.                  none needed
=====  ==========================================================  ========  ===============================================  ===============================

2. Second review
================

A second reading of the plan found the cases of Table 2. Each was worked
against the design as it stands.

Table 2. Findings of the second review.

=====  ==========================================================  ========  ===============================================  ===============================
ID     Failing case                                                Severity  Fix                                              Cover
=====  ==========================================================  ========  ===============================================  ===============================
S1     A core reset during an AHB access leaves both sides of the   high      The core-ready status stays low until the core   bench ``ahb_core_reset``
       handshake waiting for each other.                                      has seen the request low, and the slave ends
                                                                              the open access with ERROR on that status.
S2     Scan sign-off holds ``scan_en`` at 1, so no clock edge       high      Mode ``scan`` leaves ``scan_en`` free with a     ``signoff --early``, mode
       passes the clock gates and gated flops are untimed in                  5 ns input delay, so gated flops stay clocked    ``scan`` (constrained);
       shift.                                                                 and shift and capture are both timed.            sign-off timing not yet run
S3     One pending bit per lane is cleared by the first of two      high      A query also waits for matching candidates that  bench ``visibility``
       accepted candidates, so a query misses the second.                     were accepted before it and still wait at the
                                                                              intake.
S4     A waiting query returns a value written by a candidate       high      A candidate accepted after a query, for a lane   bench ``visibility``
       accepted after it.                                                     that the query reads, is held at the intake
                                                                              until the query has read.
S5     Queries without pause starve writes that stay below the      medium    ``query_req_ready`` is also withheld when the    bench ``query_stream``
       high-water mark.                                                       oldest queued write has waited 16 cycles.
S6     Credits granted in the first cycles after reset are lost.    medium    The interface document states the first cycle    bench ``core_reset``
                                                                              in which a credit counts (E3).
=====  ==========================================================  ========  ===============================================  ===============================
