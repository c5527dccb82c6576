# Snowbell-QAM implementation

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
NUM_CORES := 8
FLOW_BUILD := build/flow
PYTHON ?= python3
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

PACKAGES := rtl/snowbell_pkg.sv $(filter-out rtl/snowbell_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) WORK_HOME=$(FLOW_BUILD)
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(ROUTE_CORES) WORK_HOME=$(FLOW_BUILD)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

CHAN_GROUP = $(ORFS) DESIGN_CONFIG=flow/chan_group/config.mk
SNOWBELL = $(ORFS) DESIGN_CONFIG=flow/snowbell/config.mk
CHAN_GROUP_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/chan_group/base
SNOWBELL_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/snowbell/base
CHAN_GROUP_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/chan_group/base
SNOWBELL_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/snowbell/base

.PHONY: all place chan_group-synth chan_group-place chan_group-abstract chan_group-views chan_group-latency snowbell-synth snowbell-place \
  snowbell-cts snowbell-grt snowbell-route snowbell-drc-repair snowbell-eco snowbell-eco-2 snowbell-final snowbell-stage-report \
  chan_group-cts chan_group-grt chan_group-route chan_group-final chan_group-stage-report \
  figures placed-report pool-report check-floorplan check-floorplan-selftest ci-flow ci-early ci-physical clean-flow

all: place placed-report pool-report
place: snowbell-place

# chan_group
chan_group-synth:
	$(CHAN_GROUP) synth
	$(PYTHON) flow/common/count_cells.py chan_group $(FLOW_BUILD)/reports/ihp-sg13g2/chan_group/base/synth_stat.txt $(SLOW_LIBERTY)

chan_group-place:
	$(CHAN_GROUP) place

chan_group-abstract: chan_group-place
	$(MAKE) --no-print-directory chan_group-views

CHAN_GROUP_VIEWS := $(CHAN_GROUP_RESULTS)/chan_group_slow.lib $(CHAN_GROUP_RESULTS)/chan_group_fast.lib \
  $(CHAN_GROUP_RESULTS)/chan_group_typ.lib
chan_group-views: $(CHAN_GROUP_VIEWS)

# One corner a session. VIEW_SOURCE is the stage that the views are written from: 6_final for
# hand-off and sign-off, 3_place or 4_cts to start the top early. From 6_final each corner's view
# is written from sign-off's netlist and parasitics of that corner (flow/common/timing_view.tcl),
# and the abstract from the database (flow/chan_group/abstract.tcl); from an earlier stage both
# come from the database with estimated parasitics.
VIEW_SOURCE ?= 6_final
CHAN_GROUP_PARASITICS := build/signoff/chan_group.parasitics
CHAN_GROUP_SIGNOFF_NETLIST := $(CHAN_GROUP_PARASITICS)/layout/final.v
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C))).lib
BANK_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C))).lib

# Sign-off's netlist and parasitics of the routed, filled partition
$(CHAN_GROUP_SIGNOFF_NETLIST): $(CHAN_GROUP_RESULTS)/6_final.odb $(CHAN_GROUP_RESULTS)/6_final_filled.gds
	signoff run signoff/chan_group.toml --only parasitics -j 4 --out $(CHAN_GROUP_PARASITICS)
	test -s $@

$(CHAN_GROUP_RESULTS)/chan_group_%.lib: $(CHAN_GROUP_RESULTS)/$(VIEW_SOURCE).odb flow/chan_group/abstract.tcl flow/common/antenna_lef.tcl \
    flow/common/timing_view.tcl constraints/chan_group/chan_group.sdc $(if $(filter 6_final,$(VIEW_SOURCE)),$(CHAN_GROUP_SIGNOFF_NETLIST))
	mkdir -p $(CHAN_GROUP_LOGS)
