..  ==========================================================================
..  r07_margin_vt_share.rst : setup margin, SLVT share and chain bands
..  ==========================================================================

===========================================
r07: Setup margin, SLVT share, chain bands
===========================================

1. Run
======

Same netlist and floorplan as r06, with three changes in the placement step:

* setup is repaired to 20 ps of margin, which the clock tree and routing will
  use;
* the SLVT cells with the most slack go back to LVT, down to 24% of the
  cells, and setup is repaired again without Vt swaps;
* the stitcher cuts the core chains in horizontal bands, as the scan pins
  were placed for. It had sorted the bands by x.

The first attempt called ``repair_timing -recover_power 100``, which ran for
23 minutes without finishing its first step and was stopped. The placement
step was then rerun alone from ``3_4_place_resized.odb``::

    [INFO FLW-0909] Moved 1685 of 20094 SLVT cells to LVT (76705 cells).
        final |  ...  |   20.112 |     -750.0 |        0.0 |      0 |

2. Results
==========

Table 1 gives the figures at the slow corner, derated, with ideal clocks.

Table 1. r06 against r07.

==========================  ==========  ==========
Figure                      r06         r07
==========================  ==========  ==========
core_clk WNS                -0.1 ps     20.1 ps
core_clk TNS                -0.1 ps     0.0 ps
fabric_clk WNS              185.3 ps    185.8 ps
input to register           5.9 ps      20.1 ps
register to output          42.2 ps     229.0 ps
hold, fast, ideal clocks    -10.6 ps    -13.3 ps
cells                       76,766      76,706
cell area                   12,097 um2  12,084 um2
utilization                 58.6%       58.5%
SLVT share                  26.0%       24.0%
==========================  ==========  ==========

Table 2 gives the worst setup slack of each path class, at the slow corner
with ideal clocks. The worst input path is ``scan_en`` into the scan enables,
which is timed only in the flow, so it is listed apart.

Table 2. Worst slack by path class.

========================================  ========  ==============================================
Class                                     Slack ps  Endpoint
========================================  ========  ==============================================
``scan_en`` to scan enables (flow only)   20.1      ``u_fp_seq/g_pipe[1].u_fma/normal_shift[2]``
input to register                         67.5      ``u_intake/g_slice[1].u_in_gate`` (ICG enable)
register to output                        229.0     ``query_rsp_data[70]``
register to sequencer                     20.4      ``u_fp_seq/g_pipe[0].u_fma/sum_magnitude[32]``
register to attribute store               27.7      ``u_attr_store/g_bank[0].u_bank/entry_age[1][0]``
register to matrix cache                  30.7      ``u_matrix_cache/valid[0]``
register to memory port                   31.1      ``u_mem_port/vertex_address[2][1]``
register to intake                        52.3      ``u_intake/g_slice[4].head_part[281]``
register to pending store                 73.8      ``u_pending/alloc_slot[4]``
register to query                         145.5     ``u_query/wait_sample``
register to core registers                135.4     ``u_regs/invalidate_start``
fabric register to fabric register        1402.7    ``u_ahb_slave/cross_wdata[28]``
crossings (943 ps bound)                  753.3     ``u_ahb_slave/ahb_rdata[20]``
========================================  ========  ==============================================

The region densities were 59.3% (memory), 60.1% (sequencer), 65.4%
(reciprocal) and 54.8% (operand file), and 56.1% in the unfenced attribute
store box. ``signoff run signoff/cau.toml --early`` on ``3_place.odb`` passed
lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL), and
``scripts/check_floorplan.py`` passed, with 15 chains of 1,011 or 1,012 core
flops and the fabric chain of 88.

3. Left open
============

* Congestion. The placer's estimate ended at 1.26 (weighted, above 1.0) with
  3.1% of its tiles overflowed. A global route of this database was still
  removing overflow after 25 minutes and was stopped, so no overflow figure
  was measured.
* ``mem_req_tag[5]`` is constant in the RTL and is tied low, so no flop
  drives it.
* The fences of the sequencer, reciprocal and operand file are hollow in the
  middle: their cells crowd the edges that face their connections.
* The intake sits in the south strip under banks 0 to 3, far from the
  candidate pins on the north edge.

4. Repeat through make
======================

The placement step of r07 was rerun alone, outside ``make``. Run r08 then
rebuilt the design from synthesis with ``make place`` and the committed
scripts, and gave the same figures to the last digit: 20.1 ps on
``core_clk``, 24.0% SLVT, 76,706 cells. ``make early`` and ``make
check-floorplan`` passed on that database.
