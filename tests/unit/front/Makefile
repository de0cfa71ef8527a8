# ============================================================================
# Makefile : unit testbench of the intake, pending store and memory port
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
BUILD  := $(ROOT)/build/front/unit
CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTS  := fixed miss_hit r1 invalidate credits unknown query random early throughput
SEED   ?= 1

SOURCES := $(ROOT)/rtl/cau_pkg.sv \
           $(CELLS) \
           $(ROOT)/rtl/cau_clock_gate.sv \
           $(ROOT)/rtl/macro_models/fakeram7_64x256.sv \
           $(ROOT)/rtl/macro_models/fakeram7_64x28.sv \
           $(ROOT)/rtl/cau_sram_64x256.sv \
           $(ROOT)/rtl/cau_sram_64x28.sv \
           $(ROOT)/rtl/cau_intake.sv \
           $(ROOT)/rtl/cau_pending.sv \
           $(ROOT)/rtl/cau_matrix_cache.sv \
           $(ROOT)/rtl/cau_mem_port.sv \
           $(ROOT)/tests/unit/front/front_seq_stub.sv \
           $(ROOT)/tests/unit/front/front_tb.sv

.PHONY: all lint clean $(TESTS)

# A run passes when its verdict line is BENCH PASS and it printed no ERROR
all: $(TESTS)
	@for test in $(TESTS); do grep -E "^BENCH (PASS|FAIL)" $(BUILD)/$$test.log | tail -n 1 | sed "s/^/$$test: /"; done
	@for test in $(TESTS); do \
	  grep -E "^BENCH (PASS|FAIL)" $(BUILD)/$$test.log | tail -n 1 | grep -qx "BENCH PASS" || exit 1; \
	  ! grep -q "ERROR" $(BUILD)/$$test.log || exit 1; \
	done

$(BUILD)/front_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module front_tb --Mdir $(BUILD)/obj -o $@ $(SOURCES)

$(TESTS): $(BUILD)/front_tb
	timeout 300 $(BUILD)/front_tb +test=$@ +verilator+seed+$(SEED) > $(BUILD)/$@.log 2>&1 || true
	@grep -E "^(BENCH|FIGURE|\[)" $(BUILD)/$@.log | tail -n 4

lint:
	verilator --lint-only -Wall -Wno-MULTITOP $(ROOT)/rtl/cau_pkg.sv $(ROOT)/rtl/cau_intake.sv \
	  $(ROOT)/rtl/cau_pending.sv $(ROOT)/rtl/cau_matrix_cache.sv $(ROOT)/rtl/cau_mem_port.sv \
	  $(ROOT)/rtl/cau_clock_gate.sv $(ROOT)/rtl/cau_sram_64x256.sv $(ROOT)/rtl/cau_sram_64x28.sv \
	  $(ROOT)/rtl/macro_models/fakeram7_64x256.sv $(ROOT)/rtl/macro_models/fakeram7_64x28.sv $(CELLS)

clean:
	rm -rf $(BUILD)
