..  ==========================================================================
..  r12_scan_order.rst : clock tree step trials on the r11 placement
..  ==========================================================================

===================================================
r12: Chain order, tree balancing and routing layers
===================================================

1. Runs
=======

Each trial ran the clock tree step of ORFS on the placed database of r11
(``3_place.odb`` of the clean checkout of 6148b3f), with 4 threads, and was
read before any repair: the tree was built with the SRAM clock pins held off
(``flow/sram_clock.tcl``), the SRAMs were hung back on at a 40 ps offset,
the project SDC was read again with ``::clock_tree_built`` set, and timing
was taken with placement parasitics at both corners. One trial ran global
routing on the r11 clock tree database instead. The scripts of the trials
are not part of the flow; what they changed in it is in section 5.

2. Hold misses and scan order
=============================

Before any reordering, the stock tree gave 6,640 hold misses at FF (TNS
-136,684 ps) and a setup WNS of -230.4 ps at SS. A breakdown of one of the
later trials (windows of 80, below) by endpoint pin read:

====================  ========
Endpoint pin          Misses
====================  ========
SI (shift paths)      967
D (functional)        1,169
SRAM wd_in            623
SRAM addr_in          51
SRAM we_in, ce_in     4
====================  ========

Most shift-path misses were not explained by arrival order alone. Two flops
on different leaf nets share the tree only down to their common branch, and
the 5% early and late derates act on the rest of both clock paths, about
300 ps at FF; so a shift path between two leaf nets misses hold even when
the launch flop is clocked no earlier than the capture flop. Flops on one
leaf net lose almost nothing this way. The chains were therefore reordered
within windows of the location order, grouping flops by leaf net (the net
with the latest flop first) and by falling arrival inside each net:

Table 1. Hold misses at FF before hold repair, by chain order.

==========================================  ==========  ============  ==============
Order                                       Misses      TNS ps        SI wire (HPWL)
==========================================  ==========  ============  ==============
as stitched, by location                    6,640       -136,684      60 mm
windows of 12 by arrival (flow until r11)   4,689       n/a           n/a
windows of 36 by leaf net and arrival       3,408       -88,810       113 mm
windows of 80 by leaf net and arrival       2,839       -80,026       147 mm
windows of 160 by leaf net and arrival      2,537       -74,185       n/a
==========================================  ==========  ============  ==============

Windows of 36 were taken: the longer windows save fewer misses for each
millimetre of scan wire, and the whole layout had 885 mm of global-route
wire in r11.

3. Balancing the branches by delay
==================================

A script inserted buffers in front of early branches at SS: in front of the
clock pin of each clock gate whose registers all arrived early, and in front
of the loads of each early free leaf net, towards the arrival that 97% of
the registers reach (438.4 ps). Three passes inserted 511 buffers and took
the register arrivals at SS from 343.4 to 459.3 ps to 370.9 to 458.0 ps. It
made hold worse, not better: 8,491 misses before reordering (6,640 without
it) and 3,730 after reordering in windows of 80 (2,839 without it). Setup
WNS went from -230.4 to -207.3 ps. The spread that is left lies inside the
gated branches, whose leaf buffers are fed by long nets: in the worst hold
path the last register-tree stage took 134.8 ps at FF to reach a leaf
buffer that drives 15 fF. The script was not put into the flow. The builder's
``-balance_levels`` option gave the same tree as the stock call, to the
last SRAM offset.

4. Routing layers
=================

The first detailed-routing pass of r11 left 49,392 violations, 29,603 of them
on M2 (14,131 end-of-line keep-outs next to cell pins) and 13,395 on M3,
while global routing had used M5 to M7 at under 30%. Global routing of the
r11 clock tree database was repeated with layer adjustments of 0.6 on M2,
0.45 on M3 and 0.25 above (0.25 on every layer before):

Table 2. Global routing of the r11 clock tree database (GRT-0096).

=====  ==============================  ==============================
Layer  Demand, 0.25 on every layer     Demand, 0.6 / 0.45 / 0.25
=====  ==============================  ==============================
M2     298,433 (53.95%)                175,320 (65.50%)
M3     387,194 (48.91%)                324,759 (60.20%)
M4     242,508 (39.42%)                319,975 (52.02%)
M5     127,157 (18.22%)                211,657 (30.33%)
M6     148,656 (27.29%)                194,828 (35.77%)
M7     20,524 (3.72%)                  40,883 (7.42%)
=====  ==============================  ==============================

Both had no overflow. Wire grew from 885,410 to 917,774 um (3.7%) and the
run from 116 to 213 s. Whether detailed routing converges faster is judged
in the next full run, not here.

5. Taken into the flow
======================

* ``flow/scan_restitch.tcl``: windows of 36, grouped by leaf net.
* ``flow/grt_pre.tcl``: the layer adjustments of section 4. With the new
  chain order they overflowed two cells in run r13's first try, and were
  then set to 0.55 on M2, 0.4 on M3 and 0.2 above (r13).
* ``Makefile`` and ``flow/backend.mk``: detailed routing with 12 threads
  and at most 30 passes, so that a run that does not converge still ends
  with a routed database and its violation report.
