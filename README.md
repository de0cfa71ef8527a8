# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_routed_r25.png" width="800" alt="cau after detailed routing, run r25">

*The base revision as routed (run r25, `make -j2 signoff` of commit
`2534490`; ORFS's `final_routing` view, scaled; run r28's netlist and
extraction are byte for byte r25's but for the date in their headers):
memory port on the west,
matrix cache and FP32 sequencer, ray store, and the eight attribute banks in
four pairs toward the east. The ECO revision is
`doc/images/cau_eco_routed_r25.png`, with the return pins at the west end
of the south edge.*

## Status

The head commit repairs five faults of release 1.2
(`doc/design_review.rst`, section 5, Table 5; `runs/r30_repairs.rst`):

- A memory return of a free tag, sampled at the edge that issues that tag
  again, was taken as the new request's line (`cau_mem_port`).
- A candidate and a query were transferred at the first edge after the
  assertion of `core_rst_n` and lost. The ready flops now clear at the
  assertion, and the interface (section 7) states the lead that an
  assertion needs (`cau_intake`, `cau_query`).
- At four FMA pipes the bank write queue held back full-demand candidates
  whose lanes share a bank. It is now sized from the interval
  (`cau_attr_bank`, specification section 3.2).
- The hand-off views and mode SDCs carried the flow's own `scan_en`
  exceptions. They are now written from the mode files alone, and the views
  from mode `scan` (`flow/mode_sdc.tcl`, `flow/abstract.tcl`).
- The SRAMs' 10% derate left out their setup and hold checks, and now
  covers them (`constraints/cau_common.sdc`).

Each repair has a bench run or an own check that fails on release 1.2 and
passes at the head. The testbench passes all twelve entries, mutants (29 of
30, 19 of 20 in control) and coverage pass, and the top-level bench passes
at three and four pipes. The floorplan now keeps the frozen outline and
memory gap (`flow/floorplan.py`), so the macros stand as before.

The head has not been signed off. Run r30, `make -j2 signoff NUM_CORES=8
SIGNOFF_JOBS=6` from an empty build in a fresh clone at commit `bc51b2d`,
laid the repaired block out through the routed repair, and was stopped
while its first fix round routed the changed nets again. Every stage from synthesis to the fix
stage hashes at the head as in r30; the head changes the final stage's
view and mode-SDC writers. r30's global-route stage ended at -82.1 ps and
its routed repair at -60.0 ps, against -6.2 and -53.3 ps in r19 (Open,
below). The figures from here to the end of the Targets section are
release 1.2's.

### Release 1.2 (run r28)

The figures below are from run r28 (`runs/r28_views_port_drive.rst`), one
`make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6` of commit `efbcc5f` in a
fresh clone whose build was a copy of run r25's; while its fix stage ran,
the clone moved to commit `863f21c`, which changes only two of the
project's checks and adds the list of Liberty files they share, and no
stage hashes them. Every stage's content hash from
synthesis to the routed repair is the same as in r19, the run from a clean
checkout with an empty `build/` (`runs/r19_clean_release.rst`, release
1.0, tag `v1.0`), so r28 began at the fix stage and its databases up to
there are r19's. Its fix stage met setup and hold in one round with the
figures of r25 (`runs/r25_clock_trim.rst`). Release 1.2's RTL is that of
the freeze, commit `d661328`, with `FMA_PIPES` = 2; the head's RTL differs
from it by the three RTL repairs above.

r28 writes the timing views without the ports' driving cells
(`flow/abstract.tcl`). The views of releases 1.0 and 1.1 counted the clock
port's driver into every arc, 8.4 ps at FF and 21.8 ps at SS on each
`core_clk` clock-to-output arc of release 1.1, so a top that timed against them read hold
better than flat timing. `scripts/view_check.tcl` now compares each view's
clock tree paths with flat timing at both corners, and fails on the old
views.

Both revisions pass the sign-off command. r28's own run, with `--record`,
ended:

    SIGNOFF PASS cau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cau_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and `signoff run --release` on both levels (`-j 6` each, side by side,
37 minutes), started from the project at commit `08913f2`, which holds
r28's recorded figures, on r28's views and with the locked limits beside
the project, ended with the lock and record checks passed:

    SIGNOFF PASS cau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is tagged `v1.2` on the commit that records this. It differs
from release 1.1 (tag `v1.1`, run r25) in its timing views alone.

The block is not fully signed off by the project's own bar: the design is
closed only when the project's scripts pass too, and the clock report
fails on one aim, local skew (below). The clock-pin slew aim, 60 ps at
the typical corner on every clock pin, is met: 58.7 ps (ECO 58.8 ps) on
the worst clock gate, as in r25 (`runs/r25_clock_trim.rst`, section 6). r25 closed the SRAM
clock aim: the offset of `u_matrix_cache/u_rows_01` (-20.6 ps at SS in
r19, -15.3 ps in r25, against a window of -20 to 20 ps) came inside its
window by one size step on its branch driver,
which cost 4.8 ps of setup on the block's worst path, the write data into
that SRAM.

The tree attempts after r19 (`runs/r20_clock_trials.rst`,
`runs/r21_clock_layers.rst`, `runs/r23_g3_full_flow.rst`) are recorded
with their figures. The best of them, trial g3 (slew repair after
legalization, trunk, tap and branch nets on M5 to M7), met the clock-pin
slew aim after detailed routing (55.9 ps at FF) and cut local skew to
63.7 ps at SS, but its full-flow runs r23 and r24 left setup at -23.1 ps
after the fix stage, so g3 has no views; it is kept as patches under
`runs/r21/` and `runs/r23/`. Four tree trials of r29 aimed at the
insertion delay (`runs/r29_insertion_trials.rst`); the best, the trunk's
center at the port pin, read 248.0 ps at the tree step against 282.3 ps,
but unbalanced the trunk's halves (local skew 65.1 against 54.1 ps) and
ended global route at -68.3 ps, so none entered the flow.

Closed at the head:
- RTL of every unit, reference model and self-checking testbench: design, bench (16 of 16, twelve entries), coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in control) pass, `make test`
- the top-level bench at three and four pipes, `tests/pipes/run.sh` (4 of 4 runs; `shared_bank` at 12 cycles per candidate at four pipes)
- the SRAM guard band of both modes on the synthesized netlist, `scripts/sram_guard.tcl`, and its failing case
- CI (`.ci/run`): 9 of 9 steps pass at commit `0c37a79` in a fresh clone with an empty home, in 24 min beside run r30

