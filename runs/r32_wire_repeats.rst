..  ==========================================================================
..  r32_wire_repeats.rst : long-wire repeaters and wider clock moves, on r30
..  ==========================================================================

======================================================================
r32: Repeaters on long wires and wider launch advance, on r30's layout
======================================================================

1. Aim
======

Run r31c ended its fix stage at -19.3 ps of setup at SS, and its sign-off
failed on setup and on two buffer inputs left without a driver by the fix
stage's second setup repair (``runs/r31_clock_moves.rst``). The head after
r31c repairs setup by threshold swaps alone and stops a round on an open
input. r32 carries those changes and two more, aimed at r31c's remaining
paths (section 2), through the fix stage and every later stage, on r30's
databases through the routed repair as r31c did. Every stage up to the
routed repair hashes at r32's commit as in r30.

2. r31c's remaining paths
=========================

On r31c's second-round database and extraction (``5_4_fix_2.odb``,
``5_4_fix_2_after.spef``), 21 endpoints failed at SS. Ten were launched
(worst path of each endpoint) by ``u_attr_store/late_head[5]`` and eleven
by ``u_pending/alloc_slot[2]``. Both families cross the block from the
intake, near x = 285 um, to the memory port and the intake's skid clock
gates, at x = 40 to 70 um. On the worst path, into the enable of
``u_intake/g_slice[1].u_skid_gate/u_icg``:

- the stage from ``wire17735`` (BUFx16f at x = 155.5 um) to
  ``rebuffer17806`` (x = 68.9 um) took 135.4 ps, of which 85.0 ps was the
  wire from the driver's output to the load's input (131.5 um);
- the stage from ``place11064`` to ``place11062`` (92.0 um) took 66 to
  74 ps, 40 ps of it wire;
- the clock gate is clocked from a tap buffer, at 192.4 ps against the
  launching register's 313.0 ps (late arrivals at SS).

Counting failing paths up to 200 an endpoint, 28 registers launched
failing paths; six bits of ``u_attr_store/late_head`` launched 132 to 170
failing paths each. The launch advance counted only the worst path of each endpoint, so
a trial on r31c's first-round database with every register that launches
one such path (``runs/r32/advance_trial.tcl`` in an earlier form, without
the wire repeat) advanced ``late_head[5]`` in the first pass and
``late_head[0]`` in the second, each by 35.6 ps, and the worst endpoint
moved by 0.3 ps: the next bit's path took its place.

3. Changes
==========

- ``flow/wire_repeat.tcl``, in each fix round before the clock moves: a
  load more than 40 um from its driver whose wire takes more than 20 ps at
  SS on the worst path of a failing endpoint gets a BUFx12f halfway
  between the two, on a net of its own.
- ``flow/launch_advance.tcl`` counts every failing path of a register, up
  to 64 an endpoint, not only the worst of each endpoint; the first round
  advances registers that launch failing paths to 16 endpoints or more, as
  before, and later rounds every register that launches one
  (specification, section 6.1). The inputs' spare of 60 ps and the bound
  of 40 ps about the mean register arrival stay.

Table 1 gives the trials on r31c's databases (``runs/r32/advance_trial.tcl``
with ``CAU_TRIAL_MIN_PS`` = 20: the repeaters, then two passes of the
launch advance at one endpoint and the capture delay). New nets are timed
on placement estimates and every other net on the round's extraction, so
the figures are estimates.

Table 1. Trials on r31c's fix-round databases, worst setup at SS.

==============================  =========  ==========  =================
Database                        as read    wires cut   after the trial
==============================  =========  ==========  =================
r31c round 1 (``5_4_fix_1``)    -32.2 ps   9           -15.9 ps
r31c round 2 (``5_4_fix_2``)    -19.3 ps   8           +11.0 ps
==============================  =========  ==========  =================

On round 1's database, the remaining -15.9 ps is the write data of
``u_matrix_cache/u_row_2`` from ``u_pending/issue_pointer[2]``, which the
launch advance cannot move: one leaf level would clock it beyond 40 ps
before the mean. Hold stayed at -0.1 ps or better in both trials.

4. The run
==========

r32 ran ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6 FIX_ROUNDS=2`` in
r31's clone at commit ``ff7b29f``, from 02:25 UTC; at most two fix rounds
were allowed, for the session's time.

Table 2. The fix rounds of r32, flow reports on each round's extraction.

=======  ===========================================================  =========  ===========  ========
Round    Changes                                                      WNS ps     TNS ps       hold ps
=======  ===========================================================  =========  ===========  ========
as read  r30's routed repair                                          -60.0      -21,757.7    +3.6
1        1 net of 105 loads split; 12 wires cut; 3 registers          -31.7      -524.8       -1.5
         advanced; 60 registers on 18 leaf nets behind a capture
         buffer; threshold swaps; 4 hold buffers; ``u_rows_01``'s
         branch driver BUFx10 to BUFx12f
2        no wire over the limits; no register advanced; 101           -27.0      -60.0        +0.5   
         registers on 23 leaf nets behind a capture buffer;
         threshold swaps; 29 hold buffers and one delay cell;
         ``u_rows_01``'s branch driver BUFx12f to BUFx16f
=======  ===========================================================  =========  ===========  ========

