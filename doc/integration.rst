..  ==========================================================================
..  integration.rst : placing both revisions of cau in the shader core
..  ==========================================================================

=========================
Rockling-CAU Integration
=========================

1. Block and revisions
======================

``cau`` is a flat ASAP7 hard block with 12 SRAM macros, made for the strip
between the traversal unit and the operand collectors. Its die is 380.592 by
88.020 um around a core of 376.272 by 83.700 um (Rockling-CAU Specification,
section 7.1). Signals use M1 to M7, and M8 and M9 carry power.

The block comes in two revisions of the same RTL. The base revision is the
frozen design as ``make`` builds it. The ECO revision is made by ``make eco``
on the base's routed database for the shader core's revised floorplan, which
moves the L1 beside the operand collectors. Use the base revision with the
present floorplan, where the memory system meets the block on its west edge,
and the ECO revision with the revised one, which awaits approval. Table 1
gives their differences.

Table 1. Revisions.

==============================  ========================  ==============================
Item                            Base                      ECO
==============================  ========================  ==============================
memory return pins (138)        west edge, M4             west end of the south edge, M5
memory return input delay       425 ps                    490 ps
query output delay              425 ps                    515 ps
changed data-path instances                               at most 2,500
sign-off configuration          ``signoff/cau.toml``      ``signoff/cau_eco.toml``
==============================  ========================  ==============================

The outline, the clock tree, the logic and every other pin are the same in
both, and the ECO's sign-off compares them with the base's routed database.
The ECO touches no clock buffer, clock gate or flop. It repairs only the paths
from the return pins to their first registers and from the query response
registers to their pins, and routes only the changed nets and the nets beside
or over the changed cells. In run r19 it moved 138 port buffers, swapped
the threshold flavour of 28 of them and added one hold buffer, 139 changed
cells in all, and met both new budgets on its own extraction: return paths
+59.6 ps setup at SS and +13.2 ps hold at FF, query paths +239.9 ps and
+28.0 ps (ECO stage's port report, run r19; sign-off figures are in
section 8).

2. Ports
========

Table 2 gives every port group with its pins and budgets in both revisions.
North and south pins are on M5 tracks and east and west pins on M4 tracks,
each 0.024 um wide and 0.20 um deep at the die edge. The budgets are the
maximum external delays of mode ``func``, counted as section 4 states, and a
pair reads base / ECO. Every minimum external delay is 0 ps.

Table 2. Port groups.

==============  =============================================  =======================  =============  =========  =========  ===========
Group           Ports                                          Base pins                ECO pins       Input ps   Output ps  Clock
==============  =============================================  =======================  =============  =========  =========  ===========
core clock      ``core_clk``, ``core_rst_n``                   N, M5, mid-length        same                                 (section 3)
candidate       ``cand_valid``, ``cand_data``, ``cand_ready``  N, M5, over the matrix   same           380        380        core_clk
                                                               cache, ray store, banks
query request   ``query_req_valid``, ``query_req_warp``,       S, M5, between banks     same           425                   core_clk
                ``query_req_field``, ``query_req_mask``        3 and 4
query response  ``query_req_ready``, ``query_rsp_valid``,      S, M5, data over the     same                      425 / 515  core_clk
                ``query_rsp_data``                             banks, the rest between
                                                               banks 3 and 4
memory request  ``mem_req_valid``, ``mem_req_tag``,            W, M4, upper half        same                      470        core_clk
                ``mem_req_addr``
memory return   ``mem_rtn_valid``, ``mem_rtn_credit``,         W, M4, lower half        S, M5, 3.0 to  425 / 490             core_clk
                ``mem_rtn_tag``, ``mem_rtn_data``                                       23.0 um
fabric clock    ``fabric_clk``                                 E, M4, mid-depth         same                                 (section 3)
AHB-Lite        ``fabric_rst_n``, ``ahb_sel``, ``ahb_addr``,   E, M4, mid-depth         same           750        750        fabric_clk
                ``ahb_trans``, ``ahb_write``, ``ahb_size``,
                ``ahb_wdata``, ``ahb_ready``, ``ahb_rdata``,
                ``ahb_readyout``, ``ahb_resp``
