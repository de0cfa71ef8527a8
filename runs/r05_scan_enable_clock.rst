..  ==========================================================================
..  r05_scan_enable_clock.rst : scan_en timed against both clocks
..  ==========================================================================

=========================================
r05: Scan enable timed against two clocks
=========================================

1. Run
======

The first run to reach detailed placement. The placement report gave::

    clock          WNS ps       TNS ps    failing
    core_clk       -607.6   -7789516.7      17065

    Startpoint: scan_en (input port clocked by fabric_clk)
    Endpoint: u_fp_seq/g_pipe[0].u_fma/sum_magnitude[36]$_DFF_P_
      530908.0   clock fabric_clk (rise edge)
      530909.0   clock core_clk (rise edge)
        -607.6   slack (VIOLATED)

2. Cause
========

The flow SDC gave ``scan_en`` an input delay on ``core_clk`` and, with
``-add_delay``, on ``fabric_clk``. The two clocks have no common period
(STA-1010), so every path from ``scan_en`` to a core register was timed from
a fabric edge 1 ps ahead of a core edge. Repair spent its effort on 16,000 SE
pins, built SLVT buffer trees on ``scan_en``, and left the real paths at
-321 ps (memory port), -258 ps (matrix cache) and -177 ps (FMA exponent).

3. Fix
======

``scan_en`` is timed against ``core_clk`` only. Its paths into the fabric
registers get the crossings' bound of 943 ps (``set_max_delay -to
[get_clocks fabric_clk]``). The sign-off modes hold ``scan_en`` constant and
are not affected. The report now takes the worst slack of every path group
rather than of the first.
