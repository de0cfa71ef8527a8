..  ==========================================================================
..  r11_first_full_pass.rst : first full pass from a clean checkout
..  ==========================================================================

====================================
r11: First full pass to the GDS
====================================

1. Run
======

``make signoff NUM_CORES=8`` was started on a clean checkout of commit
``6148b3f`` with an empty ``build/``. It is the first run of the frozen RTL
(``d661328``, the late-result buffer and the tag flop), of the unfenced
sequencer regions, and of the clock tree step with the SRAM clock pins held
off the builder. Table 1 gives the time of each stage.

Table 1. Stage times, 8 threads.

=====================  ==========  =============================================
Stage                  Time        Result
=====================  ==========  =============================================
synthesis              3 min       78,859 cells, 21,324 um2 with the macros
floorplan              1 min       core 376.272 x 83.700 um, density 0.66
placement              11 min      +20.5 ps, 77,936 cells
clock tree             17 min      -59.6 ps, hold -106.8 ps, 97,624 cells
global route, repair   over 1 h    stopped (see below)
=====================  ==========  =============================================

The global-route step routed without overflow in 2 minutes, then repaired
setup on global-route parasitics for 40 minutes without moving the worst
path, and had spent 20 more on hold when the run was stopped::

    [INFO GRT-0096] Final congestion report:
    Total          3753588       1224472           32.62%             0 /  0 /  0
    [INFO RSZ-0094] Found 2425 endpoints with setup violations.
        2291+ | ... |  -97.880 |    -4329.5 |    -4422.7 |   1340 | clone_1_u_intake/g_slice\[1\].u_h...
         2300 | ... | +1.1% | -95.473 | -5742.008 | u_fp_seq/u_operand_file/operand[970]$_DFF_P_/SI

The routed database was then finished from this run's clock tree database
with the same scripts and ``SKIP_INCREMENTAL_REPAIR = 1``, which is now
the flow's setting.

2. Placement and clock tree
===========================

Table 2 gives the worst setup slack of each path class at SS, after
placement with ideal clocks and after the tree with propagated clocks and
placement parasitics.

Table 2. Worst slack by path class (ps).

===============================  ==========  ==========  ==========
Class                            placed      tree        global route
===============================  ==========  ==========  ==========
core_clk                         20.5        -59.6       -149.8
fabric_clk                       381.8       33.2        -66.8
input to register                104.5       -33.3       -107.2
register to output               241.4       165.0       203.9
register to attribute store      36.5        12.2        -78.1
register to sequencer            114.2       34.5        -69.7
register to matrix cache         20.5        13.3        -149.8
register to memory port          20.5        -25.6       -78.0
register to intake               191.7       127.0       52.9
hold at FF                       -12.3       -106.8      -102.7
===============================  ==========  ==========  ==========

The worst paths after the tree end at the intake's clock-gate enables,
which the stock tree clocks up to 345 ps ahead of the registers that launch
them (r10). Hold repair inserted 16,357 buffers and ended with
``RSZ-0064``; utilization rose from 58.6% to 69.2%. The SRAM clock pins were
hung on register-tree nets at offsets from -69.1 to +73.2 ps at SS against
the 40 ps target.

The global-route column was read on global-route parasitics without
repair, which reads setup worse than the tree step did.

3. Detailed routing
===================

Global routing of the tree database without repair ended without
overflow, so its congestion report lists no tile and there is no congestion
map to show; the layout picture after placement is
``doc/images/cau_placed_r11.png``. Detailed routing on 6 threads needed 47 minutes and 21.8 GB for
its first pass and left many violations::

    [INFO DRT-0199]   Number of violations = 49392.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 38031 violations.
        Completing 40% with 38031 violations.

At that rate the second pass alone would have taken about an hour, so the
router was stopped 24 minutes into it. There is no routed database, no GDS
and no hand-off view from this run. The 16,357
hold buffers raised the utilization to 69.2%, and most of them sit on short
shift paths in the already dense rows, which is the likely cause of the
violation count.

