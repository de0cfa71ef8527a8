..  ==========================================================================
..  r29_insertion_trials.rst : four tree trials on insertion delay
..  ==========================================================================

======================================================
r29: Insertion delay, four tree trials at the tree step
======================================================

1. Aim and runs
===============

The specification (section 6.1, Table 12) aims at an insertion delay of
about 200 ps at SS on ``core_clk``. r25's views read 267.3 ps mean on
extracted parasitics, and r19's tree step (r25's, by content hash) reads
282.3 ps on placement estimates with every clock wire on M5.

Four trials rebuilt the tree on r19's placed database. Each ran
``make cts NUM_CORES=8`` under ``nice`` in a clone whose build held r25's stages, and so r19's, up to placement. Synthesis,
floorplan and placement hash to r19's sums, and make ran the tree step
alone. Each trial changes ``flow/clock_tree.tcl`` only, kept as a patch:

* r29a, a center buffer for each half of the trunk, both on the port net
  (``runs/r29/a_split_root.patch``);
* r29b, four stretches in place of eight, which takes one trunk level
  out (``runs/r29/b_four_stretches.patch``);
* r29c, the trunk's center buffer at the ``core_clk`` pin on the north
  edge in place of its point of equal wire to the two halves (``runs/r29/c_root_at_pin.patch``);
* r29d, the center buffer where r19 has it and a root buffer
  (``BUFx24_ASAP7_75t_SL``) at the pin driving it
  (``runs/r29/d_root_buffer_at_pin.patch``).

r29a to r29c ran from commit db48cff and r29d from commit 863f21c; the
tree step's inputs are the same at both.

Clock figures are ``scripts/clock_report.tcl`` (whose lines are the same
at both commits) on each
trial's ``4_cts.odb`` (placement estimates, clock wires on M5, 5% derates,
the port driven by the SDC's ``BUFx4_ASAP7_75t_L``). Setup and hold are the
stage report (``build/flow/cts/place_report.txt``). The stage delays of
Table 1 come from ``runs/r29/insertion_stages.tcl``, which walks back from
a register clock pin to the port and prints the late rising arrival at each
stage's input at SS.

2. Where the delay is
=====================

Table 1 gives the stages to one free register, ``u_query/beat_odd``, on
r19's tree step. The tree has seven stages from the port: the center
buffer, two trunk levels, a tap, a branch buffer, a leaf buffer, and the
register's pin. The first two stages take 103 ps. The port's driver is the
SDC's ``BUFx4_ASAP7_75t_L``, and it drives the 82 um from the north pin to
the center at (206.2, 22.1 um), so the center buffer also sees a slow
input edge.

Table 1. Arrival at each stage's input, r19's tree step, SS, late.

===================================  ======================  ============  ==========
Input                                Cell                    Arrival ps    Stage ps
===================================  ======================  ============  ==========
``core_clk_trunk_2_0/A`` (center)    BUFx24_ASAP7_75t_SL     35.2          35.2
``core_clk_trunk_1_1/A``             BUFx24_ASAP7_75t_SL     103.2         68.0
``core_clk_trunk_0_3/A``             BUFx24_ASAP7_75t_SL     149.8         46.6
``core_clk_tap_6_0/A``               BUFx24_ASAP7_75t_SL     197.3         47.5
``core_clk_branch_6_18/A``           BUFx10_ASAP7_75t_SL     240.0         42.7
``core_clk_leaf_6_102/A``            BUFx8_ASAP7_75t_SL      275.8         35.8
``u_query/beat_odd$_DFF_P_/CLK``     SDFHx1_ASAP7_75t_L      310.8         35.0
===================================  ======================  ============  ==========

3. Figures
==========

Table 2 compares the trials with r19's tree step.

Table 2. Tree step on r19's placement (ps unless marked).

=======================================  ========  ========  ========  ========  ========
Figure                                   r19       r29a      r29b      r29c      r29d
=======================================  ========  ========  ========  ========  ========
insertion, SS, mean                      282.3     277.3     282.7     248.0     284.2
insertion, SS, least                     250.0     244.9     233.2     218.4     251.9
insertion, SS, most                      312.6     307.8     328.6     274.0     314.6
insertion, FF, mean                      196.9     193.0     203.8     176.5     203.5
skew, SS                                 62.6      62.9      95.4      55.6      62.6
local skew, SS (worst 2,000 paths)       54.1      62.9      72.2      65.1      54.1
local skew, FF                           40.0      45.4      61.5      51.8      40.0
clock-pin slew, SS, worst                64.7      64.7      111.1     64.7      64.7
worst trunk slew (``FLW-0956``)          102.5     78.8      157.1     119.7     101.5
hold buffers (clock report)              2,651     2,699     3,943     2,616     2,687
setup after the stage's repair           +9.9      +9.2      -14.2     +2.4      +10.0
hold after the stage's repair, FF        +3.5      +3.4      +0.7      +2.2      +3.5
stage's hold buffers (``RSZ-0032``)      4,510     4,559     5,847     4,447     4,551
=======================================  ========  ========  ========  ========  ========


