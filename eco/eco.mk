# ============================================================================
# eco.mk : ECO revision made on the base's routed database
# ============================================================================
ECO         := build/cau_eco
ECO_RESULTS := $(BUILD)/results/asap7/cau/eco
ECO_BUDGET  ?= 2500
ECO_CORES   ?= 4
# Only the changed nets and their surroundings are routed again, but the
# router still loads the whole design: 32 GB in run r18, so it must not run
# beside a sign-off run
ECO_ROUTE_CORES ?= 12
# Where routers share a machine, detailed routing runs under this prefix,
# such as flock on a lock file
ROUTE_LOCK ?=

ECO_FLOW := $(ORFS) FLOW_VARIANT=eco CAU_ECO_BUDGET=$(ECO_BUDGET) \
            CAU_ECO_SDC=$(CURDIR)/$(ECO)/constraints/flow.sdc \
            CAU_ECO_BASE=$(CURDIR)/$(RESULTS)/6_final.odb \
            CAU_ECO_BASE_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef

ECO_INPUTS := eco/eco.mk eco/constraints.patch eco/procs.tcl eco/edit.tcl eco/route.tcl eco/report.tcl flow/incremental_route.tcl \
              $(wildcard constraints/*.sdc) flow/grt_pre.tcl flow/plan.tcl flow/final_pre.tcl \
              flow/incremental.tcl flow/mode_sdc.tcl flow/abstract.tcl scripts/pin_table.tcl

PIN_TABLE = CAU_ODB=$(1) CAU_PIN_TABLE=$(2) openroad -exit -no_init -no_splash scripts/pin_table.tcl

.PHONY: eco pin-tables
eco: $(STAMPS)/eco
pin-tables: $(VIEWS)/pins.csv $(ECO)/pins.csv

$(STAMPS)/eco.sum: FORCE
	$(call content_hash,$@,$(ECO_INPUTS),$(ECO_BUDGET) $(ECO_CORES) $(ECO_ROUTE_CORES))

# ----------------------------------------------------------------------------
# Pins, port buffers and port-path repair
# ----------------------------------------------------------------------------
# The ECO's constraints are the base's with the patch applied to a copy
$(ECO_RESULTS)/eco_1_edit.odb: $(STAMPS)/eco.sum $(STAMPS)/final
	rm -rf $(ECO) $(ECO_RESULTS)
	mkdir -p $(ECO)
	cp -r constraints $(ECO)/constraints
	patch -d $(ECO) -p1 --no-backup-if-mismatch < eco/constraints.patch
	$(ECO_FLOW) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/eco/edit.tcl RUN_LOG_NAME_STEM=eco_1_edit run

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_1_edit.odb
	$(ROUTE_LOCK) $(ECO_FLOW) NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/eco/route.tcl \
	  RUN_LOG_NAME_STEM=eco_2_route run

# ----------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, as for the
# base revision
$(STAMPS)/eco: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) NUM_CORES=$(ECO_CORES) do-6_report
	$(ECO_FLOW) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=eco_3_report run
	$(ECO_FLOW) do-gds
	$(call MODE_SDC,eco,$(ECO)/constraints,$(ECO))
	$(call ABSTRACT,$(ECO_FLOW) NUM_CORES=$(ECO_CORES),$(ECO)/cau_scan.sdc)
	cp $(RESULTS)/1_2_yosys.v      $(ECO)/synth.v
	cp $(ECO_RESULTS)/6_final.odb  $(ECO)/final.odb
	cp $(ECO_RESULTS)/6_final.gds  $(ECO)/final.gds
	cp $(ECO_RESULTS)/6_final.v    $(ECO)/cau.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO)/cau_slow.spef
	cp $(ECO_RESULTS)/6_final.spef $(ECO)/cau_fast.spef
	cp $(ECO_RESULTS)/6_final.sdc  $(ECO)/cau.sdc
	mkdir -p $(ECO)/script
	cp eco/*.tcl eco/eco.mk eco/constraints.patch flow/incremental.tcl flow/incremental_route.tcl flow/abstract.tcl $(ECO)/script/
	cp $(ECO_RESULTS)/cau.lef      $(ECO)/cau.lef
	cp $(ECO_RESULTS)/cau_slow.lib $(ECO)/cau_slow.lib
	cp $(ECO_RESULTS)/cau_fast.lib $(ECO)/cau_fast.lib
	$(call PIN_TABLE,$(ECO)/final.odb,$(ECO)/pins.csv)
	touch $@

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
$(VIEWS)/pins.csv: $(STAMPS)/views

$(ECO)/pins.csv: $(STAMPS)/eco
