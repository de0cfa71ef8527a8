..  ==========================================================================
..  runs.rst : table of flow runs
..  ==========================================================================

============
Flow runs
============

Every flow run is listed in Table 1, with a record of its own under
``runs/``. ``runs/signoff.csv`` holds the sign-off figures that the record
check compares with; it is written by ``signoff run signoff/cau.toml
--record``. Timing is at the slow corner (SS), derated by 5% and with 30 ps of
setup uncertainty. Up to r09 it is read after placement with ideal clocks,
and hold before any hold repair. From r10 on it is read after the clock
tree step, with propagated clocks and placement parasitics, and hold after
hold repair. Overflow is the global router's (r07: the placer's estimate).
The DRC count of r11 is the detailed router's own count after its first
pass, not a deck result; that of r13 is the router's count at its end, and
the sign-off deck passed on its sample of windows. r12 was read before any
repair; its overflow column is its global-routing trial on the r11 tree
database. r13's setup, TNS and hold are sign-off's on extracted parasitics
(SS; hold at SS, -101.9 ps at FF). Area is the standard-cell area, after
the tree for r13 and r14. r14 gives its trial t3 on the r13 placement: WNS
and TNS at global route with no repair after the tree step, hold after the
tree step's repair. r16's and r17's setup, TNS and hold are sign-off's on extracted
parasitics. Their DRC entries are the routed repair stage's router counts
(9 and 0), to which the sign-off's ``routing`` and ``drc`` add thousands of
faults on rules that the router does not count (``runs/r17_full_flow.rst``,
section 7). r18 reused r17's databases through detailed routing; its
setup, TNS and hold are sign-off's on the base revision (ECO: +10.4 ps
setup), its DRC entry is both the fix stage's router count and the
sign-off's ``routing`` and ``drc`` checks, which pass on both revisions
(``runs/r18_routed_fix.rst``). r19 is the first run of
the whole flow from a clean checkout with no step by hand; its setup, TNS
and hold are sign-off's on the base revision (ECO: +11.2 ps setup), and
its pre-route figures equal r17's. r20 gives its trial t1 at the tree
step on r19's placement (``runs/r20_clock_trials.rst``). r21 gives its
own global-route stage, stopped before detailed routing; r22 carried r21's
trial g3 into detailed routing, which stopped on one unrouted net, and its
WNS, TNS and hold are g3's at global route (``runs/r21_clock_layers.rst``). r23
carried g3 and the legalization after the global-route stage's swaps
through detailed routing and the routed repair, and was stopped in the fix
stage, whose pin swaps, judged on placement estimates, made setup worse;
its WNS, TNS and hold are those of the fix stage's second round, its DRC
entry is the router's count, and its area is the global-route stage's.
r24 took r23's databases through the routed repair and ran the fix stage
without pin swaps; it was stopped after one round, as the repair left
could not close the gap (``runs/r23_g3_full_flow.rst``, section 6).
r25 took r19's databases through the routed repair and ran the fix stage
with the SRAM clock trim after its repair; its setup, TNS and hold are
sign-off's on the base revision (ECO: +6.4 ps setup)
(``runs/r25_clock_trim.rst``). r26a and r26b are trials of the tree
step's repair margin, run through the global-route stage on r19's
placement; their WNS, TNS and hold are the global-route stage's report
(``runs/r26_margin_trials.rst``). r26a was then routed: -30.7 ps (TNS
-86.4 ps) on its extraction, against r19's -44.1 ps, and -87.3 ps (TNS
-107.7 ps) after the routed repair, against r19's -53.3 ps. r27 took r19's databases through
detailed routing and ran the routed repair with an incremental reroute;
its WNS, TNS and hold are that stage's on its extraction, and its DRC entry
is the router's count at the stage's end (``runs/r27_incremental_repair.rst``).
r28 took r25's databases through the routed repair and ran the fix stage
and every later stage again, with the views written without the ports'
driving cells; its setup, TNS and hold are sign-off's on the base revision
(``runs/r28_views_port_drive.rst``). r29a to r29d are tree trials on
insertion delay, run through the tree step on r19's placement; their WNS
and hold are the tree step's report, and r29c's second row is its
global-route stage (``runs/r29_insertion_trials.rst``). r30 is the full
flow of the repaired RTL and constraints from an empty build, stopped in
its fix stage; its first row is the global-route stage, its second the
routed repair stage, each from the stage's own report on its parasitics,
and its third the first fix round's repair on placement estimates of the
changed nets, before that round's routing was stopped. The hold column is
left out, because the stage reports' hold line read the removal checks
(``runs/r30_repairs.rst``).
r31 took r30's databases through the routed repair and ran the fix stage
and every later stage again with the clock moves of the fix stage and the
threshold recovery of the final stage (``runs/r31_clock_moves.rst``); its
rows are the fix stage's two rounds of r31c, each from the round's report
on its own extraction, with the hold of the fix stage's own reading (the
worst hold or removal slack of any path group) and the router's count
at the round's end in the DRC column, and the sign-off of the base
revision. The last ``--record`` was written on the views of r28; r31's
sign-off ran with ``--record`` in its own clone, and that record was not
taken into the project.
r32 took r30's databases through the routed repair and ran the fix stage,
with repeaters on long wires and the wider launch advance, and every later
stage, with at most two fix rounds (``runs/r32_wire_repeats.rst``); its
rows are read as r31's, and its sign-off too ran with ``--record`` in its
own clone, a record not taken into the project.
r33 lays out the head's core reset (readies cleared by one sampled copy of
the reset, two edges before the core takes it) from an empty build in a
clone of its own (``runs/r33_reset_edges.rst``); its rows are the flow's
stage reports, and its sign-off row is the sign-off's (base revision; ECO
hold +3.1 ps), run later in its clone with ``--record``, a record not
taken into the project.
r34 took r33's databases through the routed repair and ran the fix
stage, with repeaters for load pins over their slew limit, and every
later stage again (``runs/r34_slew_repeat.rst``); its sign-off ran with
``--record`` in its clone, and ``runs/signoff.csv`` holds that record.

