..  ==========================================================================
..  r31_clock_moves.rst : clock moves and threshold recovery on r30's layout
..  ==========================================================================

==================================================================
r31: Clock moves in the fix stage and threshold recovery, on r30
==================================================================

1. Aim
======

Run r30 laid out the repaired RTL and constraints from an empty build and
ended its routed repair at -60.0 ps of setup at SS, with a TNS of
-21,757.7 ps over 872 endpoints and 25.9% of the cells in SLVT
(``runs/r30_repairs.rst``, section 5). Every stage of r30 up to the routed
repair hashes at the head as in r30, so r31 takes r30's databases through
the routed repair and runs the fix stage and every later stage again, with
two changes aimed at what r30's reports show: clock moves for the failing
paths (section 2) and a threshold recovery for the SLVT share (section 4).

2. The failing paths of r30's routed repair
===========================================

On the routed repair's database and extraction (``5_3_fillcell.odb``,
``5_3_repair_after.spef``), 824 of the 872 failing endpoints at SS were
launched by one register, ``u_fp_seq/issue_ready``, 47 by
``u_pending/issue_pointer[2]`` and one by ``u_pending/alloc_slot[2]``
(``find_timing_paths``, one path an endpoint). The worst path runs from
``issue_ready`` through the pending queue and the intake's head logic to
``u_mem_port/vertex_address[0][38]``. The tree clocks ``issue_ready`` at
318.8 ps (late, derated) behind seven stages, and the capture register at
255.6 ps. The paths into ``issue_ready`` had 249 ps of setup slack to
spare (550 ps on its D pin; the scan input's path is the shorter), and the
endpoints are wide registers (vertex addresses, matrix reader slots) whose
own outputs have time to spare.

``flow/launch_advance.tcl`` therefore moves clock pins in each fix round,
before the repair (specification, section 6.1): a register that launches
at least 16 failing endpoints and whose inputs keep 60 ps beyond the move
leaves its leaf net for the net that drives the leaf buffer, and the
branch buffer too if one level is not enough; then the failing registers
of each leaf net whose own paths keep 40 ps beyond 25 ps go behind a
BUFx4f of their own. No clock gate is passed, and no register moves beyond
40 ps of the mean register arrival at SS, since the sign-off ``clocks``
check holds registers on port paths within 47 ps of the mean and mode
``scan`` puts every scan register on one.

Table 1 gives the trials on r30's routed repair database
(``runs/r31/advance_trial.tcl``), with the moved pins timed without wire (the nets' extracted parasitics no longer fit
them), so the figures are estimates.

Table 1. Clock-move trials on r30's routed repair database, SS.

==========================================================  ========  ===========
Trial                                                       WNS ps    TNS ps
==========================================================  ========  ===========
as read                                                     -60.0     -21,757.7
launch advance, two levels, no bound on the mean            -49.7     -13,026.1
the same, a second pass, then capture delay (597 registers  -40.9     -2,451.7
on 46 leaf nets)
launch advance within 40 ps of the mean (one level each:    -49.7     -11,925.7
``issue_ready`` 28.0 ps, ``head_lookup[1]`` 25.7 ps,
``space_reserve`` of bank 5 34.6 ps), two passes
==========================================================  ========  ===========

The second pass uncovers ``u_pending/alloc_slot[2]``, which launches 358
failing endpoints at -49.7 ps, but its own inputs are 43.7 ps short, so it
stays. After the bound, ``issue_ready``'s second level (to 230 ps against
a mean of 272.5 ps) is not taken.

3. Fix stage runs
=================