Stage by stage, r29c moves the port stage from 35.2 to 6.2 ps and the
center's from 68.0 to 54.6 ps on the path of Table 1, whose register then
reads 267.3 ps against 310.8 ps. r29a's split center saves 5 ps on
average: each half still drives 94 um of trunk. r29b's fewer stretches
leave each last trunk buffer driving the taps of a 94 um stretch, and that
net's slew (157.1 ps) cannot be repaired, since the trunk already uses the
largest buffer. In r29d the root buffer takes the port stage to 6.2 ps
but adds its own 36.7 ps, driving the 82 um down to the center, and the
center stage stays at 62.8 ps: the register of Table 1 reads 313.2 ps.

r29c's local skew was traced on the worst FF endpoint, whose launch
register (``u_attr_store/late_head[6]``) hangs on the west half of the
trunk and whose capture register on the east half. The west half's
first trunk stage rose from 56.7 to 64.3 ps (late) and the east half's
fell from 49.8 to 46.0 ps (early), 11.4 ps of skew. The center at the pin
(192.8, 84.5 um) has 140.5 um of wire to ``core_clk_trunk_1_0`` and
105.8 um to ``core_clk_trunk_1_1``, where r19's center at (206.2, 22.1 um)
had 121.8 and 121.2 um. The pin sits in a channel between SRAMs: a
further trial that searched the north edge within 60 um of the pin for a
point at equal wire to both halves found none free and chose r29c's point,
and so built r29c's tree again (same database size, hold buffers and
figures); it is not counted as an attempt.

4. Reading
==========

* r29c is the only trial with a clear gain, 34 ps of the 82 ps to the aim
  on placement estimates. It pays with 11 ps of local skew, from the
  unequal trunk halves above, and its tree-step setup reads 7.5 ps worse,
  which was not traced.
* The delay is the tree's depth across a 376 um core: seven stages from the
  port, each 35 to 68 ps at SS on placement estimates. A stage less at the
  trunk (r29b) or more at the root (r29d) costs what it saves.
* r29c was carried through the global-route stage (``make grt
  NUM_CORES=8`` in its clone, 01:50 to 02:39 UTC) and ended it at
  -68.3 ps (TNS -19,740.3 ps, 842 endpoints) and hold +0.2 ps, against
  r19's -6.2 ps (TNS -19.9 ps) and -15.6 ps. Its worst path starts at
  ``u_pending/issue_pointer[5]``, as r19's worst paths there do, and ends
  at ``u_mem_port/vertex_address[2][1]``. Table 3 sets it beside r19's path
  from that register into ``vertex_address[0][14]`` (-5.3 ps): the skew is
  about the same, and the data path is 67 ps longer.

  Table 3. Worst path of r29c's global-route stage and r19's path from
  the same register (SS, global-route estimates, ps).

  ====================================  ==========  ==========
  Figure                                r19         r29c
  ====================================  ==========  ==========
  launch clock at the register          342.3       289.2
  capture clock, after the credit       296.9       247.7
  reconvergence credit                  25.2        19.7
  data path, clock pin to D             886.9       953.9
  slack                                 -5.3        -68.3
  ====================================  ==========  ==========

  The stage's end is known to swing by up to 45 ps on one placement
  (``runs/r21_clock_layers.rst``); r29c lies beyond that, and it is not fit
  for the flow as it stands.
* Part of what r29c gains is the port's model: the SDC drives
  ``core_clk`` by ``BUFx4_ASAP7_75t_L``. A top whose own tree drives the
  port by a larger buffer sees less of the port stage in either tree.
* None of the trials is in the flow, none was routed, and none has views
  or a sign-off.

5. Not checked
==============

* r29a, r29b and r29d were not carried past the tree step, and r29c not
  past global route.
* Why r29c's repair rounds left a longer data path was not traced.
* The stage walk of Table 1 follows one register; the means of Table 2
  cover every register.