Table 1. Runs.

=====  ==========  ==============================  ========  ============  ========  ========  ======  ==========
Run    Pipes       Stage reached                   WNS ps    TNS ps        Hold ps   Overflow  DRC     Area um2
=====  ==========  ==============================  ========  ============  ========  ========  ======  ==========
r01    3           macro placement (STA-0560)      n/a       n/a           n/a       n/a       n/a     12,025 (synth)
r02    2           detailed placement (DPL-0017)   n/a       n/a           n/a       n/a       n/a     10,941 (synth)
r03    2           detailed placement (DPL-0036)   n/a       n/a           n/a       n/a       n/a     10,941 (synth)
r04    2           detailed placement (DPL-0033)   n/a       n/a           n/a       n/a       n/a     10,941 (synth)
r05    2           detailed placement              -607.6    -7,789,517    -11.7     n/a       n/a     12,138
r06    2           detailed placement              -0.1      -0.1          -10.6     n/a       n/a     12,097
r07    2           detailed placement              20.1      0.0           -13.3     1.26 est  n/a     12,084
r08    2           detailed placement (make)       20.1      0.0           -13.3     n/a       n/a     12,084
r09    2           global route                    22.0      0.0           -12.2     0         n/a     12,013
r10    2           clock tree (stopped, RSZ-0060)  -33.6     n/a           -87.5     n/a       n/a     n/a
r11    2           detailed route, first pass      -59.6     -613.1        -106.8    0         49,392  14,605
r12    2           clock tree trials (r11 place)   -230.4    n/a           n/a       0         n/a     n/a
r13    2           sign-off (make signoff)         -270.3    -149,800      -105.8    0         0       14,327
r14    2           tree trials, global route       -56.1     -28,132       1.3       0         n/a     12,933
r15    2           global route (stopped)          -32.6     -8,315        -18.8     0         n/a     13,169
r16    2           sign-off (make -j2 signoff)     -2.5      -4.2          4.6       0         9+      13,194
r17    2           sign-off, base revision         6.3       0.0           4.0       0         0+      13,296
r18    2           sign-off, both revisions        11.1      0.0           3.8       0         0       13,316
r19    2           sign-off, clean make signoff    10.3      0.0           2.6       0         0       13,316
r20    2           tree trials (r19 place)         10.2      0.0           3.0       n/a       n/a     n/a
r21    2           global route (stopped)          -75.0     -36,216       -26.0     0         n/a     13,280
r22    2           detailed route (unrouted net)   -1.3      -1.8          4.1       0         0       13,264
r23    2           fix stage (stopped, round 2)    -25.5     -2,138.0      3.9       0         0       13,264
r24    2           fix stage (stopped, round 1)    -23.1     -1,089.2      3.9       0         0       13,264
r25    2           sign-off, both revisions        5.5       0.0           2.6       0         0       13,316
r26a   2           global route (trial)            18.4      0.0           1.1       0         n/a     13,283
r26b   2           global route (trial)            1.4       0.0           0.3       0         n/a     13,243
r27    2           routed repair (stopped)         -35.6     -142.5        -4.7      0         1,175   n/a
r28    2           sign-off, both revisions        5.5       0.0           2.6       0         0       13,316
r29a   2           tree step (trial)               9.2       0.0           3.4       n/a       n/a     n/a
r29b   2           tree step (trial)               -14.2     -68.6         0.7       n/a       n/a     n/a
r29c   2           tree step (trial)               2.4       0.0           2.2       n/a       n/a     n/a
r29c   2           global route (trial)            -68.3     -19,740.3     0.2       0         n/a     13,337
r29d   2           tree step (trial)               10.0      0.0           3.5       n/a       n/a     n/a
r30    2           global route                    -82.1     -14,546.3     n/a       0         n/a     13,315
r30    2           routed repair                   -60.0     -21,757.7     n/a       0         0       n/a
r30    2           fix stage, round 1 (stopped)    -32.2     -1,964.6      n/a       n/a       n/a     n/a
r31    2           fix stage, round 1              -32.2     -119.9        -0.1      n/a       4,430   n/a
r31    2           fix stage, round 2              -19.3     -117.5        3.0       n/a       1,553   n/a
r31    2           sign-off, both revisions        -19.3     -116.5        3.0       n/a       0       13,378
r32    2           fix stage, round 1              -31.7     -524.8        -1.5      n/a       5,631   n/a
r32    2           fix stage, round 2              -27.0     -60.0         0.5       n/a       0       n/a
r32    2           sign-off, both revisions        -27.0     -59.8         0.5       n/a       0       13,378
r33    2           tree step                       10.7      0.0           1.2       n/a       n/a     13,040
r33    2           global route                    2.3       0.0           3.6       0         n/a     13,307
r33    2           detailed route (extracted)      -6.7      -13.0         -1.0      n/a       0       13,307
r33    2           routed repair                   3.9       0.0           0.5       n/a       0       n/a
r33    2           fix stage, round 1              8.6       0.0           2.7       n/a       0       n/a
r33    2           sign-off, both revisions        8.6       0.0           2.7       n/a       0       13,340
r34    2           fix stage, round 1              8.1       0.0           3.1       n/a       0       n/a
r34    2           sign-off, both revisions        8.1       0.0           3.1       n/a       0       13,341
=====  ==========  ==============================  ========  ============  ========  ========  ======  ==========

