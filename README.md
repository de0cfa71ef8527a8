# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_placed_r07.png" width="800" alt="cau after detailed placement, run r07">

*The block after detailed placement (run r07, written by `flow/layout_image.py`):
memory port on the west, matrix cache, FP32 sequencer (red), ray store, and the
eight attribute banks in four pairs toward the east.*

## Status

The design is **not signed off**. The RTL is complete at full size with
`FMA_PIPES` = 2 and passes 11 of its 12 bench runs. The flow runs through
detailed placement on a designed floorplan, where setup is met with 20.1 ps of
margin at SS. Clock tree, routing, GDS, the full sign-off and the ECO revision have not
been run yet.

Closed:
- RTL of every unit, reference model and self-checking testbench (`signoff run --only lock,design,bench`: lock, design pass, bench open on one listed miss)
- mutants (29 of 30 and 19 of 20) and coverage, on the bench without the failing run
- constraints for modes `func` and `scan`, and `signoff run --early` on the placed database (lock, placement, sdc, constrained and exceptions pass)

Open (each is a row of `signoff/pending` or listed here):
- `same_bank`: full-demand candidates that all write one bank come once per 51.4 cycles against 24
- hold at FF not yet repaired (-13.3 ps with ideal clocks before the clock tree)
- the planned size: 76,706 placed cells against about 50,000
- `mem_req_tag[5]` is constant in the RTL, so synthesis ties it low and no flop drives it
- congestion: the placer's estimate ends at 1.26 with 3.1% of its tiles overflowed, and no global route has finished
- clock tree, routing, GDS, IR drop, DRC, LVS, gate simulation, equivalence and the ECO revision: not run

## Targets

Flow figures are from run r07 (`runs/r07_margin_vt_share.rst`, flow scripts of
commit d9d028f), which run r08 repeated exactly from synthesis with `make place`; bench, mutant and coverage figures are from commit b0e3366.
Setup and hold are at placement with ideal clocks, so none of them is a
sign-off figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | +20.1 ps, TNS 0 | r07 |
| fabric_clk setup | slack >= 0 at 1876 ps | +185.8 ps | r07 |
| hold, FF | slack >= 0 | -13.3 ps before the clock tree, not repaired | r07 |
| port paths in the flow (query out at 515 ps) | slack >= 0 | input +67.5 ps, output +229.0 ps | r07 |
| utilization of the synthesized netlist | 53% | 53.0% (10,941 um2 in 31,021 um2 less 10,374 um2 of macros) | r07 floorplan |
| utilization after placement | | 58.5% | r07 |
| core outline | about 4.5:1 | 373.0 x 83.2 um (4.49:1) | r07 |
| SLVT share | at most 25% | 24.0% | r07 |
| placed instances | about 50,000 | 76,706 cells | r07 |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| one-bank candidate interval | 24 | 51.4 | bench `same_bank` (miss) |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `make mutant-check` |
| coverage of lines and branches | 90% | passes | `make mutant-check` |
| static IR drop | 2% per rail | not run | |
| DRC, LVS | kit deck clean | not run | |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | case files and the unit benches of each part |
| `constraints/` | SDC files by mode (`func`, `scan`) and the flow's own |
| `flow/` | ORFS settings, Tcl hooks and the floorplan generator |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, testbench |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of every check
that it makes), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3.11.

## Use

The test command, which CI runs, is:

    make test

It runs `signoff run signoff/cau.toml --only lock,design,bench`, then the
mutant and coverage checks on a design list without the bench runs that
`signoff/pending` lists as failing (`scripts/mutant_design.py`), because those
checks need every run to pass with no mutant on. CI (`.ci/run`) also runs the
unit benches, the model and generator checks, the flow through detailed
placement, `signoff run --early` on the placed database and the floorplan
check.
The flow runs by stage:

    make synth floorplan place     # through detailed placement
    make early                     # signoff --early on the placed database
    make check-floorplan           # floorplan and scan targets
    make check-floorplan-bad       # the same check, seen to fail on a turned SRAM
    make unit                      # unit benches of each part
