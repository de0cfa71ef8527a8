..  ==========================================================================
..  r25_clock_trim.rst : SRAM clock offset trimmed on the routed database
..  ==========================================================================

==============================================================
r25: The SRAM clock offset trimmed in the fix stage
==============================================================

1. Aim
======

Release 1.0 (run r19) misses three aims of the clock report
(``scripts/clock_report.tcl``): local skew (76.8 ps at SS against 30 ps),
the offset of ``u_matrix_cache/u_rows_01`` (20.6 ps after the mean
register arrival at SS, against the window of -20 to 20 ps of the
specification, section 6.1, Table 11), and the clock-pin slew of one clock
gate (60.4 ps at FF against 60 ps). Four tree attempts are recorded in
``runs/r20_clock_trials.rst``, ``runs/r21_clock_layers.rst`` and
``runs/r23_g3_full_flow.rst``. The last two misses are under a picosecond,
so this run mends them where they are, on the routed database, in the fix
stage that already repairs there with the extraction of each round.

2. Trials on r19's views
========================

``runs/r25/clock_trial.tcl`` resizes clock cells in place on r19's
``build/cau/final.odb``, extracts the database again with the routed
wires, and reads the offset, slews and slack (both corners, 5% derates).
The wires are those routed for the old cells, so a trial shows the
direction and size of a change, not the routed result. Given a master
that does not exist (``BUFx99_ASAP7_75t_SL``), the script stopped with
exit code 2 before any change.

Table 1. Trials on r19's views (offset: ahead of the mean register arrival,
SS; setup over both corners, SS worst; hold at FF).

==============================================  ===========  ===========  ========  ========
Change                                          u_rows_01    u_rows_01    Setup ps  Hold ps
                                                SS ps        FF ps
==============================================  ===========  ===========  ========  ========
none (V0)                                       -20.6        -17.9        10.3      2.6
SRAM buffer BUFx12f to BUFx16f (V1)             -21.8        -19.3        11.3      2.6
SRAM buffer to BUFx24 (V2)                      -25.4        -22.2        14.6      2.6
SRAM buffer to BUFx10 (V4)                      -26.7        -21.0        16.0      2.6
SRAM buffer to BUFx8 (V5)                       -29.6        -21.7        16.2      2.6
SRAM buffer to BUFx6f (V6)                      -25.8        -18.5        15.3      2.6
branch driver BUFx8 to BUFx10 (V3)              -15.1        -14.8        5.3       2.6
V3 and SRAM buffer to BUFx16f (V7)              -16.2        -16.1        6.2       2.6
==============================================  ===========  ===========  ========  ========

The SRAM's own buffer (``core_clk_sram_1275``, BUFx12f) is the fastest of
its ladder there: a larger one loads the branch net more and a smaller
one drives the SRAM's 25 fF clock pin more slowly, so every other size
makes the SRAM later. One size up on the branch driver
(``core_clk_branch_2_10``, BUFx8 to BUFx10, whose seven other loads are
clock gates of the intake) clocks the SRAM 5.5 ps earlier and the intake
gates 4.7 ps earlier at SS. The worst setup path of the block is the write
data into ``u_rows_01`` (+10.3 ps, ``wd_in[149]``), and its capture moves
with the SRAM clock, so the worst setup slack falls by the same 5 ps.
The late clock of ``u_rows_01`` is what gives its write data the slack it
has; the window of Table 11 keeps it within 20 ps of the register depth,
and V3 stays inside it with 5.3 ps of setup left. Hold did not move.

3. Clock-pin slew left as it is
===============================