scan enable     ``scan_en``                                    E, M4, north of AHB      same           held at 0             (test)
scan 0 to 14    ``scan_in[14:0]``, ``scan_out[14:0]``          E, M4, a band each       same           471.5      471.5      core_clk
scan 15         ``scan_in[15]``, ``scan_out[15]``              E, M4, mid-depth         same           938        938        fabric_clk
==============  =============================================  =======================  =============  =========  =========  ===========

The ECO's return span is measured from the die's south-west corner, and the
pins keep the base's order from ``mem_rtn_valid`` in the west. In mode
``scan`` every functional port keeps the budget of its revision, and every
scan port, ``scan_en`` included, gets 5,000 ps, half the 10 ns shift period.
Every output is driven directly by a flop, and no input reaches an output
through logic alone (Rockling-CAU Interface, section 1).

``make pin-tables`` writes the per-pin table of each revision, with the pin,
its edge, its layer and its position along the edge in um from the die's
south-west corner, to ``build/cau/pins.csv`` and ``build/cau_eco/pins.csv``.
In run r19 the two tables differ in the 138 return pins alone (``diff`` of
the sorted tables).

3. Clocks and resets
====================

``core_clk`` runs at 943 ps and ``fabric_clk`` at 1876 ps in mode ``func``,
and both at 10 ns in mode ``scan``, each with 30 ps of setup and 8 ps of hold
uncertainty. The clocks are asynchronous to each other, and the block
contains its own synchronizers for every signal that crosses between them.
Each crossing is bounded to one core period (943 ps) between its registers,
clock latency aside, and has no hold check. Their periods must also keep the
bound that the AHB crossing needs after a reset (Rockling-CAU Interface,
section 7).

``core_rst_n`` may be asserted at any time and is released through a
two-stage synchronizer. The core takes its reset three cycles after the edge
that samples the assertion, and the readies are low from the edge before
that, so no candidate or query is transferred into the core in reset at any
phase of the assertion (Rockling-CAU Interface, section 7, Table 6). Its release must be driven from the ``core_clk``
domain and meet the setup time of ``core_clk``, because the block counts the
cycles after the release to decide when credits and returns are first
sampled. It is timed as a bound of 943 ps into the synchronizer.
``fabric_rst_n`` is synchronous to ``fabric_clk``, as AMBA expects of HRESETn,
and is timed as an AHB input. It resets the AHB slave only.

The two resets are independent, and either may be released first. Let E1 be
the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high,
and E6 the edge five cycles after E1. The interface gives when credits,
returns, candidates and queries are first taken after a core reset, and which
AHB accesses around a core reset end with ERROR (Rockling-CAU Interface,
sections 4.4, 6.2 and 7). After ``fabric_rst_n`` the slave accepts transfers
at once. The memory system must keep these rules:

* It grants at most 16 credits beyond the requests that it has seen, and its
  first credit after a core reset comes no earlier than the cycle that ends
  at E6.
