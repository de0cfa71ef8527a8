..  ==========================================================================
..  r28_views_port_drive.rst : timing views without port drive, head run
..  ==========================================================================

=================================================================
r28: Timing views without the ports' driving cells, run at head
=================================================================

1. Aim
======

The block's Liberty views were written by ORFS's ``generate_abstract``
from the routed constraints, which drive every input port, the clock
ports too, by ``BUFx4_ASAP7_75t_L``. ``write_timing_model`` counts that
driver into every arc of the view. A top whose own cells drive the block's
ports then counts a driver twice, and reads clock-to-output delays and hold
constraints later and setup constraints earlier than flat timing of the
same block. The integration guide (section 7) listed this as a known fault
of release 1.1.

2. Views and their check
========================

``flow/abstract.tcl`` now writes each corner's view in a session of its
own, as before, from a copy of the routed constraints without
``set_driving_cell`` (668 lines dropped on r25's database). It stops if
there is no such line to drop. Both revisions' views use it (``make views``
and ``make eco``).

``scripts/view_check.tcl`` times the flat routed block at one corner from
its ports, without driving cells and without derates, as
``write_timing_model`` writes the view. The earliest and latest register
clock arrival of each clock must equal the view's ``min_clock_tree_path``
and ``max_clock_tree_path`` within 0.5 ps. It also compares every
clock-to-output arc, at the smallest load of its table, with the flat
arrival at the port, and prints the differences without a verdict.
``make signoff`` runs it on both corners of both revisions, and
``scripts/view_check_bad.sh`` moves the fast view's clock tree paths by
8.4 ps and must see the check fail.

Table 1 gives the check on r25's routed database: r25's released views
against views written by ``flow/abstract.tcl`` from the same database and
constraints.

Table 1. Clock tree paths of the views against flat timing, r25's database (ps).

==================================  ========  ==============  ===============
Figure                              Flat      r25's views     New views
==================================  ========  ==============  ===============
``core_clk`` max, SS                286.23    308.05 (+21.8)  286.23 (-0.0)
``core_clk`` min, SS                189.74    211.19 (+21.4)  189.74 (-0.0)
``core_clk`` max, FF                211.72    220.09 (+8.4)   211.72 (+0.0)
``core_clk`` min, FF                140.00    148.28 (+8.3)   140.00 (+0.0)
``fabric_clk`` max, SS              87.74     100.92 (+13.2)  87.74 (-0.0)
``fabric_clk`` max, FF              59.26     64.93 (+5.7)    59.26 (-0.0)
==================================  ========  ==============  ===============

Without the driver, every ``core_clk`` clock-to-output arc of the views
moved 8.4 ps earlier at FF and 21.8 ps earlier at SS, hold constraints
at the inputs fell by 4.5 ps (FF) and 13.6 ps (SS) on average, and setup
constraints rose by 4.2 and 12.9 ps.

3. Clock-to-output arcs
=======================

The view's clock-to-output arcs read earlier than flat timing at every
output, as Table 2 shows for the new views of Table 1.

Table 2. Clock-to-output arcs of the new views less flat timing, r25's database (ps).

=======  ========  ========  ========  ==============
Corner   Arcs      Median    Least     Most
=======  ========  ========  ========  ==============
SS       716       -10.6     -8.9      -49.9
FF       716       -5.2      -4.8      -25.6
=======  ========  ========  ========  ==============

The largest differences are at the outputs whose buffer stands far from
its pin, and ``runs/r28/port_buffer_distance.tcl`` lists them. On r25's
database three of 358 outputs have their buffer more than 20 um from the
pin: ``cand_ready`` (101.1 um, ``output922``), ``ahb_readyout`` (35.9 um)
and ``ahb_rdata[9]`` (29.5 um); of the inputs, ``cand_valid``'s buffer stands 116.1 um from
its pin. The view leaves out most of the wire delay from the buffer to the
pin. Sign-off times the block flat, with that wire, so it is not affected;
a top that times against the views must add the difference or time the
block flat.

4. Run r28
==========

r28 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` of commit efbcc5f
in a fresh clone whose build was a copy of r25's. Every stage's content
hash from synthesis to the routed repair equals r25's (and so r19's); the
fix stage and the final stage changed (``flow/incremental_route.tcl`` since
r25, ``flow/abstract.tcl``), so make began at the fix stage. While the
fix stage ran, the clone was moved to commit 863f21c, which changes only
the clock report and the view check (one list of Liberty files for both),
and no stage hashes them.

Table 3 gives the stages that ran and their times.

Table 3. Stages of r28 (UTC, 26 December).

=======================================  ==============  ========
Stage                                    Ended           Minutes
=======================================  ==============  ========
fix stage, one round                     02:26           41
final database and GDS                   02:30           4
views of the base revision               02:34           3
ECO revision and its views               03:10           36
sign-off of both revisions, own checks   03:46           36
=======================================  ==============  ========

The fix round ended at +5.5 ps of setup and +2.6 ps of hold, as r25's
did, and the router's run ended with no violation. Both revisions pass
the sign-off command with ``--record``, whose figures equal r25's
(``runs/signoff.csv`` is unchanged)::

    SIGNOFF PASS cau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cau_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks gave:

* view check: clock tree paths pass at SS and FF on both revisions, with
  the figures of Table 1; the check on the moved copy failed, as it must;
* clock report: fails on local skew alone, 76.8, 60.5 and 65.9 ps at SS,
  FF and TT (ECO revision 77.1, 60.9 and 66.2 ps); insertion 267.3 ps
  mean at SS; clock-pin slew 58.7 ps at TT;
* scan shift, the reset check with unknown values, design figures and
  their fault runs pass.

``make signoff`` therefore exited with an error, on the clock report, as
in r25.

5. Release bars
===============

``signoff run signoff/cau.toml --release`` and ``signoff run
signoff/cau_eco.toml --release`` (``-j 6`` each, side by side, 37
minutes) ran from the project at commit 08913f2, which holds r28's
recorded figures, on r28's views and with the locked limits beside the
project. The lock and record checks passed, and they ended::

    SIGNOFF PASS cau: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

    SIGNOFF PASS cau_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Release 1.2 is tagged on the commit that records this.

6. Not checked
==============

* The views were read by the project's check only; no top was timed
  against them.
* The output buffers far from their pins were found and measured, not
  moved: that is a placement change, and no run has been made with it.