ifeq ($(VIEW_SOURCE),6_final)
	VIEW_CORNER=$* VIEW_TOP=chan_group VIEW_LIBS="$(call STDCELL_LIB,$*)" VIEW_NETLIST=$(CHAN_GROUP_SIGNOFF_NETLIST) \
	  VIEW_SPEF_DIR=$(CHAN_GROUP_PARASITICS)/parasitics VIEW_SDC=constraints/chan_group/flow.sdc VIEW_ABSTRACT=1 \
	  VIEW_OUTPUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit flow/common/timing_view.tcl \
	  > $(CHAN_GROUP_LOGS)/timing_view_$*.log 2>&1 || (tail -n 20 $(CHAN_GROUP_LOGS)/timing_view_$*.log; exit 1)
	grep '^timing view:' $(CHAN_GROUP_LOGS)/timing_view_$*.log
	if [ $* = slow ]; then \
	  VIEW_CORNER=$* VIEW_TIMING=0 VIEW_SOURCE=$(VIEW_SOURCE) RESULTS_DIR=$(CHAN_GROUP_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) flow/chan_group/abstract.tcl > $(CHAN_GROUP_LOGS)/abstract_$*.log 2>&1 \
	    || (tail -n 20 $(CHAN_GROUP_LOGS)/abstract_$*.log; exit 1); \
	fi
