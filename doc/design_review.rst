..  ==========================================================================
..  design_review.rst : findings against the plan and their cover
..  ==========================================================================

==========================
Rockling-CAU Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding that could be shown with a failing case is listed in Table 1 with
its severity, the fix taken into the specification, and the bench run, flow run
or check that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table:: Table 1. Findings of the first review.
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A waits for its vertices, B (another instance, same entry) misses, C (A's instance) then hits and reads B's matrix or hangs.
     - high
     - A miss rewrites the tag and queues its fill at the intake, and slots issue in order. Each entry records its youngest reader, and a fill waits for that reader.
     - bench ``matrix_alias``
   * - R2
     - Queries to idle warps every 4 cycles keep every bank reading, so writes never land and candidates stop.
     - high
     - ``query_req_ready`` is withheld for one cycle when a write queue reaches its high-water mark.
     - bench ``query_stream``
   * - R3
     - A query with only lane 24+j set skips bank j's reads for three beats, and a same-edge candidate lands between them.
     - medium
     - A query's window blocks writes in all banks, masked lanes included.
     - bench ``visibility``
   * - R4
     - A core reset with requests outstanding loses credits or accepts a late return on a reused tag.
     - high
     - No credits after reset until granted. Unknown tags and excess credits are dropped and flagged.
     - bench ``core_reset``
   * - R5
     - A reset of one side of the AHB handshake leaves a stale acknowledge or replays a request.
     - high
     - The slave waits for the acknowledge to be seen low after its reset, and the core serves nothing until it has seen the request low.
     - bench ``fabric_reset``, ``ahb_core_reset``
   * - R6
     - An invalidate clears an entry that a waiting hit still needs, a miss between the base writes fetches from neither table, and misses postpone it without limit.
     - medium
     - An invalidate drains the slots that use the cache and the fills in flight, then clears the valid bits and loads the base from shadows.
     - bench ``invalidate``
   * - R7
     - A rotated 64x256 macro can be neither routed nor powered.
     - high
     - No SRAM is rotated.
     - floorplan check in CI (``make check-floorplan``, ``check-floorplan-bad``)
   * - R8
     - The sequencer region cannot hold its logic at 53%.
     - high
     - Regions are sized from the synthesis, module by module. The memory
       port is fenced. The sequencer, reciprocal and operand file stay in
       their regions without fences, since fences piled their cells on the
       fence edges and global routing overflowed there.
     - flow runs r02 to r07 (region densities), r09 (congestion map, fences
       removed)
   * - R9
     - The vertex buffer that the throughput needs does not fit.
     - medium
     - ceil(64 / II) + 2 entries, sized from the synthesis.
     - bench ``workload`` (``candidate_interval``)
   * - R10
     - The query latency was 5 cycles and waited on the whole warp.
     - medium
     - Ready means the request register is free, and a query waits only for its own lanes.
     - bench ``visibility`` and ``workload`` (``query_latency``)
   * - R11
     - The flow never repairs scan-shift hold.
     - medium
     - The flow's SDC leaves ``scan_en`` free.
     - sign-off timing in mode ``scan`` (r13 ran it, and shift paths miss
       hold there as in mode ``func``, listed in ``signoff/pending``)
   * - R12
     - The AHB input-to-output budget was misstated.
     - low
     - Corrected. No such path exists.
     - none needed

2. Second review
================

A second reading of the plan found the cases of Table 2. Each was worked
against the design as it stands.

.. list-table:: Table 2. Findings of the second review.
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A core reset during an AHB access leaves both sides of the handshake waiting for each other.
     - high
     - The core-ready status stays low until the core has seen the request low, and the slave then ends the open access with ERROR and waits five fabric cycles.
     - bench ``ahb_core_reset``
   * - S2
     - Scan sign-off holds ``scan_en`` at 1, so no clock edge passes the clock gates and gated flops are untimed in shift.
     - high
     - Mode ``scan`` leaves ``scan_en`` free with a 5 ns input delay, so gated flops stay clocked and shift and capture are both timed.
     - ``signoff run --early`` in mode ``scan``, and sign-off timing in mode
       ``scan`` (run in r13, with the misses of R11)
   * - S3
     - One pending bit per lane is cleared by the first of two accepted candidates, so a query misses the second.
     - high
     - A query also waits for matching candidates that were accepted before it and still wait at the intake.
     - bench ``visibility``
   * - S4
     - A waiting query returns a value written by a candidate accepted after it.
     - high
     - A candidate accepted after a query, for a lane that the query reads, is held at the intake until the query has read.
     - bench ``visibility``
   * - S5
     - Queries without pause starve writes that stay below the high-water mark.
     - medium
     - ``query_req_ready`` is also withheld when the oldest queued write has waited 16 cycles.
     - bench ``query_stream``
   * - S6
     - Credits granted in the first cycles after reset are lost.
     - medium
     - The interface document states the first cycle in which a credit counts (E6).
     - bench ``core_reset`` and every reset of every run

3. Review of the revised clock plan
===================================

The clock tree, the port budgets and the scan mode were planned again after
the first full pass (run r11), and the revised plan was read against that
pass's figures. Table 3 lists the cases that were worked through it. C2 does
not hold, and its row gives the reason.

.. list-table:: Table 3. Findings of the review of the revised clock plan.
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Placement meets setup by 20.5 ps with ideal clocks. A path launched
       on a tap at 230 ps and captured on one at 170 ps stays within about
       200 ps of insertion and 60 ps of skew, yet it loses 60 ps and the
       derate on its unshared clock path, and ends 40 to 60 ps short before
       routing. A clock-gate enable also loses the gate's own delay.
     - high
     - The revised plan bounds the local skew between registers that share
       a path at 30 ps, which the 20 ps placed margin and the repair after
       the tree can take up. Where the tree cannot meet that bound, the
       plan times placement with the tree's skew in its uncertainty.
     - local skew and setup at the tree step (``report_clock_skew`` of
       ``flow/cts_post.tcl``), recorded for every run in
       ``runs/runs.rst`` and the run's record (no run has the revised tree
       yet)
   * - C2
     - The query output after the ECO has 943 - 515 - 30 = 398 ps inside
       the block. An insertion delay of 200 to 450 ps at the launch
       register would leave too little of it, and the frozen tree could not
       give it back.
     - does not hold
     - None needed. Port delays count from the mean clock arrival at the
       registers (Rockling-CAU Integration, section 4), so the insertion
       delay cancels. Only the port register's offset from the mean, at
       most 47 ps, and the derate on its clock path come off the budget.
     - sign-off port timing of ``cau`` and ``cau_eco``, and the ``clocks``
       bound on port registers (r13 ran ``cau`` only, with the bound missed
       and listed in ``signoff/pending``)
   * - C3
     - The plan's section on clocks and modes still had mode ``scan`` hold
       ``scan_en`` at 1. No shift clock then reaches a register behind a
       clock gate, and its hold from QN to SI goes unchecked.
     - high (already fixed as S2)
     - Already in the design, where mode ``scan`` leaves ``scan_en`` free
       with an input delay. The specification, section 6, says so.
     - sign-off timing in mode ``scan`` at the slow and fast corners, which
       must pass at closure (r13 ran it, and its shift hold misses are
       listed in ``signoff/pending``)

