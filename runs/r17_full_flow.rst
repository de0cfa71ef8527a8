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
  cells there. The step's own check passed on ``3_place.odb`` and failed
  (``1 tie cells still drive more than one load``) on a copy in which one
  load was moved to another tie cell's net.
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

4. Global route
===============

The stage took 45 minutes, against 1 h 34 min in r16, and ended with no
overflow (36.19% of the resources used, 909,637 um of wire). Its repair
rounds and threshold swaps ended as Table 2 gives, read from the repair's
own tables (core_clk, SS).

Table 2. Global-route repair steps.

=====================================  =========  ==========================
Step                                   WNS ps     Cells changed
=====================================  =========  ==========================
before repair                                     1,446 endpoints under 20 ps
round 1 setup                          +8.7       214 resized, 53 buffers
round 1 hold                                      399 hold buffers
round 2 setup                          -9.1       654 resized, 23 buffers
round 2 hold                                      425 hold buffers
threshold swaps                        -6.2       638 resized in all
=====================================  =========  ==========================

Table 3. Stage figures at global route.

============================  ========  =======  ========  ========  =======  ======
Stage                         WNS ps    TNS ps   Failing   Hold ps   Cells    SLVT
============================  ========  =======  ========  ========  =======  ======
global route, three steps     -6.2      -19.9    6         -15.6     88,270   24.7%
============================  ========  =======  ========  ========  =======  ======

The six failing endpoints all start at ``u_pending/issue_pointer[5]``. The
worst ends on the enable of ``u_intake/g_slice[2].u_head_gate/u_icg_clone_17``
(1082.7 ps arrival against 1076.5 ps required): the launch register is
clocked at 342.3 ps and the gate clone at 200.4 ps, and the enable crosses
``u_pending`` and ``u_intake`` through 24 stages. The others end on
``u_mem_port/vertex_address`` registers. The flow's margin of 20 ps before
routing is missed by 26.2 ps. In r16 the same stage ended at +6.1 ps with
1 h 34 min of repair.

``scripts/clock_report.tcl`` on ``5_1_grt.odb`` (placement estimates) gave
the figures of Table 4.

Table 4. Clock tree at global route, ps.

===========================  ======================  ======================  ================
Figure                       SS                      FF                      Aim
===========================  ======================  ======================  ================
insertion mean (min, max)    283.5 (251.5, 312.8)    197.8 (174.4, 222.9)    about 200 at SS
skew                         61.3                    48.5
port registers about mean    23.0                    18.7                    47.2
local skew, 2,000 paths      82.5                    67.8                    30
clock-pin slew               64.6                    61.7                    60 (TT)
hold buffers                 4,164 (4.8%)                                    5%
bank SRAM offsets            33.2 to 40.4            20.3 to 27.1            20 to 60 at SS
other SRAM offsets           -13.3 to 10.4           -15.3 to 9.4            -20 to 20 at SS
===========================  ======================  ======================  ================

The congestion map is ``doc/images/cau_congestion_r17.png``.

5. Detailed routing
===================

Detailed routing ran on 12 threads for 45 minutes (peak 32.5 GB), against
1 h 30 min in r16. The passes went from 31,935 violations after the first
to 4,982, 3,931, 128 and 3, and then stayed at one to four through the
64th pass, which ended with one short on M1 at (23.993, 84.686) um between
``u_mem_port/net10266`` and ``u_mem_port/_09417_``, with 749,293 um of wire
and 1,047,709 vias.

The short has a placement cause. ``check_placement`` on ``5_1_grt.odb``
finds ten pairs of overlapping cells, all left by the threshold swaps that
end the global-route repair (``repair_timing -sequence vt_swap``): that
call also upsized 147 cells (``RSZ-0051``: 638 resized, 147 up, 491 VT),
and no legalization follows it. One pair is the short's:
``u_mem_port/place10267`` (BUFx12f, x 23.058 to 24.030 um) over
``u_mem_port/_14607_`` (AND3x1, x 23.706 to 24.030 um) in the row at
y 84.510 um, where a V1 of ``_09417_`` lands on the buffer's output pin.
The same ten pairs stopped the first start of the routed repair stage with
``DPL-0033``, since it locks every cell that it did not change before it
legalizes. The repair stage now places the overlapping cells again with
its own changes and routes their nets again (``cau_overlapping_cells``,
``FLW-0976``); on ``5_2_route.odb`` the 20 cells moved 3.5 um in all,
1.3 um at most. The threshold-swap step of the global-route stage itself
is left as it ran, so that this run rebuilds from its commit; it needs a
legalization after it, or a sequence without the upsizing, in the next
run.

6. Routed repair stage
======================

On the routed database with extracted parasitics, before any repair, the
worst setup slack was -44.1 ps (15 failing endpoints, TNS -103.7 ps) and
the worst hold slack -1.0 ps at FF. Every failing path starts at
``u_pending/issue_pointer[2]`` and ends on write data of
``u_matrix_cache/u_rows_01`` (``wd_in[107]`` the worst). It crosses
``u_mem_port/wire17495``, a BUFx24 that the global-route repair put on a
net of 102 loads (79.2 fF), and reaches ``u_mem_port/_12646_`` 207.5 ps
later on the routed wire.

