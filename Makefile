# ============================================================================
# Makefile : cau synthesis, floorplan, placement and early checks
# ============================================================================
SHELL     := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD     := build/flow
STAMPS    := $(BUILD)/stamps
RESULTS   := $(BUILD)/results/asap7/cau/base
REPORTS   := $(BUILD)/reports/asap7/cau/base
PYTHON    ?= $(or $(PYTHON_EXE),python3)
NUM_CORES ?= 8
# Detailed routing runs alone and takes most of the run, so it gets more
# threads; the count is fixed, so that a run repeats
ROUTE_CORES ?= 12
# The repair after routing routes every net again on its global route
REPAIR_CORES ?= 12

RTL_FILES ?= rtl/cau_pkg.sv $(filter-out rtl/cau_pkg.sv,$(sort $(wildcard rtl/cau*.sv)))

# The platform sets DONT_USE_CELLS itself, so it is given here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Flow steps run one at a time inside each stage, also under make -j
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
        CAU_BUILD=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place cts grt route repair fix final views signoff early check-floorplan congestion-image ir-map grid-report clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes. The .sum file is only
# rewritten on a change, so its date moves with the content alone.
SYNTH_INPUTS     := $(RTL_FILES) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.py flow/plan.tcl flow/pins.tcl flow/macros.tcl \
                    flow/pdn.tcl flow/scan_swap.tcl flow/check_floorplan.tcl
PLACE_INPUTS     := flow/config.mk flow/plan.tcl flow/regions.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
                    flow/region_adopt.tcl flow/place_repair.tcl flow/stage_reports.tcl \
                    flow/layout_image.py
