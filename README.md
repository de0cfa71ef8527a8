# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_routed_r18.png" width="800" alt="cau after detailed routing, run r18">

*The base revision as routed (run r18, views at commit `4c374bb`;
ORFS's `final_routing` view, scaled): memory port on the west, matrix
cache and FP32 sequencer, ray store, and the eight attribute banks in four
pairs toward the east. The ECO revision is `doc/images/cau_eco_routed_r18.png`,
with the return pins at the west end of the south edge.*

## Status

Both revisions pass the sign-off command with the release bars
(`SIGNOFF PASS` on `cau` and `cau_eco`, run r18's views, commit `954a5fc`),
and the project's own checks pass but for three clock aims of
`scripts/clock_report.tcl`. Release 1.0 has not been made and `v1.0` is not
tagged: no `make signoff` has yet run from a clean checkout with an empty
`build/` on the present flow, and r18's routed database was made partly by
hand (below). The RTL is frozen at commit `d661328` with `FMA_PIPES` = 2.

The last sign-off is run r18 (`runs/r18_routed_fix.rst`). It reused run
r17's databases through detailed routing, and ran the routed repair stage
(commit `2e58a0c`), the new fix stage (two rounds, the first by an earlier
form of the stage, the second and the stamp by hand, as the record states),
the final stage, views, the ECO revision and the sign-off of both revisions
(commit `4c374bb`). Both sign-off runs (with `--record`) failed only on four
`signoff/pending` rows that nothing failed under any more (routing, drc,
lvs, slew):

    SIGNOFF FAIL cau (not signed off): 24 passed; failed: routing, drc, lvs, electrical; ...
    SIGNOFF FAIL cau_eco (not signed off): 25 passed; failed: routing, drc, lvs, electrical; ...

Those rows are removed (commit `954a5fc`), and `signoff run --release` was
then run on both levels at that commit. Its last lines:

    SIGNOFF PASS cau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What r18 closed against r17: the sign-off routing, DRC and LVS checks pass
on both revisions. Their thousands of markers in r16 and r17 came chiefly from the
routed repair extracting parasitics before writing its database, which
dropped all but 1,038 of the router's patches (r18 keeps 173,561); the database is now
written first. With the patches kept, the router's incremental mode works,
and a fix stage after the routed repair routes only the changed nets: it
took setup from -53.3 ps to +11.1 ps in two rounds, the second after
splitting a 107-load net on every failing path. Slew passes at every
corner. The ECO revision now estimates its moved nets, repairs its return
paths before routing (-22.1 to +56.5 ps) and routes only its changed nets.

Closed (sign-off, r18, both revisions unless marked):
- RTL of every unit, reference model and self-checking testbench: lock, design, bench (16 of 16), coverage and mutants pass
- setup at SS in both modes on extracted parasitics: +11.1 ps (base), +10.4 ps (ECO); hold at SS, TT and FF in both modes, shift paths and `scan_out` included: +3.8 ps
- routing (router's checker afresh and trace: no marker), drc, lvs (GDS traced to the cells' pins)
- slew, capacitance and port buffers at every corner (electrical)
- rtl, structure, crossings, equiv, gate simulation of the routed netlist, power (88.0 mW at TT on the workload), parasitics, sdc, constrained, exceptions, placement, grid, design, corners, macros
- static IR drop 1.50% on VDD and 1.77% on VSS against 2%
- ECO revision: frozen (clock tree, logic, outline, pins but the moved ones) and its goal of at most 2,500 changed cells (166); return inputs at 490 ps and query outputs at 515 ps met
- the sign-off `clocks` check (port registers about the mean arrival, clock-pin slew at TT)
- scan shift, reset check with unknown values, design figures and their fault runs pass
- outline frozen: core 376.272 x 83.700 um, die 380.592 x 88.020 um
- CI (`.ci/run`): test, unit benches, model checks, placement, `signoff --early`, floorplan check and its failing case; 7 of 7 steps pass, about 18 minutes on this machine at commit `274d9b0`

Open (rows of `signoff/pending`, or listed here):
- local skew 77.1 ps at SS against the aim of 30 ps (the clock report counted core_clk's 30 ps setup uncertainty up to r18 and read 107.1 ps; corrected at commit `b9ad344`), `u_matrix_cache/u_rows_01` 20.9 ps late at SS against 20 ps, and clock-pin slew 60.5 ps at FF on one clock gate against 60 ps (`scripts/clock_report.tcl`; the sign-off checks pass)
- release 1.0: a `make signoff` from a clean checkout of the release commit, about six hours on this machine, has not been run on the present flow; r18's database was made partly by hand (above), so its figures are not yet those of a clean run
- the flow's margin of 20 ps before routing: global route ended at -6.2 ps in r17 (r18 reused it); the threshold swaps that end the global-route stage upsize cells with no legalization after them (mended in the routed repair)
- the routed repair stage's slew margin of 20% put a buffer on the 107-load net and lost 59 ps of setup to its full reroute; the fix stage recovers it, but the repair stage and the fix stage's first round could be made cheaper
- repeated code: the loop that destroys a net's wires stands in both `flow/incremental.tcl` and `flow/incremental_route.tcl`, and the ECO's routing step repeats a part of the routed repair (the `duplicates` tool); the hold repair and the list of cells to route again are shared procedures since commit `187c083`
- the sign-off `ir` check counts each SRAM's power twice (`doc/integration.rst`, section 5)

## Targets

Figures are from run r18's sign-off (views at commit `4c374bb`) on
extracted parasitics unless marked.

| Target | Limit | Measured (r18) | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | base +11.1 ps, ECO +10.4 ps; r17's flow: +22.8 placed, +9.9 after the tree, -6.2 at global route, -44.1 routed; r18: -53.3 after the routed repair, -37.5 and +11.1 after the fix rounds (flow reports) | sign-off `slack` |
| hold, SS/TT/FF, both modes | slack >= 0 | +3.8 ps (FF) | sign-off `slack` |
| slew, capacitance, port buffers | at most 320 ps; Liberty limits; a buffer at each port | met | sign-off `electrical` |
| port registers about the mean clock arrival | within 47 ps | met | sign-off `clocks` |
| clock-pin slew, typical corner | at most 60 ps | met at TT (worst clock slew 46.3 ps); 60.5 ps at FF | sign-off `clocks`; `scripts/clock_report.tcl` |
| local skew on register paths | at most 30 ps | 77.1 ps (SS), 60.9 ps (FF), r18's views read by the report of commit `b9ad344` | `scripts/clock_report.tcl` |
| SRAM clock offset, SS | banks 20 to 60 ps early, others within 20 ps | banks met; `u_rows_01` 20.9 ps late | `scripts/clock_report.tcl` |
| static IR drop | at most 2% | 1.50% VDD, 1.77% VSS (12.4 mV) | sign-off `ir` |
| power, TT, workload | | 88.0 mW (ECO 88.1 mW) | sign-off `power` |
| routing, DRC, LVS | no violation | met, both revisions | sign-off `routing`, `drc`, `lvs` |
| global route overflow | 0 | 0 (r17, reused) | flow |
| SLVT share | at most 25% | 24.7% | `scripts/design_figures.tcl` |
| cells | ceiling 100,000 | 88,529 | `scripts/design_figures.tcl` |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants, coverage | 85%/70%, 90% | pass | sign-off `mutants`, `coverage` |
| ECO: return input 490 ps, query output 515 ps | slack >= 0 | return +60.0 ps setup, +12.4 ps hold; query +239.4 ps, +28.0 ps (ECO stage's report on its extraction); sign-off setup +10.4 ps over the whole block | `eco/report.tcl`; sign-off `slack` |
| ECO changed data-path instances | at most 2,500 | 166 (sign-off), 138 (ECO stage: 28 resized, 110 moved) | sign-off `goals`; `eco/edit.tcl` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | case files, the unit benches of each part and the gate-level benches |
| `constraints/` | SDC files by mode (`func`, `scan`) and the flow's own |
| `flow/` | ORFS settings, Tcl hooks and the floorplan generator |
| `eco/` | the ECO revision's edit, routing and report scripts and its constraint patch |
| `scripts/` | the project's own checks: floorplan, design figures, clock report, scan shift, reset with unknown values |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, testbench |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of every check
that it makes), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3.11.

## Use

The test command, which CI runs, is:

    make test

It runs `signoff run signoff/cau.toml --only lock,design,bench`, then the
mutant and coverage checks (on a design list without any bench run that
`signoff/pending` lists as failing, `scripts/mutant_design.py`; today that
list is empty). CI (`.ci/run`) also runs the unit benches, the model and
generator checks, the flow through detailed placement, `signoff run --early`
on the placed database and the floorplan check.

The flow runs by stage, each redone when the content of its inputs changes:

    make synth floorplan place     # through detailed placement
    make cts grt route             # clock tree, global and detailed routing
    make repair                    # repair on extracted parasitics, every net routed again, fill
    make fix                       # last repair on the repair stage's extraction, changed nets
                                   # routed alone, in rounds (FIX_ROUNDS, default 3)
    make final views               # GDS; GDS, LEF, Liberty and SPEF per corner, netlist,
                                   # SDC per mode and pin table in build/cau
    make eco                       # ECO revision on the base's routed database, views in build/cau_eco
    make -j2 signoff               # both revisions: the sign-off command on cau and cau_eco
                                   # with --record, and the project's own checks on both
                                   # (NUM_CORES=8 SIGNOFF_JOBS=6). Under `make signoff` the
                                   # base's sign-off waits for the ECO revision, since the ECO's
                                   # router (about 33 GB) and a sign-off run (about 16 GB) do not
                                   # fit this machine's 47 GB side by side; with -j2 the two
                                   # sign-offs then run side by side.
    make pin-tables                # pin, edge, layer and position of each revision
    make early                     # signoff --early on the placed database
    make check-floorplan           # floorplan and scan targets
    make check-floorplan-bad       # the same check, seen to fail on a turned SRAM
    make congestion-image          # global-route congestion map (build/flow/grt/congestion.png)
    make ir-map                    # drop map of each rail from a sign-off ir run
    make grid-report               # straps, cuts and track shares of the grid
    make unit                      # unit benches of each part

Each stage's settings include the thread count (`NUM_CORES`), because runs
repeat exactly only at a fixed count, so any target called with another
count starts again from placement.