else
	VIEW_CORNER=$* VIEW_SOURCE=$(VIEW_SOURCE) RESULTS_DIR=$(CHAN_GROUP_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/chan_group/abstract.tcl > $(CHAN_GROUP_LOGS)/abstract_$*.log 2>&1 \
	  || (tail -n 20 $(CHAN_GROUP_LOGS)/abstract_$*.log; exit 1)
endif

# Mean clock insertion delay behind the partition's clk pin at the slow corner, which the top's
# clock balance adds to its own arrival at each copy's pin. It is read on sign-off's extraction,
# which at the slow corner gives the partition's tree about a quarter more delay than the flow's.
CHAN_GROUP_LATENCY := $(CHAN_GROUP_RESULTS)/chan_group_slow.latency
chan_group-latency: $(CHAN_GROUP_LATENCY)

$(CHAN_GROUP_LATENCY): $(CHAN_GROUP_SIGNOFF_NETLIST) flow/chan_group/latency.tcl constraints/chan_group/flow.sdc
	LATENCY_NETLIST=$(CHAN_GROUP_SIGNOFF_NETLIST) \
	  LATENCY_SPEF=$(CHAN_GROUP_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  LATENCY_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit flow/chan_group/latency.tcl \
	  > $(CHAN_GROUP_LOGS)/latency.log 2>&1 || (tail -n 20 $(CHAN_GROUP_LOGS)/latency.log; exit 1)
	grep '^latency:' $(CHAN_GROUP_LOGS)/latency.log

# Tree, routing and fill of chan_group, each from the stage before
chan_group-cts:
	$(CHAN_GROUP) cts

chan_group-grt:
	$(CHAN_GROUP) grt

chan_group-route:
	$(CHAN_GROUP) route

# Final stage from the routed database, without the dependency check that would redo the
# stages before it
CHAN_GROUP_LYT := $(FLOW_BUILD)/objects/ihp-sg13g2/chan_group/base/klayout.lyt

chan_group-final:
	$(CHAN_GROUP) do-finish
	$(CHAN_GROUP) do-klayout_tech do-klayout
	# KLayout reads every LEF beside the DEF by default, and the partition's two abstracts there
	# both define chan_group. The technology file already names the kit's LEFs.
	sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' $(CHAN_GROUP_LYT)
	grep -q '<read-lef-with-def>false' $(CHAN_GROUP_LYT)
	$(CHAN_GROUP) do-gds-merged
	cp $(CHAN_GROUP_RESULTS)/6_1_merged.gds $(CHAN_GROUP_RESULTS)/6_final.gds

# Slack at both corners, clock arrivals and clock pin slew of one stage after the tree, in both
# modes: REPORT_STAGE is 4_cts, 5_1_grt or 5_route
REPORT_STAGE ?= 5_route
REPORT_PARASITICS = $(if $(filter 4_cts,$(REPORT_STAGE)),placement,$(if $(filter 5_1_grt,$(REPORT_STAGE)),global_routing,extracted))

chan_group-stage-report:
	for mode in func shift; do \
	  log=$(CHAN_GROUP_LOGS)/$(REPORT_STAGE)_report_$$mode.log; \
	  REPORT_DB=$(CHAN_GROUP_RESULTS)/$(REPORT_STAGE).odb REPORT_SDC=constraints/chan_group/$$mode.sdc \
	    REPORT_PARASITICS=$(REPORT_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) flow/common/report_stage.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  echo "$$mode:"; grep -E "^(slow|fast|clock)" $$log; \
	done

# snowbell
snowbell-synth:
	$(SNOWBELL) $(SNOWBELL_RESULTS)/1_2_yosys.v
	$(PYTHON) flow/common/count_cells.py snowbell $(FLOW_BUILD)/reports/ihp-sg13g2/snowbell/base/synth_stat.txt $(SLOW_LIBERTY)

snowbell-place:
	$(SNOWBELL) place

# Tree, routing and fill of snowbell, each from the stage before
snowbell-cts:
	$(SNOWBELL) cts

snowbell-grt:
	$(SNOWBELL) grt

# The top's detailed route runs on ROUTE_CORES threads; the router's result depends on the
# thread count, so the count is fixed here.
ROUTE_CORES := 12
snowbell-route:
	$(ORFS_ROUTE) DESIGN_CONFIG=flow/snowbell/config.mk route

SNOWBELL_LYT := $(FLOW_BUILD)/objects/ihp-sg13g2/snowbell/base/klayout.lyt

snowbell-final:
	$(SNOWBELL) do-finish
	$(SNOWBELL) do-klayout_tech do-klayout
	sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' $(SNOWBELL_LYT)
	grep -q '<read-lef-with-def>false' $(SNOWBELL_LYT)
	$(SNOWBELL) do-gds-merged
	cp $(SNOWBELL_RESULTS)/6_1_merged.gds $(SNOWBELL_RESULTS)/6_final.gds

# Detailed-route repair of the routed top (flow/snowbell/drc_repair.tcl): goes on from the route
# stage's database before fillers, and writes 5_route.odb again; the route stage's own is kept
# as 5_route_bounded.odb.
REPAIR_ITERATIONS ?= 8
snowbell-drc-repair:
	test -f $(SNOWBELL_RESULTS)/5_route_bounded.odb || cp $(SNOWBELL_RESULTS)/5_route.odb $(SNOWBELL_RESULTS)/5_route_bounded.odb
	REPAIR_INPUT=$(SNOWBELL_RESULTS)/5_2_route.odb REPAIR_OUTPUT=$(SNOWBELL_RESULTS)/5_route.odb \
	  REPAIR_ITERATIONS=$(REPAIR_ITERATIONS) \
	  REPAIR_REPORT=$(FLOW_BUILD)/reports/ihp-sg13g2/snowbell/base/5_route_repair_drc.rpt \
	  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) \
	  openroad -no_init -exit -threads $(ROUTE_CORES) flow/snowbell/drc_repair.tcl \
	  > $(SNOWBELL_LOGS)/5_5_drc_repair.log 2>&1 || (tail -n 20 $(SNOWBELL_LOGS)/5_5_drc_repair.log; exit 1)
	grep -E "^repair|Number of violations" $(SNOWBELL_LOGS)/5_5_drc_repair.log

# Timing ECO on the routed top (flow/snowbell/route_eco.tcl), in two rounds. The first reads the
# route stage's database, kept as 5_route_pre_eco.odb; the second reads the first's result, kept
# as 5_route_eco1.odb, and measures the clock balance again on the routed wires. Each round
# writes 5_route.odb, before snowbell-final. A round with nothing to repair writes its input.
ECO_HOLD_MARGIN ?= 0.02
# The setup margin covers the difference between the stage's extraction and sign-off's, and the
# wires that the route changes after the repair
ECO_SETUP_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
# The clock tree's last balance on the extracted wires (flow/snowbell/clock_eco_balance.tcl); the
# delay cell and bank lead are the tree stage's (flow/snowbell/config.mk)
CLOCK_ECO_BALANCE ?= 1
CLOCK_ECO_LEAF_WINDOW ?= 0.1
CLOCK_ECO_SKEW_GOAL ?= 0.25
# $(call eco_round,INPUT,LOG)
define eco_round
	ECO_INPUT=$(SNOWBELL_RESULTS)/$(1) ECO_OUTPUT=$(SNOWBELL_RESULTS)/5_route.odb \
	  ECO_REPORT=$(FLOW_BUILD)/reports/ihp-sg13g2/snowbell/base/5_route_eco_drc.rpt \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  CLOCK_ECO_BALANCE=$(CLOCK_ECO_BALANCE) CLOCK_ECO_LEAF_WINDOW=$(CLOCK_ECO_LEAF_WINDOW) \
	  CLOCK_ECO_SKEW_GOAL=$(CLOCK_ECO_SKEW_GOAL) \
	  CLOCK_DELAY_CELL=$$(sed -n 's/^export CLOCK_DELAY_CELL = //p' flow/snowbell/config.mk) \
	  BANK_CLOCK_LEAD=$$(sed -n 's/^export BANK_CLOCK_LEAD = //p' flow/snowbell/config.mk) \
	  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  GLOBAL_ROUTE_ADJUSTMENTS="Metal2 0.2 Metal3 0.3 Metal4 0.0 Metal5 0.05 TopMetal1 0.0" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) \
	  openroad -no_init -exit -threads $(ROUTE_CORES) flow/snowbell/route_eco.tcl \
	  > $(SNOWBELL_LOGS)/$(2) 2>&1 \
	  || (tail -n 20 $(SNOWBELL_LOGS)/$(2); exit 1)
	grep -E "^(eco|clock_eco_balance)" $(SNOWBELL_LOGS)/$(2)
