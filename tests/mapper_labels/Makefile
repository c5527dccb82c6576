# First-quadrant labels of every order against the standard's figures, at the model and at the
# partition's ports. Run from the project root: make -f tests/mapper_labels/Makefile

BUILD ?= build/rtl_labels
HERE := tests/mapper_labels
UNIT := tests/unit/chan_group
PYTHON ?= python3

# Another mapper can stand in for the one in the tree (a model file, an RTL file)
MAPPER_MODEL ?= model/mapper.py
MAPPER_RTL ?= rtl/grp_mapper.sv

RTL := rtl/snowbell_pkg.sv rtl/rrc_taps_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/grp_*.sv)) rtl/chan_group.sv
RTL_UNDER_TEST := $(patsubst rtl/grp_mapper.sv,$(MAPPER_RTL),$(RTL))
MODELS := tests/models/sg13g2_slgcp_1.v
BENCH := $(UNIT)/chan_group_tb.sv
CONFIG := $(UNIT)/lint.vlt $(UNIT)/bench.vlt
SIM := $(BUILD)/sim/Vchan_group_tb

.PHONY: all model model-selftest ports ports-selftest FORCE

all: model model-selftest ports ports-selftest

model:
	$(PYTHON) $(HERE)/test_labels.py --mapper $(MAPPER_MODEL)

model-selftest:
	mkdir -p $(BUILD)
	if $(PYTHON) $(HERE)/test_labels.py --mapper $(MAPPER_MODEL) --corrupt > $(BUILD)/model_selftest.log 2>&1; then \
	  cat $(BUILD)/model_selftest.log; echo "test_labels.py passed a spoilt table"; exit 1; fi
	grep -q "^FAIL  first_quadrant: labels differ: 128-QAM 2 of 32$$" $(BUILD)/model_selftest.log \
	  || { cat $(BUILD)/model_selftest.log; exit 1; }
	@echo "model-selftest: test_labels.py failed on the spoilt table, as it must"

# The file list is kept beside the build, so another MAPPER_RTL rebuilds the simulation
$(BUILD)/files.txt: FORCE
	@test -n "$(filter $(MAPPER_RTL),$(RTL_UNDER_TEST))" || { echo "no grp_mapper.sv in the partition's files"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "$(RTL_UNDER_TEST)" | cmp -s - $@ || echo "$(RTL_UNDER_TEST)" > $@

FORCE:

$(SIM): $(BUILD)/files.txt $(RTL_UNDER_TEST) $(MODELS) $(BENCH) $(CONFIG)
	verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps --top-module chan_group_tb \
	  -Mdir $(BUILD)/sim -o Vchan_group_tb $(CONFIG) $(RTL_UNDER_TEST) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/build.log; exit 1; }

# The bench's mixed run on samples of the table. Each expected file must be compared in full,
# and the run passes only when it prints BENCH PASS and no error.
SAMPLES := 4096

ports: $(SIM)
	$(PYTHON) $(HERE)/label_cases.py $(BUILD)/cases
	$(SIM) +verilator+quiet +test=mixed +cases=$(BUILD)/cases > $(BUILD)/ports.log 2>&1 || true
	@grep -qx "BENCH PASS" $(BUILD)/ports.log && ! grep -qE "^ERROR|BENCH FAIL|%Error" $(BUILD)/ports.log \
	  || { grep -E "^ERROR|BENCH|%Error" $(BUILD)/ports.log | head -n 20; echo "ports: FAIL"; exit 1; }
	@for file in $(BUILD)/cases/expect/*.mem; do \
	  name=$$(basename $$file .mem); \
	  grep -qE "^slot [0-3] $$name: $(SAMPLES) samples compared$$" $(BUILD)/ports.log \
	    || { echo "ports: $$name not compared"; exit 1; }; \
	done
	@echo "ports: PASS"

ports-selftest: $(SIM)
	$(PYTHON) $(HERE)/label_cases.py --corrupt $(BUILD)/spoilt
	$(SIM) +verilator+quiet +test=mixed +cases=$(BUILD)/spoilt > $(BUILD)/ports_selftest.log 2>&1 || true
	@if grep -qx "BENCH PASS" $(BUILD)/ports_selftest.log; then \
	  echo "ports-selftest: the bench passed samples of a spoilt table"; exit 1; fi
	@grep -E "^ERROR.*\(ch0[38]_q128_" $(BUILD)/ports_selftest.log | head -n 2 | grep . \
	  || { tail -n 20 $(BUILD)/ports_selftest.log; echo "ports-selftest: no 128-QAM sample mismatch"; exit 1; }
	@echo "ports-selftest: the bench failed on the spoilt 128-QAM labels, as it must"
