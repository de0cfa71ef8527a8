..  ==========================================================================
..  r18_routed_fix.rst : routed repair written before extraction, with slew
..  margin, and a last repair routed incrementally
..  ==========================================================================

===========================================================================
r18: Routed repair written before extraction, and an incremental last fix
===========================================================================

1. Run
======

r18 starts from r17's databases up to detailed routing (``build/`` of
r17, stamps of synthesis to detailed routing current), since only the
stages after detailed routing changed:

* ``make signoff-cau NUM_CORES=8 SIGNOFF_JOBS=6`` at commit 2e58a0c ran the
  routed repair stage again, then the final stage and the views.
* The fix stage (``flow/route_fix.tcl``, new) was added while that ran,
  and ``make fix NUM_CORES=8`` ran it on the repair stage's database.
  The base revision's sign-off of the repair stage's views was stopped
  after 22 minutes, when the fix stage's router (32 GB) and the sign-off
  (16 GB) had taken the machine's memory, so the repair stage alone has
  no sign-off.

Stage figures are the flow's own reports: slow corner, 5% derates,
propagated clocks, hold at FF, on extracted parasitics.

2. Changes against r17
======================

* The routed repair writes its database before the extraction that
  reports it (``runs/r17_full_flow.rst``, section 9: ``extract_parasitics``
  drops the router's patches, and r17's base kept 1,038 of them).
* The routed repair's ``repair_design`` takes 20% slew and capacitance
  margin ahead of its full reroute, since the reroute took 41 pins over
  the slew limit in r17.

3. Routed repair stage
======================

The repair steps started from the same routed database as r17, so the
figures before repair are r17's: setup -44.1 ps (15 endpoints, TNS
-103.7 ps), hold -1.0 ps at FF.

Table 1. Routed repair stage, r18.

====================================  =========  =========  ==========================
Step                                  Setup ps   Hold ps    Cells changed
====================================  =========  =========  ==========================
routed, extracted, before repair      -44.1      -1.0
threshold swaps in place                                    34 swapped, 2 pin swaps
slew and capacitance, 20% margin                            121 buffers, 67 resized
                                                            (170 slew, 3 capacitance)
setup, 15 ps margin                                         none needed
hold, 5 ps margin                                           128 hold buffers
after routing every net again         -53.3      -5.0       368 changed in all
====================================  =========  =========  ==========================

249 cells were added, 101 resized and 18 moved; 84 cells overlapped a
neighbour before legalization. Routing all 89,540 signal nets again
took about 60 minutes at eight threads (peak 34.2 GB): 32,440 violations
after the first pass, then 4,987, 3,970, 132, 11, 4, 4 and 0.

Setup fell from the repair's aim to -53.3 ps (13 endpoints, TNS
-305.8 ps), against +6.3 ps in r17. The worst path is
``u_pending/issue_pointer[4]`` to write data ``wd_in[91]`` of
``u_matrix_cache/u_rows_01``: the slew repair put a BUFx24,
``u_mem_port/wire24531``, at the end of the chain that drives a net of
107 loads (79.5 fF), and the routed wire takes 170.2 ps to the farthest
of them. The margin moved the fault from slew to setup: a repair before
a full reroute cannot know the routes it will get.

4. Fix stage, round 1
=====================

The fix stage (``flow/route_fix.tcl``) read the repair stage's database,
which holds the router's patches, and its extraction. It repaired slew
without margin, setup with 10 ps of margin and hold with 3 ps, and routed
only the nets of the changed cells and the nets beside or over them
(``flow/incremental_route.tcl``). The stage took 45 minutes at eight
threads; detailed routing took 26 minutes (peak 35.2 GB), since each of
its passes still visits the whole die.

Table 2. Fix stage, round 1.

====================================  =========  =========  ==========================
Step                                  Setup ps   Hold ps    Cells changed
====================================  =========  =========  ==========================
repair stage's database, extracted    -53.3      -5.0
slew                                                        1 buffer (the 107-load net)
setup, threshold swaps                                      7 swapped
hold                                                        3 hold buffers
routed again, extracted               -37.5      +2.6       10 changed in all
====================================  =========  =========  ==========================