The stage started three times:

* at f5837ba it stopped on ``DPL-0033`` before routing,
  on the ten overlapping pairs of section 5;
* at the overlap fix, the threshold swaps took setup from -20.2 to
  +15.2 ps (34 swaps, two pin swaps), ``repair_design`` added 26 buffers
  and resized 6 cells, setup repair found no endpoint under its 15 ps
  margin, and hold repair added 126 buffers (hold +5.1 ps); 202 cells
  changed in all. The router then kept the 87,000 routed nets and routed
  the 3,238 nets without wires: the changed nets, those of cells within
  0.3 um of them and those with M1 to M3 wires over them. Its first pass
  counted 1,136,879 violations at 30% and 2,992,692 at its end, reported
  10,743 broken nets (``checkConnectivity break``), and the process ended
  on signal 11 after 13 minutes. The router's own incremental mode cannot
  serve this design, as a plain ``detailed_route`` on the ECO's edit of r13's
  database had shown before (29.7 GB, an hour, ``DRT-1231`` on an
  untouched net, ``runs/eco_r13_trial.rst``);
* at aa8f99b every signal net loses its wires and is routed again on its
  global route, the changed nets on the incremental global router's.

At aa8f99b the stage ran through in about 70 minutes (eight threads). The
repair steps were those of the second start, with the same figures, since
its inputs had not changed. Detailed routing of all 89,802 signal nets
took 59.6 minutes (peak 34.4 GB): 32,144 violations after the first pass,
then 4,778, 3,804, 180, 3 and 0.

Table 5. Routed repair stage (core_clk, SS; hold at FF).

====================================  =========  =========  ========================
Step                                  Setup ps   Hold ps    Cells changed
====================================  =========  =========  ========================
routed, extracted, before repair      -44.1      -1.0
threshold swaps in place              +15.2                 34 swapped
slew, setup and hold repair                      +5.1       26 buffers, 126 hold
                                                            buffers, 6 resized
overlapping cells placed again                              10 moved
after routing again, extracted        +6.3       +4.0       202 changed in all
====================================  =========  =========  ========================