4. Review of the clock tree as built
====================================

The tree of section 6.1 of the specification was read, with the
requirements alone, before its scripts were final. Table 4 lists what the
reading found, with the answer of the design and the cover of each case.
K2 and K4 do not hold as stated, and their rows give the reason.

.. list-table:: Table 4. Findings of the review of the clock tree as built.
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - The text called the clock gates ICGx1, and an ICGx1 driving up to 24
       registers breaks the clock-pin slew limit. A gate stage is also
       slower than a buffer stage, so "the same depth" need not mean the
       same arrival.
     - high
     - The synthesized ICGx1 are sized by load (ICGx2 to ICGx8DC) and
       upsized until their loads see at most 65 ps at SS; section 6 of the
       specification now says so.
     - clock report of every run: clock-pin slew (r14 t3: 60.1 ps at SS,
       53.7 ps at FF) and the mean of gated less ungated arrival (-4.1 ps),
       the slew judged at TT on every clock pin since r25's views (58.7 ps
       on a clock gate); sign-off ``clocks`` slew at the typical corner on
       register clock pins of the routed views
   * - K2
     - The port-register bound might be 30 ps, not 47 ps, and no aim is
       set for the global skew, which the port registers along both edges
       follow.
     - does not hold
     - Sign-off read the bound as 47.15 ps (5% of the period) on r13's
       views, so the aim is the sign-off's. The global skew is recorded
       with every run (r14 t3: 59.4 ps at SS).
     - sign-off ``clocks`` port registers on the routed views
   * - K3
     - The bank offset is about 35 ps at SS but only about 20 ps at FF,
       where hold binds, and the matrix, tag and ray SRAMs keep the register
       depth with under 100 ps of input setup slack, so hold padding at FF
       can eat their setup.
     - high
     - Open. The offsets stand as designed; the hold of every SRAM input
       is repaired with the rest and read at sign-off.
     - sign-off hold at FF and setup at SS on the SRAM pins; SRAM offsets
       at both corners in the clock report (r14 t3: banks 30.7 to 39.4 ps at
       SS, 18.5 to 25.8 ps at FF)
   * - K4
     - About 2,700 SRAM inputs and the shift paths would need more hold
       buffers than 5% of the cells.
     - does not hold
     - On the r13 placement the tree step inserted 4,022 hold buffers for
       83,185 cells (4.8%), shift paths and SRAM inputs included.
     - hold-buffer count of the repair (``RSZ-0032``) and the clock
       report's share, recorded for every run
   * - K5
     - For registers in different stretches only the trunk is shared, so
       the 5% derates act on about 175 ps of clock path and cost about 18 ps
       of setup and hold beyond the skew.
     - medium
     - Open. The local skew measured on the worst setup paths, derate
       included, is 54.1 ps at SS at the tree step and 76.8 ps routed (r19)
       against the aim of 30 ps; the derates alone take about 21 ps of it
       on a path across the trunk's center, and three tree trials (r20)
       came no nearer than 53.3 ps; r21's trial g3 (see K7) read 63.7 ps
       after detailed routing. Placement has not yet been timed with it.
       Under g3 (runs r23, r24) the worst routed path, from the intake to
       the memory port, ended at -23.1 ps against +79.9 ps in r19's views:
       12 ps of the loss is in its clock and 91 ps in its data path.
     - local skew in the clock report; setup at the tree step and at
       global route in every run record
   * - K6
     - A gate's clock pin is one or two stages ahead of its registers, and
       its enable reaches one instance in every stretch that the gate's
       registers cover, over up to 330 um.
     - medium
     - Open. These enables are the worst paths at global route (r14 t2
       -120.7 ps with 718 instances, t3 -56.1 ps with 279), and they are
       left to the repair after global routing and on the routed database.
     - gating-check slack at global route and at sign-off
   * - K7
     - With minimum width and no layer control, equal trunk lengths can
       differ in delay by the layer that the router picks; the width table
       allows 0.12 um on M5 and 0.16 um on M6, which was not tried.
     - medium
     - Open. The trunk keeps double spacing at minimum width. The global
       router's clock layer range binds the trunk, tap and branch nets;
       held to M5 to M7 in run r21's trial g3, they read 63.7 ps of local
       skew at SS after detailed routing against 81.7 ps for r19 at the
       same point, with every SRAM in its window. Runs r23 and r24 carried
       it through detailed routing (no violation) and the routed repair
       (-26.3 ps), and the fix stage left setup at -23.1 ps, so the flow
       keeps M2 to M7 and r19's tree.
     - arrival at the taps on extracted parasitics, and the layers and
       length of each trunk net after detailed routing
   * - K8
     - Mode ``scan`` must time shift hold across gated and ungated registers
       and across stretches, constrain the scan ports and keep chains off
       synchronizer first stages.
     - medium
     - Mode ``scan`` leaves ``scan_en`` free and constrains the scan ports
       (``constraints/scan.sdc``); chains are ordered by leaf net and
       location, and no chain ends on a synchronizer (sign-off
       ``crossings`` passed on r13).
     - sign-off timing in mode ``scan`` at both corners, sign-off
       ``constrained`` and ``crossings``, and the scan shift through all 16
       chains
   * - K9
     - The counts of the table of levels did not add up: six trunk buffers
       with two loads each cannot reach 35 taps.
     - medium
     - The table is now taken from the t3 database: the last trunk level
       drives the taps of two stretches (at most 11 loads).
     - the counts of ``core_clk tree`` in the tree step's log (``FLW-0955``)

