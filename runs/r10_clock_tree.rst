..  ==========================================================================
..  r10_clock_tree.rst : first clock trees on the unfenced placement
..  ==========================================================================

========================================
r10: First clock trees, gates and hold
========================================

1. Runs
=======

The clock tree step was run on the unfenced placement of r09 in four forms,
each judged on its figures before any repair:

* the stock tree builder, with the SRAMs on its own macro tree;
* the stock builder with the 12 SRAM clock pins opened before the tree and
  hung on a register-tree net about 40 ps ahead of the mean register
  arrival after it (``flow/sram_clock.tcl``);
* a trunk of tap buffers along mid-depth, fed from the north pin, with the
  builder run below the taps only (``-clk_nets``);
* the second form with the scan chains reordered after the tree
  (``flow/scan_restitch.tcl``).

2. Diagnosis
============

The builder treats the 195 clock gates like macros. They are clocked from a
tree of their own, and the ungated registers from a second tree, which it
then delays with a chain of six buffers to match the gated registers on
average. The gated branches below the gates have 2 to 5 levels, so
registers that should be balanced spread widely. On the fenced placement of
r08 the stock tree gave, at SS::

    icg clock pins 195 min 211.4 max 423.1
    register clock pins (core_clk) min 395 max 584
    gated registers minus their gate's clock pin: 97 to 317 ps

Two kinds of path pay for the spread. Clock-gate enables are captured at the
gate, up to 345 ps before the registers that launch them, so the worst
enable path (``u_mem_port/queue_count`` through the intake to
``u_intake/g_slice[2].u_skid_gate``) missed setup by 395 ps before repair.
Shift paths from QN to the next SI have no logic, so any flop clocked later
than the one before it in its chain misses hold.

Table 1 gives the figures of each form, with the placement and the point at
which they were read.

Table 1. Clock tree forms.

======================  =========  ======================  ===================  ===================
Form                    Placement  Read                    Setup                Hold at FF
======================  =========  ======================  ===================  ===================
stock                   r08        before repair           WNS -410.7 ps        WNS -179.0 ps
trunk                   r08        before repair           WNS -330 ps          not read
stock                   r09        after setup repair      WNS -33.6 ps         11,338 endpoints,
                                                                                TNS -131,101 ps
SRAMs held off          r09        before repair           WNS -239.3 ps        6,764 endpoints
                                                                                (4,375 on SI),
                                                                                TNS -163,748 ps
SRAMs held, reordered   r09        before repair           as above             5,053 endpoints
                                                                                (2,690 on SI),
                                                                                TNS -127,029 ps
SRAMs held, no          r09        before repair           WNS -191.0 ps        7,088 endpoints
insertion delay                                                                 (3,771 on SI),
                                                                                TNS -183,124 ps
======================  =========  ======================  ===================  ===================

Building the tree with ``-no_insertion_delay`` gave more hold misses, not
fewer, so it is not used either. The trunk made the
gated branches 91 ps late against the ungated registers
(the stock tree: 25 ps early) and its clock slew reached 282 ps, so it is
not used. Reordering the chains within windows of 12 flops by falling clock
arrival removed 39% of the shift-path misses. The remaining ones lie at
window edges and where the 5% derates outweigh a flop's clock-to-output
delay.

3. Repair
=========

With the SRAMs held off the builder, repair of slew, setup (10 ps margin)
and hold (5 ps margin, HBxp67 cells freed) inserted 16,641 hold buffers
(+4.6% area) and then stopped at its buffer limit (RSZ-0060), with hold
still at -87.5 ps on ``u_regs/cand_count[28]`` SI. The flow now reports
that stop as a warning and goes on, so the misses reach sign-off.

4. Left open
============

* A tree that balances gated and ungated registers to within the 47 ps that
  the port registers need. The delay chain that the builder puts at the root
  of the ungated tree shows where balancing must act: in the gated branches,
  not at the root.
* The SRAM offsets came out between -69 and +51 ps against the 40 ps
  target, because the stock tree has few nets near some banks with the
  right arrival.
* Chain reordering (``flow/scan_restitch.tcl``) was measured here and has
  been part of the clock tree step since; no run with it has finished yet.