Routing again cost 8.9 ps of setup, within the repair's aim of 15 ps. The
worst path is still ``u_pending/issue_pointer[2]`` to the write data of
``u_matrix_cache/u_rows_01``. The routed picture is
``doc/images/cau_routed_r17.png`` (ORFS's ``final_routing`` view, scaled).

7. Sign-off of the base revision
================================

``signoff run signoff/cau.toml --record`` on the views of r17 ended::

    SIGNOFF FAIL cau (not signed off): 15 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, ir, parasitics, slack, electrical;
    open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Gatesim, equiv, rtl, structure, crossings, power, ir, parasitics and slack
failed only on pending rows of r16 under which nothing failed any more:
the tree's net names let Yosys and Icarus read the routed netlist, setup is
met at +6.3 ps, and static drop is 1.51% on VDD and 1.77% on VSS. Those
rows are removed. What still fails:

* ``electrical``: 41 pins over 320 ps at SS (18 at TT, 46 at FF), worst
  ``u_fp_seq/_3300_/A1`` at 351.6 ps on ``u_fp_seq/operand[329]``, an
  INVx1 that drives two loads over 38 um. The routed repair mended 39 slew
  misses on the first routing's parasitics; routing every net again after
  it changed the wires, and nothing repaired slew after that.
* ``routing`` and ``drc``: Min_Area on M2 (22,414), Corner_Spacing on M3
  (6,452) and M4 (3,251), V1.M2.EN.2 (24,739), M3.S.6 (1,711) and M2.S.6
  (258), on a database that the router had routed afresh with no
  violation. r16 counted the same rules in the same numbers, so they were
  not made by r16's held routing, as its record had supposed; the probe of
  r16 saw the held routing's own damage on top of them.
* ``lvs`` (``gds/wires``): nine database wires on M2 are missing from the
  GDS. The first is a 3 nm jog of ``u_query/_0198_``, written in
  ``6_final.def`` as ``( 224580 * ) ( 224577 * 0 )``, a point with zero
  extension.

The ECO revision was routed beside the sign-off, and its detailed routing,
at 30.6 GB, was stopped by the kernel's out-of-memory killer while the
sign-off used about 13 GB. It was started again alone after the base's
sign-off.

The project's checks on the views: scan shift, the reset check with
unknown values and design figures pass, and each fault run fails as it
must. ``scripts/clock_report.tcl`` fails on four bounds: local skew
108.6 ps at SS and 88.2 ps at FF against 30 ps, ``u_matrix_cache/u_rows_01``
23.6 ps late at SS against 20 ps, and clock-pin slew 60.6 ps at FF on
``u_attr_store/g_bank[0].u_bank/g_entry[3].u_gate/u_icg``.

8. Next run
===========

* Slew after the final routing: a ``repair_design`` on the extraction
  after routing, with its changed nets routed again, or a slew margin in
  the routed repair that covers the change of the wires.
* The sign-off's routing and DRC rules: find which of them the router's
  rules leave out on this design, beginning with Min_Area on M2 and
  V1.M2.EN.2, and why stock blocks show none.
* The zero-extension jogs that the GDS drops.
* The threshold swaps that end the global-route stage need a legalization
  after them, since they also upsize.
* Machine memory: the ECO's routing (about 31 GB) cannot run beside a
  sign-off run; ``make -j2 signoff`` must order them.

9. ECO revision and its sign-off
================================

``make signoff-cau-eco NUM_CORES=8 SIGNOFF_JOBS=6`` ran alone on r17's base
database (commit 0ec05f2, ECO scripts as of aa8f99b). The edit moved the
138 return pins to M5 on the south edge, 3 to 23 um, with their port
buffers, and added 36 hold buffers: 174 changed cells of the 2,500 allowed
(36 added, 0 removed, 0 resized, 138 moved). Every signal net was then
routed again on its global routes.

Return and query paths, worst slack in ps, from the ECO's port reports
(``ports_base``, ``ports_edit`` on the base's extraction, ``ports_final``
on the ECO's own extraction):

=======================  ==========  ==========  ===========
group, check, corner     base        after edit  routed ECO
=======================  ==========  ==========  ===========
return setup SS          112.7       112.7       -22.2 (6)
return hold FF           5.5         10.0        10.9
query setup SS           236.7       236.7       240.8
query hold FF            27.8        27.8        28.1
=======================  ==========  ==========  ===========

The worst routed return path is ``mem_rtn_data[121]`` to
``u_mem_port/return_data[121]``: the port buffer ``hold24637``
(HB4xp67) moved with its pin to the south edge and now drives the rest of
its hold chain at the west edge over a long wire, 11.7 fF at 209 ps slew
and 200 ps of delay. The edit read the base's SPEF alone, in which that
net kept its old, short wire, so the repair saw nothing to mend.

``signoff run signoff/cau_eco.toml`` ended::

    SIGNOFF FAIL cau_eco (not signed off): 24 passed; failed: routing, drc,
    lvs, slack; open: electrical; not applicable: antenna, rebuilt,
    levels, faults, record

* ``routing``, ``drc`` and ``lvs`` passed every rule and failed only on
  the pending rows of the base, under which nothing failed. The ECO's
  database is written straight after routing, without extraction, and its
  DEF holds 173,700 of the router's patches; the base's ``6_final.def``
  holds 1,038. The routed repair of the base extracted parasitics before
  writing its database, and ``extract_parasitics`` drops the router's
  patches (``signoff help layout``, routing). Both databases come from
  the same router on the same rules, so the dropped patches are the
  likely cause of the base's Min_Area, corner-spacing and V1.M2.EN.2
  markers and of its missing M2 jogs; run r18, whose repair writes the
  database before extracting, is the test of it.
* ``slack``: setup -19.2 ps at SS, 7 endpoints, all return registers,
  as above.
* ``electrical``: 64 pins over 320 ps at SS (33 at TT, 50 at FF), worst
  ``u_mem_port/return_data[0]$_DFF_P_/SE`` at 354.5 ps; 32 of them are
  scan-enable pins of the return registers, whose net the full reroute
  drew anew.
* ``frozen``: 5 of 5 items passed; ``goals`` passed with 174 changed
  cells.

The project's checks on the ECO views: scan shift, the reset check and
design figures pass. ``scripts/clock_report.tcl`` fails on local skew
(113.1 ps SS, 91.9 ps FF), ``u_matrix_cache/u_rows_01`` at -24.0 ps, clock
pin slew 60.7 ps at FF, and hold buffers at 5.0% against 5.0% (the base's
tree is frozen, so these are the base's figures).

Routed picture of the ECO revision: ``doc/images/cau_eco_routed_r17.png``
(ORFS's ``final_routing`` view, scaled); the return pins are the group at
the west end of the south edge.

10. Changes for the next run
============================

* The routed repair writes its database before the extraction that reports
  it, and repairs slew and capacitance with 20% margin ahead of the full
  reroute.
* The ECO's edit estimates the nets of the moved pins and port buffers
  from placement (276 nets) over the base's SPEF, repairs slew and
  capacitance over the whole design with 20% margin, and gives the port
  paths 30 ps of setup margin.

The new edit step was tried alone on r17's base database (variant
``ecotest``, 4 threads, about 6 minutes). With the moved nets estimated,
the port report after the moves reads -15.5 ps on the return paths at SS
(5 endpoints), close to the -22.2 ps that routing gave in section 9, where
the old edit read +112.7 ps. The repair then ended at +56.5 ps setup at SS
and +12.9 ps hold at FF on the return paths, query paths unchanged, with
293 changed cells (124 added, 59 resized, 110 moved). The slew pass
inserted 123 buffers and resized 35 cells. The trial was not routed; the
edit's first form, estimating before the incremental router started,
stopped with EST-0104.
