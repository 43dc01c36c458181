# Metal revision netlist: resynthesis of the patched copy and the functional patch on the base

ECO_SYNTH_SOURCE := $(BUILD)/eco/source
ECO_SYNTH_DIR    := $(PROJECT_ROOT)/$(BUILD)/eco/flow
ECO_SYNTH_NET    := $(ECO_SYNTH_DIR)/1_2_yosys.v
ECO_SPARE_DIR    := $(PROJECT_ROOT)/$(BUILD)/eco/patch
ECO_SPARE_BASE   ?= $(FLOW_DIR)/6_eco
ECO_SPARE_CASES  := tests/cases/eco_patch

# Expanded when a recipe runs, after eco-source has written the copy
ECO_SYNTH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SYNTH_SOURCE)/design.json'))['files']))")

# The copy's design.json names its files from the project root. The flow's
# config.mk takes its file list from the base's design.json, so the copy's list
# is given as VERILOG_FILES on make's command line, which overrides it there and
# leaves every other synthesis setting as the base has it.
ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ECO_SYNTH_DIR) \
    RESULTS_DIR=$(ECO_SYNTH_DIR) REPORTS_DIR=$(ECO_SYNTH_DIR)/reports LOG_DIR=$(ECO_SYNTH_DIR)/logs \
    OBJECTS_DIR=$(ECO_SYNTH_DIR)/objects DONT_USE_CELLS='$(DONT_USE)' \
    VERILOG_FILES='$(addprefix $(PROJECT_ROOT)/,$(ECO_SYNTH_RTL))'

ECO_SPARE_TOOL = python3 scripts/eco_patch.py --platform $(FLOW_HOME)/platforms/asap7

.PHONY: eco-synth eco-patch eco-patch-check eco-patch-selftest

eco-synth: eco-source
	$(STAGE) --name eco_synth \
	    --inputs $(ECO_SYNTH_SOURCE)/design.json $(ECO_SYNTH_RTL) flow/config.mk $(SDC) \
	    --outputs $(ECO_SYNTH_NET) -- \
	    sh -c "$(ECO_SYNTH_ORFS) NUM_CORES=$(SYNTH_THREADS) clean_synth synth && \
	           python3 scripts/cell_count.py $(ECO_SYNTH_DIR)/reports/synth_stat.txt"

# The patch reads the base's routed netlist and the DEF beside it for the places.
# The check that follows it always runs.
eco-patch: eco-synth
	mkdir -p $(ECO_SPARE_DIR)
	$(STAGE) --name eco_patch \
	    --inputs $(ECO_SPARE_BASE).v $(ECO_SPARE_BASE).def $(ECO_SYNTH_NET) scripts/eco_patch.py \
	    --outputs $(ECO_SPARE_DIR)/patch.json $(ECO_SPARE_DIR)/patch.txt -- \
	    $(ECO_SPARE_TOOL) patch --base $(ECO_SPARE_BASE).v --def $(ECO_SPARE_BASE).def \
	        --resynthesised $(ECO_SYNTH_NET) --out $(ECO_SPARE_DIR)
	$(ECO_SPARE_TOOL) check --patch $(ECO_SPARE_DIR)/patch.json --out $(ECO_SPARE_DIR)

eco-patch-check:
	$(ECO_SPARE_TOOL) check --patch $(ECO_SPARE_DIR)/patch.json --out $(ECO_SPARE_DIR)

# Every case but the good ones must fail for its planted reason
eco-patch-selftest:
	python3 $(ECO_SPARE_CASES)/make_cases.py --check
	$(ECO_SPARE_TOOL) selftest --cases $(ECO_SPARE_CASES) --out $(ECO_SPARE_DIR)/selftest
