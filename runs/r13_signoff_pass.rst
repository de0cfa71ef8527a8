..  ==========================================================================
..  r13_signoff_pass.rst : make signoff from a clean checkout, end to end
..  ==========================================================================

=====================================================
r13: make signoff from a clean checkout, end to end
=====================================================

1. Run
======

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 17e8ab6 with an
empty ``build/`` (a link to an empty folder under /var/cache), placement and
the clock tree step with 8 threads, detailed routing with 12. The first try,
from 62b5be7, stopped in global routing with two overflowing cells, one on
M4 and one on M6 (GRT-0116), after 18 minutes; 17e8ab6 changes only the
layer adjustments of ``flow/grt_pre.tcl`` (0.55 on M2, 0.4 on M3, 0.2 above;
the first try had 0.6, 0.45 and 0.25). The second try was restarted from an
empty ``build/``, and its synthesis, placement and clock tree repeated the
first try's figures.

2. Stages
=========

Times are the wall-clock times of the ORFS logs of the second try. Timing
is at SS, derated by 5%, with 30 ps of setup uncertainty; hold is at FF.

Table 1. Stages.

================  ========  =========================================================================
Stage             Time      Figures
================  ========  =========================================================================
synthesis         3 min     78,859 cells with the 12 SRAMs (sign-off counts 78,847 without them)
floorplan         1.6 min   die 380.592 x 88.020 um, 12 SRAMs
placement         12 min    77,936 cells, 58.6% of the core less the macros, 24.0% SLVT;
                            core_clk +20.5 ps, fabric_clk +381.8 ps (ideal clocks); hold -12.3 ps
clock tree        24 min    93,809 cells (12,551 hold buffers, 4,992 endpoints had missed hold),
                            67.8%, 20.8% SLVT; core_clk -66.2 ps (TNS -3,014.5 ps, 124 failing),
                            fabric_clk +33.4 ps, hold -3.2 ps (placement parasitics)
global route      12 min    0 overflow, 38.8% usage, 967,369 um; core_clk -242.8 ps
                            (TNS -144,049 ps, 2,351 failing), fabric_clk -70.4 ps, hold -109.1 ps
                            (global-route parasitics, no repair)
detailed route    148 min   10 passes, 12 threads, peak 34.8 GB: 38,490 violations after the first,
                            then 7,036, 5,868, 575, 94, 24, 21, 12, 12 and 0; 778,101 um of wire;
                            no antenna violation (ANT-0002)
================  ========  =========================================================================

At the tree step the worst setup path already ran from
``u_pending/issue_pointer[0]`` into the SRAM ``u_matrix_cache/u_row_2``
(-66.2 ps), as after routing. The builder's tree leaves the clock gates
early, as in r11: ``report_clock_skew`` gives 316.1 ps of setup skew
between ``u_mem_port/vertex_count[2]`` (448.0 ps) and the clock pin of
``u_intake/u_fix_gate_high/u_icg`` (161.9 ps).

3. Worst paths by class at global route
=======================================

From ``build/flow/grt/place_report.txt`` (slow corner, propagated clocks,
global-route parasitics):

==============================  ========
Path class                      WNS ps
==============================  ========
input to register               -112.8
register to output              176.5
register to cau_ahb_slave       734.7
register to cau_attr_store      -72.3
register to cau_fp_seq          -242.8
register to cau_intake          42.5
register to cau_matrix_cache    -225.9
register to cau_mem_port        -137.9
register to cau_operand_file    -117.6
register to cau_pending         -78.1
register to cau_query           37.4
register to cau_recip           -47.5
register to cau_regs            87.2
register to cau_reset_sync      805.5
==============================  ========

The worst path starts at ``u_fp_seq/g_pipe[0].u_fma/merge_sum_row[11]``,
whose QN output (an SDFHx1, fanout 8) carries 40.6 fF and rises with a
522.9 ps slew and 249.4 ps of delay. Its load includes the scan wire to the
next flop of its chain. The chains are reordered after the tree
(``flow/scan_restitch.tcl``), and in this run that came after
``repair_design`` and the setup repair, so the longer scan wires that the
new order brings were never buffered or sized for. Its capture register is
also clocked 150 ps before its launch register (340.6 against 491.4 ps).

4. Congestion and layout
========================

Global routing ended with no overflow (GRT-0096)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              308284        204185           66.23%             0 /  0 /  0
    M3              606560        339482           55.97%             0 /  0 /  0
    M4              621499        338271           54.43%             0 /  0 /  0
    M5              705801        190376           26.97%             0 /  0 /  0
    M6              619634        241461           38.97%             0 /  0 /  0
    M7              630540         41512            6.58%             0 /  0 /  0
    Total          3492318       1355287           38.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 967369 um