Closed at release 1.2 (sign-off, r28, both revisions unless marked; none of these has been repeated at the head):
- setup at SS in both modes on extracted parasitics: +5.5 ps (base), +6.4 ps (ECO); hold at SS, TT and FF in both modes, shift paths and `scan_out` included: +2.6 ps (base), +2.5 ps (ECO)
- routing (router's checker afresh and trace: no marker), drc, lvs (GDS traced to the cells' pins)
- slew, capacitance and port buffers at every corner (electrical)
- rtl, structure, crossings, equiv, gate simulation of the routed netlist, power (88.0 mW at TT on the workload), parasitics, sdc, constrained, exceptions, placement, grid, design, corners, macros
- static IR drop 1.50% on VDD and 1.77% on VSS against 2%
- ECO revision: frozen (clock tree, logic, outline, pins but the moved ones) and its goal of at most 2,500 changed cells (167); return inputs at 490 ps and query outputs at 515 ps met
- the sign-off `clocks` check (port registers within 37.4 ps of the mean against 47 ps, clock-pin slew 46.3 ps at TT on register clock pins)
- every SRAM clock in its window of the specification (section 6.1, Table 11) at SS, `scripts/clock_report.tcl`
- clock-pin slew at TT on every register, clock-gate and SRAM clock pin: 58.7 ps (base), 58.8 ps (ECO) against 60 ps, `scripts/clock_report.tcl`; the same clock gate reads 60.4 ps at FF and 62.6 ps at SS, printed
- timing views written without the ports' driving cells: each clock's earliest and latest register arrival equal the views' clock tree paths within 0.5 ps at SS and FF on both revisions (`scripts/view_check.tcl`, and its failing case on a moved copy)
- scan shift, reset check with unknown values, design figures and their fault runs pass
- outline frozen: core 376.272 x 83.700 um, die 380.592 x 88.020 um
- the flow runs unattended: the fix stage met setup and hold in its first round in r19, r25 and r28, and nothing was run by hand

