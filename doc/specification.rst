..  ==========================================================================
..  specification.rst : Rockling-CAU design specification
..  ==========================================================================

==========================
Rockling-CAU Specification
==========================

1. Design
=========

Rockling-CAU is the ray-query candidate attribute unit of a shader core. When
the traversal unit returns a candidate hit for a lane, the block stores the
candidate's fixed fields in a per-lane attribute store. When the shader's
field-demand mask asks for object-space fields, it fetches the instance's
world-to-object matrix and, where barycentrics are asked for, the triangle's
vertices, transforms the ray to object space and recomputes the barycentrics
in FP32 with one reciprocal. Query-get instructions then read one field for a
warp in four beats.

The block is one flat ASAP7 partition named ``cau``, clocked at 943 ps, with
12 SRAM macros. Its ports, registers and the outcome of every conflict are
given in the interface document (Rockling-CAU Interface). This document gives
the units, the arithmetic, the pipelines, the floorplan and the clocking.

2. Units
========

Table 1 lists the units. Each module is in a file of its own name under
``rtl/``.

Table 1. Units.

=========================  =====================================================
Module                     Function
=========================  =====================================================
``cau``                    top level
``cau_intake``             input register and skid buffer, lane pending bits,
                           matrix tag lookup, fixed-field writes
``cau_pending``            64-entry ray store and in-order issue queue
``cau_mem_port``           request arbiter, credits, tags, return capture,
                           vertex buffer, matrix fill staging
``cau_matrix_cache``       tag array, valid bits, two matrix data macros
``cau_fp_seq``             static schedule over the FMA pipes
``cau_fma``                one pipelined FP32 fused multiply-add
``cau_recip``              FP32 reciprocal and the two scaling multiplies
``cau_operand_file``       operand contexts of the candidates in flight
``cau_attr_store``         eight banks, write queues, late-result buffer and
                           read/write arbitration
``cau_attr_bank``          one bank with its write queue
``cau_query``              request register, pending check, beat sequencer,
                           response registers
``cau_ahb_slave``          AHB-Lite slave in the fabric domain
``cau_regs``               registers in the core domain
``cau_sram_*``             SRAM wrappers
``cau_clock_gate``         clock gate wrapper
``cau_sync``               two-stage synchronizer wrapper
``cau_reset_sync``         reset synchronizer wrapper
=========================  =====================================================

3. Operation
============

3.1 Candidate flow
------------------

A candidate enters the input register at the north pins and waits in an
intake queue of three entries (the input register, a skid register, so that
``cand_ready`` can come from a flop, and the head register). Candidates leave
the queue in order. The candidate at its head waits while its warp and lane
have a candidate in progress, while an active query holds it (interface
document, section 5.4), or while the fixed-field words of the candidate before
it still wait to enter their bank write queue. A computed candidate at the
head also waits for the end of an invalidate, for a free pending slot in a
cycle in which the ray store is not read, for a free vertex-buffer entry when
it fetches vertices and for room in the fill queue when it misses. Every later
candidate waits behind the head. When the head leaves, its lane's pending bit
is set and the fixed-field words 0 to 2 are handed to the lane's bank write
queue. A candidate that demands no computed field is complete when word 2
lands.

A computed candidate takes the next pending slot of the 64-entry circular issue
queue. Its world ray and metadata are written to the ray store at the slot
index, and the matrix tag array is read at ``instance[5:0]``. A miss rewrites
the tag at once and queues a fill owned by the missing slot, which asks the
memory port for the instance's three matrix lines. A later lookup of the same
instance hits, and because slots issue in order it issues only after the
missing slot, which waits for its fill. No per-entry fill-pending flop is
needed. When the demand mask has any of bits 12 to 15 set,
the memory port also fetches the three vertex lines once a vertex-buffer entry
is free.

Slots issue to the FP32 sequencer in order, when the matrix is resident, the
vertices (if fetched) have landed and the sequencer is at the start of an
initiation interval. In the cycle before that start, the slot reserves three
entries of its lane's bank write queue and one pair of places in the
late-result buffer. A reservation refused in that cycle is retried in every
later cycle, and the slot then issues at the next interval. At the issue edge
the ray store and both matrix macros are read. The 576 bits arrive in the next
cycle together with the vertex-buffer entry, and the sequencer captures them
into a free operand context. The slot and its vertex-buffer entry are then
free.