A first start at commit ``b613ab7`` was stopped in its first minutes,
before any clock move, to add the bound on the mean arrival. r31a started
the fix stage at commit ``152fa4c`` at 19:30. Its first
round moved the three launch registers of Table 1 and put 597 capture
registers behind 46 buffers; the threshold swaps then took the estimate
from -40.9 to -36.0 ps (TNS -1,841.5 ps), and the upsizing pass stopped
on ``GRT-0703`` at its first move, as in r24 and r30. The hold repair
added 37 buffers, and the hold mending one delay cell. The routing of the
round's 2,720 nets needed a second try (``DRT-1231`` on the scan enable
of ``u_mem_port/g_vertex[1].g_line[2].line[32]``, as in r30), 19 minutes
on 12 threads at a peak of 35.1 GB. On the round's extraction, setup at
SS read -117.1 ps, with a TNS of only -200.0 ps over 10 endpoints: every
path class but the matrix cache ended at -10.7 ps or better (memory port
-10.7 ps, pending queue -6.9 ps), and hold -0.1 ps.

The -117.1 ps path ends at ``u_matrix_cache/u_row_2/u_macro/wd_in[127]``
through ``hold_mend_126455``, an HB4xp67 delay cell that took 212.1 ps
with 243.2 ps of slew: the hold mending (``cau_mend_hold``) put its delay
cell at the endpoint instance's origin, which for an SRAM is the macro's
lower left corner, 25 um below that pin. The fix stage now sources
``flow/hold_mend.tcl``, whose ``cau_mend_hold`` puts the cell at the pin.
The first version of this change (commit ``1536aab``, r31b) edited
``flow/incremental.tcl``, which the routed repair stage sources too, so
r31b began the routed repair again; it was stopped after 12 minutes, the
file was restored to r30's content (commit ``e3943a7``), and the repair
stage's hash file was written back with r30's content, which equals the
head's. In those 12 minutes r31b wrote ``5_3_repair_before.spef`` again
from the unchanged routed database; no other file of the stage changed.

r31c started the fix stage at commit ``e3943a7`` at 20:49. Table 2 gives
its rounds; the figures after each round are the round's own report on its
extraction.

Table 2. Fix rounds of r31c, SS.

==========================================  ==================================  ==================================
Step                                        Round 1                             Round 2
==========================================  ==================================  ==================================
read on the round before's extraction       -60.0 ps, TNS -21,757.7 (872)       -32.2 ps, TNS -119.9 (10)
launch advance                              3 registers, 25.7 to 34.6 ps        none
capture delay                               597 registers, 46 buffers           1 register, 1 buffer
threshold swaps (estimate)                  -40.9 to -36.0 ps, 321 s            from -32.2 ps, 132 s
upsizing pass                               stopped on ``GRT-0703``             stopped on ``GRT-0703``
hold repair and mending                     37 buffers, 1 HB4xp67 at its pin    17 buffers, 1 HB4xp67
SRAM clock trim, ``u_rows_01``              -26.3 ps: branch driver to BUFx12f  -27.2 ps: branch driver to BUFx16f
changed cells                               144: 90 added, 46 resized, 8 moved  24: 19 added, 4 resized, 1 moved
nets routed again                           2,730, second try after DRT-1231    709, second try after DRT-1231
after the round: setup, TNS (endpoints)     -32.2 ps, -119.9 ps (10)            -19.3 ps, -117.5 ps (21)
after the round: hold                       -0.1 ps                             +3.0 ps
time                                        73 min                              59 min
==========================================  ==================================  ==================================

After round 1 the worst path still ran through the mending's delay cell on
``u_row_2``'s ``wd_in[127]``, now at the pin: the HB4xp67 took 158.1 ps at
SS and left 53.3 ps of hold slack at FF on an endpoint that had missed by
a few picoseconds. The other failing endpoints were the intake's skid clock
gates (``u_icg_clone_22`` ENA -24.8 ps, ``u_icg`` ENA -16.3 ps), the memory
port's ``vertex_landed[1]`` (-10.6 ps) and the ray store's ``ce_in``
(-7.0 ps). After round 2 the matrix cache ended at +0.4 ps, the memory port
at -14.9 ps and the pending queue at -14.2 ps; the worst path's endpoint is
named in section 5. The SLVT share in the round reports stayed at 25.9%.

The stage's third round began at 23:02, and the run was stopped there by
hand and the stage's stamp set, since the round database of round 2 is the
routed database (``5_route.odb``, compared byte for byte) and the session
had no time for a third round and the stages after it. The run then went
on at the same commit from the final stage. The mending now takes HB1xp67
in its first round, HB2xp67 in its second and HB4xp67 in its third (commit
``e63bba3``), which r31 did not run.