Six of the ten changed cells were threshold swaps in place and kept their
wires; 8 nets of the changed cells and 139 nets beside or over them lost
their wires, and 164 nets were routed. The router counted 726 violations
after its first pass, then 72, 48, 5, 1 and 0. r17's incremental attempt,
on a database extracted in the same session, had counted 2,992,692 and
ended on signal 11 (``runs/r17_full_flow.rst``, section 6): a database
with its patches routes incrementally.

Setup stayed at -37.5 ps (10 endpoints, TNS -197.3 ps). The worst path is
the one of section 3, now ``u_pending/issue_pointer[0]`` to ``wd_in[87]``
of ``u_matrix_cache/u_rows_01``; the 107-load net, behind the new buffer
``u_mem_port/wire24775``, still takes 136.2 ps to its farthest load. The
repair saw setup met with 10 ps to spare after seven threshold swaps:
once a cell on a net changes, the resizer estimates that net again from
placement, and the estimate of the 107-load net is a fraction of its
routed delay.

5. Fix stage, round 2
=====================

Round 2 read round 1's database and extraction with the stage as
committed at 142647c, which splits a signal net of more than 48 loads
whose driver misses setup into groups of at most 24 loads by location,
each behind a BUFx6f at the group's centre (``cau_split_fanout``).

Table 3. Fix stage, round 2.

====================================  =========  =========  ==========================
Step                                  Setup ps   Hold ps    Cells changed
====================================  =========  =========  ==========================
round 1's database, extracted         -37.5      +2.6
high-fanout split                                           5 buffers
                                                            (``u_mem_port/net24773``,
                                                            107 loads, 5 groups)
setup, threshold swaps                                      1 swapped
hold                                                        1 hold buffer
routed again, extracted               +11.1      +3.8       7 changed in all
====================================  =========  =========  ==========================

Eight nets of the changed cells and 206 nets beside or over them lost
their wires, and 216 nets were routed: 782 violations after the first
pass, then 58, 33, 2, 2 and 0 (24.8 minutes of routing, peak 33.6 GB; 45
minutes for the round). Setup is met by 11.1 ps at SS with no failing
endpoint, the worst class now register to ``cau_matrix_cache``; hold is
met by 3.8 ps at FF (flow report, one extraction read for each corner).

How the routed database was made differs from what the committed flow
does from an empty ``build/``, and is stated here in full:

* Round 1 ran with the stage before its rounds and the high-fanout split
  were written (commit 2e58a0c plus the stage's first form, which wrote
  ``5_4_fix.odb``); its files were renamed to round 1's names by hand.
* Round 2 was started by hand, with ``CAU_FIX_ROUND=2``, through the same
  ORFS ``run`` target that the Makefile uses.
* The fix stage's content hash was then brought up to date and its stamp
  touched by hand, so that ``make`` went on from the final stage.

The committed flow runs the split in round 1 already, so a clean run
takes other rounds than these and may end at other figures.

6. ECO revision
===============

``make eco NUM_CORES=8`` ran on the fixed base database at commit 4c374bb.
The edit (``eco/edit.tcl``) moved the 138 return pins to M5 on the south
edge, 3 to 23 um, with their port buffers, and estimated the 276 nets of
the moved pins and buffers from placement over the base's SPEF. The
repair then swapped 28 cells' threshold flavour on the return paths;
no hold buffer was needed. Changed cells: 0 added, 0 removed, 28
resized, 110 moved (28 of the 138 moved buffers were also resized and
count once), 138 in all of the 2,500 allowed.