Result words 3 to 5 leave the sequencer about 23 cycles after the issue and
enter the bank write queue in the reserved entries. Words 6 and 7 depend on the
reciprocal and leave at the schedule's last cycle (81, 71 and 75 cycles after
the issue at two, three and four pipes). They wait in the late-result buffer,
which all banks share, and enter their bank's write queue in order. A late
word spends at least one cycle in the buffer, and the word at the head enters
at the first edge at which its queue has an entry that is neither filled nor
reserved and no word 3 to 5 arrives for any bank. While the word at the head
waits, fixed-field groups and reservations for its bank are held back. Words
behind the head hold no bank back. The
high-water mark and the age limit of the interface document, section 5.3,
count only words in a bank write queue. Reserving bank entries for words 6 and
7 at the issue would hold five entries per candidate for the whole latency, so
that at II = 24 candidates for the lanes of one bank would issue only about
once every 50 cycles.

3.2 Sizing of the candidate path
--------------------------------

The initiation interval II is 48 / ``FMA_PIPES`` cycles. A vertex line is held
in the vertex buffer from its request to the issue of its candidate, so by
Little's law the buffer needs about 64 / II entries at a return latency of 64
cycles. Two entries are added for the request and issue cycles, which gives
``ceil(64 / II) + 2`` entries: 5 at II = 24, 6 at II = 16 and 8 at II = 12.
Three vertex requests are made per candidate, so about ``3 * 64 / II`` requests
are in flight (12 at II = 16, 16 at II = 12), within the credit capacity of 16.

A pair of places in the late-result buffer is held from the reservation to the
cycle after word 7 enters its bank queue. When nothing waits, that takes L + 5
cycles, where L is the schedule's last cycle. The buffer therefore holds
``ceil((L + 5) / II)`` pairs: 4 at II = 24, 5 at II = 16 and 7 at II = 12. A
pair is then free 10, 4 and 4 cycles before the reservation that needs it, and
a late word can wait that long for its bank without delaying an issue.

A bank write queue holds the fixed words of its candidates until they are
written and the three entries reserved for words 3 to 5 of a computed
candidate from the reservation until those words arrive. At II = 24 the
reservations of two candidates of one bank do not overlap, and eight entries
sustain one candidate per interval even when every candidate writes the same
bank. The reservations are held for the same number of cycles at any II, so
the entries in use grow as 24 / II. The queue therefore has ``8 * 24 / II``
entries, rounded up to a power of two for its pointers: 8 at II = 24 and 16 at
II = 16 and II = 12.

3.3 Query pipeline
------------------

A query is accepted into the request register at the south pins. When none of
the lanes that it reads has a write pending, the pipeline of Table 5 follows.

Table 5. Query pipeline, for a query accepted at edge n.

=====  ==================================================================
Edge   Action
=====  ==================================================================
n      request accepted into the request register
n+1    bank address and enables for beat 0 registered beside each bank
n+2    SRAM samples the address; read data about 240 ps later at SS
n+3    field half selected and captured in the response register
n+4    receiver samples beat 0
=====  ==================================================================

Beats 1 to 3 follow at edges n+5 to n+7. The read window of a query covers
the four edges at which the banks sample its reads, and no bank is written at
those edges. ``query_req_ready`` is low for the three cycles after an
acceptance, so the next query is accepted at n+4 at the earliest and meets the
same latency.

3.4 Memory port
---------------

Requests are made only with a credit and a reserved landing place (a fill
staging buffer for matrix lines, a vertex-buffer entry for vertex lines).
Returns are captured in registers at the pins before any decode. A matrix fill
is written to both matrix macros once its three lines have landed and the
entry's youngest reader has read the old matrix.

4. Arithmetic
=============

4.1 Number format
-----------------

Every value is IEEE-754 binary32. The operations below differ from IEEE-754 in
three ways, which the reference model reproduces bit for bit:

* an input with a zero exponent field and a non-zero fraction (a subnormal) is
  read as a zero of the same sign;
* a finite result is rounded to a 24-bit significand, to nearest with ties to
  even, with an unbounded exponent range. If the magnitude of the rounded value
  is below 2^-126 the result is a zero with the sign of the exact result. If it
  is 2^128 or more the result is an infinity of that sign;
* every NaN result is the canonical NaN 0x7FC00000, whatever the inputs.

4.2 Operations
--------------

``fma(a, b, c)`` is the exactly computed ``a * b + c``, rounded once as in
section 4.1. Its special cases are those of IEEE-754 fusedMultiplyAdd: a NaN
input, ``0 * inf`` and an infinite product added to an infinity of the other
sign give NaN. An exactly zero sum of a zero product and a zero ``c`` is -0
only when both are -0. Any other exactly zero sum is +0.

