# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_routed_r17.png" width="800" alt="cau after detailed routing, run r17">

*The block after the routed repair stage (run r17 at commit `aa8f99b`;
ORFS's `final_routing` view, scaled): memory port on the west, matrix
cache and FP32 sequencer, ray store, and the eight attribute banks in four
pairs toward the east. The global-route congestion map is
`doc/images/cau_congestion_r17.png`.*

## Status

The design is **not signed off**, and release 1.0 has not been made. The RTL
is frozen at commit `d661328` with `FMA_PIPES` = 2. The last sign-off is run
r17 (`runs/r17_full_flow.rst`), started from an empty `build/`. Its flow ran
at commit `75eba3d` to detailed routing and its routed repair stage, final
database, views and sign-off of the base revision at commit `aa8f99b`. The
sign-off of the base revision ended
`SIGNOFF FAIL cau (not signed off): 15 passed; failed: gatesim, equiv, rtl,
structure, crossings, power, ir, parasitics, slack, electrical; open:
routing, drc, lvs`. Of the failed checks, all but `electrical` failed only
on `signoff/pending` rows of r16 that nothing failed under any more, and
those rows are removed. The ECO revision's routing was stopped by the
machine's memory limit while the base revision's sign-off ran beside it,
so the ECO revision has no r17 sign-off yet. `signoff run --release` was
not run on either level.

What r17 closed against r16: the routed netlist reads in Yosys and Icarus
(rtl, structure, crossings, equiv, power, gate simulation, scan shift and
reset check pass), setup is met (+6.3 ps), the `scan_in` port buffers are
in place, and the tie cells no longer make slew misses.

Closed:
- RTL of every unit, reference model and self-checking testbench: sign-off lock, design, bench (16 of 16), coverage and mutants pass (r17)
- setup at SS in both modes on extracted parasitics, +6.3 ps; hold at SS, TT and FF in both modes, shift paths and `scan_out` included, +4.0 ps (r17)
- rtl, structure, crossings, equiv, gate simulation of the routed netlist, power (88.0 mW at TT on the workload), parasitics (r17)
- static IR drop 1.51% on VDD and 1.77% on VSS against 2% (r17)
- the designed core_clk tree: sign-off `clocks` passes (port registers about the mean arrival, clock-pin slew at TT), hold buffers 4.8% of the cells at global route
- capacitance, port buffers, sdc, constrained, exceptions, placement, grid, design, corners, macros and goals pass (r17)
- scan shift, reset check with unknown values, design figures and their fault runs pass (r17)
- outline frozen: core 376.272 x 83.700 um, die 380.592 x 88.020 um
- CI (`.ci/run`): test, unit benches, model checks, placement, `signoff --early`, floorplan check and its failing case; 16 minutes on this machine at commit `75eba3d`

Open (rows of `signoff/pending`, or listed here):
- routing and drc: the sign-off rules find Min_Area on M2, corner spacing on M3 and M4, V1 enclosure by M2 and corner spacing on M2 and M3 by the thousand, although the router ends with no violation; r17 routed every net afresh and got the same rules, so the cause lies in the router's rules or in the GDS and is not yet found
- lvs: 9 database wires on M2 missing from the GDS, 3 nm jogs with zero extension in the DEF
- slew: 41 pins over 320 ps at SS (worst 351.6 ps), made by routing every net again after the repair
- local skew 108.6 ps at SS against 30 ps, `u_matrix_cache/u_rows_01` 23.6 ps late at SS against 20 ps, clock-pin slew 60.6 ps at FF (`scripts/clock_report.tcl`)
- the flow's margin of 20 ps before routing: global route ended at -6.2 ps; the threshold swaps that end the global-route stage also upsize cells with no legalization after them (ten overlapping pairs, mended in the routed repair)
- the ECO revision: no r17 sign-off (its routing was stopped by the memory limit); in r16 it met both new port budgets with 138 moved cells
- release 1.0: no tag, since the release bars cannot pass with the misses above

## Targets

Figures are from run r17 (base revision, commit `aa8f99b` for the routed
stages), sign-off on extracted parasitics unless marked. The ECO rows are
from run r16.

| Target | Limit | Measured (r17) | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | +6.3 ps; +22.8 placed, +9.9 after the tree, -6.2 at global route, -44.1 routed before repair (flow reports) | sign-off `slack` |
| hold, SS/TT/FF, both modes | slack >= 0 | +4.0 ps | sign-off `slack` |
| slew | at most 320 ps | 41 pins over at SS, worst 351.6 ps | sign-off `electrical` |
| capacitance, port buffers | Liberty limits; a buffer at each port | met | sign-off `electrical` |
| port registers about the mean clock arrival | within 47 ps | met | sign-off `clocks` |
| clock-pin slew, typical corner | at most 60 ps | met at TT; 60.6 ps at FF | sign-off `clocks`; `scripts/clock_report.tcl` |
| core_clk insertion | about 200 ps at SS | 283.5 ps mean at global route | `scripts/clock_report.tcl` |
| local skew on register paths | at most 30 ps | 108.6 ps (SS), 88.2 ps (FF) | `scripts/clock_report.tcl` |
| hold buffers | a few per cent of cells | 4.8% at global route | `scripts/clock_report.tcl` |
| SRAM clock offset, SS | banks 20 to 60 ps early, others within 20 ps | banks met; `u_rows_01` 23.6 ps late | `scripts/clock_report.tcl` |
| static IR drop | at most 2% | 1.51% VDD, 1.77% VSS | sign-off `ir` |
| power, TT, workload | | 88.0 mW | sign-off `power` |
| routing, DRC, LVS | no violation | router 0; sign-off rules fail by the thousand, 9 wires missing from the GDS | sign-off `routing`, `drc`, `lvs` |
| global route overflow | 0 | 0 (36.2% used) | flow |
| SLVT share | at most 25% | 24.7% at global route | flow; `scripts/design_figures.tcl` |
| cells | ceiling 100,000 | 80,097 placed, 88,270 at global route | flow |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants, coverage | 85%/70%, 90% | pass | sign-off `mutants`, `coverage` |
| ECO: return input 490 ps, query output 515 ps | slack >= 0 | r16: return +142.0 ps setup, +29.7 ps hold; query +217.9 ps, +28.3 ps (flow report on the ECO's SPEF) | `eco/report.tcl` |
| ECO changed data-path instances | at most 2,500 | r16: 138 moved | `eco/edit.tcl` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | case files, the unit benches of each part and the gate-level benches |
| `constraints/` | SDC files by mode (`func`, `scan`) and the flow's own |
| `flow/` | ORFS settings, Tcl hooks and the floorplan generator |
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
    make signoff                   # both revisions: the sign-off command on cau and cau_eco
                                   # with --record, and the project's own checks on both
                                   # (NUM_CORES=8 SIGNOFF_JOBS=6). Run it without -j: the ECO's
                                   # router (about 33 GB) and a sign-off run (about 16 GB) do
                                   # not fit this machine's 47 GB side by side.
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