4. Threshold recovery
=====================

The requirements allow at most 25% of the cells in SLVT. r30's routed
repair left 25.9%, and every repair of the flow swaps cells to SLVT. The
final stage now starts with ``flow/vt_recover.tcl``: on the routed
database and the last fix round's extraction, logic cells outside the
clock network whose outputs keep over 60 ps of setup slack at SS go to
their LVT twins in place, the most spare first, until 24.5%. On r30's
routed repair database (25.48% by the count of ``scripts/design_figures.tcl``,
88,998 cells) it swapped 872 cells for 24.50%, and the worst setup slack
stayed at -60.0 ps. In r31c it found 25.54% (22,756 of 89,107 cells, 1,401
of them in the clock network) and swapped 925 cells for 24.50%, with the
worst setup slack at -19.3 ps before and after. In that session ``report_worst_slack`` read -475.0 ps
after the swaps, whether made in the database or through ``replace_cell``,
while the worst path read -60.0 ps, and a fresh session on the written
database read -60.0 ps and a TNS of -21,757.6 ps against -21,757.7 ps
before; the script therefore reads the worst slack from the paths.

5. Sign-off of r31c
===================

The final stage, the views, the ECO revision and the sign-off of both
revisions ran unattended after the restart at 23:02 (``make -j2 signoff
NUM_CORES=8 SIGNOFF_JOBS=6`` at commit ``e3943a7``). The ECO stage moved
its pins and repaired the port paths with 138 changed cells (8 resized,
130 moved); on its extraction the return inputs keep +32.0 ps of setup and
+65.6 ps of hold, the query outputs +254.3 ps and +21.2 ps. Its routing of
348 nets ended with no violation.