``-x`` flips the sign bit of ``x``. ``mul(a, b)`` is ``fma(a, b, -0)``, which
equals the correctly rounded product.

``recip(x)`` is the correctly rounded ``1 / x``, rounded as in section 4.1,
with ``recip(+-0) = +-inf``, ``recip(+-inf) = +-0`` and ``recip(NaN) = NaN``.

4.3 The 48 operations
---------------------

The inputs are the matrix ``W`` (rows r of 0 to 2, columns c of 0 to 3, with
the translation in column 3), the world ray origin ``o`` and direction ``d``,
and the vertices ``v0``, ``v1`` and ``v2``. Components are named x, y and z,
and k stands for each of them. The operations are given in Table 4, in a
dependence order. The sequencer may run independent operations in any order,
and every result equals the one computed here.

Table 4. Operations of a computed candidate.

================================================================  =====
Operation                                                         Count
================================================================  =====
``a_r = fma(W[r][0], o.x, W[r][3])``                              3
``b_r = fma(W[r][1], o.y, a_r)``                                  3
``O_r = fma(W[r][2], o.z, b_r)`` (object origin)                  3
``e_r = fma(W[r][0], d.x, -0)``                                   3
``f_r = fma(W[r][1], d.y, e_r)``                                  3
``D_r = fma(W[r][2], d.z, f_r)`` (object direction)               3
``E1_k = fma(v1.k, 1.0, -v0.k)``                                  3
``E2_k = fma(v2.k, 1.0, -v0.k)``                                  3
``S_k = fma(O_k, 1.0, -v0.k)``                                    3
``gx = fma(D_z, E2_y, -0)``, ``P_x = fma(D_y, E2_z, -gx)``        2
``gy = fma(D_x, E2_z, -0)``, ``P_y = fma(D_z, E2_x, -gy)``        2
``gz = fma(D_y, E2_x, -0)``, ``P_z = fma(D_x, E2_y, -gz)``        2
``hx = fma(S_z, E1_y, -0)``, ``Q_x = fma(S_y, E1_z, -hx)``        2
``hy = fma(S_x, E1_z, -0)``, ``Q_y = fma(S_z, E1_x, -hy)``        2
``hz = fma(S_y, E1_x, -0)``, ``Q_z = fma(S_x, E1_y, -hz)``        2
``i = fma(E1_x, P_x, -0)``, ``j = fma(E1_y, P_y, i)``,            3
``det = fma(E1_z, P_z, j)``
``m = fma(S_x, P_x, -0)``, ``n = fma(S_y, P_y, m)``,              3
``unum = fma(S_z, P_z, n)``
``p = fma(D_x, Q_x, -0)``, ``q = fma(D_y, Q_y, p)``,              3
``vnum = fma(D_z, Q_z, q)``
**total on the FMA pipes**                                        48
================================================================  =====

The reciprocal unit then computes ``r = recip(det)``, ``u = mul(unum, r)`` and
``v = mul(vnum, r)``. The candidate writes fields 6 to 15 as
``O_x, O_y, O_z, D_x, D_y, D_z, u, v, det`` and the status word of the
interface document, Table 3. ``det_zero`` is set when ``det`` is +0 or -0.

When vertices are not fetched, every coordinate of ``v0``, ``v1`` and ``v2`` is
+0 and the operations run unchanged.

5. Ordering
===========

The ordering rules and the outcome of every conflict are given in the
interface document, sections 5.4, 6.1 and 8. They rest on four mechanisms:
a pending bit for each warp and lane, the head-of-queue hold, the read window,
and the in-order fill queue with the youngest-reader record of each cache
entry.

6. Clocks, resets and test
==========================

Table 6 gives the clocks. Both modes are defined in every sign-off constraint
file under these names.

Table 6. Clocks.

==============  ==============  ===============  ===========
Clock           Port            Mode ``func``    Mode ``scan``
==============  ==============  ===============  ===========
``core_clk``    ``core_clk``    943 ps           10 ns
``fabric_clk``  ``fabric_clk``  1876 ps, async   10 ns
==============  ==============  ===============  ===========

The clocks are asynchronous. The only signals that cross between them are the
request and acknowledge of the AHB handshake (two-stage synchronizers), the
address, write flag and data that the handshake qualifies, the core-ready
status into the fabric domain, and ``core_rst_n`` into its reset synchronizer.
Each crossing is bounded by a maximum delay of one core period with its hold
check removed.

