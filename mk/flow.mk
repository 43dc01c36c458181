# Flow from RTL to placement

FLOW_HOME  ?= /opt/orfs/flow
FLOW_DIR   := $(PROJECT_ROOT)/$(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC        := constraints/func.sdc
STAGE      := python3 scripts/stage.py

SYNTH_THREADS ?= 4
STAGE_THREADS ?= 4
PLACE_THREADS ?= 8

export NETLIST := $(FLOW_DIR)/1_2_yosys.v
export TMPDIR := /tmp

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so the
# list only holds when it is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Databases, reports and logs sit directly in FLOW_DIR, not in the usual
# platform and design subfolders. The core period is on the command line so
# that each stage's record holds it and a new period reruns the stage.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile CORE_PERIOD=$(CORE_PERIOD) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
       RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORT_DIR) LOG_DIR=$(FLOW_DIR)/logs \
       OBJECTS_DIR=$(FLOW_DIR)/objects DONT_USE_CELLS='$(DONT_USE)'

# Every OpenROAD stage runs in the environment of 'make run' (RESULTS_DIR,
# LIB_FILES, TECH_LEF, PLATFORM_DIR and the rest).
openroad_run = $(ORFS) NUM_CORES=$(2) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(1).tcl \
               RUN_LOG_NAME_STEM=$(3) run

.PHONY: synth floorplan scan pdn gplace place ci-flow check-floorplan check-floorplan-selftest \
        check-flow-selftest

synth:
	$(STAGE) --name synth --inputs design.json $(RTL_FILES) flow/config.mk $(SDC) \
	    --outputs $(NETLIST) $(FLOW_DIR)/1_synth.odb $(REPORT_DIR)/synth_cells.txt -- \
	    sh -c "$(ORFS) NUM_CORES=$(SYNTH_THREADS) clean_synth synth && \
	           python3 scripts/cell_count.py $(REPORT_DIR)/synth_stat.txt > $(REPORT_DIR)/synth_cells.txt"
	cat $(REPORT_DIR)/synth_cells.txt

floorplan: synth
	$(STAGE) --name floorplan \
	    --inputs $(NETLIST) flow/config.mk $(SDC) \
	        flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(wildcard flow/*.csv) \
	    --outputs $(FLOW_DIR)/2_1_floorplan.odb -- \
	    $(call openroad_run,floorplan,$(STAGE_THREADS),2_1_floorplan)

scan: floorplan
	$(STAGE) --name scan --inputs $(FLOW_DIR)/2_1_floorplan.odb flow/config.mk flow/scripts/scan.tcl \
	    --outputs $(FLOW_DIR)/2_2_scan.odb -- \
	    $(call openroad_run,scan,$(STAGE_THREADS),2_2_scan)

pdn: scan
	$(STAGE) --name pdn --inputs $(FLOW_DIR)/2_2_scan.odb flow/config.mk flow/scripts/pdn.tcl \
	        flow/scripts/supply_rc.tcl \
	        $(wildcard flow/*.csv) \
	    --outputs $(FLOW_DIR)/2_3_pdn.odb -- \
	    $(call openroad_run,pdn,$(STAGE_THREADS),2_3_pdn)

gplace: pdn
	$(STAGE) --name gplace --inputs $(FLOW_DIR)/2_3_pdn.odb flow/config.mk $(SDC) \
	        flow/scripts/global_place.tcl flow/scripts/reset_plan.tcl flow/scripts/tie_split.tcl flow/scripts/clock_port.tcl \
	        flow/scripts/spares.tcl \
	    --outputs $(FLOW_DIR)/3_1_gplace.odb -- \
	    $(call openroad_run,global_place,$(PLACE_THREADS),3_1_gplace)

place: gplace
	$(STAGE) --name place --inputs $(FLOW_DIR)/3_1_gplace.odb flow/config.mk $(SDC) \
	        flow/scripts/place.tcl \
	    --outputs $(FLOW_DIR)/3_place.odb $(REPORT_DIR)/place.png -- \
	    $(call openroad_run,place,$(PLACE_THREADS),3_place)

# CI stops at global placement
ci-flow: gplace
	CHECK_DB=$(FLOW_DIR)/3_1_gplace.odb $(call openroad_run,check_flow,$(STAGE_THREADS),ci_flow)
	CHECK_DB=$(FLOW_DIR)/2_3_pdn.odb $(call openroad_run,check_grid,$(STAGE_THREADS),ci_grid)

CHECK_LAYOUT ?= $(FLOW_DIR)/3_1_gplace.odb

check-floorplan:
	LAYOUT_DB=$(FLOW_DIR)/2_3_pdn.odb LAYOUT_JSON=$(REPORT_DIR)/floorplan.json \
	    $(call openroad_run,dump_layout,$(STAGE_THREADS),dump_floorplan)
	LAYOUT_DB=$(CHECK_LAYOUT) LAYOUT_JSON=$(REPORT_DIR)/layout.json \
	    $(call openroad_run,dump_layout,$(STAGE_THREADS),dump_layout)
	python3 scripts/check_floorplan.py --floorplan $(REPORT_DIR)/floorplan.json \
	    --layout $(REPORT_DIR)/layout.json

check-floorplan-selftest:
	python3 scripts/check_floorplan.py --selftest tests/cases/floorplan

# Each flow check must fail once on a damaged copy of the global placement
SELFTEST_DIR := $(FLOW_DIR)/selftest
CASES := tests/cases/flow_check

flow_check_case = $(ORFS) NUM_CORES=$(STAGE_THREADS) SDC_FILE=$(PROJECT_ROOT)/$(3) \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=selftest_$(4) \
    CHECK_DB=$(2) run > $(SELFTEST_DIR)/$(4).log 2>&1; \
    if grep -q "$(5)" $(SELFTEST_DIR)/$(4).log; then echo "pass $(4)"; \
    else echo "FAIL $(4): no '$(5)' in $(SELFTEST_DIR)/$(4).log"; exit 1; fi

damage = DAMAGED_DB=$(SELFTEST_DIR)/$(1).odb $(ORFS) NUM_CORES=$(STAGE_THREADS) \
    RUN_SCRIPT=$(PROJECT_ROOT)/$(CASES)/$(1).tcl RUN_LOG_NAME_STEM=selftest_$(1) run \
    > $(SELFTEST_DIR)/damage_$(1).log 2>&1

check-flow-selftest: gplace
	mkdir -p $(SELFTEST_DIR)
	$(call damage,macro_overlap)
	$(call damage,macro_outside)
	$(call damage,floating_supply)
	$(call damage,lifted_tap)
	@$(call flow_check_case,check_flow,$(FLOW_DIR)/3_1_gplace.odb,$(CASES)/unmatched.sdc,unmatched,^FAIL sdc:)
	@$(call flow_check_case,check_flow,$(FLOW_DIR)/3_1_gplace.odb,$(CASES)/clocks_only.sdc,unconstrained,^FAIL check_setup: .* unconstrained endpoint)
	@$(call flow_check_case,check_flow,$(SELFTEST_DIR)/macro_overlap.odb,$(SDC),macro_overlap,^FAIL macro: .* overlaps)
	@$(call flow_check_case,check_flow,$(SELFTEST_DIR)/macro_outside.odb,$(SDC),macro_outside,^FAIL macro: .* outside)
	@$(call flow_check_case,check_flow,$(SELFTEST_DIR)/floating_supply.odb,$(SDC),floating_supply,^FAIL supply:)
	@$(call flow_check_case,check_grid,$(SELFTEST_DIR)/lifted_tap.odb,$(SDC),lifted_tap,Check connectivity failed)
