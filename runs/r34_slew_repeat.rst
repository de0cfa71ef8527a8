..  ==========================================================================
..  r34_slew_repeat.rst : repeaters for load pins over their slew limit
..  ==========================================================================

=============================================================
r34: Repeaters for load pins over their slew limit, fix stage
=============================================================

1. Aim
======

r33's sign-off failed on one item of the ``electrical`` check, on both
revisions: ``place15008/A`` at 346.7 ps at SS against the 320 ps limit
(343.2 ps at TT, 344.3 ps at FF). The pin is the farthest of 13 loads of
``net26088``, which a BUFx24 (``wire26089``, placed by the routed repair's
``repair_design``) drives across 135 um of wire from x = 216 um to
x = 81 um. The pin read 343.7 ps on the routed repair's extraction already,
and the fix stage's ``repair_design`` without margin, on that extraction,
left the net as it was. r33's flow and the Makefile's round loop looked at
setup and hold only, so nothing stopped on it before the sign-off.

2. Changes
==========

- ``flow/wire_repeat.tcl``, ``cau_repeat_slew``: after ``repair_design``
  in each fix round, every load pin still over its slew limit gets a
  BUFx12f halfway between its driver and itself, and every load of that
  net nearer the pin than the driver moves behind the new buffer. An
  output pin over its limit, an unparsed line of the slew report or a pin
  that cannot be found stops the stage.
- Each round writes its count of pins over their slew limit beside its
  worst setup and hold, and the Makefile's round loop ends only when all
  three are met.
- The bench's ``reset_edge`` times its assertions against the query port's
  ready (72 assertions in three kinds, in turn) and fails when fewer than
  10 candidates or 10 queries are taken at A1 or at A2. At seed 1 it takes
  60 and 43 candidates and 24 and 18 queries there (r33's bench: 40, 35,
  14 and 2). With the second kind placed one edge early the run fails, as
  it must (queries at A2: 0).

``runs/r34/slew_trial.tcl`` runs the repeater on r33's fix-round database
and extraction, with the new nets on placement estimates (Table 1).

Table 1. Slew repeat on r33's fix round, SS.

=========================  ===========  ===========  =============  =============
Pin                        slew before  slew after   setup before   setup after
=========================  ===========  ===========  =============  =============
``place15008/A``           346.7 ps     53.8 ps      58.6 ps        140.4 ps
``u_fp_seq/place14999/A``  317.0 ps     43.9 ps      345.2 ps       419.9 ps
``place14998/A``           283.8 ps     25.2 ps      418.4 ps       492.7 ps
=========================  ===========  ===========  =============  =============

Five of the net's loads moved behind the buffer. The block's worst setup
(+8.6 ps) and hold (+2.7 ps) did not change; the moved loads' hold fell by
46 to 71 ps, to 103.4 ps at the least.

3. The run
==========

r34 ran ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone
at commit ``5977a2d`` from 15:09 UTC, with a build copied from r33's
(sign-off folders left out). Every stage through the routed repair hashed
as in r33 and was kept; the fix stage and every later stage ran again.

The fix stage's first round found 3 slew violations in ``repair_design``,
which inserted one buffer in 3 nets, and the slew repeat then split
``net26088`` at ``place15008/A`` (343.7 ps on the routed repair's
extraction, the figure that the round reads), moving 5 loads behind a new
BUFx12f. The round changed 7 cells (3 added, 3 resized, 1 moved), the
clock trim stepped ``u_rows_01``'s branch driver as in r33, and 190 nets
were routed in one try with no violation at the end (17 minutes). Its
extraction read:

::

    fix round 1: setup 8.1 ps, hold 3.1 ps, 0 pins over their slew limit

which ended the stage. The final stage found no SLVT cell to swap back
(18.99% SLVT, 88,999 cells), and the ECO stage moved the same 138 cells as
in r33 and routed its changed nets with no violation. The run's stages
took from 15:09 to 16:27 UTC and the sign-off of both revisions from
16:27 to 17:06.

Figure 1. The base revision of r34 after detailed routing
(``doc/images/cau_routed_r34.png``, ORFS's ``final_routing`` view scaled
with ImageMagick's ``convert -resize 1600x``; the ECO revision is
``doc/images/cau_eco_routed_r34.png``).

.. image:: ../doc/images/cau_routed_r34.png
   :width: 100%

4. Sign-off
===========

The sign-off (``make -j2 signoff``, with ``--record``, in r34's clone)
ended:

::

    SIGNOFF OPEN cau (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cau_eco (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Table 2 compares the figures that changed with r33's.

Table 2. Sign-off of r34 and r33.

===============================  ==============================  ==============================
Item                             r34, base [ECO]                 r33, base [ECO]
===============================  ==============================  ==============================
electrical                       pass: worst slew 296.6 ps at    fails: ``place15008/A``
                                 SS (``u_fp_seq/_3842_/B1``)     346.7 ps at SS
setup, SS, mode func             +8.1 ps [+8.1 ps]               +8.6 ps [+8.6 ps]
hold, FF                         +3.1 ps [+3.1 ps]               +2.7 ps [+3.1 ps]
hold, TT                         +10.9 ps [+10.9 ps]             +10.9 ps [+10.9 ps]
rtl                              open, 9,736 of 15,700           open, 9,736 of 15,700
                                 registers                       registers
power, TT, workload              88.15 mW [88.23 mW]             88.15 mW [88.23 mW]
static IR drop                   1.39% VDD, 1.76% VSS            1.39% VDD, 1.76% VSS
ECO changed cells (goal)         [138]                           [138]
===============================  ==============================  ==============================

Every other check passed on both revisions: placement, size, grid,
structure, design, crossings, equiv, bench (16 of 16), coverage (100% of
lines and branches), mutants (29 of 30, 19 of 20), gatesim (24 of 24),
lvs, parasitics, corners, slack, macros, ir, routing, drc, exceptions,
constrained, clocks, sdc, goals, and frozen on the ECO revision. The
bench's ``reset_edge`` checked 640 edges from A3 to E6 over its 72
assertions, with 60 and 43 candidates and 24 and 18 queries taken at A1
and A2.

The project's own checks on both revisions' views passed but for the clock
report, whose five misses are r33's aims: local skew 67.6, 45.3 and
52.4 ps at SS, FF and TT (ECO 69.4, 49.1 and 54.8 ps) against 30 ps,
4,978 hold buffers (5.7% against 5%), and 62.9 ps of clock-pin slew at TT
on ``u_intake/g_slice[2].u_skid_gate/u_icg_clone_14`` against 60 ps. Every
SRAM clock is in its window at SS (``u_rows_01`` at -12.4 ps), and the mean
insertion at SS is 260.9 ps. The view check (1,331 input arcs at SS and
FF), the SRAM guard band (48 of 48 checks a mode), the design figures
(19.0% SLVT, 88,999 cells), the scan shift (15,882 flops in 16 chains) and
the reset check with unknown values passed, and each failing case failed
on its bad input.

``runs/signoff.csv`` now holds r34's record.

5. Open
=======

- The ``rtl`` check is open on its ``tool:`` rows
  (``runs/r33_reset_edges.rst``, section 5), so neither revision can pass
  the sign-off command. The check's help says that proofs are clearer when
  flip-flops keep their RTL names; the registers it leaves without a
  partner are the ones that synthesis renames, and a synthesis that keeps
  their names has not been tried, since it needs a new layout.
- The clock report's aims above.
- The slew repeat has one routed case, this run's. A violating pin whose
  net's loads all lie nearer the driver than the pin gets a buffer that
  drives that pin alone.