endef
snowbell-eco:
	test -f $(SNOWBELL_RESULTS)/5_route_pre_eco.odb || cp $(SNOWBELL_RESULTS)/5_route.odb $(SNOWBELL_RESULTS)/5_route_pre_eco.odb
	$(call eco_round,5_route_pre_eco.odb,5_4_route_eco.log)
	cp $(SNOWBELL_RESULTS)/5_route.odb $(SNOWBELL_RESULTS)/5_route_eco1.odb
	$(call eco_round,5_route_eco1.odb,5_4_route_eco_2.log)

# The second round alone, on a first round's result that is already in place
snowbell-eco-2:
	test -f $(SNOWBELL_RESULTS)/5_route_eco1.odb || cp $(SNOWBELL_RESULTS)/5_route.odb $(SNOWBELL_RESULTS)/5_route_eco1.odb
	$(call eco_round,5_route_eco1.odb,5_4_route_eco_2.log)

snowbell-stage-report:
	for mode in func shift; do \
	  log=$(SNOWBELL_LOGS)/$(REPORT_STAGE)_report_$$mode.log; \
	  REPORT_DB=$(SNOWBELL_RESULTS)/$(REPORT_STAGE).odb REPORT_SDC=constraints/snowbell/$$mode.sdc \
	    REPORT_PARASITICS=$(REPORT_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) \
	    $(OPENROAD) flow/common/report_stage.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  echo "$$mode:"; grep -E "^(slow|fast|clock)" $$log; \
	done

# Checks
# Every level's flow settings are checked. Those named in PLACED_LEVELS are checked on their
# database of stage CHECK_STAGE too. TOP_CHECK_DB names another database for the top, such as
# one of a FLOW_VARIANT run (make check-floorplan PLACED_LEVELS=snowbell
# TOP_CHECK_DB=build/flow/results/ihp-sg13g2/snowbell/a/2_floorplan.odb).
CHECK_FLOORPLAN = openroad -exit -python scripts/check_floorplan.py
PLACED_LEVELS ?= chan_group snowbell
CHECK_STAGE ?= 3_place
TOP_CHECK_DB ?= $(SNOWBELL_RESULTS)/$(CHECK_STAGE).odb

check-floorplan:
	@status=0; \
	for level in chan_group snowbell; do \
	  database=; \
	  case " $(PLACED_LEVELS) " in *" $$level "*) database=$(FLOW_BUILD)/results/ihp-sg13g2/$$level/base/$(CHECK_STAGE).odb;; esac; \
	  if [ $$level = snowbell ] && [ -n "$$database" ]; then database=$(TOP_CHECK_DB); fi; \
	  $(CHECK_FLOORPLAN) $$level flow/$$level/config.mk $$database || status=1; \
	done; \
	exit $$status

