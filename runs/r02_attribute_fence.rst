..  ==========================================================================
..  r02_attribute_fence.rst : attribute store fence left no room
..  ==========================================================================

==========================================
r02: A fence around the attribute store
==========================================

1. Run
======

``FMA_PIPES`` = 2 from here on: 77,463 cells and 10,941 um2 after synthesis.
The floorplan fenced the memory port, the sequencer with its reciprocal and
operand file, and the attribute store. Global placement converged and the
chains were stitched (15 chains of about 1,012 flops and the fabric chain of
88), but detailed placement stopped::

    [ERROR DPL-0017] cannot place instance
      u_attr_store/g_bank\[7\].u_bank/g_entry\[7\].data\[6\]$_DFF_P_.

2. Cause
========

In this OpenROAD a region is a hard fence for its members and closed to all
other cells. The attribute store fence was sized at 69% for 4,519 um2 of
cells after scan, and 4,206 repair buffers joined no group. The intake, the
query unit and the repair buffers had no rows left beside the banks.

3. Fix
======

The attribute store keeps its box as a report-only region and gets no fence.
Its logic is drawn to the eight banks by connectivity. Buffers that repair
leaves inside a fence now join that fence before each legalization
(``flow/region_adopt.tcl``).
