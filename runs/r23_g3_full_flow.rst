..  ==========================================================================
..  r23_g3_full_flow.rst : trial g3's tree and clock layers in the full flow
..  ==========================================================================

==============================================================
r23: The g3 tree and clock layers through the routed stages
==============================================================

1. Run
======

r23 is one ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh
clone of commit 339255c, whose flow carries run r21's trial g3 (the tree's
slew repair after legalization, BUFx24 drivers split, trunk, tap and
branch nets on M5 to M7 in global routing) and a legalization after the
global-route stage's threshold swaps (``runs/r21_clock_layers.rst``,
sections 6 and 8). Synthesis, floorplan, placement, the tree step and
global routing were taken from trial gl's build: each stage's content
hash in the clone, written into a separate folder, equals gl's, so make
began at detailed routing. It started at 09:57 UTC and was stopped by
hand at 13:22 UTC after the second round of the fix stage, for the reason
of section 5. No file of the clone changed while it ran.

Figures are the flow's own reports: slow corner, 5% derates, propagated
clocks, hold at FF; from the routed repair on, on the stage's extraction.

Table 1. Stages of r23 against r19.

==========================  ===========  ===========  ==============  ===========  ==========
Stage                       Setup ps     TNS ps       Hold ps         Cells        Time
==========================  ===========  ===========  ==============  ===========  ==========
placement (r19's)           22.8         0.0          -12.3           80,097       12 min
tree step (gl)              9.7 (9.9)    0.0          2.2 (3.5)       85,610       11 min
global route (gl)           -1.5 (-6.2)  -2.6         4.1 (-15.6)     87,703       41 min
detailed routing            -41.7        -13,679.1    -6.4            87,703       46 min
  (routed, extracted)       (-44.1)
routed repair               -26.3        -2,980.4     -7.3            88,008       84 min
                            (-53.3)                   (-5.0)
fix round 1                 -13.2        -363.4       3.9                          40 min
fix round 2                 -25.5        -2,138.0     3.9                          36 min
==========================  ===========  ===========  ==============  ===========  ==========

r19's figures at the same point are in brackets (``runs/r19_clean_release.rst``,
Table 1 and section 3). The cell count after the routed repair is the
global-route stage's 87,703 and the 305 cells that the stage added (its
own report counts the filler cells too).

2. Detailed routing
===================

Detailed routing ran on 12 threads for 45 min 28 s (peak 32.5 GB) and
ended with no violation after five passes (30,650, 4,606, 3,514, 124 and
0), with 747,308 um of wire and 1,036,964 vias. r19 needed 64 passes and
ended with one violation. The overlap that stopped r22 did not occur: the
global-route stage's legalization after its swaps reported no placement
violation (``FLW-0919``).

3. Routed repair stage
======================

On the routed database, extracted, setup read -41.7 ps (908 endpoints
failing). The stage made 509 resizes (502 of them threshold swaps) and
swapped pins on 5 cells in its first setup pass, then 27 resizes, 5
buffers and 13 pin swaps, then 161 hold buffers: 940 changed cells
(305 added, 608 resized, 27 moved), 114 of them overlapping a neighbour
before legalization, 495 swaps in place keeping their wires. It then
routed every net again (87,757 nets lost their wires; 30,936 violations
after the first pass, then 4,568, 3,665, 151, 7 and 0).

Table 2. Worst setup slack by class, routed repair stage, in ps.

=============================  ==========  ==========
Class                          before      after
=============================  ==========  ==========
input to register              42.2        14.1
register to cau_attr_store     8.0         30.4
register to cau_fp_seq         22.3        38.2
register to cau_matrix_cache   -41.7       -23.4
register to cau_mem_port       -37.7       -26.3
register to cau_operand_file   22.3        38.2
register to cau_pending        -12.6       15.5
register to cau_query          52.9        35.6
register to output             217.1       216.9
=============================  ==========  ==========

The stage ended 27 ps better than r19's (-26.3 against -53.3 ps).

4. Fix stage
============