4. Checks on the clock tree database
====================================

The sign-off command's function checks ran on commit ``6148b3f`` (the
frozen RTL) and its layout checks that need no routing ran on the clock
tree database, which is as far as any check could go::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 250 s
    PASS  coverage     4 of 4 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 644 s
    figures: bench_candidate_interval=24 bench_fma_pipes=2 bench_query_latency=4 synth_cells=78847

    signoff run signoff/cau.toml --early .../4_cts.odb
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 203 s
    PASS  exceptions   3 of 3 items passed, 203 s
    PASS  sdc          21 of 21 items passed, 204 s

The checks that read the netlist and the placement, not the wires, were
then run with the clock tree database standing in for the final one::

    PASS  placement    4 of 4 items passed, 13 s
    FAIL  grid         6 of 7 items passed, 25 s
          fail pins: 51248 supply pins are on no net of their kind (global_connect ...)
    FAIL  structure    6 of 7 items passed, 32 s
          fail listed: 1 [[allow]] names that match no finding: unread_input scan_in*
    PASS  macros       15 of 15 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 82 s
    FAIL  crossings    6 of 7 items passed, 98 s
          fail unlisted/scan: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) ...
    PASS  rtl          6 of 6 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 396 s

The grid fails only because the flow ties the supply pins of the tree's
and repair's cells in its final step, which this database has not had.
Structure and crossings failed on the configuration, which still allowed an
unread ``scan_in`` (read once the chains are stitched) and listed the core
reset for mode ``func`` alone. Both entries were mended, and both checks
then passed on the same netlist (7 of 7 and 8 of 8).

The project's own checks ran on the netlist written from the same
database. Table 3 gives their results.

Table 3. Own checks on the clock tree database.

========================================  ===========================================
Check                                     Result
========================================  ===========================================
``scripts/design_figures.tcl``            pass: 97,624 cells, 69.2% utilization,
                                          20.0% SLVT (limit 25%)
``scripts/clock_report.tcl``              fail, 22 bounds: core_clk skew 176.7 ps
                                          (SS) and 138.6 ps (FF), port registers
                                          78.5 ps from the mean against 47.2 ps,
                                          clock-pin slew 239.6 ps at an SRAM, 19 of
                                          24 SRAM offsets outside 20 to 60 ps;
                                          fabric_clk skew 3.4 ps
``scripts/clock_report.tcl``, placed      fails as it must (no tree)
``scripts/scan_shift.py``                 pass: 15,879 flops in 16 chains, every
                                          chain shifts its pattern back (1,071
                                          bits compared in chain 14); also pass on
                                          the reordered chains of section 5
``scripts/reset_xcheck.py``               pass, and fails on all three bad inputs
========================================  ===========================================

The sign-off command's routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks and electrical checks need the routed database
and did not run. Equiv, rtl and gatesim will have to run again on the
routed netlist.

5. Chain order in the clock tree step
=====================================

The clock tree step of the current flow also reorders each chain by clock
arrival before hold repair (``flow/scan_restitch.tcl``). It was run alone on
this run's placed database. Table 4 compares it with the tree step of this
run.

Table 4. Clock tree step without and with chain reordering.

=================================  ==============  ==============
Figure                             r11             reordered
=================================  ==============  ==============
hold misses before repair          8,937           6,577
hold buffers inserted              16,357          15,300
hold at FF after repair            -106.8 ps       -2.3 ps
core_clk setup after repair        -59.6 ps        -76.5 ps
setup endpoints failing            29              122
cells                              97,624          96,558
=================================  ==============  ==============

6. Left open
============

* The routed database, the GDS, the hand-off views and every sign-off
  check that needs them.
* The clock tree (r10): gated and ungated registers are not balanced, the
  port registers miss their 47 ps, and the SRAM offsets are not controlled.
  Hold buffering on that tree fills the rows that detailed routing needs.
* Clock-gate enables in the intake miss setup by 59.6 ps after the tree. A
  later RTL change could register those enables, with this run as its
  reason.
