..  ==========================================================================
..  integration.rst : rules for placing cau in the shader core
..  ==========================================================================

=========================
Rockling-CAU Integration
=========================

1. Block
========

``cau`` is a flat hard block for the strip between the traversal unit and the
operand collectors. Its outline is about 4.5 times as long as it is deep. The
candidate port lies on the north long edge, the query port on the south long
edge, the memory port on the west edge, and the AHB-Lite port, the fabric
clock and the scan ports on the east edge. ``core_clk`` and ``core_rst_n`` enter
at mid-length of the north edge. Signals use M1 to M7, and M8 and M9 carry
power, with the block's supply pins on M9.

2. Clocks and resets
====================

``core_clk`` and ``fabric_clk`` are asynchronous to each other. The block
contains its own synchronizers for every signal that crosses between them.

``core_rst_n`` may be asserted at any time. Its release must be driven from the
``core_clk`` domain and meet the setup time of ``core_clk``, because the block
counts the cycles after the release to decide when credits and returns are
first sampled (interface document, section 4.4).

``fabric_rst_n`` is synchronous to ``fabric_clk``, as AMBA expects of HRESETn.
It resets the AHB slave only.

3. Memory system
================

The memory system must keep these rules:

* grant at most 16 credits beyond the requests that it has seen, and grant the
  first credit no earlier than the cycle that the interface document, section
  4.4, allows after a core reset;
* drain or drop every request made before a core reset before it grants the
  first credit after that reset;
* return exactly one line for each request, with the request's tag, in any
  order.

4. Port timing
==============

The port budgets are given in Table 1 as external delays, counted from the mean
clock arrival at the block's registers. Ports are taken to be driven by a
``BUFx4`` of the base threshold voltage and loaded with 5 fF.

Table 1. External delays.

=====================  =========  ==========  ===========================
Ports                  Input      Output      Clock
=====================  =========  ==========  ===========================
``cand_*``             380 ps     380 ps      ``core_clk``
``query_*``            425 ps     425 ps      ``core_clk``
``mem_req_*``                     470 ps      ``core_clk``
``mem_rtn_*``          425 ps                 ``core_clk``
``ahb_*``              750 ps     750 ps      ``fabric_clk``
=====================  =========  ==========  ===========================

The revision after the ECO tightens the query output delay to 515 ps and moves
``mem_rtn_valid``, ``mem_rtn_tag``, ``mem_rtn_data`` and ``mem_rtn_credit`` to
the west end of the south edge, with an input delay of 490 ps.

5. Power
========

The SRAM macros are taken at full activity as 2.5 mW for each 256x64, 4 mW for
each 64x256 and 1 mW for the 64x28 tag array. The static drop limit of 2% of
the supply on each rail applies to the block alone.

6. Hand-off views
=================

``make views`` writes the views of the block to ``build/cau``, from the
routed database of the flow. Table 2 lists them. Each Liberty view is
written in an OpenROAD session that has only its own corner loaded, because
with both corners loaded the fast view takes the slow clock-to-output
delays and hides hold misses at the top.

Table 2. Hand-off views.

==================  =================================================
File                Content
==================  =================================================
``final.gds``       layout, streamed with the platform's layer map
``cau.lef``         abstract for placement and routing at the top
``cau_slow.lib``    timing model at SS
``cau_fast.lib``    timing model at FF
``cau.v``           netlist of the routed block
``cau.spef``        parasitics extracted from the routed block
``cau.sdc``         constraints of the routed block
``synth.v``         synthesized netlist
==================  =================================================

No view has been written yet, because no routed database exists (run r11).
The Liberty views are written from the block's own SDC, whose driving cell
on the clock port is counted into every arc, so a top that times against
them can see hold better than flat timing does.
