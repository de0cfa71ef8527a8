..  ==========================================================================
..  r06_placement_met.rst : first placement within the target
..  ==========================================================================

=================================
r06: Placement within the target
=================================

1. Run
======

Same netlist and floorplan as r05, with the ``scan_en`` fix. Before the
placement repair the worst slack was -293.8 ps over 1,927 endpoints; setup
repair (468 cells resized, 367 of them by Vt) ended at -0.1 ps. Table 1 gives
the figures at the slow corner, derated, with ideal clocks.

Table 1. r05 against r06.

==========================  ==========  ==========
Figure                      r05         r06
==========================  ==========  ==========
core_clk WNS                -607.6 ps   -0.1 ps
core_clk TNS                -7.79 us    -0.1 ps
fabric_clk WNS              664.8 ps    185.3 ps
worst register path         -321.3 ps   -0.1 ps
hold, fast, ideal clocks    -11.7 ps    -10.6 ps
cells                       76,983      76,766
cell area                   12,138 um2  12,097 um2
utilization                 58.8%       58.6%
SLVT share                  25.8%       26.0%
==========================  ==========  ==========

``make early`` passed lock, placement (taps), constrained and exceptions, and
failed the check ``sdc`` only where the sign-off configuration has no
``[[timing.port]]`` entry: the scan ports in mode ``func``, every port in
mode ``scan``, and the drivers and loads of all ports. ``make
check-floorplan`` passed.

2. Left open
============

* The SLVT share is 26.0%, over the 25% allowed.
* The chains were cut in vertical slices, not in the horizontal bands that
  the scan pins were placed for, because the stitcher sorted by x where it
  meant y. ``scan_out[0]`` then ran 400 um from a memory port flop.
* Setup was repaired to 0 ps, with no margin left for the clock tree.
