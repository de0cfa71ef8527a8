..  ==========================================================================
..  r01_scan_swap_sdc.rst : scan swap broke the crossing exceptions
..  ==========================================================================

=================================
r01: Scan swap and the flow's SDC
=================================

1. Run
======

First synthesis of the full RTL with ``FMA_PIPES`` = 3, then ``make place``.
Synthesis gave 85,998 cells and 12,025 um2 of standard cells, with 16,513
flops. The floorplan step swapped 16,470 flops for ``SDFHx1`` and the macro
placement step then stopped while reading the floorplan SDC::

    [ERROR STA-0560] set_false_path -from missing value.
    Error: 2_1_floorplan.sdc, 2075 STA-0560

2. Cause
========

``swapMaster`` refuses ``DFFHQN`` to ``SDFH`` (ODB-0045, the pin counts
differ), so ``flow/scan_swap.tcl`` rebuilds each flop under its own name.
The crossing exceptions of ``constraints/cau_common.sdc`` name register pins,
and OpenSTA dropped the pins of the deleted flops from them. The floorplan
step, whose hook ran the swap, then wrote ``2_1_floorplan.sdc`` with empty
``-from`` lists.

3. Fix
======

The swap now runs in ``POST_MACRO_PLACE_TCL``, after the floorplan step has
written its SDC. The rebuilt flops keep their names, so every later step
reads that SDC unchanged. No step after it writes an SDC before placement.