``eco/route.tcl`` routed only the nets of the changed cells and the nets
beside or over them (290 nets, 14 of which had wires): 371 violations
after the first pass, then 21, 19, 2, 2 and 0 (23.5 minutes, peak
31.7 GB; edit and route took 35 minutes together, against about 65 for
r17's full reroute).

Table 4. Return and query paths of the ECO revision, worst slack in ps
(port reports of the ECO stage; the first three on the base's
extraction with placement estimates for changed nets, the last on the
ECO's own extraction).

=======================  ==========  ===========  ==========  ===========
group, check, corner     base        pins moved   after edit  routed ECO
=======================  ==========  ===========  ==========  ===========
return setup SS          113.7       -22.1 (9)    56.5        60.0
return hold FF           6.7         10.3         10.3        12.4
query setup SS           239.9       239.9        239.9       239.4
query hold FF            28.0        28.0         28.0        28.0
=======================  ==========  ===========  ==========  ===========

The base column reads the base's paths against the ECO's budgets (return
inputs at 490 ps, query outputs at 515 ps). The worst routed return path
is ``mem_rtn_data[42]`` to ``u_mem_port/return_data[42]``: the moved
port buffer ``hold24675`` (HB4xp67) drives 4.8 fF to the rest of its
hold chain in 147.8 ps. The routed picture of the ECO revision is
``doc/images/cau_eco_routed_r18.png``, and of the base revision
``doc/images/cau_routed_r18.png`` (ORFS's ``final_routing`` views,
scaled).

7. Sign-off of both revisions
=============================

``make signoff-cau`` and ``make signoff-cau-eco`` (``NUM_CORES=8
SIGNOFF_JOBS=6``, sign-off with ``--record``) ran side by side on the views
of the fixed base (commit 4c374bb) and of the ECO revision. A first start
with ``--record --release`` stopped at once on ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``.
They ended::

    SIGNOFF FAIL cau (not signed off): 24 passed; failed: routing, drc,
    lvs, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

    SIGNOFF FAIL cau_eco (not signed off): 25 passed; failed: routing, drc,
    lvs, electrical; not applicable: antenna, rebuilt, levels, faults,
    record

In both, the four failed checks failed only on their ``signoff/pending``
rows, under which nothing failed any more (``nothing fails under the
pending row ...: remove the row``): the routing check's trace found no
marker, the DRC windows and the GDS trace passed, and no pin is over the
slew limit at any corner. Those rows are removed. Every other check
passed, among them slack, clocks, power, ir, equiv, gatesim, rtl,
structure, crossings, frozen and goals (ECO).

Table 5. Sign-off figures, r18.

=============================  ==============  ==============
Figure                         cau             cau_eco
=============================  ==============  ==============
setup slack, worst             +11.1 ps        +10.4 ps
hold slack, worst              +3.8 ps (FF)    +3.8 ps (FF)
static IR drop, worst rail     1.77%           1.77%
power, TT, workload            88.0 mW         88.1 mW
clock slew, worst              46.3 ps         46.3 ps
changed cells (ECO goal)                       166 of 2,500
wire length                    747,985 um      752,133 um
=============================  ==============  ==============

The ECO's changed-cell figure is the sign-off's own count against the
base's routed database (166); the ECO stage counted 138.

The project's checks on both revisions: scan shift, the reset check with
unknown values and design figures pass (88,529 cells, 24.7% SLVT). The
clock report fails on the same aims as in r17: local skew 107.1 ps at SS
and 90.9 ps at FF against 30 ps, ``u_matrix_cache/u_rows_01`` 20.9 ps
late at SS against 20 ps, and clock-pin slew 60.5 ps at FF on one clock
gate against 60 ps (ECO: 107.8, 91.6, 21.5 and 60.4).

``signoff run --release`` on both levels followed, after the stale rows
were removed (section 8).

8. Release bars
===============

With the four stale rows removed (commit 954a5fc), ``signoff run
signoff/cau.toml --release`` and ``signoff run signoff/cau_eco.toml
--release`` (``-j 6`` each, side by side, about 49 minutes) on the same
views ended::

    SIGNOFF PASS cau: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

    SIGNOFF PASS cau_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Release 1.0 is not made from this run: its routed database came from fix
rounds run partly by hand (section 5), and the release asks for one
``make signoff`` from a clean checkout of the release commit, which takes
about six hours on this machine and was not run.

9. Next run
===========

* ``make signoff`` from a clean checkout with an empty ``build/``, with the
  fix stage as committed (its split in round 1), then the release bars on
  both levels and the ``v1.0`` tag if both pass.
* A shared procedure for the repair steps and swap test that
  ``flow/route_repair.tcl`` and ``flow/route_fix.tcl`` both write out.
* The clock aims: local skew (30 ps), ``u_rows_01``'s offset and the
  clock-pin slew at FF.