Every flop except the two flops of the reset synchronizer is a scan flop with
a synchronous reset. The synchronizer's output, which falls at the assertion,
passes through three more flops at the top: the first, its one sampled copy,
clears the flops of ``cand_ready`` and ``query_req_ready`` at the next edge,
and the third gives every unit its reset two edges after that, so the readies
are low at the edge before the core takes its reset and stay low while it
holds it (interface document, section 7). The 16 scan chains are stitched by location, each within one
clock domain, and the last chain holds the fabric domain. Clock gates are
``ICGx1`` cells behind ``cau_clock_gate`` in the synthesized netlist, with
``scan_en`` as their test enable; the tree step sizes and clones them
(section 6.1). Mode ``func`` holds ``scan_en`` at 0. Mode ``scan`` and the flow's own
constraints leave it free, because OpenSTA passes no clock edge through an ICG
whose test enable is held at 1. Mode ``scan`` therefore times the shift and
the capture paths together at 10 ns.

6.1 Clock tree
--------------

The tree of ``core_clk`` is built by the flow's own script
(``flow/clock_tree.tcl``) in the clock tree step, and the stock builder is
given ``fabric_clk`` alone, whose 88 registers sit at the east edge. The core
is cut into 8 stretches of 47 um along its length. The port net feeds a
center buffer, and a trunk of three levels joins the 8 stretches at equal
wire lengths, so that every stretch is reached through the same number of
buffers over the same length of wire. The last trunk level drives the taps of
two stretches. Table 10 gives the levels from the
port to a register.

Table 10. Levels of the core_clk tree (run r14, trial t3, on the r13 placement).

=========  ==============================  =======================================  =======  ============
Level      Cell                            Drives                                   Count    Most loads
=========  ==============================  =======================================  =======  ============
center     BUFx24 (SLVT)                   the 2 first trunk buffers                1        2
trunk      BUFx24 (SLVT)                   2 buffers, then the taps of 2 stretches  6        11
tap        BUFx24 (SLVT)                   branch drivers and early SRAM buffers    35       8
branch     BUFx8 to BUFx24                 leaf drivers                             21       12
branch     clock gate, ICGx4 to ICGx8DC    leaf buffers                             211      24
leaf       BUFx2 to BUFx24                 registers                                987      24
leaf       clock gate, ICGx2 to ICGx8DC    registers                                68       24
SRAM       BUFx12f                         one SRAM clock pin                       12       1
=========  ==============================  =======================================  =======  ============

The registers of each stretch are clustered by location, at most 24 to a
cluster and 40 um of half-perimeter, each gate's registers apart from the
ungated ones. A clock gate is instantiated once for each stretch that holds
its registers, every instance on the gate's own enable and test enable.
Where the gate's registers in a stretch form one cluster, the instance
drives them directly as a leaf driver. Otherwise it takes the place of a
branch buffer and drives one leaf buffer for each cluster. Gated and ungated
registers are therefore at the same depth. Every driver is sized from its
estimated load and then upsized until its loads see at most 65 ps of slew at
the slow corner. All clock cells are SLVT.

Each SRAM clock pin (25 fF) has a BUFx12f of its own. Table 11 gives the
offset of each SRAM clock from the mean register arrival, and its reason.

Table 11. SRAM clock offsets.

==================================  ================  ==================  ====================================================
SRAM                                Depth             Offset (SS)         Reason
==================================  ================  ==================  ====================================================
8 banks (``fakeram_256x64``)        on a tap net      about 35 ps early   inputs have over 500 ps of setup slack and miss hold
matrix rows, tag array, ray store   at leaf level     within 20 ps        inputs have under 100 ps of setup slack
==================================  ================  ==================  ====================================================

An early clock at an SRAM moves slack from its input paths to its output
paths. The bank inputs have the slack to give, and their outputs need none,
so the banks are clocked one stage (about 35 ps at SS, 20 ps at FF) ahead.
``scripts/clock_report.tcl`` judges the offsets at SS, the corner of Table
11 (banks 20 to 60 ps early, the others within 20 ps), and prints the FF
figures unjudged, since one stage there is itself about 20 ps.
The matrix, tag and ray SRAMs keep the register depth, because their write
data and address paths are among the tightest of the block.

