..  ==========================================================================
..  r20_clock_trials.rst : tree trials on local skew, SRAM offset and slew
..  ==========================================================================

=====================================================================
r20: Tree trials on local skew, the u_rows_01 offset and clock slew
=====================================================================

1. Runs
=======

Three trials rebuilt the core_clk tree on the placed database of the
release run r19 (``3_place.odb`` of commit 187c083). Each ran
``make cts NUM_CORES=8`` under ``nice`` in a clone of commit ed797d1 with
its own patch, in a build folder that held r19's stages up to placement.
Synthesis, floorplan and placement hash to the same sums at both commits,
and in every trial make ran ``clean_cts`` and ``do-cts`` of the tree step
alone. The baseline t0 is r19's own tree step, built by the committed
``flow/clock_tree.tcl``, and its figures equal those of r18's tree step.

Each trial changes only the tree step's hook files (``flow/clock_tree.tcl``,
``flow/cts_pre.tcl`` and, in t3, ``flow/cts_post.tcl``). The changes are
kept as patches against ed797d1:

* ``runs/r20/t1_tap_delay_balance.patch``
* ``runs/r20/t2_leaf_upsize_balance.patch``
* ``runs/r20/t3_leaf_delay_balance.patch``

Every figure of t0 to t3 is a tree-step figure on placement parasitics of
r19's placed database, not a routed figure, and only Table 1 quotes r18's
routed views beside them. The clock figures are those of
``scripts/clock_report.tcl`` at ed797d1 (local skew with the 5% derates and
without the setup uncertainty) on each trial's ``4_cts.odb``, which takes
placement estimates with every clock wire on M5. Setup, TNS and hold are
the stage's own report (``build/flow/cts/place_report.txt``) after its
repair, and the hold-buffer count is the repair's ``RSZ-0032`` line. No
trial was routed, and none was signed off.

2. The trunk at the tree step
=============================

On r18's routed views the west half of the trunk arrives late, and its
last-level inputs arrive 17 to 19 ps after the east ones. The tree-step
database shows no such offset. Table 1 gives the arrival at the trunk
inputs at SS, midway between early and late as the clock report takes it,
on t0 and on r18's routed views with their extraction.

Table 1. Arrival at the trunk buffer inputs, SS.

========================  =====================  =====================
Input                     t0, placement (ps)     r18, routed (ps)
========================  =====================  =====================
``core_clk_trunk_1_0/A``  97.3                   89.1
``core_clk_trunk_1_1/A``  97.0                   74.6
``core_clk_trunk_0_0/A``  140.2                  132.5
``core_clk_trunk_0_1/A``  140.3                  130.3
``core_clk_trunk_0_2/A``  141.0                  113.2
``core_clk_trunk_0_3/A``  140.9                  113.6
========================  =====================  =====================

The loads do not explain the routed offset. Both buffers of the second
level drive two BUFx24 inputs (4.7 fF) and 15.0 and 16.6 fF of estimated
wire, and the stretches' different tap counts act only below the last trunk
level, whose four inputs the estimate puts within 0.8 ps. The offset lies
on the center's net. ``core_clk_trunk_2_0_net`` is routed over 287 um, 146
um of it on M3 and M4, and its west load arrives 14.5 ps after its east
load, where the estimate has them 0.3 ps apart. The west second-level
stage then adds about 3 ps more than the east one. No tree-step figure can
show this offset, and no trial acts on it.

At the tree step the worst of the 2,000 paths is another one. t0 reads
54.1 ps at SS from ``u_attr_store/g_bank[6].u_bank/space_reserve`` (behind
``core_clk_tap_4_0``) to ``u_matrix_cache/reader_slot[42][6]`` (behind
``core_clk_tap_0_1``), and the two clock paths share only the port and the
center. Table 2 gives their stages from the center's output, each with the
wire before it.

Table 2. Clock paths of t0's worst local-skew path, SS.

=====================  ===================  ====================
Stage                  Launch, late (ps)    Capture, early (ps)
=====================  ===================  ====================
second trunk level     70.5                 62.5
last trunk level       40.4                 33.0
tap                    56.7                 39.2
branch                 37.1                 30.2
leaf                   36.3                 22.8
**from the center**    **241.0**            **187.7**
=====================  ===================  ====================

