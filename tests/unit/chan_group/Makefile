# Standalone test of the chan_group partition: lint, testbench runs and a rough synthesis.
# Run from the project root: make -f tests/unit/chan_group/Makefile

BUILD := build/rtl_group
HERE := tests/unit/chan_group
LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

RTL := rtl/snowbell_pkg.sv rtl/rrc_taps_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/grp_*.sv)) rtl/chan_group.sv
MODELS := tests/models/sg13g2_slgcp_1.v
BENCH := $(HERE)/chan_group_tb.sv
CONFIG := $(HERE)/lint.vlt $(HERE)/bench.vlt
SIM := $(BUILD)/sim/Vchan_group_tb

RUNS := mixed mixed_stall workload rules reset fifo_full orders discards stops counters
mixed_ARGS := +test=mixed
mixed_stall_ARGS := +test=mixed +stall=35 +credit_delay=3 +seed=2
workload_ARGS := +test=workload +stall=20 +seed=3 +packet_sets=3 +extra=120000
rules_ARGS := +test=rules +stall=10 +seed=4
reset_ARGS := +test=reset +stall=10 +seed=5
fifo_full_ARGS := +test=fifo_full
orders_ARGS := +test=orders +stall=20 +seed=6
discards_ARGS := +test=discards +seed=7
stops_ARGS := +test=stops +stall=15 +seed=8
counters_ARGS := +test=counters +seed=9

.PHONY: all lint test spans synth $(RUNS)

all: lint test

lint:
	verilator --lint-only -Wall --top-module chan_group $(HERE)/lint.vlt $(RTL) $(MODELS)

$(SIM): $(RTL) $(MODELS) $(BENCH) $(CONFIG)
	verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps --top-module chan_group_tb \
	  -Mdir $(BUILD)/sim -o Vchan_group_tb $(CONFIG) $(RTL) $(MODELS) $(BENCH)

test: $(RUNS)

# A run passes only when it prints BENCH PASS and no error
$(RUNS): $(SIM)
	$(SIM) +verilator+quiet $($@_ARGS) > $(BUILD)/$@.log 2>&1 || true
	@grep -qx "BENCH PASS" $(BUILD)/$@.log && ! grep -qE "^ERROR|BENCH FAIL|%Error" $(BUILD)/$@.log \
	  || { tail -n 20 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# Other filter spans: the package with another RRC_SPAN, and the model's samples for it
SPANS := 10 11 16

spans: $(addprefix span,$(SPANS))

span%: $(RTL) $(MODELS) $(BENCH) $(CONFIG)
	mkdir -p $(BUILD)/span$*
	sed 's/parameter int RRC_SPAN = [0-9]*;/parameter int RRC_SPAN = $*;/' rtl/snowbell_pkg.sv > $(BUILD)/span$*/snowbell_pkg.sv
	python3 $(HERE)/span_cases.py $* $(BUILD)/span$*
	verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps --top-module chan_group_tb \
	  -Mdir $(BUILD)/span$*/sim -o Vchan_group_tb $(CONFIG) $(BUILD)/span$*/snowbell_pkg.sv \
	  $(filter-out rtl/snowbell_pkg.sv,$(RTL)) $(MODELS) $(BENCH) > $(BUILD)/span$*/build.log 2>&1
	$(BUILD)/span$*/sim/Vchan_group_tb +verilator+quiet +test=mixed +cases=$(BUILD)/span$* > $(BUILD)/span$*.log 2>&1 || true
	@grep -qx "BENCH PASS" $(BUILD)/span$*.log && ! grep -qE "^ERROR|BENCH FAIL|%Error" $(BUILD)/span$*.log \
	  || { tail -n 20 $(BUILD)/span$*.log; echo "span$*: FAIL"; exit 1; }
	@echo "span$*: PASS"

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_liberty -lib $(LIB); read_slang $(RTL) --top chan_group; \
	  synth -top chan_group -flatten -booth; dfflibmap -liberty $(LIB); abc -liberty $(LIB) -D 8695; \
	  opt_clean -purge; stat -liberty $(LIB)" > /dev/null
	@grep -E "cells$$|Chip area" $(BUILD)/synth.log | tail -n 2