The tree is built on placement estimates, and routing moves the offsets by
a few picoseconds. After its repair, each round of the fix stage therefore
reads the offsets on the round's extraction (``flow/clock_trim.tcl``): an
SRAM outside its window, or within 2 ps of its edge, gets the driver of its
clock buffer one size up when it is late, and its clock buffer one size
down when it is early, and the round routes the resized cell's nets again.
The SRAM's buffer itself stays at BUFx12f when the SRAM is late, since on
r19's routed wires every other size of it clocked ``u_rows_01`` later
(``runs/r25_clock_trim.rst``, section 2).

Before its repair, each round of the fix stage also moves register clock
pins where the tree works against a family of failing paths
(``flow/launch_advance.tcl``). A register that launches failing paths
to at least 16 endpoints in the first round, or to one in a later round,
and whose own inputs keep 60 ps of setup slack beyond the move, leaves
its leaf net for the net that drives the leaf buffer,
and leaves the branch buffer too if one level does not cover its worst
slack and 10 ps; this is done twice, since the first moves uncover paths
that start elsewhere. Then the failing registers of each leaf net whose
own paths keep 40 ps beyond 25 ps move behind one BUFx4f of their own on
that net. No clock gate is passed, and no register is moved beyond 40 ps
of the mean register arrival at SS, inside the 47 ps that the sign-off
``clocks`` check allows registers on port paths (in mode ``scan`` the scan
enable puts every scan register on one). These offsets are deliberate and
count in the local skew of Table 12.

The trunk nets carry a non-default rule of double spacing. The kit's width
table allows no double width on M4 to M7 (M5 takes 0.024, 0.12 or 0.216 um,
M6 0.032, 0.16 or 0.288 um), so the width stays at its minimum. The global
router gives its clock layer range to the clock nets that drive no register
(the trunk, tap and branch nets), and ``flow/grt_pre.tcl`` sets that range
to M2 to M7, the signal range, so the trunk is not held to M5 and M6. Runs
r21, r23 and r24 tried M5 to M7; their records give the outcome (less
local skew, but setup left at -23.1 ps after the fix stage).

The aims of the tree are given in Table 12. They are measured by
``scripts/clock_report.tcl`` at SS, FF and TT, on placement estimates at
the tree step and on extracted parasitics on the views. It judges the
clock-pin slew at TT on every register, clock-gate and SRAM clock pin,
and prints the insertion delay without judging it. The sign-off ``clocks``
check measures the port registers and the slew at register clock pins.

Table 12. Aims of the core_clk tree.

=============================================  ======================
Figure                                         Aim
=============================================  ======================
insertion delay, SS                            about 200 ps
local skew on register paths                   at most 30 ps
port registers from the mean arrival           at most 47 ps
clock-pin slew, typical corner                 at most 60 ps
hold buffers                                   at most 5% of cells
=============================================  ======================

7. Floorplan and freeze
=======================

7.1 Outline
-----------

The RTL was frozen at commit ``d661328``. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded with it in
``runs/``. The repairs of run r30 (``runs/r30_repairs.rst``) are the only
such changes.

The outline was derived from the synthesized netlist of the frozen RTL by
``flow/floorplan.py``, which keeps it and the memory port's gap as constants,
so that the macros stay where Table 8 puts them when the RTL changes.
Utilization is the standard-cell area over the core area less the macro
footprints, and the core is 4.5 times as long as it is deep. Table 7 gives
the derivation.

Table 7. Outline at the freeze.

=======================================  ==================================
Quantity                                 Value
=======================================  ==================================
Standard-cell area, synthesized          11,193.2 um2
Macro area (8 + 3 + 1 macros)            10,374.0 um2
Core area, 10,374.0 + 11,193.2 / 0.53    31,493.2 um2
Core, 4.5 : 1, on the row and site grid  376.272 x 83.700 um (31,494 um2)
Margin between die and core              2.16 um on each side
Die                                      380.592 x 88.020 um
Die area                                 33,499.7 um2
=======================================  ==================================

The core's depth is rounded to whole rows (0.27 um) and its length to whole
sites (0.054 um) around the exact 376.46 x 83.66 um, so the frozen core is
within 0.01% of the derived area.

7.2 Macros and regions
----------------------

Table 8 gives the macro placement, from west to east. No macro is turned by
90 degrees, because the macros' supply rails are horizontal M4 that only
vertical M5 straps can join.

Table 8. Macros (lower-left corner, um).