Round 1 split the net ``u_mem_port/net24050`` (107 loads, driver slack
-3.6 ps) into 5 groups, swapped 15 cells' threshold flavour and swapped
the input pins of 2 cells, added one hold buffer, and routed 236 nets
again. Round 2 made no change but pin swaps on 4 cells and routed 8 nets.

Table 3. The fix rounds: the resizer's own figure and the extraction.

=======  =====================  ==========================  =================
Round    start (extracted)      resizer's figure after      after the round
                                the setup repair            (extracted)
=======  =====================  ==========================  =================
1        -26.3                  +12.5 (the two pin swaps    -13.2
                                took it from -26.3)
2        -13.2                  +10.5 (four pin swaps)      -25.5
=======  =====================  ==========================  =================

In both rounds the worst slack jumped at the iteration where the pin
swaps were made: +38.8 ps in round 1 and +23.7 ps in round 2, on one
endpoint. A pin swap takes both input nets' extracted parasitics away, and
the stage estimates changed nets from placement (``flow/route_fix.tcl``),
so the resizer judged the swap on a shorter wire than the routed one and
stopped repairing. Round 2's swaps cost 12.3 ps once routed. The
loop would have run a third round of the same kind, so the run was
stopped.

The worst path after round 1 (read on round 1's database with its
extraction) runs from ``u_intake/head_lookup[1]`` to
``u_mem_port/vertex_address[0][13]``, and every cell on it is SLVT.
Section 6 compares it with r19.

5. What r23 decided
===================

* The fix stage was given ``-skip_pin_swap`` on its two setup repairs
  (commit dc44589, kept as ``runs/r23/fix_skip_pin_swap.patch``), and run
  r24 (section 6) tried it on r23's databases.
* A trial of the fix stage with global-route estimates for the changed
  nets in place of placement estimates (``estimate_parasitics
  -global_routing`` after the incremental router starts) stopped on a
  floating-point exception in the detailed placer's legality check
  (``dpl::Opendp::pointOffMacro``) as the high-fanout split inserted its
  first buffer; it is not in the flow.
* The g3 tree, with the legalization after the swaps, routes cleanly and
  ends the routed repair 27 ps above r19's run (-26.3 against -53.3
  ps); which of the tree, the layers and the legalization made that
  difference was not separated.

6. r24: the fix stage without pin swaps
=======================================

r24 is one ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh
clone of commit dc44589, with r23's build copied in: every stage from
synthesis to the routed repair hashes as r23's, so make began at the fix
stage. It started at 13:44 UTC and was stopped by hand at 14:24 UTC after
the fix stage's first round.

Round 1 split the same 107-load net in 5 groups. Without pin swaps, the
first setup repair made 113 resizes (79 upsized, 34 threshold swaps) and
read -22.6 ps itself; the second stopped at once on ``GRT-0703`` (no
routing segment connects to the pin position), raised by the incremental
global router, so it changed nothing. One hold buffer followed. Changed
cells: 6 added, 100 resized, 25 moved, 131 in all; 84 overlapped a
neighbour before legalization, 1,609 nets beside or over them lost their
wires, and 1,994 nets were routed (3,939 violations after the first pass,
then 266, 91, 2, 2 and 0).

Table 4. Fix stage round 1, r23 and r24, worst setup slack in ps.

=============================  ===========  ==========  ==========
Class                          repair       r23 round   r24 round
                               stage        1 (swaps)   1 (none)
=============================  ===========  ==========  ==========
register to cau_matrix_cache   -23.4        -10.3       -7.6
register to cau_mem_port       -26.3        -13.2       -23.1
register to cau_pending        15.5         28.6        30.3
input to register              14.1         13.4        13.7
all, TNS                       -2,980.4     -363.4      -1,089.2
hold                           -7.3         3.9         3.9
=============================  ===========  ==========  ==========

