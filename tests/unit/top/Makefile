# Unit tests of the top level's own units: lint, the pool, the register path and a rough synthesis.
# Run from the project root: make -f tests/unit/top/Makefile

BUILD := build/rtl_top
HERE := tests/unit/top
LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

TOP_RTL := rtl/snowbell_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/pool_bank.sv \
  rtl/bank_pool.sv rtl/top_ingress.sv rtl/top_credit.sv rtl/top_egress.sv rtl/apb_bridge.sv \
  rtl/reg_file.sv rtl/scan_lockup.sv rtl/snowbell.sv
GROUP_RTL := rtl/rrc_taps_pkg.sv $(sort $(wildcard rtl/grp_*.sv)) rtl/chan_group.sv
MODELS := tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_dllrq_1.v

POOL_RTL := rtl/snowbell_pkg.sv rtl/clock_gate.sv rtl/pool_bank.sv rtl/bank_pool.sv
CONTROL_RTL := rtl/snowbell_pkg.sv rtl/sync_2ff.sv rtl/apb_bridge.sv rtl/reg_file.sv
VERILATE := verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps

.PHONY: all lint test pool control synth

all: lint test

# The SRAM model needs FUNCTIONAL, which only simulation sets
lint:
	verilator --lint-only -Wall --top-module snowbell +define+FUNCTIONAL $(HERE)/lint.vlt \
	  $(TOP_RTL) $(GROUP_RTL) $(MODELS) $(SRAM_MODEL)

$(BUILD)/pool/Vpool_tb: $(POOL_RTL) $(MODELS) $(HERE)/pool_tb.sv
	$(VERILATE) +define+FUNCTIONAL --top-module pool_tb -Mdir $(BUILD)/pool -o Vpool_tb \
	  $(HERE)/lint.vlt $(POOL_RTL) $(MODELS) $(SRAM_MODEL) $(HERE)/pool_tb.sv

$(BUILD)/control/Vcontrol_tb: $(CONTROL_RTL) $(HERE)/control_tb.sv
	$(VERILATE) --top-module control_tb -Mdir $(BUILD)/control -o Vcontrol_tb \
	  $(HERE)/lint.vlt $(CONTROL_RTL) $(HERE)/control_tb.sv

test: pool control

pool: $(BUILD)/pool/Vpool_tb
control: $(BUILD)/control/Vcontrol_tb

# A run passes only when its last line is BENCH PASS
pool control:
	$< > $(BUILD)/$@.log 2>&1 || true
	@grep -v "^- " $(BUILD)/$@.log | tail -n 1 | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# The partitions stay black boxes, so the count is the top's own logic with the banks as macros
synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_liberty -lib $(LIB); read_liberty -lib $(SRAM_LIB); \
	  read_slang $(TOP_RTL) $(GROUP_RTL) --top snowbell --blackboxed-module chan_group; \
	  synth -top snowbell -flatten; dfflibmap -liberty $(LIB); abc -liberty $(LIB) -D 8695; \
	  opt_clean -purge; stat -liberty $(LIB) -liberty $(SRAM_LIB)" > /dev/null
	@grep -E "cells$$|sg13g2_slgcp_1|RM_IHPSG13|chan_group|Chip area" $(BUILD)/synth.log | tail -n 6