# The check must fail on a copy with a pin off its edge and a plain flop, and on a top whose
# die is cut to 1.5:1 around its old core.
SELFTEST := $(FLOW_BUILD)/selftest
check-floorplan-selftest: $(CHAN_GROUP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(SELFTEST)
	FAULT_SOURCE=$< FAULT_OUTPUT=$(SELFTEST)/faulty.odb openroad -no_init -exit flow/common/floorplan_faults.tcl \
	  > $(SELFTEST)/faults.log 2>&1 || (cat $(SELFTEST)/faults.log; exit 1)
	if $(CHECK_FLOORPLAN) chan_group flow/chan_group/config.mk $(SELFTEST)/faulty.odb > $(SELFTEST)/check.log 2>&1; then \
	  echo "check_floorplan passed a faulty database"; exit 1; fi
	grep -q "pin in_valid is not on the east edge" $(SELFTEST)/check.log
	grep -q "selftest_plain_flop is a plain flop" $(SELFTEST)/check.log
	awk '/^export DIE_AREA/ { $$6 = sprintf("%.2f", 1.5 * $$7) } { print }' flow/snowbell/config.mk \
	  > $(SELFTEST)/snowbell.mk
	if $(CHECK_FLOORPLAN) snowbell $(SELFTEST)/snowbell.mk > $(SELFTEST)/settings.log 2>&1; then \
	  echo "check_floorplan passed a 1.5:1 top"; exit 1; fi
	grep -q "DIE_AREA aspect 1.500" $(SELFTEST)/settings.log
	grep -q "CORE_AREA is not inside DIE_AREA" $(SELFTEST)/settings.log
	@echo "check_floorplan failed on the planted faults, as it must"

$(CHAN_GROUP_RESULTS)/3_3_place_gp.odb:
	$(CHAN_GROUP) $@

# The top's check must fail on a copy of its floorplan with bank 0 turned to face east and bank 5
# moved 40 um east, out of its column. SNOWBELL_RESULTS can name a FLOW_VARIANT run's folder.
.PHONY: check-floorplan-selftest-top
check-floorplan-selftest-top: $(SNOWBELL_RESULTS)/2_floorplan.odb
	mkdir -p $(SELFTEST)
	FAULT_SOURCE=$< FAULT_OUTPUT=$(SELFTEST)/snowbell_faulty.odb openroad -no_init -exit flow/snowbell/floorplan_faults.tcl \
	  > $(SELFTEST)/snowbell_faults.log 2>&1 || (cat $(SELFTEST)/snowbell_faults.log; exit 1)
	if $(CHECK_FLOORPLAN) snowbell flow/snowbell/config.mk $(SELFTEST)/snowbell_faulty.odb > $(SELFTEST)/snowbell_check.log 2>&1; then \
	  echo "check_floorplan passed a faulty top"; exit 1; fi
	grep "^FAIL" $(SELFTEST)/snowbell_check.log
	grep -q "bank 0 has its pins facing east, not west" $(SELFTEST)/snowbell_check.log
	grep -q "bank 5 is out of line with the east column" $(SELFTEST)/snowbell_check.log
	@echo "check_floorplan failed on the planted faults of the top, as it must"

# CI: chan_group through global placement, then its constraints, macros and supplies
ci-flow:
	$(CHAN_GROUP) $(CHAN_GROUP_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  CHECK_DB=$(CHAN_GROUP_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/chan_group/$$mode.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) flow/common/ci_checks.tcl || exit 1; \
	done

ci-early:
	$(CHAN_GROUP) $(CHAN_GROUP_RESULTS)/3_3_place_gp.odb
	$(SNOWBELL) $(SNOWBELL_RESULTS)/1_2_yosys.v
	signoff run signoff/chan_group.toml --early $(CHAN_GROUP_RESULTS)/3_3_place_gp.odb
	signoff run signoff/snowbell.toml --early $(SNOWBELL_RESULTS)/1_2_yosys.v

# Only chan_group is placed in CI, and only through global placement. The top's floorplan is
# held by its flow settings alone.
ci-physical:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(MAKE) --no-print-directory check-floorplan PLACED_LEVELS=chan_group CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory ci-early

# Pictures of the placed levels
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(CURDIR)/$(CHAN_GROUP_RESULTS)/chan_group.lef

figures:
	for level in chan_group snowbell; do \
	  DEF_SOURCE=$(FLOW_BUILD)/results/ihp-sg13g2/$$level/base/3_place.odb \
	    DEF_OUTPUT=$(FLOW_BUILD)/results/ihp-sg13g2/$$level/base/3_place.def \
	    openroad -no_init -exit flow/common/write_def.tcl > /dev/null || exit 1; \
	  klayout -zz -r flow/common/layout_png.py -rd layout=$(FLOW_BUILD)/results/ihp-sg13g2/$$level/base/3_place.def \
	    -rd lefs="$(LEFS)" -rd png=runs/$${level}_placed.png -rd title="$$level placed" || exit 1; \
	done

# Reports of the placed levels
TOP_VIEWS = KIT_SRAM=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram BANK_MACRO=RM_IHPSG13_1P_512x32_c2_bm_bist \
  PARTITION_VIEWS=$(CHAN_GROUP_RESULTS) LAYER_PARASITICS_FILE=flow/snowbell/layer_rc.tcl

# Pictures of each level's final GDS, routing layers only; the top's carries its detailed
# router's markers in red
routed-figures:
	klayout -zz -r flow/common/gds_png.py -rd gds=$(CHAN_GROUP_RESULTS)/6_final.gds \
	  -rd png=runs/chan_group_routed.png -rd title="chan_group routed" -rd width=800
	klayout -zz -r flow/common/gds_png.py -rd gds=$(SNOWBELL_RESULTS)/6_final.gds \
	  -rd png=runs/snowbell_routed.png -rd title="snowbell routed" -rd width=1200 \
	  $(if $(wildcard $(FLOW_BUILD)/reports/ihp-sg13g2/snowbell/base/5_route_drc.rpt),-rd markers=$(FLOW_BUILD)/reports/ihp-sg13g2/snowbell/base/5_route_drc.rpt)

placed-report:
	REPORT_DB=$(CHAN_GROUP_RESULTS)/3_place.odb REPORT_SDC=constraints/chan_group/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/common/report_placed.tcl > $(CHAN_GROUP_LOGS)/placed_report.log 2>&1
	grep "worst setup" $(CHAN_GROUP_LOGS)/placed_report.log
	REPORT_DB=$(SNOWBELL_RESULTS)/3_place.odb REPORT_SDC=constraints/snowbell/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(TOP_VIEWS) $(OPENROAD) flow/common/report_placed.tcl > $(SNOWBELL_LOGS)/placed_report.log 2>&1
	grep "worst setup" $(SNOWBELL_LOGS)/placed_report.log

pool-report:
	RESULTS_DIR=$(SNOWBELL_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) \
	  $(OPENROAD) flow/snowbell/report_pool.tcl > $(SNOWBELL_LOGS)/pool_report.log 2>&1 \
	  || (tail -n 20 $(SNOWBELL_LOGS)/pool_report.log; exit 1)
	sed -n '/^Pool stages/,$$p' $(SNOWBELL_LOGS)/pool_report.log

cut-report:
	RESULTS_DIR=$(SNOWBELL_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) \
	  $(OPENROAD) flow/snowbell/report_cuts.tcl > $(SNOWBELL_LOGS)/cut_report.log 2>&1 \
	  || (tail -n 20 $(SNOWBELL_LOGS)/cut_report.log; exit 1)
	sed -n '/^Cut lines/,$$p' $(SNOWBELL_LOGS)/cut_report.log

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports

# Continuous integration: every step runs, and the last line counts them
SIGNOFF_CORES := 8
CI_STEPS := ci-model ci-unit-top ci-unit-chan_group ci-pool ci-bench ci-fourstate ci-signoff-snowbell ci-signoff-chan_group ci-physical

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cases.py --check
	$(PYTHON) model/coefficients.py --check

ci-unit-top:
	mkdir -p build/rtl_top
	$(MAKE) --no-print-directory -f tests/unit/top/Makefile all

ci-unit-chan_group:
	mkdir -p build/rtl_group
	$(MAKE) --no-print-directory -f tests/unit/chan_group/Makefile lint test
	$(MAKE) --no-print-directory -f tests/mapper_labels/Makefile all

ci-pool:
	bash tests/pool/run.sh
	sh tests/pool/selftest.sh

# Every bench run, and the reset runs from random starts
ci-bench:
	sh tb/run.sh

ci-fourstate:
	$(MAKE) --no-print-directory fourstate

ci-signoff-snowbell:
	signoff lock
	signoff run signoff/snowbell.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/snowbell.ci

ci-signoff-chan_group:
	signoff run signoff/chan_group.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/chan_group.ci

# Whole build and sign-off
# Every level from RTL to GDS, the partition's views from its final database, then the sign-off
# command at both levels and the project's own checks. It takes hours and runs outside CI.
SIGNOFF_STEPS := signoff-chan_group signoff-snowbell record-keep check-floorplan check-floorplan-selftest-top scan-shift fourstate \
  tm2-spacing block-fill-clearance current-density flat-timing clock-report power-breakdown handoff

.PHONY: signoff build-all signoff-checks record-start $(SIGNOFF_STEPS)

# A whole run leaves the checkout as it found it: the rows that its two sign-off runs record are
# kept as $(SIGNOFF_KEPT_RECORD), which its hand-off takes as the run record, and runs/signoff.csv
# gets its former content back, so that the hand-off manifest names the commit with no change.
# The kept rows are copied into runs/signoff.csv and committed after the run.
SIGNOFF_KEPT_RECORD := build/signoff/signoff.csv
SIGNOFF_RECORD_BEFORE := build/signoff/signoff_before.csv

signoff: build-all
	$(MAKE) --no-print-directory record-start
	$(MAKE) --no-print-directory signoff-checks HANDOFF_RECORD=$(SIGNOFF_KEPT_RECORD)

record-start:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_KEPT_RECORD)
	cp runs/signoff.csv $(SIGNOFF_RECORD_BEFORE)

record-keep:
	test -s $(SIGNOFF_RECORD_BEFORE)
	cp runs/signoff.csv $(SIGNOFF_KEPT_RECORD)
	cp $(SIGNOFF_RECORD_BEFORE) runs/signoff.csv
	@echo "record kept: $(SIGNOFF_KEPT_RECORD); runs/signoff.csv as before the run"

build-all:
	$(MAKE) --no-print-directory chan_group-synth
	$(MAKE) --no-print-directory chan_group-place chan_group-cts chan_group-grt chan_group-route
	$(MAKE) --no-print-directory chan_group-final chan_group-fill
	$(MAKE) --no-print-directory chan_group-views VIEW_SOURCE=6_final
	$(MAKE) --no-print-directory chan_group-latency
	$(MAKE) --no-print-directory snowbell-synth
	$(MAKE) --no-print-directory snowbell-place snowbell-cts snowbell-grt snowbell-route snowbell-eco
	$(MAKE) --no-print-directory snowbell-final snowbell-fill
	$(MAKE) --no-print-directory snowbell-views

signoff-checks:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each level's run writes its figures to runs/signoff.csv (SIGNOFF_RECORD= leaves the file alone)
SIGNOFF_RECORD ?= --record

signoff-chan_group:
	signoff run signoff/chan_group.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES)