The first round's detailed routing needed three tries: the router found
no access point on the scan enable of
``u_mem_port/g_vertex[1].g_line[2].line[32]`` (as in r30 and every round
of r31c), and on the second try on the scan input of
``u_matrix_cache/reader_slot[51][6]``. Each try routes all of the round's
nets again, about 20 minutes. The third try ended with 5,631 violations by
the router's own count; round 2 routed in one try and ended with none. That flop's scan-enable pin is an M2 shape
from x = 23.917 to 24.935 um under the VDD strap on M5 at x = 24.192 to
24.312 um; the cause of the missing access was not found.

After round 1, every failing path started at ``u_pending/issue_pointer``
or ``u_pending/alloc_slot`` (18 registers, counting up to 200 paths an
endpoint), worst -31.7 ps into the chip enable of
``u_pending/u_ray_store``. The repeaters had done their part on it: its
stages from the intake to the memory port now take 25 to 50 ps. These
registers are clocked 261 ps at SS against the mean of 272.9 ps, and one
leaf level (34 to 42 ps) would put them beyond 40 ps before the mean,
so the launch advance leaves them; the ``alloc_slot`` bits also lack the
inputs' spare.

5. A later clock at the ray store's SRAM (trial)
================================================

The ray store's SRAM is clocked 16.0 ps before the register mean at SS,
inside its window of -20 to 20 ps, and its outputs have 524.0 ps of setup
slack. On round 1's database and extraction, one buffer in front of its
clock pin (``runs/r32/sram_delay_trial.tcl``) gave:

Table 3. A buffer in front of the ray store's SRAM clock pin, r32 round 1.

==================  ===================  ====================  ====================
Buffer              chip enable setup,   write data hold,      address hold,
                    SS                   FF, worst             FF, worst
==================  ===================  ====================  ====================
none                -31.7 ps             +7.0 ps               +9.2 ps
BUFx12f             -8.8 ps              -6.3 ps               -4.1 ps
BUFx6f              -0.8 ps              -10.1 ps              -7.9 ps
==================  ===================  ====================  ====================

So the SRAM's clock can take most of that path's miss, at the cost of
hold buffers on its write data and address. This is not in the flow.

6. Sign-off
===========

The final stage's threshold recovery put 917 SLVT cells back to LVT in
place (25.53% to 24.50%) with the worst setup unchanged at -27.0 ps. The
ECO stage changed 138 cells (2 resized, 136 moved); on its extraction the
return inputs keep +36.4 ps of setup and +57.3 ps of hold, the query
outputs +244.6 ps and +30.2 ps. ``make -j2 signoff`` ended:

::

    SIGNOFF FAIL cau (not signed off): 25 passed; failed: structure; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cau_eco (not signed off): 26 passed; failed: structure; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

``slack`` is open on both revisions (listed in ``signoff/pending``): setup
at SS in mode ``func`` misses by 27.0 ps over 15 endpoints (TNS -59.8 ps;
ECO -25.6 ps over 13, TNS -42.9 ps), worst from
``u_pending/issue_pointer[1]`` into the chip enable of
``u_pending/u_ray_store``. Every hold item passes, worst +0.5 ps at FF on
both revisions. Every other check passes on both revisions, routing,
drc, lvs, gatesim, clocks, power (88.6 mW, ECO 88.7 mW) and ir (1.77%)
included; the ECO revision's ``goals`` counts 140 changed cells.

``structure`` passed every finding item on both revisions (no undriven
pin, loop, latch or fighting driver) and failed only on the pending rows
``cau:structure`` and ``cau_eco:structure``, which named r31c's two open
buffer inputs and under which nothing failed; ``signoff run --only
structure`` on the base revision says so, and the head removes the rows.

The project's own checks on both revisions:

- pass: view check (1,331 input arcs, the hand-off exceptions and the
  clock tree paths at SS and FF), SRAM guard band (48 of 48 checks a
  mode), design figures (89,090 cells, 24.5% SLVT), scan shift,
  the reset check with unknown values, and the failing cases of the
  design figures, clock report, view check, reset check and SRAM guard
  band, each failing on its bad input as it must; the scan shift's fault
  run was still running when this was written, and the unknown-value
  check's fault run had not started;
- fail: the clock report (local skew 86.8 ps at SS, 68.6 ps at FF,
  74.6 ps at TT; 5,186 hold buffers, 6.0%; ``u_rows_01`` at -31.3 ps;
  103.3 ps of clock-pin slew at TT on
  ``u_fp_seq/u_operand_file/g_register[26].u_gate/u_icg``) and the readies'
  fall at a reset assertion (708.8 ps for ``cand_ready`` and 642.4 ps for
  ``query_req_ready`` at SS, against 335 ps).

7. Open
=======

- Setup: the ray store's chip enable and a few memory-port addresses,
  all launched by ``u_pending/issue_pointer`` and ``u_pending/alloc_slot``.
  Section 5's later SRAM clock, with hold mending on its inputs, is the
  next step that the figures point to; the remaining memory-port
  endpoints (-5.0 ps and better after round 2) are capture registers that
  the capture delay did not take.
- The router's missing pin access (section 4) costs each round a full
  routing try.
- The readies' reset path (section 6 and the pending row ``reset_ready``).
