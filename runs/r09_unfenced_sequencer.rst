..  ==========================================================================
..  r09_unfenced_sequencer.rst : routing congestion from the sequencer fences
..  ==========================================================================

==============================================
r09: Routing congestion from sequencer fences
==============================================

1. Run
======

The placed database of r08 was routed globally for the first time, with the
platform's capacity adjustment of 0.25 on M2 to M7 and 20 extra iterations
allowed. It ended with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              542904        374361           68.96%            22 /  3 / 26205
    M3              773267        538559           69.65%             2 / 33 / 44404
    Total          3679873       1988950           54.05%            82 / 68 / 162772
    [INFO GRT-0018] Total wirelength: 1446074 um
    [INFO GRT-0303] Global routing runtime = 00:17:36

2. Cause
========

Table 1 sums the overflow of the congestion report in 20 um columns. All of
it lies between x = 80 and 200 um, the sequencer, reciprocal and operand
file fences, and most of it along the fence edges that face each other.
The layout picture of r07 shows why. The global placer held each fence's
cells inside it while their connections pulled them outwards, so they piled
up along the edges and left the middle of each fence empty. The local
density at the edges was far above the 60% of the fence as a whole.

Table 1. Overflow by column of the core.

==============  ============
x (um)          Overflow
==============  ============
80 to 100       1,081
100 to 120      21,539
120 to 140      28,717
140 to 160      54,706
160 to 180      23,960
180 to 200      3,114
other columns   0
==============  ============

3. Fix
======

The sequencer, reciprocal and operand file regions are still sized and
reported by ``flow/floorplan.py``, but they are no longer fences. Only the
memory port stays fenced. The same netlist and floorplan were placed again
from the I/O placement step, and routed globally in the same way.

Table 2. Fenced (r08) against unfenced (r09) placement.

==============================  ============  ============
Figure                          r08           r09
==============================  ============  ============
core_clk WNS, ideal clocks      20.1 ps       22.0 ps
register to sequencer slack     20.4 ps       121.9 ps
cells                           76,706        76,072
SLVT share                      24.0%         24.0%
global route overflow           162,772       0
global route wire length        1,446,074 um  770,095 um
global route time               17.6 min      35 s
==============================  ============  ============

The units stay in their planned regions without fences, held there by the
macro and pin placement: the sequencer region reaches 67.2% and the
reciprocal region 65.2%. The attribute store spills into the operand file
strip, which is now 64.4% full.

4. Left open
============

This placement was made with a placement density of 0.71, taken from the
fenced floorplan. With the three fences gone, the floorplan script now
derives 0.66. The clock tree step on this database showed that the stock
tree builder clocks the 195 clock gates on a tree of their own, apart from
the ungated registers, which costs up to 400 ps on clock-gate enables and
leaves more than 11,000 hold misses at the fast corner (r10).