signoff-snowbell:
	signoff run signoff/snowbell.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES)

# Project's own checks
# Each also runs its selftest, which must see it fail on a planted fault.
fourstate:
	sh scripts/fourstate.sh
	sh tests/fourstate/selftest.sh

# TopMetal2 carries only the top's grid, so the spacing rule is measured on the top's GDS.
tm2-spacing:
	bash tests/checks/run.sh
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(SNOWBELL_RESULTS)/6_final.gds snowbell

# The top's own metal against the partitions' fill, in the partitions' outlines, where the top's
# router may use the margins that the partition's abstract leaves open
block-fill-clearance:
	bash tests/checks/run.sh
	$(PYTHON_EXE) scripts/block_fill_clearance.py $(SNOWBELL_RESULTS)/6_final_filled.gds snowbell chan_group

# Grid current from each level's sign-off run (its layout and IR-drop folders)
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
current-density:
	bash tests/checks/run.sh
	for level in chan_group snowbell; do \
	  $(PYTHON) scripts/check_current_density.py $(TECH_LEF) build/signoff/$$level/layout/final.def \
	    build/signoff/$$level/ir || exit 1; \
	done

# Flat timing of both levels from their sign-off runs' netlists and parasitics
flat-timing:
	sh tests/flat/run.sh
	sh scripts/flat_timing.sh

