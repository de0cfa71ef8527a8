..  ==========================================================================
..  r19_clean_release.rst : make signoff from a clean checkout
..  ==========================================================================

=================================================
r19: Both revisions from a clean checkout
=================================================

1. Run
======

r19 is one ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh
clone of commit 187c083, with ``build/`` a link to an empty folder and
``HOME`` an empty folder. It started at 21:44 UTC. Nothing was run by
hand inside it, and no file of the clone changed while it ran.

Stage figures are the flow's own reports: slow corner, 5% derates,
propagated clocks from the tree step on, hold at FF.

2. Changes against r18
======================

* The hold repair and the list of cells to route again are shared
  procedures of ``flow/incremental.tcl`` (``cau_repair_hold``,
  ``cau_cells_to_reroute``), called by the routed repair and by the fix
  stage in place of two written-out copies. The list procedure was run
  once on r18's fix database with one cell swapped to another threshold
  flavour in place and one resized: it kept the first cell's wires and
  listed the second.
* ``flow/place_repair.tcl`` reports with message id FLW-0918 (it shared
  FLW-0907 with ``flow/scan_stitch.tcl``).
* Under ``make -j2 signoff`` the base's sign-off waits for the ECO
  revision, and the two sign-offs then run side by side.
* The fix stage splits high-fanout nets in its first round already
  (r18 did so by hand in its second).

Synthesis, floorplan, placement, the tree step and global routing took
the same inputs as r17, and their figures equal r17's
(``runs/r17_full_flow.rst``, Tables 1 and 2).

Table 1. Stages through detailed routing, r19.

=========================  ========  ========  ========  ========  ========  ==========
Stage                      Setup ps  TNS ps    Failing   Hold ps   Cells     Time
=========================  ========  ========  ========  ========  ========  ==========
synthesis                                                                    3 min
floorplan                                                                    2 min
placement                  22.8      0.0       0         -12.3     80,097    12 min
tree step                  9.9       0.0       0         3.5       85,840    8 min
global route               -6.2      -19.9     6         -15.6     88,270    49 min
detailed routing                                                             50 min
=========================  ========  ========  ========  ========  ========  ==========

Detailed routing ran on 12 threads for 49 min 33 s (peak 32.6 GB) and
ended, as in r17, with one violation after 64 passes and 1,047,709 vias.
The routed repair stage places the overlapping cells again and routes
every net anew, as in r17 and r18.

3. Routed repair stage
======================

The routed repair took the same database and scripts, in effect, as
r18's, and repeated its figures exactly (``runs/r18_routed_fix.rst``,
section 3): setup -44.1 ps on the routed database, 34 threshold swaps,
121 buffers and 67 resizes for 170 slew and 3 capacitance violations,
128 hold buffers, 368 changed cells, 84 cells overlapping before
legalization, and 89,540 nets routed again (32,440 violations after the
first pass, then 4,987, 3,970, 132, 11, 4, 4 and 0). Setup after the
reroute is -53.3 ps (13 endpoints, TNS -305.8 ps), on the 107-load net
of r18. The stage took 84 minutes at eight threads.

The shared procedures gave the lines of r18's written-out code::

   [INFO FLW-0976] 84 cells overlap a neighbour before legalization.
   [INFO FLW-0965] Changed cells: 249 added, 0 removed, 101 resized, 18 moved, 368 in all.
   [INFO FLW-0973] 31 threshold swaps in place keep their wires.

4. Fix stage
============

The fix stage met setup and hold in its first round, so the loop ended
there (``fix round 1: setup 10.3 ps, hold 2.6 ps``). The round split the
107-load net first, then needed two threshold swaps and three hold
buffers.

Table 2. Fix stage, round 1, r19.

====================================  =========  =========  ==========================
Step                                  Setup ps   Hold ps    Cells changed
====================================  =========  =========  ==========================
repair stage's database, extracted    -53.3      -5.0
high-fanout split                                           5 buffers
                                                            (``u_mem_port/net24529``,
                                                            107 loads, 5 groups)
setup, threshold swaps                                      2 swapped
hold                                                        3 hold buffers
routed again, extracted               +10.3      +2.6       10 changed in all
====================================  =========  =========  ==========================

Two of the ten changed cells kept their wires in place. 264 nets lay
beside or over the changed cells, 252 of them lost their wires, and 271
nets were routed: 858 violations after the first pass, then 61, 36, 2, 2
and 0 (26.6 minutes of routing, peak 34.8 GB; 45 minutes for the round).
The worst class is register to ``cau_matrix_cache`` (+10.3 ps). Against
r18, whose second round ended at +11.1 ps and +3.8 ps after a first round
without the split, the clean run reaches nearly the same figures in one
round.

5. ECO revision
===============