Every stage is slower on the launch side. The 5% derates on these
unshared paths make about 21 ps of the 54.1 ps, and the tap stage (17.5 ps
apart) and the branch and leaf stages (20.4 ps apart) make most of the
rest. ``core_clk_tap_4_0`` sits 52 um south and 10 um west of its trunk
buffer, and the launch leaf is a BUFx8 with 23 registers against a BUFx6f
with 12. Read again with the derates removed, the worst of t0's 2,000
paths gives 32.7 ps at SS and 25.0 ps at FF. Where launch and
capture share only the center, the derates alone therefore take about 21
ps at SS and 15 ps at FF of the 30 ps aim. The slower stretch type is
confirmed too. In seven of the eight stretches, registers behind a branch
buffer and a leaf buffer arrive 4 to 14 ps (mean per stretch, SS) after
those behind a branch-level gate and a leaf buffer. At SS 1,605 of t0's
2,000 paths read 30 ps or more, and 209 read 50 ps or more.

3. Trials
=========

Each trial makes one change for each aim, and no two trials make the same
kind of change for an aim. Table 3 lists them.

Table 3. Changes by trial and aim.

=====  ========================================  ========================================  ========================================
Trial  Local skew                                u_rows_01 offset                          Clock-pin slew
=====  ========================================  ========================================  ========================================
t1     taps delayed to the latest tap's mean     branch, then own buffer, of a late        slew limit 55 ps at SS, and a BUFx24
       register arrival by BUFx12f and BUFx24    SRAM at register depth upsized while      driver over it split, the farther half
       buffers in front of them                  each step helps                           of its loads on a second BUFx24
t2     late leaf drivers, then branch drivers    own branch buffer (BUFx8) for the         taps grouped to at most 24 fF of pin
       and branch-level gates, upsized toward    SRAM's buffer                             load, branches to at most 40 um of
       the median leaf (upsizing only)                                                     half-perimeter
t3     BUFx12f and BUFx24 buffers in front of    SRAM's buffer on the tap net behind       tree slew repair run again on the
       early leaf drivers and leaf-level gates,  delay buffers chosen from its measured    legalized cells, 58 ps at SS, with the
       up to the median leaf                     offset                                    split of t1
=====  ========================================  ========================================  ========================================

The delay buffers were sized from a measurement on this placement. In
front of a tap a BUFx12f adds about 12 ps at SS and a BUFx24 about 22 ps,
each within 1 ps from tap to tap, while the smaller buffers vary from 6 to
16 ps with the tap net. Nothing is downsized in any trial, since a
balancing pass that downsized drivers left 135.7 ps of slew in r14.

t1's balancing lifted the tap means into a band of 12 ps::

   [INFO FLW-0957] Tap means 284.1 to 317.1 ps at SS before balancing.
   [INFO FLW-0957] Tap means 311.7 to 323.7 ps at SS after 31 delay buffers.
   [INFO FLW-0958] SRAM u_matrix_cache/u_rows_01/u_macro from -12.5 to 0.3 ps against the register mean at SS.

t2 grew to 45 taps and 53 branch buffers (34 and 23 in t0), and its
upsizing pulled only the latest leaves in::

   [INFO FLW-0955] core_clk tree: 8 stretches, 45 taps, 53 branch buffers, 1285 leaf drivers, 82 gate clones.
   [INFO FLW-0957] Leaf balance, leaf round 0: median 306.4 ps, latest 339.9 ps at SS, 377 drivers upsized.
   [INFO FLW-0957] Leaf balance, leaf round 2: median 307.0 ps, latest 331.8 ps at SS, 208 drivers upsized.

t3 added 370 delay buffers, and its slew passes split
``core_clk_tap_4_3`` and ``core_clk_branch_3_11``::

   [INFO FLW-0957] Leaf balance round 0: leaf means 268.3 to 338.1 ps at SS, median 304.3 ps, 368 delay buffers added.
   [INFO FLW-0958] SRAM u_matrix_cache/u_rows_01/u_macro 33.0 ps ahead of the register mean at SS, 2 delay buffers added.
   [INFO FLW-0958] SRAM u_matrix_cache/u_rows_01/u_macro -4.8 ps ahead of the register mean at SS, 0 delay buffers added.
   [INFO FLW-0956] Clock slew round 0: worst 102.6 ps after core_clk_trunk_2_0 (BUFx24_ASAP7_75t_SL) against 58.0 ps, 8 drivers upsized or split.