# Scan shift through every chain of both levels' final netlists, and the broken copies that
# must fail
scan-shift:
	sh tests/scan/run.sh chan_group snowbell

# Timing views of the top for the hand-off
HANDOFF := build/handoff
SNOWBELL_VIEWS := $(SNOWBELL_RESULTS)/snowbell_slow.lib $(SNOWBELL_RESULTS)/snowbell_fast.lib \
  $(SNOWBELL_RESULTS)/snowbell_typ.lib

.PHONY: routed-figures handoff clock-report power-breakdown snowbell-views fill chan_group-fill snowbell-fill
snowbell-views: $(SNOWBELL_VIEWS)

# Each corner's view from sign-off's netlist and parasitics of that corner, one corner a session
# (flow/common/timing_view.tcl), and the abstract from the database
SNOWBELL_PARASITICS := build/signoff/snowbell.parasitics
SNOWBELL_SIGNOFF_NETLIST := $(SNOWBELL_PARASITICS)/layout/final.v

$(SNOWBELL_SIGNOFF_NETLIST): $(SNOWBELL_RESULTS)/6_final.odb $(SNOWBELL_RESULTS)/6_final_filled.gds $(CHAN_GROUP_VIEWS)
	signoff run signoff/snowbell.toml --only parasitics -j $(SIGNOFF_CORES) --out $(SNOWBELL_PARASITICS)
	test -s $@