The ECO stage ran on the fixed base database, beside the base's views.
The edit moved the 138 return pins to M5 on the south edge, 3.0 to
23.0 um, with their port buffers, and estimated the 276 nets of the
moved pins and buffers from placement. The repair swapped 28 cells'
threshold flavour and added one hold buffer (``hold24783``). Changed
cells: 1 added, 0 removed, 28 resized, 110 moved, 139 in all of the 2,500
allowed. The router routed 291 nets (14 of them had lost their wires):
387 violations after the first pass, then 28, 26, 1, 1 and 0 (22.3
minutes, peak 31.7 GB). The stage took about 43 minutes.

Table 3. Return and query paths of the ECO revision, worst slack in ps,
against the ECO's budgets (ECO stage's port reports; the first three on
the base's extraction with placement estimates for changed nets, the
last on the ECO's own extraction).

=======================  ==========  ===========  ==========  ===========
group, check, corner     base        pins moved   after edit  routed ECO
=======================  ==========  ===========  ==========  ===========
return setup SS          114.6       -21.2 (9)    57.4        59.6
return hold FF           5.4         9.1          12.0        13.2
query setup SS           239.6       239.6        239.6       239.9
query hold FF            28.0        28.0         28.0        28.0
=======================  ==========  ===========  ==========  ===========

The routed pictures are ``doc/images/cau_routed_r19.png`` and
``doc/images/cau_eco_routed_r19.png`` (ORFS's ``final_routing`` views,
scaled).

6. Sign-off of both revisions
=============================

The two sign-offs (``--record``, ``-j 6`` each) ran side by side after the
ECO revision, from 02:45 to 03:26 UTC. In the clone the ``lock`` check had
no locked limits beside the project to compare with and was not
applicable; the release runs of section 8 compared them. They ended::

    SIGNOFF PASS cau: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS cau_eco: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

Table 4. Sign-off figures, r19.

=============================  ==============  ==============
Figure                         cau             cau_eco
=============================  ==============  ==============
setup slack, worst (SS)        +10.3 ps        +11.2 ps
hold slack, worst (FF)         +2.6 ps         +2.5 ps
static IR drop, VDD / VSS      1.50% / 1.77%   1.50% / 1.77%
power, TT, workload            88.0 mW         88.1 mW
clock slew, worst (TT)         46.3 ps         46.3 ps
port registers about mean      38.2 ps         38.2 ps
changed cells (ECO goal)                       167 of 2,500
wire length                    747,989 um      752,140 um
=============================  ==============  ==============

The worst setup path of both is ``u_pending/issue_pointer[0]`` to write
data ``wd_in[149]`` of ``u_matrix_cache/u_rows_01``. The frozen check of
the ECO found no change to the clock tree, the logic, the outline or the
pins beyond the moved ones (1 cell added, 28 resized, 138 moved, 309 nets
routed again); its count of 167 changed cells takes each moved and
resized buffer once as moved and once as resized, where the ECO stage
counts it once (139).

7. The project's own checks
===========================

``make signoff`` ran the project's checks at commit 187c083 on both
revisions. The design figures (88,527 cells, 24.7% SLVT, utilization
63.0%), the scan shift through every chain and the reset check with
unknown values pass on both, and each check's fault run was rejected as
it must be (an SLVT-heavy database, the placed database without a tree,
a swapped scan netlist, three reset faults). The clock report failed on
four bounds, and the make ended with ``Error 1`` on both sign-off targets
for that reason alone.

The report of 187c083 still counted core_clk's 30 ps setup uncertainty in
the local skew. The corrected report (commit b9ad344) was run again on
both revisions' views:

Table 5. Clock report on r19's views, corrected local skew.

=====================================  ==============  ==============  ========
Figure                                 cau             cau_eco         Aim
=====================================  ==============  ==============  ========
local skew, SS / FF                    76.8 / 60.5     77.1 / 60.9     30
``u_rows_01`` offset, SS               -20.6           -20.8           +-20
clock-pin slew, FF (SS unjudged)       60.4 (62.6)     60.5 (62.7)     60
=====================================  ==============  ==============  ========

The three clock aims stay open with these figures (``signoff/pending``).
The tree trials of r20 (``runs/r20_clock_trials.rst``), made on r19's
placement while it ran, are the three attempts on each.

8. Stage inputs of the release commit
=====================================

Every stage's content hash at the release commit equals r19's (synthesis
to the fix stage, the final stage and the ECO), checked by writing each
``.sum`` target into a separate folder and comparing it with r19's
stamps. The commits after 187c083 change the clock report, the records
and the documents only, so ``make signoff`` at the release commit
rebuilds r19's databases.

9. Release bars
===============

``signoff run signoff/cau.toml --release`` and ``signoff run
signoff/cau_eco.toml --release`` (``-j 6`` each, side by side, about 40
minutes) ran from the project at commit 0c81201, which holds r19's
recorded figures, on r19's views and with the locked limits beside the
project. The lock and record checks passed, and they ended::

    SIGNOFF PASS cau: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

    SIGNOFF PASS cau_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Release 1.0 is tagged on the commit that records this. The three clock
aims of section 7 stay open with it.