The 102.6 ps of that line is the slew at the two second-level trunk
inputs, which no clock report bound covers and which every trial keeps.
The tree step's own figures are late arrivals at SS with the derate, about
5% above the clock report's, which takes the middle of early and late.

4. Local skew
=============

Table 4 gives the local skew of each trial, with the count of the 2,000
paths at 30 ps or more, the skew over all registers and the mean
insertion.

Table 4. Local skew on the 2,000 worst setup paths (aim: at most 30 ps).

=====  ==========  ==========  ==============  ==============  ===========  ===========  ==============
Trial  SS (ps)     FF (ps)     paths >=30, SS  paths >=30, FF  skew SS      skew FF      insertion SS
=====  ==========  ==========  ==============  ==============  ===========  ===========  ==============
t0     54.1        40.0        1,605           897             62.6         48.8         282.3
t1     58.9        50.1        1,300           662             48.4         34.6         294.7
t2     72.9        52.7        1,527           247             58.6         47.7         281.6
t3     53.3        43.9        1,580           957             44.4         37.5         288.8
=====  ==========  ==========  ==============  ==============  ===========  ===========  ==============

Every trial misses the aim at both corners. The report's lines for t3 are
these::

   clock_report core_clk   slow  local_skew_ps          u_matrix_cache/reader_slot[21][1]$_DFFE_PP_/D              53.3     <=30.0 FAIL
   clock_report core_clk   fast  local_skew_ps          u_matrix_cache/u_tag_array/u_macro/ce_in                   43.9     <=30.0 FAIL

t1 narrowed the spread of all registers from 62.6 to 48.4 ps and cut the
paths over 30 ps, but its worst path got worse. A tap's mean hides a spread
of 20 to 40 ps among its own registers, so the late registers of a delayed
tap became the latest of the block. The worst path now launches at
``u_attr_store/late_head[6]`` behind ``core_clk_tap_3_1``, whose mean was
delayed by 11 ps, and captures behind ``core_clk_tap_6_1``, which got no
delay because its mean was near the target while its earliest registers
still arrive at 265.6 ps.

t2 worsened the figure most. Limiting branches to 40 um more than doubled
their count (53 against 23), and the lighter branches brought some
registers earlier. Behind ``core_clk_tap_0_1`` the earliest now arrives at
250.6 ps against 268.5 ps in t0. Upsizing can only speed up late drivers,
so it could not follow them. The worst path runs from
``u_attr_store/g_bank[4].u_bank/space_reserve`` to
``u_matrix_cache/reader_slot[40][1]`` behind ``core_clk_tap_0_1``.

t3 gives the lowest figure at SS, 0.8 ps under t0. The delay buffers
raised every leaf to within 6 ps of the median, but the late leaves stay
where they were, and the worst path still launches behind
``core_clk_tap_4_0``, whose stage takes 62.8 ps against 32.2 ps for the
capture tap. Read without derates, t3's worst is 30.5 ps at SS and 28.1 ps
at FF. Its FF figure ends on the tag array, which the raised register mean
now puts 16.1 ps early at SS.

5. SRAM clock offset
====================

Table 5 gives the offsets of the SRAMs at the register depth, as the
report takes them (register mean less the SRAM's arrival, so a negative
value is late), with the range of the eight banks.

Table 5. SRAM clock offsets (aim for ``u_rows_01``: -20 to +20 ps at SS).

=====  ============  ============  ============  ============  ============  ==============
Trial  u_rows_01 SS  u_rows_01 FF  u_row_2 SS    tag SS        ray SS        banks SS
=====  ============  ============  ============  ============  ============  ==============
t0     -12.3         -10.3         2.4           10.6          -13.7         32.6 to 40.0
t1     1.1           -2.5          2.9           2.2           -2.5          23.3 to 40.5
t2     -1.1          -3.5          -5.3          5.2           1.7           20.4 to 39.2
t3     -4.1          -7.2          8.8           16.1          3.6           37.9 to 45.6
=====  ============  ============  ============  ============  ============  ==============

