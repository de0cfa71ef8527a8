..  ==========================================================================
..  r27_incremental_repair.rst : the routed repair with an incremental reroute
..  ==========================================================================

==============================================================
r27: The routed repair with only its changed nets routed again
==============================================================

1. Aim and run
==============

The routed repair stage routes every net again after its repair. In r19
that took 64 of the stage's 84 minutes and left setup at -53.3 ps, 9.2 ps
below the routed database's -44.1 ps, which the fix stage then recovered.
Commit eaf2633 made the stage route as the fix stage does: the routed
database is extracted in a session of its own (extraction drops the
router's patches), and a second session loads it again, takes that
extraction, repairs, and routes only the changed nets and the nets
beside or over the changed cells (``cau_release_around``,
``cau_route_changed``), every other net keeping its wires.

r27 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone
whose build held r25's stages (r19's by content hash) up to detailed
routing, so make began at the routed repair. It started at 20:10 UTC.

2. What happened
================

The repair itself did what r19's did, on the same extraction (-44.1 ps
before it): 31 threshold swaps, 368 changed cells, 84 overlapping cells
placed again, 717 changed nets. The nets beside or over the changed cells
added 6,276 more, so 7,064 nets lost their wires.

* First start (commit eaf2633). The router's first two passes left
  24,496 and 1,987 violations; it then stopped on ``DRT-1231`` (no access
  point) at ``u_regs/cand_count\[8\]$_SDFFE_PN0P_/SE``, a pin of no changed
  cell, 40 minutes into routing. The retry in ``cau_route_changed`` then
  failed with "no instance for the pin": it stripped the backslashes from
  the name, and the database keeps them. That retry had never run before:
  no log of r19's or r25's fix rounds and ECO revisions holds a
  ``DRT-1231``. Commit 16f52f1 looks the instance up under the name as
  printed first.
* Second start (commit 16f52f1, 21:03 UTC). The first try stopped on the
  same pin after the same two passes (35 minutes). Its net lost its wires,
  and the second try ran 64 passes after its first in 40 minutes: 25,700,
  3,174, 2,315, 1,239, 1,179 and then 1,175 violations on every later pass.
  The stage wrote its database with them and extracted it: setup -35.6 ps
  (TNS -142.5 ps) and hold -4.7 ps, against r19's -53.3 ps and -5.0 ps
  after routing every net.

The run was stopped by hand at 22:29 UTC in the first fix round, since the
fix stage routes only its own changes and the 1,175 violations would have
stayed to sign-off.

Table 1. The 1,175 violations left by the second try
(``5_3_repair_drc.rpt``).

============================  =====  ==============================  =====
Type                          Count  Layer                           Count
============================  =====  ==============================  =====
Lef58EolKeepOut               578    M2                              771
Metal Spacing                 199    M3                              280
Short                         195    M4                              60
Lef58SpacingEndOfLine         97     V3 to V6                        42
Recheck                       64     M1, M5 to M7                    22
Lef58CutSpacingTable          42
============================  =====  ==============================  =====

197 of them have a supply net as one side. Measured from the outlines of
the 337 changed cells of ``5_3_repair_cells.txt`` on the stage's
database, 14 lie within 0.3 um of one, 148 within 0.3 to 1 um, 418 within
1 to 3 um and 595 farther; they are spread along the whole length of the
core (x from 0 to 376 um, 444 of them between x = 100 and 150 um).

3. Reading
==========

The reroute leaves too many nets among kept wires for the router to
finish: the fix rounds, with about 300 nets routed again, end clean in six
passes (r25: 970, 66, 42, 2, 2, 0), while 7,065 nets here left 1,175
violations that 60 passes did not reduce, most of them 1 um or more from
any changed cell, where the rerouted nets meet wires that the router keeps.
Nor did the stage save time: its two tries routed for 75 minutes, against
64 for routing every net in r19, because the pin without access point
costs a whole router run each time. Why the pin lost its access was not
looked into.

4. Outcome
==========

The change is reverted at commit d83e482, so the stage routes
every net again as up to r25, and its content hash equals r19's again.
The pin-name fix stays in ``flow/incremental_route.tcl``; it changes the
content hash of the fix stage and the ECO revision, whose results in r25
did not pass through that line. r27 has no views and no sign-off. A
smaller halo would release fewer nets but the violations lie mostly away
from the changed cells; the stage's run time and its setup loss stay open.
