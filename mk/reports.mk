# Hand-off reports of the final database: IR map and timing tables

.PHONY: ir-map timing-tables

# IR map
# The drop is judged at 1.25 times the workload's power at the grade's clock,
# from the power table of the grade's sign-off run, at two loads. The
# hand-off map takes the specification's load: each SRAM at its fixed figure
# alone, scaled by the clock ratio (1.1 GHz over 1.0 GHz, which gives 3.3 and
# 1.32 mW, an estimate). The second takes sign-off's load: the kit model's
# placeholder power plus the locked figures unscaled, as sign-off's own ir
# check adds them. IR_POWER_TABLE=none spreads a fixed cell power by area
# instead, for a database that sign-off has not judged yet.
IR_SOURCE      ?= 6_final
IR_SIGNOFF_DIR ?= $(PROJECT_ROOT)/$(BUILD)/signoff/aulla_ftm-1g1
IR_POWER_TABLE ?= $(IR_SIGNOFF_DIR)/power/instances.tsv
IR_CLOCK_GHZ   ?= 1.1
IR_DIR         ?= $(PROJECT_ROOT)/$(BUILD)/ir
IR_THREADS     ?= $(STAGE_THREADS)

ir-map:
	@[ -f $(FLOW_DIR)/$(IR_SOURCE).odb ] || { echo "ir-map: FAIL, $(FLOW_DIR)/$(IR_SOURCE).odb is missing"; exit 1; }
	@if [ "$(IR_POWER_TABLE)" = none ]; then \
	    power=""; \
	elif [ -f "$(IR_POWER_TABLE)" ]; then \
	    power="--power-table $(IR_POWER_TABLE)"; \
	else \
	    echo "ir-map: FAIL, $(IR_POWER_TABLE) is missing; run signoff on $(IR_SOURCE) first"; exit 1; \
	fi; \
	python3 scripts/ir_map.py $(FLOW_DIR)/$(IR_SOURCE).odb $$power --scale 1.25 --load spec \
	    --clock-ghz $(IR_CLOCK_GHZ) --threads $(IR_THREADS) --out $(IR_DIR) --table $(IR_DIR)/ir_$(IR_SOURCE).rst
	@[ "$(IR_POWER_TABLE)" = none ] || \
	python3 scripts/ir_map.py $(FLOW_DIR)/$(IR_SOURCE).odb --power-table $(IR_POWER_TABLE) --scale 1.25 \
	    --load signoff --clock-ghz $(IR_CLOCK_GHZ) --threads $(IR_THREADS) --out $(IR_DIR)/signoff_load \
	    --table $(IR_DIR)/ir_$(IR_SOURCE)_signoff_load.rst

# Power of the workload
# Standard-cell and clock power of the database at 1.1 and 1.0 GHz, from the
# power figures of the two sign-off runs, with sign-off's ir figures beside
# them. Standard-cell power at 1.0 GHz may rise at most 3% over release 1.3's
# 21.18 mW.
POWER_SOURCE  ?= 6_final
POWER_CONFIGS ?= aulla_ftm-1g1 aulla_ftm
POWER_OUT     ?= $(PROJECT_ROOT)/$(BUILD)/power/power_$(POWER_SOURCE).rst

.PHONY: power-table
power-table:
	python3 scripts/power_table.py --source $(POWER_SOURCE) \
	    $(addprefix $(PROJECT_ROOT)/$(BUILD)/signoff/,$(POWER_CONFIGS)) \
	    --base-mw 21.18 --base-period-ns 1.0 --rise-pct 3 --out $(POWER_OUT)

# Timing tables
# One session for each mode and corner, as sign-off times them. With several
# corners loaded, a generated or forwarded clock would mix their latencies.
# The func SDC takes the core period from CORE_PERIOD, so the tables of each
# period have a folder of their own, and the sign-off run that judged the
# database at that period gives each corner's extraction (SIGNOFF_DIR).
# TIMING_SPEF names one file for every corner instead, or 'estimate' for
# placement parasitics.
TIMING_SOURCE      ?= 6_final
TIMING_DIR         ?= $(PROJECT_ROOT)/$(BUILD)/timing/$(TIMING_SOURCE)_$(CORE_PERIOD)
TIMING_MODES       ?= func shift
TIMING_CORNERS     ?= SS TT FF
TIMING_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
TIMING_SPEF        ?=

timing_spef = $(if $(TIMING_SPEF),$(TIMING_SPEF),$(SIGNOFF_DIR)/parasitics/$(1).spef)