t0 already lies inside the window at the tree step, and the miss of -20.9
ps is r18's routed figure, so between r18's tree step (the same -12.3 ps)
and its routing the offset grew by 8.6 ps. The aim can therefore be judged
here only by its margin to that growth. t1's upsized branch
(``core_clk_branch_2_10``, BUFx8 to BUFx12f) gives the most, 13.4 ps
earlier than t0. t2's own branch gives 11.2 ps, and t3's matched tap
position 8.2 ps. Moving this SRAM earlier is not free. In t3 the setup
slack of its write data fell to +0.5 ps (from 15.1 ps in t0), on
``u_pending/issue_pointer[5]`` to ``wd_in[181]``. The leaf balancing put a
BUFx12f (``core_clk_delay_22``) in front of that register's early leaf, and
the path's clock skew grew from 7.2 to 21.1 ps. In t1 the same input kept
60.7 ps. t1's report line is this::

   clock_report core_clk   slow  sram_offset_ps         u_matrix_cache/u_rows_01/u_macro                            1.1    -20..20 pass

6. Clock-pin slew
=================

Table 6 gives the worst clock-pin slew of each trial. The report judges it
at FF only and prints the SS figure, and both are kept to 60 ps here.

Table 6. Worst clock-pin slew (aim: at most 60 ps at FF and SS).

=====  ==========  ==========  ==========================================================================
Trial  SS (ps)     FF (ps)     Pin
=====  ==========  ==========  ==========================================================================
t0     64.7        61.6        ``u_intake/g_slice[2].u_skid_gate/u_icg_clone_12/CLK``
t1     62.5        60.4        ``u_attr_store/g_bank[0].u_bank/g_entry[1].u_gate/u_icg/CLK``
t2     63.3        49.8        ``u_attr_store/g_bank[0].u_bank/g_entry[4].u_gate/u_icg_clone_77/CLK``
t3     57.3        54.7        ``u_intake/g_slice[6].u_head_gate/u_icg_clone_5/CLK``
=====  ==========  ==========  ==========================================================================

The slowest pins are gate clock pins on nets whose driver is already a
BUFx24, so the tree's upsizing cannot reach them. In t0 they are the
ICGx4 clone 59 um from its branch buffer, and the six ICGx8DC gates of
bank 0 (5.9 fF each) on ``core_clk_tap_4_3``, whose net carries 47.5 fF of
pins. Their slew is mostly wire and load, so it falls little from SS to
FF.

t1's split removed the first pin but missed the second. In its hook the
gates of bank 0 read 53.7 ps, under the 55 ps limit, because the tree puts
each gate at the centroid of its registers and the six gates stood on one
point. Legalization then moved them 8 um north, and their slew rose to
62.5 ps. t2 moved the gates onto lighter taps, and its FF figure passes,
but a clone of bank 0 still reads 63.3 ps at SS. t3 repeats the slew
repair after legalization and meets 60 ps at both corners::

   clock_report core_clk   slow  clock_pin_slew_ps      u_intake/g_slice[6].u_head_gate/u_icg_clone_5/CLK          57.3          - -
   clock_report core_clk   fast  clock_pin_slew_ps      u_intake/g_slice[6].u_head_gate/u_icg_clone_5/CLK          54.7     <=60.0 pass

7. Other clock figures
======================

Table 7 gives the rest of the clock report's core_clk figures. Its bounds
on the port net, the widest clock net (24 loads), the port registers and
the hold-buffer share pass in every trial, and fabric_clk's figures are
the same in all four (insertion 97.8 to 99.6 ps at SS, port spread 1.2 ps,
slew 16.5 ps).

Table 7. Insertion, gating and port registers of core_clk.

=====  ===================  ===================  ===========  ===========  ============  ==============
Trial  insertion SS (ps)    insertion FF (ps)    gated less   gated less   port spread   hold* cells
       min, mean, max       min, mean, max       free, SS     free, FF     SS, FF (ps)   (share)
=====  ===================  ===================  ===========  ===========  ============  ==============
t0     250.0, 282.3, 312.6  173.2, 196.9, 222.0  -3.7         -3.6         23.2, 18.8    2,651 (3.2%)
t1     265.6, 294.7, 314.0  185.0, 205.2, 219.6  -2.5         -2.8         19.1, 13.5    2,834 (3.4%)
t2     250.6, 281.6, 309.2  176.3, 197.7, 224.0  -2.1         -3.5         27.6, 26.3    2,736 (3.3%)
t3     269.3, 288.8, 313.7  187.5, 201.4, 225.0  -0.7         -1.5         22.8, 18.1    2,944 (3.5%)
=====  ===================  ===================  ===========  ===========  ============  ==============