The worst clock pin, ``u_attr_store/g_bank[0].u_bank/g_entry[3].u_gate/u_icg/CLK``,
is one of eight ICGx8DC gates (7.0 fF of clock pin each at FF) on
``core_clk_tap_4_3_net``. Six of them stand in one stack at x 202 um, y 67
to 68 um, reached from the tap at (212, 58) over 30 um of wire (M4 12.6 um,
M5 15.4 um, M3 2.4 um, 17 vias); the other two, about 11 um away, see
36.7 ps at FF on the same net, and two of the six read were at 58.9 ps
(entry 0) and 60.4 ps (entry 3). The wire's
resistance before the six gates' 42 fF makes the slew, so a stronger or
second driver beside the tap does not remove it, and there is no buffer
above BUFx24.

A copy of the tap placed among the six gates would remove the wire's
delay from their latency too. A trial of that split on r19's views,
which split every tree net with a clock pin over 58 ps at FF
(``core_clk_tap_4_1_net`` at 59.9 ps and ``core_clk_tap_4_3_net``),
timed the new nets with their pin loads alone: the registers behind the
moved gates of ``core_clk_tap_4_1`` were clocked 39.7 ps earlier at FF,
and hold read -33.1 ps on a scan path out of them. The balanced tree does
not absorb that, and the fix stage's repair would judge it on placement
estimates. Rerouting the tap net alone on M5 to M7, whose M6 and M7 have
about 60% of M4's resistance, was tried in a scratch session: the clock
layer range was set to M5 to M7 after ``global_route -start_incremental``
and one gate's pin moved to a scratch net and back, and
``global_route -end_incremental`` reported rerouting no net
(``GRT-0009``) and left the tap net's guides as they were (M1 to M5). No
other way of rerouting the one net was tried. The slew aim stays open.

4. Run r25
==========

The fix stage of commit ``2534490`` trims after its repair
(``flow/clock_trim.tcl``): an SRAM whose offset at SS lies outside its
window or within 2 ps of its edge gets its clock buffer's driver one
size up when late, or its buffer one size down when early, and the round
then legalizes, routes and extracts as before. r25 is one
``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of that
commit, whose build was a copy of r19's: every stage's content hash up to
the routed repair equals r19's, so make began at the fix stage.

On the routed repair's extraction the fix stage read ``u_rows_01`` at
-23.2 ps (r19's views: -20.6 ps) and stepped ``core_clk_branch_2_10`` from
BUFx8 to BUFx10 (``FLW-0941``); every other SRAM was inside its window.
It started at 15:50 UTC and ended at 17:51 UTC; no file of the clone
changed while it ran.

Table 2. r25 against r19 (flow reports on the stage's extraction, then
sign-off on the views; SS, 5% derates; hold at FF).

=====================================  ==============  ==============
Figure                                 r19             r25
=====================================  ==============  ==============
routed repair: setup, hold ps          -53.3, -5.0     -53.3, -5.0
fix round 1: changed cells             10              11
fix round 1: nets rerouted             276             329
fix round 1: detailed routing          26 min          23 min
fix round 1: setup, hold ps            10.3, 2.6       5.5, 2.6
sign-off setup, base / ECO ps          10.3 / 11.2     5.5 / 6.4
sign-off hold, base / ECO ps           2.6 / 2.5       2.6 / 2.5
IR drop VDD / VSS                      1.50 / 1.77%    1.50 / 1.77%
power, TT, workload (base / ECO)       88.0 / 88.1 mW  88.0 / 88.1 mW
ECO changed cells (sign-off)           167             167
=====================================  ==============  ==============

The fix round's router ended with no violation after six passes (970, 66,
42, 2, 2, 0). The worst setup path is the one of section 2, from
``u_pending/issue_pointer[0]`` to ``u_rows_01``'s ``wd_in[149]``; r19's
own was the same path with the SRAM clocked 5 ps later.

Both revisions pass the sign-off command, run by ``make -j2 signoff``
with ``--record``::

    SIGNOFF PASS cau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cau_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make signoff`` itself ended with status 2, because the clock report
fails on both revisions; scan shift, the reset check with unknown
values, the design figures and the fault runs of each pass.