timing-tables:
	@[ -f $(FLOW_DIR)/$(TIMING_SOURCE).odb ] || { echo "timing-tables: FAIL, $(FLOW_DIR)/$(TIMING_SOURCE).odb is missing"; exit 1; }
	mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/*.summary $(TIMING_DIR)/*.rpt $(TIMING_DIR)/*.log
	for mode in $(TIMING_MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        env TIMING_DB=$(FLOW_DIR)/$(TIMING_SOURCE).odb TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	            TIMING_SPEF=$(call timing_spef,$$corner) TIMING_SDC=$(TIMING_CONSTRAINTS)/$$mode.sdc \
	            TIMING_OUT=$(TIMING_DIR) \
	            $(call openroad_run,timing_tables,$(STAGE_THREADS),timing_$(TIMING_SOURCE)_$(CORE_PERIOD)_$${mode}_$${corner}) \
	            > $(TIMING_DIR)/$${mode}_$${corner}.log 2>&1 || \
	            { tail -n 5 $(TIMING_DIR)/$${mode}_$${corner}.log; \
	              echo "timing-tables: FAIL, $$mode at $$corner, see $(TIMING_DIR)/$${mode}_$${corner}.log"; exit 1; }; \
	        grep '^CLOCK' $(TIMING_DIR)/$${mode}_$${corner}.summary | sed "s/^/$$mode $$corner /"; \
	    done; \
	done
	python3 scripts/timing_tables.py $(TIMING_DIR) --source $(TIMING_SOURCE) --period $(CORE_PERIOD) \
	    --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) --out $(TIMING_DIR)/timing_$(TIMING_SOURCE)_$(CORE_PERIOD).rst

# Clock tree table
# Sinks by class with the cells from the clock pin and their arrival at SS,
# the tree's cells by level, and the cells that the steps after the tree
# builder put in. TREE_SOURCE 4_1_cts_tree is the tree before hold repair;
# a routed database takes sign-off's SS extraction with TREE_SPEF.
TREE_SOURCE ?= 4_1_cts_tree
TREE_SPEF   ?=
TREE_OUT    ?= $(PROJECT_ROOT)/$(BUILD)/tree/tree_$(TREE_SOURCE).rst

.PHONY: tree-table
tree-table:
	@[ -f $(FLOW_DIR)/$(TREE_SOURCE).odb ] || { echo "tree-table: FAIL, $(FLOW_DIR)/$(TREE_SOURCE).odb is missing"; exit 1; }
	mkdir -p $(dir $(TREE_OUT))
	env FUNC_SDC=$(PROJECT_ROOT)/$(SDC) TREE_DB=$(FLOW_DIR)/$(TREE_SOURCE).odb TREE_SPEF=$(TREE_SPEF) TREE_OUT=$(TREE_OUT) \
	    $(call openroad_run,tree_table,$(STAGE_THREADS),tree_$(TREE_SOURCE)) > $(dir $(TREE_OUT))/tree_$(TREE_SOURCE).log 2>&1 || \
	    { tail -n 5 $(dir $(TREE_OUT))/tree_$(TREE_SOURCE).log; echo "tree-table: FAIL, see $(dir $(TREE_OUT))/tree_$(TREE_SOURCE).log"; exit 1; }
	cat $(TREE_OUT)

# Spare cells
# Table by cell of the spares of a database, with a picture of the placed
# cells and the spares marked. SPARE_SOURCE eco takes the metal revision's
# database.
SPARE_SOURCE ?= 6_eco
SPARE_DB      = $(if $(filter eco,$(SPARE_SOURCE)),$(PROJECT_ROOT)/$(BUILD)/eco/layout/6_eco.odb,$(FLOW_DIR)/$(SPARE_SOURCE).odb)
SPARE_DIR    := $(PROJECT_ROOT)/$(BUILD)/spares

.PHONY: spare-table
spare-table:
	@[ -f $(SPARE_DB) ] || { echo "spare-table: FAIL, $(SPARE_DB) is missing"; exit 1; }
	mkdir -p $(SPARE_DIR)
	env QT_QPA_PLATFORM=offscreen SPARE_DB=$(SPARE_DB) SPARE_TABLE=$(SPARE_DIR)/spares_$(SPARE_SOURCE).rst \
	    SPARE_PNG=$(SPARE_DIR)/spares_$(SPARE_SOURCE).png \
	    $(call openroad_run,spare_table,$(STAGE_THREADS),spares_$(SPARE_SOURCE))
	[ -s $(SPARE_DIR)/spares_$(SPARE_SOURCE).png ]
	cat $(SPARE_DIR)/spares_$(SPARE_SOURCE).rst

# Setup endpoints by path class
# Reads PATHS_SOURCE at SS on placement estimates and counts, for each class
# of path, the endpoints that fail and those within 10% of the core period,
# with the worst path of each class. Clocks are ideal before the tree stage
# and propagated from it on. The build folder must have been made at the same
# CORE_PERIOD, which synthesis recorded.
PATHS_SOURCE ?= 3_place
PATHS_OUT    ?= $(REPORT_DIR)/paths_$(PATHS_SOURCE).txt

.PHONY: path-classes
path-classes:
	@[ -f $(FLOW_DIR)/$(PATHS_SOURCE).odb ] || { echo "path-classes: FAIL, $(FLOW_DIR)/$(PATHS_SOURCE).odb is missing"; exit 1; }
	@built=$$(cat $(FLOW_DIR)/clock_period.txt 2>/dev/null); [ "$$built" = "$(CORE_PERIOD)" ] || \
	    { echo "path-classes: FAIL, $(BUILD) was synthesized at '$$built' ps, not CORE_PERIOD $(CORE_PERIOD)"; exit 1; }
	env PATHS_DB=$(FLOW_DIR)/$(PATHS_SOURCE).odb PATHS_OUT=$(PATHS_OUT) \
	    $(call openroad_run,path_classes,$(STAGE_THREADS),paths_$(PATHS_SOURCE)) > $(REPORT_DIR)/paths_$(PATHS_SOURCE).log 2>&1 || \
	    { tail -n 5 $(REPORT_DIR)/paths_$(PATHS_SOURCE).log; echo "path-classes: FAIL, see $(REPORT_DIR)/paths_$(PATHS_SOURCE).log"; exit 1; }
	cat $(PATHS_OUT)
