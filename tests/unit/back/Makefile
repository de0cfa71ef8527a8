# ============================================================================
# Makefile : unit testbench of the attribute store and query port
# ============================================================================
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
BUILD      := $(ROOT)/build/back/unit
CELLS      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTS      := latency sparse window urgent done starve reset
SEED       ?= 1
JOBS       ?= 4

SOURCES := $(ROOT)/rtl/cau_pkg.sv \
           $(CELLS) \
           $(ROOT)/rtl/cau_clock_gate.sv \
           $(ROOT)/rtl/macro_models/fakeram_256x64.sv \
           $(ROOT)/rtl/cau_sram_256x64.sv \
           $(ROOT)/rtl/cau_attr_bank.sv \
           $(ROOT)/rtl/cau_attr_store.sv \
           $(ROOT)/rtl/cau_query.sv \
           $(ROOT)/tests/unit/back/cau_back_tb.sv

.PHONY: all clean $(TESTS)

# A run passes only with BENCH PASS and no error line in its log
all: $(TESTS)
	@status=0; \
	for test in $(TESTS); do \
	  if grep -qx "BENCH PASS" $(BUILD)/$$test.log && ! grep -qE "BENCH FAIL|ERROR|%Error|Assertion failed" $(BUILD)/$$test.log; \
	  then echo "$$test: pass"; else echo "$$test: FAIL"; status=1; fi; \
	done; \
	exit $$status

$(BUILD)/cau_back_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ps/1ps --x-assign unique --x-initial unique -j $(JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module cau_back_tb --Mdir $(BUILD)/obj -o $@ $(SOURCES)

$(TESTS): $(BUILD)/cau_back_tb
	timeout 60 $(BUILD)/cau_back_tb +test=$@ +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) > $(BUILD)/$@.log 2>&1 || true
	@grep -E "^(ERROR|queries|worst|urgent|late|BENCH)" $(BUILD)/$@.log | head -n 10

clean:
	rm -rf $(BUILD)