Table 3 gives the sign-off checks that fail. These pass on both revisions:
placement, size, grid, design, crossings, equiv, bench, coverage, mutants,
gatesim, rtl, lvs, routing, drc, macros, power, ir, electrical, parasitics,
corners, clocks, constrained, sdc, exceptions and goals, and ``frozen`` on
the ECO revision. ``lock`` is not
applicable in the run's clone (no locked limits beside it). Every hold item
passes: the worst hold path in the reports reads +3.0 ps at FF, +10.3 ps at
TT and +19.4 ps at SS, in both modes and both revisions. The routing check
(the router's checker afresh and the trace) and the DRC deck pass although
the fix stage's router counted 4,430 and 1,553 violations at the end of
its two rounds. The runs ended:

::

    SIGNOFF FAIL cau (not signed off): 25 passed; failed: structure, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cau_eco (not signed off): 26 passed; failed: structure, slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The clocks, constrained, sdc, exceptions and goals checks pass on both
revisions as well (power 88.6 mW, ECO 88.7 mW; drop 1.77%; 146 changed
cells in the ECO revision by the sign-off's count).

Table 3. Sign-off checks of r31c that fail.

=========  ==================================================================  ==================
Check      Base revision                                                       ECO revision
=========  ==================================================================  ==================
slack      setup/func/SS -19.3 ps, 21 of 33,300 endpoints, -116.5 ps in all;   -19.1 ps, 20
           ``u_attr_store/late_head[5]`` to ``u_intake/g_slice[1].u_skid_      endpoints,
           gate/u_icg/ENA``                                                    -110.5 ps
structure  undriven: ``rebuffer17790.A``, ``u_intake.place11660.A``            the same
=========  ==================================================================  ==================

The two open inputs come from the fix stage's second setup repair, which
``GRT-0703`` stopped inside a move in each round: ``u_intake/place11660/A``
had no net after round 1 and ``rebuffer17790/A`` none after round 2, while
both were driven on r30's routed repair database (``5_3_fillcell.odb``).
``rebuffer17790`` drives the enable of ``u_intake/g_slice[1].u_skid_gate/
u_icg_clone_22``, and ``place11660`` an input of the intake's head logic.
The gate-level simulation of this netlist passes (24 of 24 items), so the
bench does not reach a difference through these inputs.

The project's own checks, on the views of each revision:

- ``scripts/clock_report.tcl`` fails on six aims: local skew 87.4 ps (SS),
  67.9 ps (FF) and 74.2 ps (TT) against 30 ps; hold buffers 5,218, 6.0% of
  the cells, against 5%; ``u_matrix_cache/u_rows_01`` at -26.5 ps from the
  mean register arrival at SS against its window of -20 to 20 ps; and
  103.6 ps of clock-pin slew at TT on
  ``u_fp_seq/u_operand_file/g_register[26].u_gate/u_icg`` against 60 ps.
  The port registers lie within 33.2 ps of the mean at SS (47.2 ps
  allowed). Insertion delay is 273.6 ps mean at SS (236.2 to 327.9 ps).
- ``scripts/reset_ready.tcl`` fails: the readies fall 709.1 ps
  (``cand_ready``) and 642.9 ps (``query_req_ready``) at SS after the
  assertion of ``core_rst_n``, and 438.5 and 409.2 ps at FF, against
  335 ps. The synchronized reset reaches the two clears through three
  buffers of the block's reset tree (5, 33 and 40 loads; 63.6, 89.2 and
  126.6 ps at SS in the recovery path to ``query_req_ready`` on r31a's
  first fix round database).
- ``scripts/view_check.tcl`` passes at SS and FF on both revisions; the
  clock-to-output arcs of the views read up to 52.9 ps (SS) and 27.4 ps
  (FF) early at ``cand_ready``, printed and not judged.
- ``scripts/sram_guard.tcl`` passes on both routed mode SDCs of both
  revisions (48 of 48 checks each, guard 1.10).
- ``scripts/design_figures.tcl`` passes: 89,107 cells, 24.5% SLVT,
  utilization 63.3%.
- ``scripts/scan_shift.py`` traces 15,877 flops in 16 chains with no
  fault.
- ``scripts/reset_xcheck.py`` passes (the reset with unknown values).
- The checks of the checks fail on their bad inputs as they must: the
  design figures on a copy with SLVT swapped in (58.4%), the clock report
  on the placed database (24 failures), the view check without the
  ``scan_en`` hold arcs, the reset check on ready flops without a clear,
  and the SRAM guard band without the check derates.
  The fault runs of the scan shift check and of the reset check with
  unknown values (``scripts/scan_shift_faults.sh``,
  ``scripts/reset_xcheck_faults.sh``) were still running on the base
  revision when this record was written, so their outcome on r31c is not
  known here.

6. At the head
==============

r31c's failures led to three changes of the fix stage after its commit,
none of which a run has carried yet:

- The hold mending takes HB1xp67, HB2xp67 and HB4xp67 in its first,
  second and third rounds (``flow/hold_mend.tcl``), since HB4xp67 took
  158.1 ps at SS on ``wd_in[127]``.
- The setup repair is threshold swaps alone: the second repair stopped on
  ``GRT-0703`` at its first move in r24, r30 and both rounds of r31c, and
  left the open inputs above. A trial with ``-skip_buffer_removal`` on
  r30's routed repair database (``runs/r31/fix_trial_a.tcl``, after the same clock
  moves and threshold swaps) ran without that error but read the estimate
  worse at each move, from -36.0 to -50.3 ps over its first ten
  iterations, and was stopped.
- After the repair a round stops if any input pin lacks a driven net. The
  count reads 0 on r30's routed repair database, 1 after r31c's round 1
  and 2 after its round 2.

A fourth change, a stop on any violation left by the round's router, was
committed and taken out again once r31c's routing and drc checks had
passed (commits ``0b9c1fa`` and ``855634e``): both rounds had ended with
violations by the router's own count (4,430 and 1,553, mostly shorts and
end-of-line keep-outs), and the sign-off's checker, run afresh on the
final database, found none.

The pin without access point that starts each round's second routing try,
the scan enable of ``u_mem_port/g_vertex[1].g_line[2].line[32]``, has not
been looked into, nor why the router's count at the end of the second try
differs from the sign-off's checker.