* It drains or drops every request made before the core takes a core reset
  (edge A4 of the interface's Table 6) before it grants the first credit
  after that reset.
* It returns exactly one line for each request, with the request's tag, in
  any order.

4. Constraints by mode
======================

Every port budget counts from the mean clock arrival at the block's
registers, which the constraints take from the layout at each corner. The
insertion delay of the block's tree therefore cancels, and only a port
register's offset from the mean comes off the budget. That offset is held to
47 ps (5% of the core period) at every corner.

Table 3 gives the two sign-off modes, the only ones that ``signoff/cau.toml``
and ``signoff/cau_eco.toml`` define. The base files are in ``constraints/``.
``make eco`` copies that folder to ``build/cau_eco/constraints/`` and applies
``eco/constraints.patch``, which changes the return input delay, the query
output delay of both modes and the path of the common file, and nothing else.

Table 3. Modes.

======  ==================================  ============================  ================================
Mode    Files                               Clocks                        Case analysis
======  ==================================  ============================  ================================
func    ``func.sdc``, ``cau_common.sdc``    943 ps and 1876 ps            ``scan_en`` at 0
scan    ``scan.sdc``, ``cau_common.sdc``    10 ns both                    none (``scan_en`` free, 5,000 ps)
======  ==================================  ============================  ================================

Mode ``scan`` leaves ``scan_en`` free rather than held at 1, because OpenSTA
passes no clock edge through an ICG whose test enable is held at 1. It
therefore times the shift and the capture paths together at 10 ns. Both modes derate
cells and nets by 5%, early and late, and the SRAMs by 10%, since their
models have a typical view only (section 6). The SRAMs' 10% covers their
delays (``-cell_delay``, 0.90 early and 1.10 late) and the setup and hold
checks at their pins (``-cell_check``, 1.10 for both, since OpenSTA scales a
hold check by the early factor). ``scripts/sram_guard.tcl`` shows the checks
of every SRAM at 1.10 times the library's in both modes. Sign-off times both
modes at SS, TT and FF on extracted parasitics.

Every input, the clock ports included, is driven by a ``BUFx4_ASAP7_75t_L`` at
its ``Y`` pin, and every output is loaded with 5 fF. The same driver and load
hold in both modes, in both revisions and in the sign-off port checks.

5. Power
========

The sign-off power check gave 88.0 mW on the routed views of the base revision
of run r19 and 88.1 mW on its ECO revision, in mode ``func`` at its typical
corner, with the activity of the testbench's workload run and extracted
parasitics; the SRAMs take 68.8 mW of it. The figure is an estimate, because
the SRAMs' part rests on their abstract models (section 6).

Table 4 gives the layers of the grid, with each pitch counted from one VDD
strap to the next. The tag array has straps of its own on M5 (0.216 um at
1.8 um) and M6 (0.576 um at 1.536 um).

Table 4. Power grid.

=======  ========  ==========  ========  =========  ==================================
Layer    Width um  Spacing um  Pitch um  Offset um  Use
=======  ========  ==========  ========  =========  ==================================
M1, M2   0.018                 0.54      0          follow-pins on every row
M5       0.12      0.072       5.4       0.300      vertical, joins the SRAMs' M4 rails
M6       0.288     0.096       5.4       0.513      horizontal
M7       0.544     0.128       10.8      1.000      vertical
M8       1.6       0.4         21.6      3.000      horizontal
M9       1.6       0.4         21.6      3.000      vertical, the block's supply pins
=======  ========  ==========  ========  =========  ==================================

The supply pins are the M9 straps, which run north to south across the block,
18 on each net in r13's database. No signal of the block uses M8 or M9.

The specification allows a static drop of 2% of the 0.7 V supply (14 mV) on
each rail, for the block alone, from its M9 pins. The top's drop to those
pins adds to it and needs a share of its own. Table 5 gives the drop that the
block takes of its 2%.

Table 5. Static drop, sign-off ``ir`` check.

====================================================  ===============  ===============  ==============
Database and grid                                     VDD              VSS              Run
====================================================  ===============  ===============  ==============
r13 as routed, full run                               2.68% (18.8 mV)  5.71% (40.0 mV)  r13
r13 routed, grid of ``flow/pdn.tcl`` rebuilt on it    1.48% (10.3 mV)  1.78% (12.5 mV)  ir_grid, trial
r19 base revision, sign-off                           1.50% (10.5 mV)  1.77% (12.4 mV)  r19
r19 ECO revision, sign-off                            1.50% (10.5 mV)  1.77% (12.4 mV)  r19
r25 base revision, sign-off                           1.50% (10.5 mV)  1.77% (12.4 mV)  r25
r25 ECO revision, sign-off                            1.50% (10.5 mV)  1.77% (12.4 mV)  r25
====================================================  ===============  ===============  ==============

The second row is a trial of the drop alone, not a full run (Power grid: the
static drop of r13 and its fix); the r19 and r25 rows are the sign-off ``ir``
logs of each rail. Every row is an estimate for the reason above.

The ``ir`` check counts each SRAM's power twice, which is an open weakness.
It charges each macro its Liberty power at the core clock, about 2.99 mW,
and adds the figure of ``[power.macro_mw]`` in the limits, so a bank draws
5.49 mW, a 64x256 7.0 mW and the tag array 3.98 mW, against the
specification's 2.5, 4 and 1 mW at full activity. The drop at the macros is
therefore pessimistic.

6. SRAM models
==============

Every figure here that involves an SRAM rests on the platform's fakeram
models of Table 6.

Table 6. SRAM models.

===================  =====  ===================================  ===============
Macro                Count  Use                                  LEF size um
===================  =====  ===================================  ===============
``fakeram_256x64``   8      attribute banks                      16.720 x 42.000
``fakeram7_64x256``  3      matrix cache data (2), ray store     33.250 x 46.800
``fakeram7_64x28``   1      matrix cache tags                    14.630 x 6.000
===================  =====  ===================================  ===============

Each has an abstract LEF (size, pins and obstructions) and one Liberty view
at typical conditions (0.7 V, 25 C), which serves the slow and fast corners
alike with the 10% derate of section 4. The platform has no layout of them.
Timing, power and drop that involve an SRAM are therefore estimates, to be
taken again with the views of the SRAMs that the chip uses. The behavioural
models in ``rtl/macro_models/`` are the block's own.

7. Hand-off views
=================

``make views`` writes the base revision's views to ``build/cau`` from its
routed database, and ``make eco`` writes the ECO revision's to
``build/cau_eco``. Table 7 lists the files, which have the same names in both
folders.

Table 7. Hand-off views.

==================  ================================================================
File                Content
==================  ================================================================
``final.odb``       routed database
``final.gds``       layout, streamed with the platform's layer map, with each SRAM
                    as an empty cell of its name
``cau.lef``         abstract for placement and routing at the top
``cau_slow.lib``    timing model at SS
``cau_fast.lib``    timing model at FF
``cau.v``           netlist of the routed block
``synth.v``         synthesized netlist, the base's in both folders
``cau_slow.spef``   parasitics for the slow corner
``cau_fast.spef``   parasitics for the fast corner
``cau_func.sdc``    constraints of mode ``func``
``cau_scan.sdc``    constraints of mode ``scan``
``cau.sdc``         the flow's own constraints
``pins.csv``        pin, edge, layer and position of every signal port
``script/``         the ECO script, in ``build/cau_eco`` only
==================  ================================================================

The mode SDCs are written from the mode files alone on the routed
database, so they carry only their mode's sign-off constraints and none of
the flow's own (``cau.sdc``, which leaves ``scan_en`` without a hold check).
Each Liberty view is written from ``cau_scan.sdc``, in an OpenROAD session
that has only its own corner loaded, because with both corners loaded the
fast view takes the slow clock-to-output delays and hides hold misses at
the top. Mode ``scan`` is the one mode that leaves ``scan_en`` free, so the
views hold setup and hold arcs for ``scan_en``. The functional inputs' arcs
equal those of mode ``func``, and the ``scan_in`` arcs are larger than in
mode ``func``, where ``scan_en`` is held at 0. A top in mode ``func`` holds
``scan_en`` at 0 itself. The views are written without the driving cells of
the mode SDC, because ``write_timing_model`` counts a port's driving cell
into every arc, the clock port's too. The views carry no derate, and the
top applies its own.

``scripts/view_check.tcl`` compares each view with flat timing of the
routed block in mode ``scan``, driven at its ports by nothing and without
derates. The earliest and latest register clock arrival of each clock equal
the view's clock tree paths, and every input's setup and hold arcs equal
flat timing, within 0.5 ps, and ``cau_scan.sdc`` holds the exceptions and
case analysis of the mode file. The clock-to-output arcs do not equal flat
timing: the view leaves out most of the wire between an output's buffer and
its pin. Table 8 gives the difference on run r28's base revision.

Table 8. Clock-to-output arcs of the views less flat timing, run r28.

=======  ========  ==============  ==============================
Corner   Arcs      Median (ps)     Most (ps)
=======  ========  ==============  ==============================
SS       716       -10.6           -49.9 (``cand_ready``)
FF       716       -5.2            -25.6 (``cand_ready``)
=======  ========  ==============  ==============================

The largest differences are at ``cand_ready``, whose output buffer stands
101.1 um from its pin, ``ahb_readyout`` (35.9 um) and ``ahb_rdata[9]``
(29.5 um). A top that times the block against its views must add the
difference at these outputs, or time the block flat.

Both SPEF files are extracted with the same rules, because ASAP7 has one
extraction rule set, so the corners differ in the cells' timing alone. Each
mode's SDC is read on the routed block and written out with the mean-arrival
references of section 4 resolved, so a top can read it without the block's
procedures.

The ECO script is the folder ``eco/``, which ``script/`` holds together with
``flow/incremental.tcl``, whose procedures it shares with the base flow. It
runs on the base revision's routed database only, in the steps of
``eco/eco.mk``: the pin move and port-path repair, the routing of the changed
nets with every other net held, and the views.

8. Open items
=============

Release 1.2 (tag ``v1.2``) rests on run r28
(``runs/r28_views_port_drive.rst``), whose databases up to the routed
repair are those of run r19 (``runs/r19_clean_release.rst``, release 1.0,
tag ``v1.0``), one ``make -j2 signoff`` from a clean checkout of commit
187c083: every stage's content hash from synthesis to the routed repair is
the same at r28's commit. r28's fix stage trims the SRAM clock offsets
after its repair, as r25's did for release 1.1, and its netlist and
extraction are r25's; its views are written without the ports' driving
cells. Both revisions pass the sign-off command, with ``--record`` in the
run and with the release bars after it (``signoff run --release``).
Table 9 gives what stays open, with its figure and the run that gave it.

The head's repaired RTL and constraints have no signed-off layout yet. Its
layout, run r34 (``runs/r34_slew_repeat.rst``), passes every sign-off
check on both revisions but one: the ``rtl`` check cannot match the
netlist's registers to the RTL (a ``tool:`` row of the pending list), so
the verdict is SIGNOFF OPEN. The head's core reset needs no condition on the
assertion (Rockling-CAU Interface, section 7, Table 6). Until a layout of
the head passes, release 1.2's views are the hand-off, with the faults of
the design review (section 5).

Table 9. Open items.

===============================================  ============================================  =======
Item                                             Figure                                        Run
===============================================  ============================================  =======
local skew on register paths, aim 30 ps          76.8 ps at SS, 60.5 ps at FF, 65.9 ps at TT   r28
insertion delay at SS, aim about 200 ps          267.3 ps mean                                 r28
clock-to-output arcs of the views                up to 49.9 ps early at SS (section 7)         r28
``ir`` counts each SRAM's power twice            see section 5                                 r13
===============================================  ============================================  =======

The two clock rows are aims of the project's clock report; local skew has
four tree attempts on record (``runs/r20_clock_trials.rst``,
``runs/r21_clock_layers.rst``, ``runs/r23_g3_full_flow.rst``), and the
best, trial g3, has no views. The insertion delay is an aim without a
bound, printed and not judged; four tree trials aimed at it
(``runs/r29_insertion_trials.rst``), and none entered the flow. Every SRAM clock is in its window at SS
(``u_rows_01`` at -15.3 ps, 20.6 ps late in r19), and the clock-pin slew
is at most 58.7 ps at TT on every register, clock-gate and SRAM clock pin
(58.8 ps in the ECO revision). The
sign-off ``clocks`` check (port registers within 47 ps of the mean
arrival, clock-pin slew at TT on register clock pins) passes. Setup is met by 5.5 ps in the base
revision and 6.4 ps in the ECO revision, on the write data into
``u_rows_01``, whose clock the trim moved 5 ps earlier; hold by 2.6 ps at
FF. Static drop is 1.50% on VDD and 1.77% on VSS, and routing, DRC and LVS
pass on both. The ECO revision met both new budgets with 139 changed cells
by its own count (167 by the sign-off's).
