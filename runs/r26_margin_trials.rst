..  ==========================================================================
..  r26_margin_trials.rst : the flow margin before routing, two trials
..  ==========================================================================

==============================================================
r26: The setup margin before routing, judged at global route
==============================================================

1. Aim and runs
===============

The flow is to keep 20 ps of setup at SS up to routing. r19 (and so r25)
read +22.8 ps after placement, +9.9 ps after the tree step and -6.2 ps at
the end of the global-route stage. The tree step's repair aimed at 10 ps
only (``flow/cts_post.tcl``: "half of the placement margin is kept for
routing").

Two trials, each one ``make grt NUM_CORES=8`` in a clone of commit fb62ceb
whose build held r25's stages (r19's, by content hash) up to placement,
started at 19:55 UTC side by side:

* r26a: the tree step's repair aims at 20 ps of setup
  (``runs/r26/a_tree_step_margin.patch``);
* r26b: that, and in each global-route repair round a setup repair
  (same bound and margin as the round's first) after the hold repair
  (``runs/r26/b_setup_after_hold.patch``). It rests on a misreading of
  r19's log, kept in the patch's comment: the -14.6 ps after round 1's
  hold repair is that repair's own worst hold slack, not setup. In r26b
  the added repair found one endpoint under its margin and setup still at
  +12.5 ps, as the round's setup repair had left it.

Both share the tree and its repair, which are the same in the two
clones. Figures are the stage reports (SS, 5% derates, propagated clocks,
hold at FF, placement or global-route estimates) and the resizer's
``final`` lines. Neither trial was routed, and neither is in the flow.

2. Figures
==========

Table 1. Tree step and global-route stage (ps unless marked).

=============================================  ===========  ===========  ===========
Figure                                         r19          r26a         r26b
=============================================  ===========  ===========  ===========
tree step, setup after its repair (resizer)    +10.7        +10.4        +10.4
tree step, setup (stage report)                +9.9         +9.4         +9.4
tree step, hold (stage report)                 +3.5         +3.5         +3.5
tree step, hold buffers (``RSZ-0032``)         4,510        2,306        2,306
tree step, cells                               85,840       85,864       85,864
round 1, setup before / after its repair       n/r / +8.7   -116.6 /     -116.6 /
                                                            +12.5        +12.5
round 1, hold after its repair                 -14.6        -15.6        -15.6
round 1, added setup repair after hold         n/a          n/a          +12.5 to
                                                                         +18.6
round 2, setup before / after its repair       n/r / -9.1   -141.6 /     -113.3 /
                                                            -35.5        +6.3
round 2, hold after its repair                 -17.7        +1.2         +0.4
closing threshold swaps, setup before / after  n/r / -6.2   -17.1 /      n/r / +1.4
                                                            +18.4
end of stage, setup (stage report)             -6.2         +18.4        +1.4
end of stage, hold (stage report)              -15.6        +1.1         +0.3
end of stage, cells                            88,270       87,934       87,820
end of stage, SLVT share                       24.7%        25.0%        24.4%
overflow                                       0            0            0
stage time                                     49 min       39 min       32 min
=============================================  ===========  ===========  ===========

n/a: no such step; n/r: not read for this record. "Before" is the
resizer's first line of the step, on global-route estimates after the
previous legalization and incremental global route; "after" is its
``final`` line.

3. Reading
==========

* The tree step's repair stops near +10 ps whatever its margin: at 20 ps
  it ended at +10.4 ps, against +10.7 ps at 10 ps. Its worst path is
  the input ``cand_valid`` to a far clone of the intake's input gate
  (``u_intake/g_slice[1].u_in_gate/u_icg_clone_22/ENA``, +10.4 ps): the
  port's external delay of 380 ps counts from a clock arrival of 301.1 ps,
  the gate is clocked at 225.7 ps, 75 ps earlier, and the net crosses the
  block through two BUFx16f and a BUFx6f (179 ps of the path's 411 ps).
  The repair found no more there, so the tree step does not reach the 20
  ps aim on this path.
* Each legalization and incremental global route between the rounds
  puts the worst endpoint (the write data of ``u_rows_01``) back to
  between -113 and -142 ps on the new estimates, and each round's repair
  then recovers most of it. The stage's end is what the closing threshold
  swaps make of the last legalization: -17.1 to +18.4 ps in r26a. This is
  the swing that r21's trials found (up to 45 ps on one placement,
  ``runs/r21_clock_layers.rst``, section 4).
* With the same tree, r26a ended the stage at +18.4 ps and hold +1.1 ps,
  against -6.2 ps and -15.6 ps in r19, with 336 fewer cells. r26b, which
  only adds a repair step to r26a, ended at +1.4 ps. One trial each does
  not tell a real gain of the margin from the swing.
* r26a's SLVT share reached the 25% limit at global route, where r19's was
  24.7%; the routed repair and the fix stage swap thresholds, so carried
  through, r26a would need the share watched there.
* The r19 hold-buffer count of the tree step (``RSZ-0032``, 4,510) and
  r26a's (2,306) differ by 2,204, yet the stage's cell counts differ by
  24. The cause was not looked for, so the count is not taken as a
  gain; the aim's figure is the clock report's count on the routed views
  (4,290 in r25).

4. r26a through detailed routing
================================

r26a's clone then ran ``make repair NUM_CORES=8`` from 22:33 UTC: detailed
routing (twelve threads, as the flow sets it) on r26a's global-route
database, then the routed repair, whose first step extracts the routed
database and reports it. Detailed routing took 38 min 17 s (peak 32.7
GB) and ended with no violation after six passes (30,667, 4,777, 3,777,
186, 9, 0), against r19's 49 min 33 s and one violation.

Table 2. Routed database, extracted (the routed repair's report before its
repair; SS, 5% derates, propagated clocks; hold at FF).

=============================================  ===========  ===========
Figure                                         r19          r26a
=============================================  ===========  ===========
setup ps (TNS ps, failing endpoints)           -44.1        -30.7
                                               (-103.7, 15) (-86.4, 7)
hold ps                                        -1.0         -1.3
register to ``cau_matrix_cache`` ps            -44.1        -30.7
register to ``cau_mem_port`` ps                -1.4         -1.1
register to ``cau_fp_seq`` and ``cau_recip``   10.7         32.5
input to register ps                           44.8         46.7
=============================================  ===========  ===========

Of the 24.6 ps that r26a led by at the end of global route, 13.4 ps are
left once routed and extracted, on the same worst class, the write data
into ``u_rows_01``.

The routed repair then ran as in r19 (13 threshold swaps, 92 hold
buffers, 299 changed cells, 75 overlapping cells placed again, every net
routed again: 31,495, 5,007, 3,768, 144, 4 and 0 violations) and ended at
00:11 UTC (Table 3).

Table 3. After the routed repair, on its extraction (SS).

=============================================  ===========  ===========
Figure       r19          r26a
=============================================  ===========  ===========
setup ps                                       -53.3        -87.3
TNS ps, failing endpoints                      -305.8, 13   -107.7, 4
register to ``cau_matrix_cache`` ps            n/r          -87.3
=============================================  ===========  ===========

n/r: not read for this record. Routing every net again moved r26a's worst
endpoint, again the write data into ``u_rows_01``, by 56.6 ps, where
r19's moved by 9.2 ps; fewer endpoints fail and TNS is a third of
r19's. The fix stage was not run on it.

5. Outcome
==========

No setting was taken into the flow: neither trial reaches 20 ps at the
tree step, and the global-route figures lie within the stage's known
swing. r26a is the best global-route figure on record (+18.4 ps, hold
+1.1 ps), and routed it stays 13.4 ps ahead of r19 (-30.7 against -44.1
ps; trial gl's global-route -1.5 ps, g3's tree and layers, became -41.7 ps
routed in r23, ``runs/r23_g3_full_flow.rst``); after the routed repair's
full reroute it is 34 ps behind on its worst endpoint and ahead on TNS.
Only a run through the fix stage and sign-off would show what the change
is worth there. The flow margin
stays open, with its attempts in ``signoff/pending``.
