..  ==========================================================================
..  r17_full_flow.rst : clean run with one load per tie cell, scan_in buffers
..  and incremental routing of the routed repair and the ECO
..  ==========================================================================

===================================================================
r17: Clean run with single-load ties and incremental routed repair
===================================================================

1. Run
======

``build/`` was empty: the machine had been restarted, and its cache folder,
which held r16's databases and a first start of this run at commit
51dff1a, was gone. ``make route NUM_CORES=8`` started at 51dff1a and
stopped five minutes into global placement on a Tcl error in the new
``scan_in`` buffering (a bracket too few, ``invalid character "]"``). It
was started again at commit 75eba3d, where synthesis and the floorplan
were current and placement was redone. The route stamp is followed by
``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in the same ``build/``.
Stage figures are the flow's own reports (``build/flow/*/place_report.txt``):
slow corner, 5% derates, propagated clocks after the tree, hold at FF.

2. Changes against r16
======================

Each change answers a miss of r16 (``runs/r16_full_flow.rst``, sections 6
to 8):

* The tree step names each buffer's output net apart from the buffer
  (be05c04) and stops on any clash, so that Yosys and Icarus can read the
  routed netlist.
* Scan stitching buffers each ``scan_in`` port at its pin, as it does
  ``scan_out`` (``FLW-0916``). r16's place database had every ``scan_in``
  driving its chain head directly, since the flow buffers ports before the
  chains exist.
* After global placement each load of a constant gets its own tie cell
  again (``flow/global_place_post.tcl``, ``FLW-0917``), since the buffer
  removal in global placement joins the tie nets that the floorplan step
  had kept apart. r16 had 47 tie nets of up to 65 loads, and their routed
  pins made its 63 slew misses. This run inserted 2,236 TIELO and 50 TIEHI
  cells there.
* The routed repair stage and the ECO no longer hold the routed nets as
  special nets. The router keeps every net that has wires and routes those
  without; the nets of the changed cells, of cells within 0.3 um of them,
  and nets with M1 to M3 wires over them lose their wires first
  (``cau_release_around``, ``cau_route_changed`` in
  ``flow/incremental.tcl``). A pin that the router finds without access
  (``DRT-1231``) makes its net lose its wires too, and the router runs
  again, three tries at most. The procedures were run once on a routed
  database of the flow's small example design (12 resized cells, 246 nets
  routed again, no violation); on this design their first run is this
  one.
* The routed repair aims 15 ps over setup (5 ps in r16), since rerouting
  cost r16 8.2 ps of what the repair had reached.

3. Figures to the tree step
===========================

Table 1. Stages to the tree step.

============================  ========  =======  ========  ========  =======  ======
Stage                         WNS ps    TNS ps   Failing   Hold ps   Cells    SLVT
============================  ========  =======  ========  ========  =======  ======
placement                     22.8      0.0      0         -12.3     80,097   24.0%
tree step                     9.9       0.0      0         3.5       85,840   24.1%
============================  ========  =======  ========  ========  =======  ======

Placement has 2,080 more cells than in r16, the tie cells and the 16
``scan_in`` buffers among them, and 1.1 ps more setup slack. The tree
step built 8 stretches, 34 taps, 23 branch buffers, 1,285 leaf drivers and
82 gate clones, and stopped on no name clash.
