# ============================================================================
# Makefile : unit tests of the AHB slave, registers and wrappers
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/ahb/unit
HERE    := $(ROOT)/tests/unit/ahb

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -j 4 \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

AHB_RTL  := $(ROOT)/rtl/cau_pkg.sv $(ROOT)/rtl/cau_sync.sv $(ROOT)/rtl/cau_reset_sync.sv \
            $(ROOT)/rtl/cau_ahb_slave.sv $(ROOT)/rtl/cau_regs.sv
SYNC_RTL := $(ROOT)/rtl/cau_pkg.sv $(ROOT)/rtl/cau_sync.sv $(ROOT)/rtl/cau_reset_sync.sv \
            $(ROOT)/rtl/cau_clock_gate.sv $(HERE)/icg_model.sv

# Core clock phases against the fabric clock, and crossing net delays as
# handshake-data pairs, in ps
PHASES := 0 113 300 517 760 901
DELAYS := 0-0 900-225 225-900
TESTS  := registers errors stream fabric race core w1c
RUNS   := $(foreach t,$(TESTS),$(foreach p,$(PHASES),$(foreach d,$(DELAYS),$(t)_$(p)_$(d))))

.PHONY: all clean
all: $(BUILD)/sync.log $(foreach r,$(RUNS),$(BUILD)/ahb_$(r).log)
	@echo "PASS unit/ahb: sync_tb and $(words $(RUNS)) runs of ahb_tb"

$(BUILD)/ahb_tb/ahb_tb: $(AHB_RTL) $(HERE)/ahb_tb.sv
	verilator $(VERILATOR_FLAGS) --top-module ahb_tb --Mdir $(BUILD)/ahb_tb -o ahb_tb $^ > $(BUILD)/ahb_tb.build.log 2>&1

$(BUILD)/sync_tb/sync_tb: $(SYNC_RTL) $(HERE)/sync_tb.sv
	verilator $(VERILATOR_FLAGS) --top-module sync_tb --Mdir $(BUILD)/sync_tb -o sync_tb $^ > $(BUILD)/sync_tb.build.log 2>&1

$(BUILD)/sync.log: $(BUILD)/sync_tb/sync_tb
	$< > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -q "^PASS sync_tb" $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/ahb_%.log: $(BUILD)/ahb_tb/ahb_tb
	$< +test=$(word 1,$(subst _, ,$*)) +core_phase_ps=$(word 2,$(subst _, ,$*)) +seed=$(word 2,$(subst _, ,$*)) \
	   +control_delay_ps=$(word 1,$(subst -, ,$(word 3,$(subst _, ,$*)))) \
	   +data_delay_ps=$(word 2,$(subst -, ,$(word 3,$(subst _, ,$*)))) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -q "^PASS ahb_tb" $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/ahb_tb/ahb_tb $(BUILD)/sync_tb/sync_tb: | $(BUILD)
$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
