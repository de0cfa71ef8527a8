# Rockling-CAU

Rockling-CAU is the ray-query candidate attribute unit of a GPU shader core. It
stores the fixed fields of each candidate hit for 8 warp slots of 32 lanes,
fetches the instance matrix and triangle vertices when the shader asks for
object-space fields, recomputes the object-space ray and the barycentrics in
FP32 with one reciprocal, and answers query-get reads of one field for a warp
in four beats. It is one flat ASAP7 block named `cau`, with 12 SRAM macros,
clocked at 943 ps.

<img src="doc/images/cau_routed_r34.png" width="800" alt="cau after detailed routing, run r34">

*The base revision at the head as routed (run r34; ORFS's
`final_routing` view, scaled with ImageMagick's `convert -resize
1600x`): memory port on the west, matrix cache and FP32 sequencer, ray
store, and the eight attribute banks in four pairs toward the east. Its
sign-off is open on one check (Status, below). The ECO revision is
`doc/images/cau_eco_routed_r34.png`; release 1.2's pictures are
`doc/images/cau_routed_r25.png` and `doc/images/cau_eco_routed_r25.png`.*

## Status

The head commit repairs five faults of release 1.2
(`doc/design_review.rst`, section 5, Table 5; `runs/r30_repairs.rst`):

- A memory return of a free tag, sampled at the edge that issues that tag
  again, was taken as the new request's line (`cau_mem_port`).
- A candidate and a query were transferred at the first edge after the
  assertion of `core_rst_n` and lost. The reset now passes three flops
  after its synchronizer: the first, its one sampled copy, clears the ready
  flops at the next edge, and the core takes its reset two edges later, so
  at any phase of the assertion the readies are low at the receiver from
  the edge before the core takes it (`rtl/cau.sv`, `cau_intake`,
  `cau_query`; interface, section 7). Both ready flops are scan flops on
  the chains.
- At four FMA pipes the bank write queue held back full-demand candidates
  whose lanes share a bank. It is now sized from the interval
  (`cau_attr_bank`, specification section 3.2).
- The hand-off views and mode SDCs carried the flow's own `scan_en`
  exceptions. They are now written from the mode files alone, and the views
  from mode `scan` (`flow/mode_sdc.tcl`, `flow/abstract.tcl`).
- The SRAMs' 10% derate left out their setup and hold checks, and now
  covers them (`constraints/cau_common.sdc`).

Each repair has a bench run or an own check that fails before it and
passes at the head (`runs/r30_repairs.rst`; for the core reset and the
scan of the ready flops, `runs/r33_reset_edges.rst`, Table 1). The
testbench passes all twelve entries, mutants (29 of 30, 19 of 20 in
control) and coverage (100% of lines and branches) pass, and the top-level
bench passes at three and four pipes. `reset_edge` places its 72
assertions against the query port's ready and fails if fewer than 10
candidates or queries are taken at A1 or at A2 (seed 1: 60 and 43
candidates, 24 and 18 queries). The floorplan keeps the frozen outline and
memory gap (`flow/floorplan.py`), so the macros stand as before.

### Layout and sign-off

The head's layout is run r34 (`runs/r34_slew_repeat.rst`). Run r33
(`runs/r33_reset_edges.rst`) laid out the head's RTL with `make -j2
signoff NUM_CORES=8 SIGNOFF_JOBS=6` from an empty build in a fresh clone
at commit `be9b3c0`, continued after global routing at commit `87fc1ea`
(the fix stage's buffer bypass and one hold mending for the routed repair
and the fix stage), every earlier stage hashing as before. Its sign-off
failed on one pin over the slew limit, `place15008/A` at 346.7 ps at SS
against 320 ps, the far end of 135 um of wire from a BUFx24 that the routed
repair placed, which the fix stage's `repair_design` left as it was. The
fix stage now gives each load pin still over its limit a repeater halfway
to it, and runs another round while any pin is over (`flow/wire_repeat.tcl`).
r34 took r33's databases through the routed repair into a fresh clone at
commit `5977a2d` and ran the fix stage and every later stage again with
the same command. Later commits change only documents, records, pictures,
the pending list and `runs/signoff.csv`. The flow reports:

| Stage | Setup, SS | Hold, FF |
|---|---|---|
| global route, r33 (no overflow) | +2.3 ps | +3.6 ps |
| detailed route (no violation), extracted, r33 | -6.7 ps | -1.0 ps |
| routed repair (every net routed again), r33 | +3.9 ps | +0.5 ps |
| fix stage, r34 round 1 (the only one; no pin over its slew limit) | +8.1 ps | +3.1 ps |

The final stage found no SLVT cell to swap back (19.0% SLVT, 88,999
cells), and the ECO stage moved 138 cells. r34's sign-off of both
revisions, with `--record`, ended:

    SIGNOFF OPEN cau (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cau_eco (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

- rtl: open on the `tool:` rows `cau:rtl` and `cau_eco:rtl` (Open, below).
  It is the only check that does not pass, and while it stays open
  neither revision can reach SIGNOFF PASS.
- slack: setup +8.1 ps at SS on both revisions, hold +3.1 ps at FF and
  +10.9 ps at TT.
- electrical: every pin within its slew limit, worst 296.6 ps at SS.
- Every other check passed on both revisions, among them routing, drc,
  lvs, equiv, gatesim, bench, coverage, mutants, clocks, power (88.15 mW,
  ECO 88.23 mW), ir (1.76%) and, on the ECO revision, frozen (138 changed
  cells).

The fix stage does, in each round, on the routed database and the
extraction of the round before:

- Buffer bypass (`flow/buffer_bypass.tcl`): a failing load at the end of a
  run of buffers gets a buffer of its own at the run's tap with the
  earliest estimated arrival. On r32's databases, with placement estimates
  of the new nets, this took round 1 from -31.7 to -18.3 ps and round 2
  from -27.0 to -11.8 ps (`runs/r33/bypass_trial.tcl`). r33's and r34's
  rounds had no failing path, so no routed run has used it yet.
- Repeaters on long wires of failing paths (`flow/wire_repeat.tcl`).
- Clock moves (specification, section 6.1, `flow/launch_advance.tcl`).
- `repair_design`, repeaters for load pins still over their slew limit,
  threshold swaps as the setup repair, hold mending at the pin, the SRAM
  clock trim, and a stop if any input pin is left without a driver.

The final stage starts with a threshold recovery (`flow/vt_recover.tcl`),
which returns SLVT cells with over 60 ps of slack to LVT in place.

The project's own checks on r34's views of both revisions pass but for the
clock report (local skew 67.6 ps at SS, hold buffers 5.7%, clock-pin slew
62.9 ps at TT): the view check, the SRAM guard band, the design figures,
the scan shift and the reset check with unknown values, and each of their
failing cases fails on its bad input.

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
- RTL of every unit, reference model and self-checking testbench: design, bench (16 of 16, twelve entries), coverage (100% of 1,104 lines and 380 branches) and mutants (29 of 30, 19 of 20 in control) pass, `make test`
- the core reset at every phase of its assertion: the bench checks at every edge of every run that each ready holds its value between rising edges, and that no candidate or query is transferred from A3 until the ports act at E6; `reset_edge` makes 72 assertions, with at least 10 candidates and 10 queries taken at each of A1 and A2 (`runs/r33_reset_edges.rst`, Table 1; `runs/r34_slew_repeat.rst`)
- both ready flops on the scan chains, and no flop outside them but the reset synchronizer's two: on r33's placed netlist the scan shift traces 15,882 scan flops in 16 chains with no fault and shifts every chain, the floorplan check passes, and both reject their bad input with a plain `cand_ready` flop; the reset check with unknown values passes there too
- the flow's stage reports read the block's hold: with the ready flops' asynchronous clears gone, r33's tree step reads +1.2 ps at FF, where r30's read the removal group (146.0 ps)
- the top-level bench at three and four pipes, `tests/pipes/run.sh` (4 of 4 runs; `shared_bank` at 12 cycles per candidate at four pipes)
- CI (`.ci/run`, which runs `make test`): 9 of 9 steps pass at commit `02b471b` in a fresh clone with an empty home, in 976 s; the later commit changes the README alone

Closed on r34's layout (sign-off at commit `5977a2d`; both revisions unless marked):
- setup at SS, +8.1 ps in mode `func`, and hold at every corner in both modes, +3.1 ps at FF, shift paths and `scan_out` included (every item of the sign-off `slack` check)
- slew and capacitance at every corner in both modes, worst slew 296.6 ps at SS against 320 ps, and a buffer at each port (sign-off `electrical`)
- sign-off checks that pass on both revisions: placement, size, grid, structure, design, crossings, equiv, bench, coverage, lvs, power (88.15 mW, ECO 88.23 mW), electrical, parasitics, corners, slack, macros, ir (1.39% VDD, 1.76% VSS), routing, gatesim, drc, mutants, exceptions, constrained, clocks (port registers within 27.7 ps of the mean at SS, clock-pin slew 56.2 ps at TT on register clock pins), sdc, goals, and `frozen` on the ECO revision (138 changed cells); `lock` is not applicable in the run's clone, which has no locked limits beside it
- SLVT share 19.0% (88,999 cells), `scripts/design_figures.tcl`
- every SRAM clock in its window at SS (`u_rows_01` at -12.4 ps), `scripts/clock_report.tcl`
- the views: each clock's register arrivals, every input's setup and hold arcs (1,331) and the hand-off exceptions equal flat timing within 0.5 ps at SS and FF, `scripts/view_check.tcl`
- the SRAM guard band of both routed mode SDCs (48 of 48 checks a mode), `scripts/sram_guard.tcl`
- scan shift (15,882 flops in 16 chains, the two ready flops included, no fault) and the reset check with unknown values, `scripts/scan_shift.py`, `scripts/reset_xcheck.py`
- the ECO revision's port budgets on its extraction: return inputs +103.4 ps setup and +27.5 ps hold, query outputs +224.1 ps and +33.5 ps
- the failing cases of the design figures, clock report, view check, SRAM guard band, scan shift and reset check with unknown values, each of which fails on its bad input as it must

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
- the head is not signed off: the sign-off `rtl` check fails on r33's and r34's netlists (pending rows `cau:rtl` and `cau_eco:rtl`, reasons starting with `tool:`): on r34's final netlist of both revisions it proves the ports, all 342 outputs and the clocks and resets of 15,468 registers, and leaves 9,736 of 15,700 registers' next states unmatched or differing; the registers it finds without a partner are the banks' `entry_age` and `count` registers, which synthesis renames and which the check paired in r30, whose core took its reset at the first edge after the assertion and not at the fourth; a copy of the RTL with two reset flops instead of three reads the same; on the same netlists sign-off's `equiv` passes and `gatesim` passes 24 of 24, and these with the own reset check with unknown values stand in; why the check cannot match these registers was not found, so the head reaches SIGNOFF OPEN at best; the check's help advises that flip-flops keep their RTL names; the flow's synthesis names a bank's 40 age bits `entry_age[0][0]` to `entry_age[1][19]`, where a plain Yosys synthesis of `cau_attr_bank` alone names them by entry and bit (`entry_age[0][0]` to `entry_age[7][4]`), and a synthesis that keeps these names has not been tried, since it needs a new layout (`runs/r33_reset_edges.rst`, section 5)
- the fix stage's buffer bypass (`flow/buffer_bypass.tcl`) has been judged only on placement estimates of its new nets, on r32's databases; r33's and r34's fix rounds had no failing path, so no routed run has used it
- the fix stage's repeaters for load pins over their slew limit (`flow/wire_repeat.tcl`) have one routed case, r34's single net; a pin whose net's other loads all lie nearer the driver gets a buffer of its own
- the bench's `reset_edge`: queries reach A2 only when no write queue takes its one-cycle gap, so the count at A2 varies with the seed (13 to 20 over seeds 1 to 12, against the floor of 10; the bench runs seed 1); a candidate at A2 is not aimed at but follows when `cand_ready` stays high after A1; the longest wait for a suitable edge over those seeds was 1,955 cycles against the run's limit of 4,000; A1 on the second edge after an assertion, which the interface allows, cannot occur in a zero-delay simulation and is not exercised
- the fix stage's routing of changed nets: in r30, in every round of r31c and in r32's first round the router found no access point on the scan enable of `u_mem_port/g_vertex[1].g_line[2].line[32]` (an M2 pin under a VDD strap on M5), and in r32's second try on the scan input of `u_matrix_cache/reader_slot[51][6]`; each try routes every net of the round again (about 20 minutes), and a round stops after three; r32's first round ended with 5,631 violations by the router's own count, which its second round, routed in one try, brought to none; the cause of the missing access has not been found
- clock report aims missed (pending rows `hold_buffers`, `clock_pin_slew`): on r34's views (as on r33's) 4,978 hold buffers, 5.7% of the cells, against 5%, and 62.9 ps of clock-pin slew at TT on `u_intake/g_slice[2].u_skid_gate/u_icg_clone_14` against 60 ps (r32: 6.0% and 103.3 ps); every SRAM clock is in its window on r34's views (`u_rows_01` at -12.4 ps at SS, against r32's -31.3 ps after two trim steps that each clocked it later)
- the gate-level simulation passed on r31c's netlist with two open buffer inputs, one of them on a clock gate's enable: the bench does not exercise them at gate level
- the launch advance and capture delay collect failing paths with two loops of the same shape (`flow/launch_advance.tcl`, the `duplicates` tool)
- local skew (pending row `local_skew`) 67.6 ps at SS, 45.3 ps at FF and 52.4 ps at TT on r34's views (r33: 67.6, 45.3 and 59.3 ps); 86.8, 68.6 and 74.6 ps on r32's views, with the fix stage's deliberate clock moves, against the aim of 30 ps; release 1.2 read 76.8, 60.5 and 65.9 ps (r28 as r25 and r19, `scripts/clock_report.tcl`, with the 5% derates, which take about 21 ps at SS on a path across the trunk's center); r20's three tree trials reached 53.3 ps at the tree step against 54.1 ps; a fourth attempt, the layer range of r21's trial g3, read 63.7 ps at SS after detailed routing against r19's 81.7 ps there; carried into the full flow (r23, r24) it left setup at -23.1 ps after the fix stage, so it has no views and no sign-off
- insertion delay (pending row `insertion_delay`): 260.9 ps mean at SS (225.7 to 294.0 ps) on r34's and r33's views, 273.3 ps on r32's and 267.3 ps in r28, against the aim of about 200 ps, an aim without a bound, which the clock report prints and does not judge (r28 as r25 and r19); the tree's seven stages across the 376 um core set it, and r29's four trials at the tree step read 277.3, 282.7, 248.0 and 284.2 ps against 282.3 ps there; the best, the center at the port pin, costs 11 ps of local skew because the pin sits in a channel between SRAMs, and ended global route at -68.3 ps (`runs/r29_insertion_trials.rst`)
- the views' clock-to-output arcs read earlier than flat timing: in r28 by 10.6 ps (median, SS) and 5.2 ps (FF), on r32's views by up to 52.9 ps at SS and 27.4 ps at FF on `cand_ready` (49.9 and 25.6 ps in r28), and on r33's and r34's by 46.5 and 22.6 ps there, because `write_timing_model` leaves out most of the wire from an output's buffer to its pin; `scripts/view_check.tcl` prints these and does not judge them (`doc/integration.rst`, section 7)
- port buffers far from their pins: `cand_ready`'s output buffer stands 101.1 um from its pin and `cand_valid`'s input buffer 116.1 um; `ahb_readyout` and `ahb_rdata[9]` have theirs 35.9 and 29.5 um away (`runs/r28/port_buffer_distance.tcl` on r28's database); not moved, since that is a placement change
- the flow's margin of 20 ps before routing (pending row `flow_margin_before_route`): +9.9 ps after the tree step and -6.2 ps at the end of global route in r19 (and so in r25 and r28); the tree step's repair stops near +10 ps at either margin, on the input `cand_valid` into far clones of the intake's input gate, and r21's trials show the global-route stage ending anywhere between -75.0 and -1.3 ps on the same placement, the swing arising where each repair round legalizes and routes again; r26's trial of a 20 ps tree-step margin ended global route at +18.4 ps with hold +1.1 ps, the best on record but within that swing, and read -30.7 ps once routed and extracted against r19's -44.1 ps, but -87.3 ps after the routed repair's full reroute against r19's -53.3 ps; it has no fix stage, views or sign-off (`runs/r26_margin_trials.rst`)
- the global-route stage ends with cells overlapping (84 in r19, 19 in trial g3): its last step, the threshold swaps, is not legalized; in r22 two overlapping pins left a net unrouted and stopped detailed routing (`runs/r21/grt_legalize_after_swaps.patch` legalizes after the swaps; r23 routed with it and ended detailed routing with no violation, but is not signed off)
- the fix stage's setup repair is judged on placement estimates of every net that it changes: pin swaps read +38.8 and +23.7 ps in r23 and made setup worse once routed (`runs/r23/fix_skip_pin_swap.patch` leaves them out); its second setup repair stopped on `GRT-0703` at its first move in r24, r30 and r31 and left open inputs in r31, so the head repairs by threshold swaps alone; r19, r25 and r28 closed in one round
- the routed repair stage routes every net again (64 of its 84 minutes in r19) and ends 9.2 ps below the routed database's setup, which the fix stage recovers in one round; r27 tried an incremental reroute there (7,065 nets routed again among kept wires) and left 1,175 router violations that 60 passes did not reduce, in 75 minutes of routing, so that change is reverted (`runs/r27_incremental_repair.rst`)
- repeated code: the ECO's routing step repeats a part of the routed repair, and the trial scripts under `runs/` repeat the same loading of a database with its extraction (the `duplicates` tool); the loop that destroyed a net's wires in `flow/incremental_route.tcl` now calls the one in `flow/incremental.tcl`
- setup margin at release 1.2: the worst path, the write data into `u_rows_01`, had 5.5 ps at sign-off, since the SRAM is clocked 5 ps earlier than in r19 to sit inside its window; the SRAM checks' 10% derate adds 5 ps to that setup time at the head
- the sign-off `ir` check counts each SRAM's power twice (`doc/integration.rst`, section 5)
- the `lock` check was not applicable in r28's and r34's own sign-off, each run in a clone with no locked limits beside it; release 1.2's release runs compared them, and at the head `make bench-check` in the project passes it; no release run has been made on r34

## Targets

Figures are those of run r34's sign-off and own checks (`make -j2
signoff` at commit `5977a2d`, on r33's databases through the routed
repair) on extracted parasitics unless marked, with release 1.2's (run r28, commit
`efbcc5f`) in brackets. The candidate interval at four pipes is 12 cycles
at the head (bench `shared_bank`, `tests/pipes/run.sh`).

| Target | Limit | Measured: r34 [r28] | Source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 943 ps | met: +8.1 ps, both revisions [+5.5, +6.4] | sign-off `slack` |
| hold, SS/TT/FF, both modes | slack >= 0 | met: +3.1 ps at FF, both revisions [+2.6, +2.5] | sign-off `slack` |
| netlist structure | no undriven pin | met [met] | sign-off `structure` |
| slew, capacitance, port buffers | at most 320 ps; Liberty limits; a buffer at each port | met: worst slew 296.6 ps at SS (r33: `place15008/A` 346.7 ps) [met, worst slew 296.6 ps at FF] | sign-off `electrical` |
| port registers about the mean clock arrival | within 47 ps | met: 26.1 ps at SS, ECO 27.7 ps [37.4 ps] | sign-off `clocks`; `scripts/clock_report.tcl` |
| clock-pin slew, typical corner | at most 60 ps | **missed**: 62.9 ps on a clock gate [58.7 ps]; register clock pins 55.1 ps, ECO 56.2 ps | `scripts/clock_report.tcl`; sign-off `clocks` |
| local skew on register paths | at most 30 ps | **missed**: 67.6 ps (SS), 45.3 ps (FF), 52.4 ps (TT) [76.8, 60.5, 65.9] | `scripts/clock_report.tcl` |
| insertion delay, SS | about 200 ps | 260.9 ps mean [267.3 ps] | `scripts/clock_report.tcl` (not judged) |
| SRAM clock offset, SS | banks 20 to 60 ps early, others within 20 ps | met: `u_rows_01` -12.4 ps [met; -15.3 ps] | `scripts/clock_report.tcl` |
| hold buffers | at most 5% of cells | **missed**: 5.7% [met] | `scripts/clock_report.tcl` |
| readies at a `core_rst_n` assertion | low at every edge from A3, before the core takes its reset at A4 | met at the head: bench, 640 edges from A3 to E6 over 72 assertions [not built] | bench `reset_edge` |
| RTL and final netlist | equal | open: `rtl` fails on 9,736 of 15,700 registers (`tool:` row); `equiv` and `gatesim` pass | sign-off `rtl`, `equiv`, `gatesim` |
| static IR drop | at most 2% | 1.76% on VSS, 1.39% on VDD [1.50% VDD, 1.77% VSS] | sign-off `ir` |
| power, TT, workload | | 88.15 mW, ECO 88.23 mW [88.0 mW] | sign-off `power` |
| routing, DRC, LVS | no violation | met, both revisions [met] | sign-off `routing`, `drc`, `lvs` |
| SLVT share | at most 25% | 19.0% [24.7%] | `scripts/design_figures.tcl` |
| cells | ceiling 100,000 | 88,999 [88,527] | `scripts/design_figures.tcl` |
| candidate interval x FMA pipes | at most 48 | 24 x 2 = 48 | bench `workload` |
| query latency, no write pending | at most 5 cycles | 4 | bench `workload` |
| mutants, coverage | 85%/70%, 90% | pass: 29 of 30, 19 of 20; 100% | sign-off `mutants`, `coverage` |
| ECO: return input 490 ps, query output 515 ps | slack >= 0 | return +103.4 ps setup, +27.5 ps hold; query +224.1 ps, +33.5 ps (ECO stage's report on its extraction) [+59.6, +13.2; +239.9, +28.0] | `eco/report.tcl` |
| ECO changed data-path instances | at most 2,500 | 138 (2 resized, 136 moved by the ECO stage's count; sign-off `goals` 138) [167] | `eco/edit.tcl`; sign-off `goals` |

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
| `scripts/` | the project's own checks: floorplan, design figures, clock report, timing views, SRAM guard band, scan shift, reset with unknown values |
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
    make fix                       # buffer bypass and repeaters on long wires of failing
                                   # paths, clock moves for failing path families, last
                                   # repair on the repair stage's extraction with repeaters
                                   # for pins over their slew limit, then the SRAM clock
                                   # trim; changed nets routed alone, in rounds until setup,
                                   # hold and slew are met (FIX_ROUNDS, default 3)
    make final views               # SLVT cells with time to spare back to LVT in place, GDS;
                                   # GDS, LEF, Liberty and SPEF per corner, netlist,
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
                                   # and on an unscanned cand_ready flop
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

The view check reads a views folder at one corner, and the SRAM guard band
check reads a database with its SPEF or a netlist and a mode SDC:

    CAU_VIEWS=build/cau CAU_VIEW_CORNER=fast openroad -threads 4 -no_splash -exit scripts/view_check.tcl
    CAU_GUARD_DESIGN=build/cau/final.odb CAU_GUARD_SDC=build/cau/cau_func.sdc \
      openroad -threads 4 -no_splash -exit scripts/sram_guard.tcl

The second clock report routes the tree-step database globally in its own session and
reads global-route estimates. Run r21 found that estimate unstable: two
trees that differ by three branch drivers read 65.9 and 76.8 ps of local
skew, so it shows the layers that global routing gives the tree but does
not judge a change of a few picoseconds.

A patch under `runs/` applies to the commit that its record names, such as

    git apply runs/r21/g3_slew_layers.patch    # on commit 187c083 or a commit with the same flow files
