..  ==========================================================================
..  r04_fence_grid.rst : fence edges off the site grid
..  ==========================================================================

=================================
r04: Fence edges off the row grid
=================================

1. Run
======

Legalization placed every cell, then the placement check failed::

    [WARNING DPL-0008] Region placement check failed (261).
    [ERROR DPL-0033] detailed placement checks failed.

All 261 cells belonged to the memory port, along the east edge of its fence.

2. Cause
========

The fence boxes were computed in microns (x1 = 38.52 um, for example) and
lay between sites. A legal cell at the edge then reached past the box and
counted as outside its region.

3. Fix
======

``flow/floorplan.py`` snaps every fence edge inwards to the site grid
(0.054 um) and the row grid (0.27 um).