==================  ===================  ==========  =======  ============
Instance role       Master               x           y        Orientation
==================  ===================  ==========  =======  ============
matrix row 2        fakeram7_64x256      42.552      38.880   R0
tag array           fakeram7_64x28       51.840      28.080   R0
matrix rows 0, 1    fakeram7_64x256      75.816      38.880   MY
ray store           fakeram7_64x256      157.950     38.880   R0
banks 0 to 7        fakeram_256x64       193.212 to  23.760   MY, R0
                                         354.834              alternating
==================  ===================  ==========  =======  ============

The memory port is fenced into the west gap (2.16 to 38.50 um). The
sequencer, reciprocal, operand file and attribute store regions are sized
from the synthesis at a local density of about 0.6 and reported after each
stage, but they are not fenced, because fences made the placer pile cells
against their edges and global routing overflowed there. The placement
density is 0.66.

7.3 Planned size
----------------

The RTL is frozen with ``FMA_PIPES`` = 2, the smallest count that the
requirements (Rockling-CAU Requirements) accept. Synthesis of the frozen RTL
gives 78,716 cells, of which 12 are the SRAM macros. The requirements
estimate about 50,000 placed instances and call every cell count an
estimate. The design does not come down to that figure even at the smallest
value of its sizing parameter, so the planned size is corrected to the
synthesized count. No logic has been added to reach the count, and none has
been removed to approach the estimate. The attribute store and the FP32
sequencer with its FMA pipes and reciprocal hold two thirds of the standard
cells.

Table 9 gives the size of each unit in the synthesized netlist of run r33
(``1_2_yosys.v``, the hierarchical netlist before scan insertion and
placement). The table is generated by ``scripts/unit_size.py``, which reads
that netlist, takes the area of every cell and macro from the platform's
slow-corner Liberty files and rewrites the table in place::

    python3 scripts/unit_size.py --run r33 --spec doc/specification.rst \
        --netlist build/flow/results/asap7/cau/base/1_2_yosys.v

Each cell is counted once, in the innermost module of a unit that contains
it. Flops are the cells whose Liberty description holds a flip-flop. Clock
gates count in the unit that instantiates them. The crossing holds the three
handshake synchronizers and the reset synchronizer of section 6. The top
level holds the three reset flops that follow the synchronizer (section 6),
the 16 ``scan_out`` buffers and the tie cell that drives them until the
chains are stitched. The totals equal those of the synthesis statistics of
the same run (78,716 cells, 21,313.0 um2).

.. size table, written by scripts/unit_size.py

Table 9. Size by unit, synthesized netlist of run r33.

===============================  =========================================  ======  ======  ========
Unit                             Modules (instances)                         Cells   Flops  Area um2
===============================  =========================================  ======  ======  ========
memory port                      ``cau_mem_port``                           10,628   3,018   1,604.6
matrix cache                     ``cau_matrix_cache``                        3,948     580     496.5
FP32 sequencer and operand file  ``cau_fp_seq``, ``cau_operand_file``        6,142   1,547     890.5
FMA pipes and reciprocal         ``cau_fma`` (2), ``cau_recip``             18,287   1,762   2,368.2
ray store                        ``cau_pending``                               323      55      39.5
intake                           ``cau_intake``                              7,095   1,690     947.0
attribute store and banks        ``cau_attr_store``, ``cau_attr_bank`` (8)  28,414   6,500   4,345.9
query                            ``cau_query``                               2,012     385     241.4
AHB slave and registers          ``cau_ahb_slave``, ``cau_regs``             1,809     370     242.4
crossing                         ``cau_sync`` (3), ``cau_reset_sync``           23       8       3.5
top level                        ``cau``                                        23       3       2.3
**standard cells**                                                          78,704  15,918  11,181.8
SRAM ``fakeram_256x64``          ``cau_sram_256x64``                             8       0   5,503.8
SRAM ``fakeram7_64x256``         ``cau_sram_64x256``                             3       0   4,552.2
SRAM ``fakeram7_64x28``          ``cau_sram_64x28``                              1       0      75.2
**total**                                                                   78,716  15,918  21,313.0
===============================  =========================================  ======  ======  ========

.. end of size table

The SRAM areas are the Liberty areas. The outline of section 7.1 uses the
larger macro footprints of the LEF abstracts (10,374.0 um2).

This specification sets the cell limit at 100,000 cells, twice the
requirements' estimate. The limit is a ceiling for the finished block and
not a size to be reached. It leaves 21,141 cells above the synthesized count
for the clock tree, hold buffers and the repairs after placement and
routing.