Table 3. Clock report on r25's views (``scripts/clock_report.tcl``; r19
in brackets).

=====================================  ==================  ==================  ==========
Figure                                 base                ECO                 Aim
=====================================  ==================  ==================  ==========
local skew, SS / FF ps                 76.8 / 60.5         77.1 / 60.9         30
                                       (76.8 / 60.5)       (77.1 / 60.9)
u_rows_01 offset, SS (FF) ps           -15.3 (-15.0)       -15.6 (-15.3)       -20 to 20
                                       (-20.6 (-17.9))     (-20.8)
clock-pin slew, FF (SS) ps             60.4 (62.6)         60.5 (62.7)         60
                                       (60.4 (62.6))       (60.5 (62.7))
port registers from the mean, SS ps    37.4 (37.5)                             47.2
hold buffers                           4,290, 5.0%                             5%
=====================================  ==================  ==================  ==========

Every SRAM is in its window at SS. The other two aims are as they were:
the trim changed no net of the registers' clock paths but the branch
net of the intake's gates, and those registers' arrivals moved by a few
picoseconds only.

5. Release bars
===============

``signoff run signoff/cau.toml --release`` and ``signoff run
signoff/cau_eco.toml --release`` (``-j 6`` each, side by side, 40
minutes) ran from the project at commit 535bb32, which holds r25's
recorded figures, on r25's views and with the locked limits beside the
project. The lock and record checks passed, and they ended::

    SIGNOFF PASS cau: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

    SIGNOFF PASS cau_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Release 1.1 is tagged on the commit that records this. Local skew and the
one clock gate's pin slew stay open with it (``signoff/pending``).

6. Clock-pin slew at the typical corner
=======================================

The slew aim is 60 ps at the typical corner on every clock pin, SRAMs
included (specification, section 6.1, Table 12). Up to commit fb62ceb,
``scripts/clock_report.tcl`` loaded the slow and fast corners only and
judged the slew at FF, on the premise, written in its comment, that the
typical slew is the larger; the sign-off ``clocks`` check judges the
typical corner on register clock pins alone, so no script read the clock
gates and SRAMs at TT. The report now loads the typical corner too (the
kit's TT Liberty, the same SPEF) and judges the slew there, on register,
clock-gate and SRAM clock pins; the SS and FF figures are printed.

It was run again on r25's views of both revisions (``CAU_CLOCK_DB`` at
``build/cau/final.odb`` and ``build/cau_eco/final.odb``, four threads,
about four minutes each). The worst clock pin at every corner is the CLK
of ``u_attr_store/g_bank[0].u_bank/g_entry[3].u_gate/u_icg``, and the
premise does not hold on it (Table 4).

Table 4. Clock report with the typical corner, on r25's views.

=============================================  ===========  ===========  ========
Figure                                         base         ECO          Aim
=============================================  ===========  ===========  ========
slew, TT (judged) ps                           58.7         58.8         60
slew, FF ps                                    60.4         60.5         
slew, SS ps                                    62.6         62.7         
local skew, SS / FF / TT ps                    76.8 / 60.5  77.1 / 60.9  30
                                               / 65.9       / 66.2
port registers from the mean, TT ps            32.1                      47.2
=============================================  ===========  ===========  ========

The slew aim is therefore met on every clock pin of both revisions, and
the report fails on local skew alone (three lines, one a corner). The
``clock_pin_slew`` row is dropped from ``signoff/pending``.

The new judgement was seen to fail on a bad input:
``runs/r26/slew_bad_input.tcl`` copies the base revision's database with
the tap ``core_clk_tap_4_3`` (BUFx24) made a BUFx2 in place and links the
views' SPEF beside the copy. The report on it read 214.7 ps at TT on the
same clock gate (291.1 ps at SS, 178.2 ps at FF), judged it FAIL, and
exited 1. The placed database ``3_place.odb``, the report's standing bad
input, still fails (24 broken bounds, exit 1).