CTS_INPUTS       := flow/backend.mk flow/plan.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl flow/scan_restitch.tcl flow/stage_reports.tcl
GRT_INPUTS       := flow/backend.mk flow/plan.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/stage_reports.tcl
ROUTE_INPUTS     := flow/backend.mk
REPAIR_INPUTS    := flow/backend.mk flow/plan.tcl flow/route_repair.tcl flow/incremental.tcl flow/hold_mend.tcl flow/grt_pre.tcl \
                    flow/stage_reports.tcl $(wildcard constraints/*.sdc)
FIX_INPUTS       := flow/backend.mk flow/plan.tcl flow/route_fix.tcl flow/clock_trim.tcl flow/launch_advance.tcl flow/wire_repeat.tcl flow/buffer_bypass.tcl flow/hold_mend.tcl flow/incremental.tcl flow/incremental_route.tcl \
                    flow/grt_pre.tcl flow/stage_reports.tcl $(wildcard constraints/*.sdc)
FINAL_INPUTS     := flow/backend.mk flow/vt_recover.tcl flow/incremental.tcl flow/final_pre.tcl flow/mode_sdc.tcl flow/abstract.tcl scripts/pin_table.tcl

SYNTH_SETTINGS     := $(RTL_FILES) $(DONT_USE)
FLOORPLAN_SETTINGS := $(DONT_USE)
PLACE_SETTINGS     := $(DONT_USE) $(NUM_CORES)

define content_hash
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call content_hash,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.sum: FORCE
	$(call content_hash,$@,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.sum: FORCE
	$(call content_hash,$@,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/cts.sum: FORCE
	$(call content_hash,$@,$(CTS_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/grt.sum: FORCE
	$(call content_hash,$@,$(GRT_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/route.sum: FORCE
	$(call content_hash,$@,$(ROUTE_INPUTS),$(PLACE_SETTINGS) $(ROUTE_CORES))

$(STAMPS)/repair.sum: FORCE
	$(call content_hash,$@,$(REPAIR_INPUTS),$(PLACE_SETTINGS) $(REPAIR_CORES))

$(STAMPS)/fix.sum: FORCE
	$(call content_hash,$@,$(FIX_INPUTS),$(PLACE_SETTINGS) $(REPAIR_CORES))

$(STAMPS)/final.sum: FORCE
	$(call content_hash,$@,$(FINAL_INPUTS),$(PLACE_SETTINGS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(STAMPS)/synth

$(STAMPS)/synth: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(BUILD)/sources.f
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --report $(REPORTS)/synth_modules.txt
	touch $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan: $(STAMPS)/floorplan

$(STAMPS)/floorplan: $(STAMPS)/floorplan.sum $(STAMPS)/synth
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(BUILD)/floorplan
	$(ORFS) do-floorplan
	touch $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(STAMPS)/place

$(STAMPS)/place: $(STAMPS)/place.sum $(STAMPS)/floorplan
	$(ORFS) do-place
	klayout -zz -r flow/layout_image.py -rd layout_def=$(BUILD)/place/cau_placed.def \
	  -rd png=$(BUILD)/place/cau_placed.png -rd plan=$(BUILD)/floorplan/floorplan.json
	touch $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(STAMPS)/cts

$(STAMPS)/cts: $(STAMPS)/cts.sum $(STAMPS)/place
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
grt: $(STAMPS)/grt
route: $(STAMPS)/route
repair: $(STAMPS)/repair
fix: $(STAMPS)/fix

$(STAMPS)/grt: $(STAMPS)/grt.sum $(STAMPS)/cts
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route: $(STAMPS)/route.sum $(STAMPS)/grt
	$(ROUTE_LOCK) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	touch $@

# The last violations are repaired on the routed database with extracted
# parasitics, and every net is routed again on its global route
$(STAMPS)/repair: $(STAMPS)/repair.sum $(STAMPS)/route
	$(ROUTE_LOCK) $(ORFS) NUM_CORES=$(REPAIR_CORES) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_3_repair run
	$(ORFS) do-5_route do-5_route.sdc
	touch $@

# What the repair stage's full reroute left is repaired on its extraction,
# SRAM clock offsets outside their windows are trimmed after the repair
# (flow/clock_trim.tcl), and only the changed nets and their surroundings
# are routed again. A round
# repairs on the extraction of the round before it; rounds go on until one
# ends with setup, hold and slew met, FIX_ROUNDS at most, and the last one
# is the routed database.
FIX_ROUNDS ?= 3
$(STAMPS)/fix: $(STAMPS)/fix.sum $(STAMPS)/repair
	rm -f $(RESULTS)/5_4_fix_*
	round=1; while :; do \
	  $(ROUTE_LOCK) $(ORFS) NUM_CORES=$(REPAIR_CORES) CAU_FIX_ROUND=$$round RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl \
	    RUN_LOG_NAME_STEM=5_4_fix_$$round run || exit 1; \
	  read setup hold slew < $(RESULTS)/5_4_fix_$${round}_slack.txt || exit 1; \
	  [ -n "$$slew" ] || exit 1; \
	  echo "fix round $$round: setup $$setup ps, hold $$hold ps, $$slew pins over their slew limit"; \
	  cp $(RESULTS)/5_4_fix_$$round.odb $(RESULTS)/5_route.odb; \
	  if awk -v s=$$setup -v h=$$hold -v n=$$slew 'BEGIN { exit !(s >= 0 && h >= 0 && n == 0) }'; then break; fi; \
	  if [ $$round -ge $(FIX_ROUNDS) ]; then echo "fix: setup, hold or slew still missed after $$round rounds"; break; fi; \
	  round=$$((round + 1)); \
	done
	touch $@

# ----------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ----------------------------------------------------------------------------
final: $(STAMPS)/final

# SLVT cells with time to spare go back to LVT in place first, for the
# specification's share (flow/vt_recover.tcl)
$(STAMPS)/final: $(STAMPS)/final.sum $(STAMPS)/fix
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=5_5_vt_recover run
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Each corner's timing view is written in a session of its own, since with
# both corners loaded the fast view takes the slow clock-to-output delays.
# The kit has one set of extraction rules, so the SPEF of each corner is the
# same extraction. Arguments: flow command, mode SDC of the views
VIEWS := build/cau
ABSTRACT = for corner in slow fast; do \
	  $(1) CORNERS=$$corner CAU_VIEW_SDC=$(CURDIR)/$(2) RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=6_abstract_$$corner run; \
	done

# Constraints of each mode, one session a mode: variant, SDC folder, views
MODE_SDC = for mode in func scan; do \
	  $(ORFS) $(if $(1),FLOW_VARIANT=$(1)) CAU_MODE_SDC=$(CURDIR)/$(2)/$$mode.sdc \
	    CAU_MODE_OUT=$(CURDIR)/$(3)/cau_$$mode.sdc RUN_SCRIPT=$(CURDIR)/flow/mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=6_mode_sdc_$$mode run; \
	done

views: $(STAMPS)/views

$(STAMPS)/views: $(STAMPS)/final
	mkdir -p $(VIEWS)
	$(call MODE_SDC,,constraints,$(VIEWS))
	$(call ABSTRACT,$(ORFS),$(VIEWS)/cau_scan.sdc)
	cp $(RESULTS)/1_2_yosys.v   $(VIEWS)/synth.v
	cp $(RESULTS)/6_final.odb   $(VIEWS)/final.odb
	cp $(RESULTS)/6_final.gds   $(VIEWS)/final.gds
	cp $(RESULTS)/6_final.v     $(VIEWS)/cau.v
	cp $(RESULTS)/6_final.spef  $(VIEWS)/cau_slow.spef
	cp $(RESULTS)/6_final.spef  $(VIEWS)/cau_fast.spef
	cp $(RESULTS)/6_final.sdc   $(VIEWS)/cau.sdc
	$(call PIN_TABLE,$(VIEWS)/final.odb,$(VIEWS)/pins.csv)
	cp $(RESULTS)/cau.lef       $(VIEWS)/cau.lef
	cp $(RESULTS)/cau_slow.lib  $(VIEWS)/cau_slow.lib
	cp $(RESULTS)/cau_fast.lib  $(VIEWS)/cau_fast.lib
	touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The command judges the views, and the project's own scripts measure what
# it does not: cell figures and SLVT share, clock skew and insertion, the
# scan shift and the reset with unknown values. Every check runs; the target
# fails if any of them fails or cannot run.
OWN     := build/signoff/own
OWN_ECO := build/signoff/own_eco

# The project's own checks on one revision's views, into an own folder;
# the line ends with the status of the last check that failed
OWN_CHECKS = mkdir -p $(2); \
	openroad -no_init -no_splash -threads 1 -exit \
	  <(printf 'read_db %s\nwrite_verilog %s\n' $(1)/final.odb $(2)/cau_flat.v) > $(2)/netlist.log 2>&1 || status=1; \
	CAU_ODB=$(1)/final.odb openroad -exit -no_init scripts/design_figures.tcl \
	  > $(2)/design_figures.log 2>&1 || status=1; \
	CAU_CLOCK_DB=$(1)/final.odb openroad -threads $(NUM_CORES) -no_splash -exit \
	  scripts/clock_report.tcl > $(2)/clock_report.log 2>&1 || status=1; \
	for corner in slow fast; do \
	  CAU_VIEWS=$(1) CAU_VIEW_CORNER=$$corner openroad -threads 4 -no_splash -exit \
	    scripts/view_check.tcl > $(2)/view_check_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in func scan; do \
	  CAU_GUARD_DESIGN=$(1)/final.odb CAU_GUARD_SDC=$(1)/cau_$$mode.sdc openroad -threads 4 -no_splash -exit \
	    scripts/sram_guard.tcl > $(2)/sram_guard_$$mode.log 2>&1 || status=1; \
	done; \
	$(PYTHON) scripts/scan_shift.py --netlist $(2)/cau_flat.v --chains $(BUILD)/cts/scan_chains.txt \
	  --out $(2)/scan_shift > $(2)/scan_shift.log 2>&1 || status=1; \
	$(PYTHON) scripts/reset_xcheck.py --netlist $(2)/cau_flat.v --out $(2)/xcheck \
	  > $(2)/xcheck.log 2>&1 || status=1

# Checks of the checks: each must fail on a bad input
OWN_BAD = CAU_ODB=$(RESULTS)/3_place.odb CAU_BAD_ODB=$(OWN)/slvt_heavy.odb \
	  openroad -exit -no_init scripts/slvt_heavy.tcl > $(OWN)/slvt_heavy.log 2>&1 || status=1; \
	! CAU_ODB=$(OWN)/slvt_heavy.odb openroad -exit -no_init scripts/design_figures.tcl \
	  > $(OWN)/design_figures_bad.log 2>&1 || status=1; \
	! CAU_CLOCK_DB=$(RESULTS)/3_place.odb openroad -threads $(NUM_CORES) -no_splash -exit \
	  scripts/clock_report.tcl > $(OWN)/clock_report_bad.log 2>&1 || status=1; \
	scripts/view_check_bad.sh $(VIEWS) $(OWN)/view_bad > $(OWN)/view_check_bad.log 2>&1 || status=1; \
	scripts/sram_guard_bad.sh $(VIEWS)/synth.v $(OWN)/sram_guard_bad > $(OWN)/sram_guard_bad.log 2>&1 || status=1; \
	scripts/scan_shift_faults.sh $(OWN)/cau_flat.v $(BUILD)/cts/scan_chains.txt $(OWN)/scan_faults \
	  > $(OWN)/scan_faults.log 2>&1 || status=1; \
	scripts/reset_xcheck_faults.sh $(OWN)/cau_flat.v $(OWN)/xcheck_faults \
	  > $(OWN)/xcheck_faults.log 2>&1 || status=1

VERDICT = $(PYTHON) -c 'import json, sys; print(sys.argv[2], "verdict:", json.load(open(sys.argv[1]))["verdict"])' \
	  $(1)/report.json $(2) 2>/dev/null || { echo "$(2): no sign-off report"; status=1; }

# Each revision is judged at its own budgets, with the figures recorded by
# --record in the same run. Under `make -j2 signoff` the base's sign-off
# waits for the ECO revision and then both sign-offs run side by side: a
# sign-off run (about 16 GB) beside the ECO's detailed routing (about 33 GB)
# does not fit in this machine's 48 GB. signoff fails if either revision or
# any own check fails.
SIGNOFF_FLAGS ?= --record

.PHONY: signoff-cau signoff-cau-eco
signoff: signoff-cau signoff-cau-eco
	tail -n 1 $(OWN)/signoff_cau.log $(OWN_ECO)/signoff_cau_eco.log
	grep -H "PASS\|FAIL" $(OWN)/*.log $(OWN_ECO)/*.log | grep -v "FIGURE\|signoff_cau" | tail -n 60

signoff-cau: $(STAMPS)/views $(if $(filter signoff,$(MAKECMDGOALS)),| $(STAMPS)/eco)
	rm -rf $(OWN)
	mkdir -p $(OWN)
	status=0; \
	signoff run signoff/cau.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cau \
	  > $(OWN)/signoff_cau.log 2>&1 & run=$$!; \
	$(call OWN_CHECKS,$(VIEWS),$(OWN)); \
	$(OWN_BAD); \
	wait $$run || status=1; \
	$(call VERDICT,build/signoff/cau,cau); \
	exit $$status

signoff-cau-eco: $(STAMPS)/eco
	rm -rf $(OWN_ECO)
	mkdir -p $(OWN_ECO)
	status=0; \
	signoff run signoff/cau_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cau_eco \
	  > $(OWN_ECO)/signoff_cau_eco.log 2>&1 & run=$$!; \
	$(call OWN_CHECKS,$(ECO),$(OWN_ECO)); \
	wait $$run || status=1; \
	$(call VERDICT,build/signoff/cau_eco,cau_eco); \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(STAMPS)/place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/cau_placed.def \
	  --floorplan $(BUILD)/floorplan/floorplan.json --chains $(BUILD)/place/scan_chains.txt \
	  --config flow/config.mk

# Global-route congestion heat map over the layout, run headless
congestion-image: $(STAMPS)/grt
	QT_QPA_PLATFORM=offscreen CAU_GRT_ODB=$(RESULTS)/5_1_grt.odb CAU_IMAGE=$(BUILD)/grt/congestion.png \
	  openroad -gui -no_splash -threads $(NUM_CORES) flow/congestion_image.tcl > $(BUILD)/grt/congestion_image.log 2>&1
	test -s $(BUILD)/grt/congestion.png

# Drop map of each rail from a sign-off ir run, and the grid's own figures
IR_RUN ?= build/signoff/cau
ir-map:
	$(PYTHON) flow/ir_map.py --run $(IR_RUN) --out $(IR_RUN)/cau_ir

grid-report:
	CAU_GRID_ODB=build/cau/final.odb openroad -no_init -no_splash -threads 1 -exit flow/grid_report.tcl

early: $(STAMPS)/place
	signoff run signoff/cau.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
# The mutant and coverage checks need every bench run to pass, so they run on
# a design list without the runs that signoff/pending lists as failing.
SIGNOFF_JOBS ?= 4

.PHONY: test bench-check mutant-check unit model-check
test: bench-check mutant-check

bench-check:
	signoff run signoff/cau.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutant-check:
	mkdir -p build/signoff
	python3 scripts/mutant_design.py design.json signoff/pending build/signoff/mutant_design.json
	signoff run signoff/cau.toml -D design=build/signoff/mutant_design.json --only mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

unit:
	$(MAKE) -C tests/unit/ahb
	$(MAKE) -C tests/unit/front
	$(MAKE) -C tests/unit/back
	bash tests/unit/fp/run.sh
	bash tests/pipes/run.sh

model-check:
	python3 -m model.cau_fp
	python3 -m model.cau_model
	python3 -m model.gen_cases --check
	python3 scripts/gen_fp_schedule.py --check
	python3 tb/reciprocal_records.py --check

# The floorplan check must fail on a placed design with one SRAM turned R90,
# and on one whose cand_ready flop is a plain flop
check-floorplan-bad: $(STAMPS)/place
	sed -E '0,/(u_pending\/u_ray_store\/u_macro fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//\1 E ;/' \
	  $(BUILD)/place/cau_placed.def > $(BUILD)/place/bad_rotated.def
	! cmp -s $(BUILD)/place/cau_placed.def $(BUILD)/place/bad_rotated.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/bad_rotated.def \
	  --floorplan $(BUILD)/floorplan/floorplan.json --chains $(BUILD)/place/scan_chains.txt \
	  --config flow/config.mk
	sed -E 's/^( *- u_intake\/cand_ready\S* )SDFH\w+/\1DFFHQNx1_ASAP7_75t_L/' \
	  $(BUILD)/place/cau_placed.def > $(BUILD)/place/bad_ready.def
	! cmp -s $(BUILD)/place/cau_placed.def $(BUILD)/place/bad_ready.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/bad_ready.def \
	  --floorplan $(BUILD)/floorplan/floorplan.json --chains $(BUILD)/place/scan_chains.txt \
	  --config flow/config.mk > $(BUILD)/place/bad_ready.log 2>&1
	cat $(BUILD)/place/bad_ready.log
	grep -Eq 'flop u_intake/cand_ready\S* is neither a scan flop nor in the reset synchronizer' $(BUILD)/place/bad_ready.log

include eco/eco.mk