$(SNOWBELL_RESULTS)/snowbell_%.lib: $(SNOWBELL_SIGNOFF_NETLIST) flow/snowbell/views.tcl flow/common/antenna_lef.tcl \
    flow/common/timing_view.tcl constraints/snowbell/snowbell.sdc
	VIEW_CORNER=$* VIEW_TOP=snowbell VIEW_NETLIST=$(SNOWBELL_SIGNOFF_NETLIST) \
	  VIEW_LIBS="$(call STDCELL_LIB,$*) $(call BANK_LIB,$*) $(CHAN_GROUP_RESULTS)/chan_group_$*.lib" \
	  VIEW_SPEF_DIR=$(SNOWBELL_PARASITICS)/parasitics VIEW_SDC=constraints/snowbell/func.sdc VIEW_ABSTRACT=1 \
	  VIEW_OUTPUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit flow/common/timing_view.tcl \
	  > $(SNOWBELL_LOGS)/timing_view_$*.log 2>&1 || (tail -n 20 $(SNOWBELL_LOGS)/timing_view_$*.log; exit 1)
	grep '^timing view:' $(SNOWBELL_LOGS)/timing_view_$*.log
	if [ $* = slow ]; then \
	  RESULTS_DIR=$(SNOWBELL_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) \
	    $(OPENROAD) flow/snowbell/views.tcl > $(SNOWBELL_LOGS)/views_$*.log 2>&1 \
	    || (tail -n 20 $(SNOWBELL_LOGS)/views_$*.log; exit 1); \
	fi

# Clock reports of both levels at every corner and mode, from their sign-off runs' netlists and
# parasitics
clock-report:
	bash tests/clock/selftest.sh
	bash scripts/clock_report.sh

# Power of both levels by group and by unit, from their sign-off runs' power checks
power-breakdown:
	bash tests/power/selftest.sh
	mkdir -p build/power
	$(PYTHON) scripts/power_breakdown.py build/signoff/chan_group chan_group > build/power/chan_group.txt
	$(PYTHON) scripts/power_breakdown.py build/signoff/snowbell snowbell --partition chan_group=build/signoff/chan_group \
	  > build/power/snowbell.txt
	sed -n '/^Power groups/,/^$$/p' build/power/chan_group.txt build/power/snowbell.txt

# The package that chip integration receives, from the final databases, the sign-off runs, flat
# timing and the clock reports; it stops on a missing or empty item and on a pin out of order
HANDOFF_RECORD ?= runs/signoff.csv
handoff: snowbell-views
	bash tests/handoff/selftest.sh
	bash scripts/handoff.sh --out $(HANDOFF) --record $(HANDOFF_RECORD)

# Metal and active fill, written beside each level's GDS; sign-off and the hand-off read the
# filled copies. The partition leaves Metal5 and TopMetal1 open for the top's wires across it, so
# the top fills them there. The partition's abstract obstructs Metal1 to TopMetal1 only over the
# extent of its shapes (5.28 to 1,125.12 um by 6.93 to 960.75 um), so the top routes wires through
# its west, south and north margins; its metal fill stays inside its core, at the fill space.
comma := ,
space := $(subst ,, )
CHAN_GROUP_CORE := $(subst $(space),$(comma),$(strip $(shell sed -n 's/^export CORE_AREA = //p' flow/chan_group/config.mk)))

chan_group-fill:
	bash tests/fill/run.sh
	test -n "$(CHAN_GROUP_CORE)"
	$(PYTHON_EXE) scripts/fill.py $(CHAN_GROUP_RESULTS)/6_final.gds chan_group $(CHAN_GROUP_RESULTS)/6_final_filled.gds \
	  --skip Metal5 --skip TopMetal1 --within $(CHAN_GROUP_CORE)

snowbell-fill:
	$(PYTHON_EXE) scripts/fill.py $(SNOWBELL_RESULTS)/6_final.gds snowbell $(SNOWBELL_RESULTS)/6_final_filled.gds

fill: chan_group-fill snowbell-fill
