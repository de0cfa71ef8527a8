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

r34 runs ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone
at commit ``5977a2d`` from 15:09 UTC, with a build copied from r33's
(sign-off folders left out). Every stage through the routed repair hashed
as in r33 and was kept; the fix stage and every later stage run again.

The run had not ended when this record was written.