The resizer's own figure (-22.6 ps) now agrees with the extraction (-23.1
ps), but the repair that is left, threshold swaps and upsizing on paths
whose cells are SLVT already, recovers 3 ps of the 26 ps. r23's round 1
came out better on ``cau_mem_port`` than r24's, by its 15 threshold swaps
and the two pin swaps together, which the rounds do not separate. The
worst class is the memory port's address path of section 4.

Table 5. The path from ``u_intake/head_lookup[1]`` to
``u_mem_port/vertex_address[0][13]`` on r19's views and on r24's round 1,
each on its own extraction (SS, derated; ``runs/r23/path_compare.tcl``),
in ps.

=====================================  ==========  ==========  =========
Point                                  r19 views   r24 fix 1   change
=====================================  ==========  ==========  =========
launch clock at ``head_lookup[1]``     282.5       286.6       +4.1
data at ``place10768/A``               778.8       816.6       +37.8
data at ``place10767/A``               846.5       898.3       +51.8
data at ``u_mem_port/_14056_/B``       896.7       958.7       +62.0
data at ``u_mem_port/place10245/A``    986.0       1046.3      +60.3
data at the D pin                      1080.0      1174.9      +94.9
capture clock (network)                255.8       247.7       -8.1
slack                                  +79.9       -23.1       -103.0
=====================================  ==========  ==========  =========

The placement is r19's, so the 103 ps are lost after it: 12.2 ps in the
clock (launch later, capture earlier) and 90.8 ps in the data path. Of
the data path's part, the two long nets between the intake and the memory
port (``place10768`` to ``place10767`` and on to ``u_mem_port``) take
24 ps more; the worst path enters two cells by another input than in
r19 (``_08729_`` by B against C, ``_08733_`` by A1 against A2), though
their connections are r19's at every stage, so it takes another branch
of the same logic; and from ``u_mem_port/place10245`` to the D pin it
passes three buffers (``rebuffer22013``, ``rebuffer21996``,
``split22014``) where r19's passes one (``rebuffer22224``), 34.6 ps more.
All four buffers are the global-route stage's: each is in that stage's
database of its own run and in neither tree-step database. The
setup loss of the g3 runs on their routed databases is therefore mostly
not the clock tree's skew but the repair and routing of the data path
after placement.

The same script on each run's global-route database, routed globally
again in its own session with that run's layer script (``CAU_GLOBAL_ROUTE``
set to ``flow/grt_pre.tcl`` of commit 187c083 for r19 and of commit
339255c for g3), reads the path at +3.1 ps for r19 and -21.0 ps for g3.
There the data paths are alike (866.5 against 869.1 ps from the launch
clock pin to the D pin) and the clock takes 21.2 ps more under g3 (launch
331.1 and 315.3 ps, capture 295.1 and 258.1 ps). The path's launch register
is still an SDFHx1 there; the repairs after global routing recovered 76.8
ps of it in r19 and lost 2.1 ps in g3. Global-route estimates of the
clock are unstable between sessions (``runs/r21_clock_layers.rst``), so
these two figures place the difference between the runs in the repairs on
the routed database more than in the tree.

7. State of the flow
====================

Neither r23 nor r24 reached the views, so the flow files at the commit
that records them are again those of commit 187c083: every stage's content
hash, from synthesis to the ECO, written into a separate folder, equals
r19's, and ``make`` rebuilds release 1.0's databases. The g3 flow is
``runs/r21/g3_slew_layers.patch``, ``runs/r21/grt_legalize_after_swaps.patch``
and ``runs/r23/fix_skip_pin_swap.patch``, applied in that order.

What r23 and r24 show for the next attempt: the g3 tree routes with no
violation and leaves the routed repair at -26.3 ps, but the fix stage
cannot close that, because the worst paths are long SLVT paths whose
slack the repairs and the routing after placement left 91 ps below r19's
on the same placement (Table 5). The fix stage needs a repair that sees
routed wires (its second repair fails on ``GRT-0703``, and global-route
estimates crash on buffer insertion), and the stages between placement
and the fix stage need to be read path by path against r19's for why the
same long nets route slower under g3.

No clock report, layout picture or congestion map was made for r23 or
r24, since neither reached the views.