``doc/images/cau_congestion_r13.png`` is the router's congestion heat map of
this database, written by ``flow/congestion_image.tcl`` (``make
congestion-image``), which runs global routing again on it with the flow's
layer settings. The densest cells lie along the memory port on the west
edge and in the band of the FP32 sequencer and the operand file between the
matrix cache and the ray store; over the SRAMs the lower layers are
blocked. ``doc/images/cau_routed_r13.png`` is ORFS's ``final_routing``
picture of the routed database, scaled to 1,600 pixels.

Detailed routing (10 passes, 2 h 23 min on 12 threads)::

    [INFO DRT-0199]   Number of violations = 38490.
    [INFO DRT-0199]   Number of violations = 7036.
    [INFO DRT-0199]   Number of violations = 5868.
    [INFO DRT-0199]   Number of violations = 575.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 23:35:33, elapsed time = 02:23:08, memory = 27912.90 (MB), peak = 34794.36 (MB)

Against r11 (49,392 violations after the first pass, in 46.5 minutes on
6 threads), the first pass left 22% fewer violations with 3,806 fewer hold
buffers and less global capacity on M2 and M3.

5. Sign-off
===========

``signoff run signoff/cau.toml -j 8`` on the views of this run, every check
in both modes at every corner of the limits. The command's own lines, with
their times since the start of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  crossings    8 of 8 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  parasitics   3 of 3 items passed, 785 s
    FAIL  electrical   0 of 13 items passed, 785 s
            fail slew/func/SS: 878 pins over; worst u_intake/g_slice[4].skid_part[293]$_DFF_P_/SI 0.7306 ns (at most 0.32), ...
            fail capacitance/func/SS: 2 pins over; worst u_mem_port/_12863_/Y 26.35 fF (at most 23.04), ...
            (report.json) fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
    FAIL  slack        29 of 42 items passed, 787 s
            fail setup/func/SS: -0.27033 ns (at least 0), u_pending/issue_pointer[0]$_SDFF_PN0_/QN to u_matrix_cache/u_row_2/u_macro/wd_in[78]; 2106 of 33219 endpoints miss, by 149.8 ns in all
            fail hold/func/SS: -0.10577 ns (at least 0), u_intake/fix_word_1[22]$_DFF_P_/QN to u_intake/g_slice[1].in_part[103]$_DFF_P_/SI; 418 of 33219 endpoints miss, by 8.65 ns in all
            fail hold/func/FF: -0.10185 ns (at least 0), u_intake/fix_word_1[22]$_DFF_P_/QN to u_intake/g_slice[1].in_part[103]$_DFF_P_/SI; 2054 of 33219 endpoints miss, by 45.27 ns in all
            fail output_hold/func/FF: -0.01669 ns (at least 0), u_attr_store/g_bank[7].u_bank/access_wdata[62]$_DFFE_PN_/QN to scan_out[12]; 103 of 358 endpoints miss, by 1.093 ns in all
    PASS  corners      11 of 11 items passed, 787 s
    PASS  power        4 of 4 items passed, 1028 s
    PASS  macros       15 of 15 items passed, 1184 s
    PASS  coverage     4 of 4 items passed, 1261 s
    PASS  bench        16 of 16 items passed, 1288 s
    PASS  routing      5 of 5 items passed, 1306 s
    FAIL  ir           0 of 2 items passed, 1350 s
            fail drop/VDD: 2.6844 % (at most 2), 18.8 mV at u_matrix_cache/u_tag_array/u_macro (59.155, 31.2)
            fail drop/VSS: 5.7077 % (at most 2), 40 mV at u_fp_seq/u_operand_file/g_register[30].u_gate/delaybuf_27_core_clk (78.732, 37.8)
    PASS  gatesim      24 of 24 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 1552 s
            note: the deck ran on 71 of the die's 351 windows; --seed draws others
    PASS  rtl          6 of 6 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 1670 s
    PASS  exceptions   3 of 3 items passed, 2696 s
    PASS  constrained  19 of 19 items passed, 2697 s
    FAIL  clocks       11 of 16 items passed, 2697 s
            fail port_skew/func/SS/core_clk: 0.11469 ns (at most 0.04715), u_mem_port/mem_req_addr[34]$_SDFFE_PN0P_/CLK at 0.5226, mean 0.4079; 436 of 1006 port registers over
            fail slew/func/TT: 110.74 ps (at most 60), u_intake/fix_word_1[24]$_DFF_P_/CLK; 45 of 15881 pins over
    PASS  sdc          21 of 21 items passed, 2697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cau: run once with --record, and commit it
    SIGNOFF FAIL cau (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The setup and hold misses in scan mode repeat those of mode func, and the
same holds at TT. Electrical, slack, ir and clocks were not on the pending
list when the run started, so the run fails rather than stays open; each
now has rows in ``signoff/pending`` with these figures. The record check
failed because ``runs/signoff.csv`` had no row: the run was not made with
``--record``.

Readings:

* Setup. The worst path ends on an SRAM write-data pin; the second class
  is the FP32 sequencer's, whose launch QN drove a long new scan wire
  (section 3). Setup was -66.2 ps at the tree step and -242.8 ps at global
  route, and no repair runs after the tree step.
* Hold. The tree step left -3.2 ps on placement parasitics; on extracted
  parasitics the shift paths miss by up to 105.8 ps, since the routed clock
  wires differ from the M5 estimate that the tree and hold repair used.
* Slew. The 878 pins at SS are mostly SI pins at the end of scan wires that
  the chain order of this run made longer after slew repair had run.
* IR drop. VSS drops twice as much as VDD (5.71% against 2.68%) for the
  same current, which suggests a weaker VSS path in the grid; the grid was
  not examined in this run.
* DRC and LVS pass; the deck reads a sample of windows (71 of 351).


6. Chain order against setup repair
===================================

The cause found in section 3 was tried on this run's placement: the clock
tree step was run again with the chains reordered before ``repair_design``
and the setup repair instead of after them (3 threads), and global routing
was run on its result with the flow's settings. Nothing else changed.

Table 3. The chain order before and after the repairs, same placement.

======================================  ====================  ======================
Read                                    reorder after repair  reorder before repair
                                        (this run)            (trial)
======================================  ====================  ======================
tree step, core_clk WNS / TNS ps        -66.2 / -3,014.5      -72.2 / -1,970.9
tree step, hold ps / hold buffers       -3.2 / 12,551         -0.3 / 12,590
global route, core_clk WNS / TNS ps     -242.8 / -144,049     -182.8 / -46,517
global route, failing endpoints         2,351                 1,409
global route, fabric_clk WNS ps         -70.4                 -66.0
global route, hold ps                   -109.1                -108.2
global route, register to cau_fp_seq    -242.8                -93.0
global route, wire                      967,369 um            967,962 um
======================================  ====================  ======================

The flow now reorders before the repairs (``flow/cts_post.tcl``, after this
run's commit); no full run has been made with it.

The run was then made again on the same views with ``--record``, from
commit a7132cf (the same configuration, with the pending rows above), to
write ``runs/signoff.csv``. Its last line::

    SIGNOFF FAIL cau (not signed off): 24 passed; failed: electrical; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

electrical still failed on its thirteenth item, ``port_buffers`` (the 16
scan_out ports meet logic with no buffer between), which the first run
listed only in ``report.json``; it has a pending row since, and
``signoff run signoff/cau.toml --only electrical`` on the same views at
commit f9a7d9e reads ``OPEN  electrical   0 of 13 items passed``. The recorded
figures include setup -0.270332 ns, hold -0.105773 ns, 78,847 cells in the
synthesized netlist, 14,326.7 um2 of cells, 778,101 um of wire and
92.43 mW.

7. Own checks
=============

``make signoff`` ran them after the command, on the views of this run
(``build/signoff/own``), each with its bad input, and ended with exit 1
since the command had failed:

* ``scripts/design_figures.tcl``: 93,809 cells, 14,326.7 um2 of cells,
  67.8% of the core less the macros, 20.8% SLVT: PASS; the placement made
  SLVT-heavy (57.3%) fails.
* ``scripts/scan_shift.py`` on the routed netlist: 15,879 flops traced in 16
  chains, 0 faults, every chain shifts its pattern through: PASS; the
  netlist with the SI nets of two flops of different chains swapped is
  rejected (7 faults).
* ``scripts/reset_xcheck.py``: PASS; only the scan_out ports are unknown
  after reset (76 samples), since they carry data flops' values. Its three
  bad inputs (the simulation without the core reset, without the fabric
  reset, and the netlist with the synchronizers' reset pins tied high) fail
  as they should.
* ``scripts/clock_report.tcl`` on the routed database, with placement
  parasitics: 22 broken bounds, FAIL. core_clk skew 176.5 ps at SS and
  138.7 ps at FF (insertion 329.3 to 505.8 ps at SS), gated registers 42.9 ps
  earlier than free ones on average, port registers 81.7 ps from the mean
  (SS) against 47.2 ps, clock-pin slew 239.6 ps at FF on the clock pin of
  ``u_matrix_cache/u_row_2``, and SRAM offsets from -78.6 to +81.7 ps at SS
  with 19 of 24 readings outside 20 to 60 ps. fabric_clk: skew 3.6 ps.
  The placed database without a tree fails with 32 broken bounds.

The Makefile's summary line printed "signoff: no report", since it read a
``report.txt`` that the command does not write; it now prints the verdict
from ``report.json`` and fails when that is missing.

8. Left open
============

* Setup, hold, slew, capacitance and IR drop, as in section 5; each is a row
  of ``signoff/pending``.
* The chain order before the repairs (section 6) is in the flow but has not
  had a full run. A hold and setup repair on routed parasitics, as a
  scripted stage on the routed database, does not exist yet.
* The clock tree: the builder's separate tree for the clock gates (r10,
  r12) is not replaced, and the plan's trunk along mid-depth is not built.
* The grid: VSS drop is twice VDD's.