Open (rows of `signoff/pending`, or listed here):
- the head is not signed off and has no views: run r30 (`runs/r30_repairs.rst`) was stopped in the routing of its first fix round, whose repair had read -32.2 ps on placement estimates of the changed nets after threshold swaps and then stopped on `GRT-0703` in its upsizing pass, as in r24; the global-route stage ended at -82.1 ps and the routed repair at -60.0 ps (TNS -21,757.7 ps, 872 endpoints), against -6.2 and -53.3 ps in r19; the worst path runs from `u_fp_seq/issue_ready` through the pending queue and the intake's head logic to the memory port's vertex-address enables, with 63 ps of clock skew against it; the SLVT share after the routed repair was 25.9% against 25%; the ECO revision, the views, the sign-off of both revisions and the own checks on routed views (view check, `scripts/reset_ready.tcl`, `scripts/sram_guard.tcl`) have not run at the head
- the readies' fall at a reset assertion was timed only on the floorplan database with placement estimates (254.8 and 249.6 ps at SS against the interface's 335 ps); the routed figure awaits a run of the head
- the view check's new input-arc and exception comparison was run only on a copy of r30's tree-step database with global-route parasitics (old-style views fail, new-style views pass at SS and FF), and the ECO revision's views have not been written the new way
- the flow's stage reports read hold from the first path group that OpenSTA returns, which with the ready flops' asynchronous clears is the removal group, so their hold line (146.0 ps after r30's tree step) is not the block's hold (`flow/stage_reports.tcl`); a change there rehashes every stage from placement, so it waits for the next full run
- the two ready flops have no scan twin and stand outside the scan chains, beside the reset synchronizer's flops (specification, section 6)
- local skew 76.8 ps at SS, 60.5 ps at FF and 65.9 ps at TT against the aim of 30 ps (r28 as r25 and r19, `scripts/clock_report.tcl`, with the 5% derates, which take about 21 ps at SS on a path across the trunk's center); r20's three tree trials reached 53.3 ps at the tree step against 54.1 ps; a fourth attempt, the layer range of r21's trial g3, read 63.7 ps at SS after detailed routing against r19's 81.7 ps there; carried into the full flow (r23, r24) it left setup at -23.1 ps after the fix stage, so it has no views and no sign-off
- insertion delay (pending row `insertion_delay`): 267.3 ps mean at SS (229.2 to 299.7 ps) against the aim of about 200 ps, an aim without a bound, which the clock report prints and does not judge (r28 as r25 and r19); the tree's seven stages across the 376 um core set it, and r29's four trials at the tree step read 277.3, 282.7, 248.0 and 284.2 ps against 282.3 ps there; the best, the center at the port pin, costs 11 ps of local skew because the pin sits in a channel between SRAMs, and ended global route at -68.3 ps (`runs/r29_insertion_trials.rst`)
- the views' clock-to-output arcs read earlier than flat timing: by 10.6 ps (median, SS) and 5.2 ps (FF), and by 49.9 ps at SS on `cand_ready`, because `write_timing_model` leaves out most of the wire from an output's buffer to its pin; `scripts/view_check.tcl` prints these and does not judge them (`doc/integration.rst`, section 7)
- port buffers far from their pins: `cand_ready`'s output buffer stands 101.1 um from its pin and `cand_valid`'s input buffer 116.1 um; `ahb_readyout` and `ahb_rdata[9]` have theirs 35.9 and 29.5 um away (`runs/r28/port_buffer_distance.tcl` on r28's database); not moved, since that is a placement change
- the flow's margin of 20 ps before routing (pending row `flow_margin_before_route`): +9.9 ps after the tree step and -6.2 ps at the end of global route in r19 (and so in r25 and r28); the tree step's repair stops near +10 ps at either margin, on the input `cand_valid` into far clones of the intake's input gate, and r21's trials show the global-route stage ending anywhere between -75.0 and -1.3 ps on the same placement, the swing arising where each repair round legalizes and routes again; r26's trial of a 20 ps tree-step margin ended global route at +18.4 ps with hold +1.1 ps, the best on record but within that swing, and read -30.7 ps once routed and extracted against r19's -44.1 ps, but -87.3 ps after the routed repair's full reroute against r19's -53.3 ps; it has no fix stage, views or sign-off (`runs/r26_margin_trials.rst`)
- the global-route stage ends with cells overlapping (84 in r19, 19 in trial g3): its last step, the threshold swaps, is not legalized; in r22 two overlapping pins left a net unrouted and stopped detailed routing (`runs/r21/grt_legalize_after_swaps.patch` legalizes after the swaps; r23 routed with it and ended detailed routing with no violation, but is not signed off)
- the fix stage's setup repair is judged on placement estimates of every net that it changes: pin swaps read +38.8 and +23.7 ps in r23 and made setup worse once routed (`runs/r23/fix_skip_pin_swap.patch` leaves them out), and its second setup repair stopped on `GRT-0703` at its first move in r24, so the stage repairs by threshold swaps and upsizing alone; r19, r25 and r28 closed in one round without needing more
- the routed repair stage routes every net again (64 of its 84 minutes in r19) and ends 9.2 ps below the routed database's setup, which the fix stage recovers in one round; r27 tried an incremental reroute there (7,065 nets routed again among kept wires) and left 1,175 router violations that 60 passes did not reduce, in 75 minutes of routing, so that change is reverted (`runs/r27_incremental_repair.rst`)
- repeated code: the ECO's routing step repeats a part of the routed repair (the `duplicates` tool); the loop that destroyed a net's wires in `flow/incremental_route.tcl` now calls the one in `flow/incremental.tcl`
- setup margin at release 1.2: the worst path, the write data into `u_rows_01`, had 5.5 ps at sign-off, since the SRAM is clocked 5 ps earlier than in r19 to sit inside its window; the SRAM checks' 10% derate adds 5 ps to that setup time at the head
- the sign-off `ir` check counts each SRAM's power twice (`doc/integration.rst`, section 5)
- the `lock` check was not applicable in r28's own sign-off, run in a clone with no locked limits beside it; the release runs compared them

## Targets

Figures are release 1.2's, from run r28's sign-off and own checks (`make
-j2 signoff` of commit `efbcc5f`, checks at `863f21c`) on extracted
parasitics unless marked. The head has not been signed off, and its layout
figures so far are r30's stage reports (`runs/r30_repairs.rst`); the
candidate interval at four pipes is 12 cycles at the head (bench
`shared_bank`, `tests/pipes/run.sh`).

| Target | Limit | Measured (r28) | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | base +5.5 ps, ECO +6.4 ps; flow reports: +22.8 placed, +9.9 after the tree, -6.2 at global route, -44.1 routed, -53.3 after the routed repair (these as r19), +5.5 after the fix stage | sign-off `slack` |
| hold, SS/TT/FF, both modes | slack >= 0 | +2.6 ps (FF; ECO +2.5 ps) | sign-off `slack` |
| slew, capacitance, port buffers | at most 320 ps; Liberty limits; a buffer at each port | met (worst slew 296.6 ps at FF) | sign-off `electrical` |
| port registers about the mean clock arrival | within 47 ps | 37.4 ps | sign-off `clocks` |
| clock-pin slew, typical corner | at most 60 ps | 58.7 ps on a clock gate (every clock pin); 46.3 ps on register clock pins | `scripts/clock_report.tcl`; sign-off `clocks` |
| local skew on register paths | at most 30 ps | 76.8 ps (SS), 60.5 ps (FF), 65.9 ps (TT) | `scripts/clock_report.tcl` |
| insertion delay, SS | about 200 ps | 267.3 ps mean | `scripts/clock_report.tcl` (not judged) |
| SRAM clock offset, SS | banks 20 to 60 ps early, others within 20 ps | met; `u_rows_01` -15.3 ps | `scripts/clock_report.tcl` |
| static IR drop | at most 2% | 1.50% VDD, 1.77% VSS (12.4 mV) | sign-off `ir` |
| power, TT, workload | | 88.0 mW (ECO 88.1 mW) | sign-off `power` |
| routing, DRC, LVS | no violation | met, both revisions | sign-off `routing`, `drc`, `lvs` |
| global route overflow | 0 | 0 | flow |
| SLVT share | at most 25% | 24.7% | `scripts/design_figures.tcl` |
| cells | ceiling 100,000 | 88,527 | `scripts/design_figures.tcl` |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants, coverage | 85%/70%, 90% | pass | sign-off `mutants`, `coverage` |
| ECO: return input 490 ps, query output 515 ps | slack >= 0 | return +59.6 ps setup, +13.2 ps hold; query +239.9 ps, +28.0 ps (ECO stage's report on its extraction); sign-off setup +6.4 ps over the whole block | `eco/report.tcl`; sign-off `slack` |
| ECO changed data-path instances | at most 2,500 | 167 (sign-off), 139 (ECO stage: 1 added, 28 resized, 110 moved) | sign-off `goals`; `eco/edit.tcl` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | case files, the unit benches of each part, the gate-level benches and the runner of the top-level bench at three and four pipes |
| `constraints/` | SDC files by mode (`func`, `scan`) and the flow's own |
| `flow/` | ORFS settings, Tcl hooks and the floorplan generator |
| `eco/` | the ECO revision's edit, routing and report scripts and its constraint patch |
| `scripts/` | the project's own checks: floorplan, design figures, clock report, timing views, SRAM guard band, readies at a reset assertion, scan shift, reset with unknown values |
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
list is empty). CI (`.ci/run`) also runs the unit benches (with the top-level
bench at three and four FMA pipes, `tests/pipes/run.sh`), the model and
generator checks, the flow through detailed placement, the SRAM guard band
check on the synthesized netlist and its failing case, `signoff run --early`
on the placed database and the floorplan check.

The flow runs by stage, each redone when the content of its inputs changes:

    make synth floorplan place     # through detailed placement
    make cts grt route             # clock tree, global and detailed routing
    make repair                    # repair on extracted parasitics, every net routed again, fill
    make fix                       # last repair on the repair stage's extraction, then the SRAM
                                   # clock trim; changed nets routed alone, in rounds
                                   # (FIX_ROUNDS, default 3)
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
    make unit                      # unit benches of each part, and the top-level bench
                                   # at three and four pipes (tests/pipes/run.sh)

Each stage's settings include the thread count (`NUM_CORES`), because runs
repeat exactly only at a fixed count, so any target called with another
count starts again from placement.

The clock report reads one database, and from a views folder the SPEF
beside it:

    CAU_CLOCK_DB=build/cau/final.odb openroad -exit -no_init scripts/clock_report.tcl
    CAU_CLOCK_DB=build/flow/results/asap7/cau/base/4_cts.odb \
      CAU_CLOCK_GLOBAL_ROUTE=flow/grt_pre.tcl openroad -exit -no_init scripts/clock_report.tcl

The view check reads a views folder at one corner, and the reset and SRAM
guard band checks read a database with its SPEF or a netlist and a mode SDC:

    CAU_VIEWS=build/cau CAU_VIEW_CORNER=fast openroad -threads 4 -no_splash -exit scripts/view_check.tcl
    CAU_RESET_DB=build/cau/final.odb openroad -threads 4 -no_splash -exit scripts/reset_ready.tcl
    CAU_GUARD_DESIGN=build/cau/final.odb CAU_GUARD_SDC=build/cau/cau_func.sdc \
      openroad -threads 4 -no_splash -exit scripts/sram_guard.tcl

The second clock report routes the tree-step database globally in its own session and
reads global-route estimates. Run r21 found that estimate unstable: two
trees that differ by three branch drivers read 65.9 and 76.8 ps of local
skew, so it shows the layers that global routing gives the tree but does
not judge a change of a few picoseconds.

A patch under `runs/` applies to the commit that its record names, such as

    git apply runs/r21/g3_slew_layers.patch    # on commit 187c083 or a commit with the same flow files