8. Timing and cells at the tree step
====================================

Table 8 gives the stage's own figures. Setup is core_clk's at SS after the
repair, which aims at 10 ps of margin, and hold is at FF.

Table 8. Tree step figures.

=====  ========  ======  =======  ============  ========  =====  ====================  ===========
Trial  WNS ps    TNS ps  Hold ps  Hold buffers  Cells     SLVT   Clock cells added     Runtime
=====  ========  ======  =======  ============  ========  =====  ====================  ===========
t0     9.9       0.0     3.5      4,510         85,840    24.1%  none                  7 min 55 s
t1     10.2      0.0     3.0      4,244         85,613    24.2%  31 delay, 2 split     12 min 56 s
t2     3.5       0.0     -6.6     4,058         85,445    24.3%  11 taps, 31 branches  8 min 57 s
t3     0.5       0.0     3.4      4,293         85,994    24.4%  370 delay, 2 split    10 min 20 s
=====  ========  ======  =======  ============  ========  =====  ====================  ===========

t2 breaks hold at the tree step, so it is a failed attempt for all three
aims. Its hold repair ended at +5.0 ps, and the legalization after it left
-6.6 ps at FF between entry registers of banks 2 and 3. On the worst of
these paths the capture clock behind ``core_clk_tap_5_3`` arrives 41 ps
after the launch clock behind ``core_clk_tap_4_2``. t3 keeps setup and
hold met, but its setup margin falls from 9.9 to 0.5 ps (section 5). The
clock report's count of cells named ``hold*`` (Table 7) is lower than the
repair's count, as in r14. The SLVT share rises towards its limit of 25%
with every added clock buffer.

9. Best figures
===============

Table 9 names the best tree-step figure of each aim and what limits it.

Table 9. Best figure of each aim.

====================  ===================================  ============================================================
Aim                   Best (trial)                         Limit
====================  ===================================  ============================================================
local skew, 30 ps     53.3 ps SS (t3), 40.0 ps FF (t0)     5% derates on about 200 ps of unshared path (21 ps at SS,
                                                           15 ps at FF), late taps and leaves (``core_clk_tap_4_0``
                                                           at 62.8 ps), and the routed trunk offset after routing
u_rows_01, +-20 ps    +1.1 ps SS (t1)                      inside the window at every tree step, with 8.6 ps added
                                                           by routing in r18, and setup at its write data once it
                                                           is clocked earlier
clock slew, 60 ps     57.3 ps SS, 54.7 ps FF (t3)          gate clock pins on BUFx24 nets, moved by legalization
====================  ===================================  ============================================================

t3 meets the slew aim at the tree step without breaking setup or hold, but
with 0.5 ps of setup margin, and t1 keeps ``u_rows_01`` inside its window
with the most margin while setup and hold stay at t0's level. No trial
brings local skew near 30 ps. Because the derates take about 21 ps of the
aim at SS wherever a path crosses the center, the tree would have to hold
every such pair within about 9 ps before routing, against 30.5 to 32.7 ps
now, and
routing would still add the trunk's offset of section 2.

10. Failed and unchecked
========================

* All three trials miss local skew at both corners, and t1 and t2 are
  worse than t0.
* t2 breaks hold at the tree step (-6.6 ps) and counts as a failed attempt
  for every aim, although its FF slew and ``u_rows_01`` offset pass.
* Each trial combines three changes, so no figure is tied to one change by
  a run of its own. t3's setup loss is traced through its worst path to
  the leaf delay on ``u_pending/issue_pointer[5]``, not checked by a run
  without it.
* The routed trunk offset (section 2) is untouched, and whether t1's
  ``u_rows_01`` margin or t3's slew survive routing is unchecked, because
  no trial was routed, extracted or signed off.
* The unequal tap input wires (``core_clk_tap_4_0`` at 62.8 ps against
  32.2 ps for ``core_clk_tap_1_0``) were found in the trials and have no
  trial of their own.
* The typical corner, where the specification puts the slew aim, is not
  loaded by the clock report and was not measured.
* The tap and leaf means that the trials balance were read at SS, late
  and derated, and FF was not balanced on its own.
