..  ==========================================================================
..  r03_pin_channels.rst : no rows left along the macro pin faces
..  ==========================================================================

===============================
r03: Rows along macro pin faces
===============================

1. Run
======

Same netlist as r02, with three fences. Detailed placement failed on 236
cells::

    Total Placement Failures:        236
    [INFO DPL-0035]  u_matrix_cache/u_row_2/u_macro_173
    [INFO DPL-0035]  u_matrix_cache/u_rows_01/wire16448
    [ERROR DPL-0036] Detailed placement failed.

2. Cause
========

The failing cells are tie cells on the unused upper half of the row 2
macro's write data and repair buffers on the matrix read data. They belong
to no fence, and the memory and sequencer fences reached right up to the
halos of the macros whose pin faces they stand against. Nothing outside a
fence could sit beside those pins.

3. Fix
======

Every fence now stops 3 um short of a macro pin face (``PIN_CHANNEL`` in
``flow/floorplan.py``). The cache and pending glue, the tie cells and the
repair buffers on those pins use these rows.
