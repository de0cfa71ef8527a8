# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_routed_r13.png" width="800" alt="cau after detailed routing, run r13">

*The block after detailed routing (run r13 at commit `17e8ab6`; the picture is
ORFS's `final_routing` view, scaled): memory port on the west, matrix cache
and FP32 sequencer, ray store, and the eight attribute banks in four pairs
toward the east. The placement by unit is in `doc/images/cau_placed_r11.png`
and the global-route congestion map in `doc/images/cau_congestion_r13.png`
(`flow/congestion_image.tcl`).*

## Status

The design is **not signed off**. The RTL is frozen at commit `d661328` with
`FMA_PIPES` = 2. Run r13 (`runs/r13_signoff_pass.rst`) is the first
`make signoff` that ran end to end from a clean checkout with an empty
`build/`: at commit `17e8ab6` it synthesized, placed, built the clock tree,
routed with no violation left by the router, streamed the GDS, wrote the
hand-off views and ran `signoff run signoff/cau.toml` whole, then the
project's own checks. Its last line was `SIGNOFF FAIL cau (not signed off):
24 passed; failed: ir, slack, clocks, electrical, record`. None of these was
on the pending list when the run started; ir, slack, clocks and electrical
now stand in `signoff/pending` with their figures, and record failed since
`runs/signoff.csv` had no row yet. A second run on the same views with
`--record` wrote that file and ended `SIGNOFF FAIL ... failed: electrical;
open: ir, slack, clocks`: electrical's port-buffer item (the scan_out
ports), listed only in the report, has had its pending row since, and
`--only electrical` then read OPEN. No whole run has been made with the
full pending list. Every other check passed, among
them drc, lvs, routing, equiv, rtl, gatesim, sdc, constrained, exceptions
and the function checks.

Closed (r13 unless marked):
- RTL of every unit, reference model and self-checking testbench: lock, design and bench pass (`make test`; in r13 the sign-off bench check passed 16 of 16 items on the frozen RTL)
- mutants (29 of 30 and 19 of 20) and coverage (100% of lines and branches, one exclusion with its reason)
- outline frozen from the synthesis: core 376.272 x 83.700 um, die 380.592 x 88.020 um (specification, section 7)
- routing: detailed routing ends with no violation (10 passes, 2 h 23 min on 12 threads); sign-off `routing`, `drc` and `lvs` pass (`drc` read 71 of the die's 351 windows, as the command samples them)
- sign-off on the routed views: placement, size, grid, structure, design, crossings, equiv, rtl, gatesim (24 of 24), macros, parasitics, corners, power pass
- the project's own checks: design figures pass (93,809 cells, 67.8%, 20.8% SLVT), the scan shift passes through all 16 chains (15,879 flops) of the routed netlist, the reset check passes; the clock report fails (below)
- CI (`.ci/run`): test, unit benches, model checks, placement, `signoff --early`, floorplan check and its failing case; 7 of 7 passed at commit `4cbe0cc` in a fresh clone with an empty HOME (31 minutes)

Open (each is a row of `signoff/pending` or listed here):
- setup: core_clk -270.3 ps at SS in mode func (2,106 endpoints), worst from `u_pending/issue_pointer[0]` to an SRAM write-data pin of `u_matrix_cache/u_row_2`; -242.8 ps already at global route, where a flop's QN drove a long new scan wire unrepaired (r13, section 3)
- hold: -105.8 ps at SS and -101.9 ps at FF (2,054 endpoints at FF), the worst on a shift path; the tree step had -3.2 ps, and no repair runs after it
- electrical: 878 pins over the 320 ps slew limit at SS, the worst on SI pins at the end of long scan wires (730.6 ps), 2 to 3 outputs over their capacitance limit in `u_mem_port`, and the 16 scan_out ports reached by logic with no buffer between
- IR drop: 2.68% on VDD and 5.71% on VSS against 2%
- clocks (sign-off): core_clk port registers up to 114.7 ps from the mean arrival at SS against 47.15 ps (436 of 1,006), and clock-pin slew 110.7 ps at TT against 60 ps (45 pins)
- the clock tree: the stock builder clocks the 195 clock gates on a tree of their own, so clock-gate enables lose setup and registers spread widely; port registers, clock-pin slew and SRAM clock offsets miss their bounds (`scripts/clock_report.tcl`, below); no trunk along mid-depth as the plan has it
- the planned size: 77,936 placed cells before the tree, 93,809 after it (12,551 hold buffers), against about 50,000
- a fix found in r13 is committed after it and has had no full run: the chains are now reordered before the repairs of the tree step (global-route setup -182.8 ps against -242.8 ps on the same placement)
- the ECO revision has not been started


## Targets

Figures are from run r13 at commit `17e8ab6` (`make signoff` from a clean
checkout) unless marked otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | +20.5 ps placed (ideal clocks); -66.2 ps after the tree; -242.8 ps at global route; -270.3 ps routed (2,106 endpoints) | r13, sign-off `slack` |
| fabric_clk setup | slack >= 0 at 1876 ps | +381.8 ps placed; +33.4 ps after the tree; -70.4 ps at global route | r13 |
| hold | slack >= 0 | -3.2 ps after the tree and 12,551 hold buffers; routed -105.8 ps (SS), -101.9 ps (FF, 2,054 endpoints) | r13, sign-off `slack` |
| scan_out hold | slack >= 0 | -16.7 ps at FF (103 of 358 endpoints) | sign-off `slack` |
| slew | at most 320 ps | 878 pins over at SS, worst 730.6 ps on an SI pin | sign-off `electrical` |
| capacitance | Liberty limits | 2 outputs over at SS, worst 26.35 fF against 23.04 fF | sign-off `electrical` |
| static IR drop | at most 2% | 2.68% VDD, 5.71% VSS | sign-off `ir` |
| port registers about the mean clock arrival | within 47 ps | 114.7 ps (SS), 106.7 ps (TT), 100.7 ps (FF); 81.7 ps (SS) on placement parasitics | sign-off `clocks`; `scripts/clock_report.tcl` |
| core_clk skew | | 176.5 ps (SS), 138.7 ps (FF); insertion 329.3 to 505.8 ps (SS) | `scripts/clock_report.tcl`, r13 |
| clock-pin slew, typical corner | at most 60 ps | 110.7 ps at TT on a register clock pin (45 pins over); 239.6 ps at FF on an SRAM clock pin | sign-off `clocks`; `scripts/clock_report.tcl` |
| SRAM clock offset | about 40 ps early | -78.6 to +81.7 ps (SS), 19 of 24 readings outside 20 to 60 ps | `scripts/clock_report.tcl`, r13 |
| detailed routing | no violation | 0 after 10 passes; sign-off `routing`, `drc`, `lvs` pass | r13 |
| utilization of the synthesized netlist | 53% | 53.0% (11,193.2 um2 in 31,494 um2 less 10,374 um2) | r13 floorplan |
| utilization | | 58.6% placed, 67.8% after the tree | r13 |
| core outline | about 4.5:1 | 376.272 x 83.700 um (4.50:1) | r13 |
| SLVT share | at most 25% | 24.0% placed, 20.8% after the tree | r13 |
| placed instances | about 50,000 | 77,936 cells placed, 93,809 after the tree | r13 |
| global route overflow | 0 | 0 (usage 38.8%) | r13 |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| one-bank candidate interval | 24 | 24 | bench `same_bank` |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off `mutants` (r13) |
| coverage of lines and branches | 90% | 100%, 100% | sign-off `coverage` (r13) |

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
    make cts grt route final       # clock tree, global and detailed routing, GDS
    make views                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC in build/cau
    make signoff                   # views, the sign-off command and the project's own checks
                                   # (r13 ran it as: make signoff SIGNOFF_JOBS=8)
    make early                     # signoff --early on the placed database
    make check-floorplan           # floorplan and scan targets
    make check-floorplan-bad       # the same check, seen to fail on a turned SRAM
    make congestion-image          # global-route congestion map (build/flow/grt/congestion.png)
    make unit                      # unit benches of each part