5. Faults found in the signed-off block
=======================================

Table 5 lists the faults found in release 1.2 by cases worked against the
interface and the integration notes. Each was mended in its cause, and each
cover fails on release 1.2's RTL or constraints and passes on the mended ones
(``runs/r30_repairs.rst``).

.. list-table:: Table 5. Faults of release 1.2.
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - A return of a free tag, sampled at the edge that issues that tag
       again, was taken as the new request's line. The real return then
       counted as an unknown tag, and the tag was issued twice.
     - high
     - A return whose tag equals ``mem_req_tag`` while ``mem_req_valid`` is
       high matches no outstanding line, and sets ``STATUS.UNKNOWN_TAG``.
     - bench ``stale_return``
   * - F2
     - A candidate and a query were transferred at the first edge after the
       assertion of ``core_rst_n``, at which the logic behind the readies
       takes its reset values, and were lost.
     - high
     - One sampled copy of the synchronized reset clears the ready flops at
       the next edge, and the core takes its reset two edges later, so the
       readies are low at the receiver one edge before it at any phase of the
       assertion (specification, section 6). Both ready flops are scan flops
       on the chains.
     - bench ``reset_edge`` and the readies' checks at every edge; the scan
       shift simulation and the floorplan check reject an unscanned ready
       flop
   * - F3
     - At four pipes, full-demand candidates whose lanes share a bank came
       every 16.5 or 17.6 cycles against 12.
     - medium
     - The bank write queue is sized from the interval (specification,
       section 3.2).
     - bench ``shared_bank``, and ``tests/pipes/run.sh`` at three and four
       pipes
   * - F4
     - The views and mode SDCs carried the flow's own ``scan_en``
       exceptions, so a top timed from them never checked hold on
       ``scan_en``.
     - high
     - The mode SDCs are written from the mode files alone, and the views
       from mode ``scan``.
     - ``scripts/view_check.tcl`` (input arcs and exceptions) and its
       failing case
   * - F5
     - The 10% SRAM derate applied to the SRAMs' delays and not to the
       setup and hold checks at their pins.
     - high
     - The SRAMs also carry ``-cell_check`` derates of 1.10.
     - ``scripts/sram_guard.tcl`` and its failing case
