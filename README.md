# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_placed_r11.png" width="800" alt="cau after detailed placement, run r11">

*The block after detailed placement (run r11, written by `flow/layout_image.py`):
memory port on the west (fenced), matrix cache, FP32 sequencer (red, unfenced),
ray store, and the eight attribute banks in four pairs toward the east.*

## Status

The design is **not signed off**. The RTL is frozen at commit `d661328` with
`FMA_PIPES` = 2 and passes all 12 bench runs, coverage and mutants. The first
full pass (run r11) went from a clean checkout through synthesis, placement
and the clock tree with `make signoff`. That run was stopped in its
global-route repair, which had not moved the worst path in an hour, and
routing was continued from its clock tree database with that repair skipped
(now the flow's setting). Detailed routing left 49,392 violations after its
first pass and was stopped during the second, so there is no routed
database, GDS or hand-off view yet, and no `make signoff` has run to its
end.

Closed:
- RTL of every unit, reference model and self-checking testbench: lock, design and bench pass (`make test`)
- mutants (29 of 30 and 19 of 20) and coverage (100% of 1,096 lines and 376 branches)
- outline frozen from the synthesis: core 376.272 x 83.700 um, die 380.592 x 88.020 um (specification, section 7)
- placement at the real clock: +20.5 ps at SS with ideal clocks, 24.0% SLVT (r11)
- global routing without overflow (r09, r11)
- `signoff --early` on the clock tree database: lock, placement, constrained, exceptions and sdc pass
- on the clock tree netlist standing in for the final one: equiv, rtl, gatesim (24 of 24), macros, placement, structure and crossings pass (the last two after mending their entries)
- the project's own checks on the clock tree database: design figures pass, the scan shift passes through all 16 chains (15,879 flops), the reset check passes; the clock report fails (below)
- CI (`.ci/run`): test, unit benches, model checks, placement, `signoff --early`, floorplan check and its failing case; 7 of 7 passed at commit `eace8c3` in a fresh clone with an empty HOME (about 32 minutes)

Open (each is a row of `signoff/pending` or listed here):
- the clock tree: the stock builder clocks the 195 clock gates on a tree of their own, so clock-gate enables miss setup (-59.6 ps after the tree) and shift paths miss hold; 16,357 hold buffers were inserted and hold is still -106.8 ps (r10, r11)
- port registers are not within 47 ps of the mean arrival (78.5 ps), and the SRAM clock offsets spread from -79.0 to +81.7 ps at SS against the designed 40 ps
- the planned size: 77,936 placed cells before the tree, 97,624 after it, against about 50,000
- detailed routing: 49,392 violations after the first pass, with the rows filled by hold buffers (69.2% utilization)
- every sign-off check that needs the routed database: grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, and equiv, rtl and gatesim again on the routed netlist
- the clock-gate enables in the intake (-59.6 ps), which a later RTL change could register
- the ECO revision has not been started

## Targets

Figures are from run r11 (`runs/r11_first_full_pass.rst`) at commit `6148b3f`
unless marked otherwise; the bench, mutant and coverage figures are from the
sign-off command's function checks on that commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | +20.5 ps placed (ideal clocks); -59.6 ps after the tree | r11 |
| fabric_clk setup | slack >= 0 at 1876 ps | +381.8 ps placed; +33.2 ps after the tree | r11 |
| hold, FF | slack >= 0 | -106.8 ps after the tree and 16,357 hold buffers; -2.3 ps with the chains reordered (current flow, tree step alone) | r11 |
| port registers about the mean clock arrival | within 47 ps | 78.5 ps (SS), 65.2 ps (FF) | `scripts/clock_report.tcl`, r11 tree |
| core_clk skew | | 176.7 ps (SS), 138.6 ps (FF) | `scripts/clock_report.tcl`, r11 tree |
| clock-pin slew, typical corner | at most 60 ps | 239.6 ps at FF on an SRAM clock pin | `scripts/clock_report.tcl`, r11 tree |
| SRAM clock offset | about 40 ps early | -79.0 to +81.7 ps (SS) | `scripts/clock_report.tcl`, r11 tree |
| detailed routing | no violation | 49,392 after the first pass | r11 |
| utilization of the synthesized netlist | 53% | 53.0% (11,193.2 um2 in 31,494 um2 less 10,374 um2) | r11 floorplan |
| utilization | | 58.6% placed, 69.2% after the tree | r11 |
| core outline | about 4.5:1 | 376.272 x 83.700 um (4.50:1) | r11 |
| SLVT share | at most 25% | 24.0% placed, 20.0% after the tree | r11 |
| placed instances | about 50,000 | 77,936 cells placed | r11 |
| global route overflow | 0 | 0 (usage 32.6%) | r11 |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| one-bank candidate interval | 24 | 24 | bench `same_bank` |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| coverage of lines and branches | 90% | 100%, 100% | sign-off `coverage` |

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
    make early                     # signoff --early on the placed database
    make check-floorplan           # floorplan and scan targets
    make check-floorplan-bad       # the same check, seen to fail on a turned SRAM
    make unit                      # unit benches of each part
