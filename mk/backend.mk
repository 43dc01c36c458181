# Flow from clock tree to GDS, ECO round and hand-off views

ROUTE_THREADS ?= 12
SIGNOFF_DIR   := $(PROJECT_ROOT)/$(BUILD)/signoff/$(DESIGN)

# Each session reads the SDC of both modes under names of its own
SHIFT_SDC   := constraints/shift.sdc
MODE_SDCS    = $(SDC) $(SHIFT_SDC)
SDC_ENV      = FUNC_SDC=$(PROJECT_ROOT)/$(SDC) SHIFT_SDC=$(PROJECT_ROOT)/$(SHIFT_SDC)

# Layout files of the platform, as the flow's configuration lists them
PLATFORM_LAYOUT = $(FLOW_DIR)/objects/platform_layout.txt
gds_stream = $(PYTHON_EXE) flow/scripts/gds.py --platform $(PLATFORM_LAYOUT) --top $(DESIGN) \
             --def $(FLOW_DIR)/$(1).def --out $(FLOW_DIR)/$(1).gds

.PHONY: cts route finish gds eco pictures

# Tree plan (flow/scripts/tree_plan.tcl), chosen at the tree stage (run
# cts_21, runs/tree_2.rst): a root buffer beside each clock pin, the clock
# gates as ICGx3 in SLVT at the centre of their registers, the tree in SLVT,
# and its leaves sized to their load in LVT; since release 1.3, the H-tree of
# each clock net divided until a branch holds fewer than 7 leaves (cts.py,
# runs cts_29 to cts_33, runs/tree_4.rst). Empty settings build the tree of
# release 1.1.
TREE_ROOT_BUFFER  ?= 1
TREE_GATES        ?= centre
TREE_GATE_GROUP   ?=
TREE_INPUTS_EARLY ?=
TREE_VT           ?= SL
TREE_GATE_SIZE    ?= 3
TREE_LEAVES       ?= sized
TREE_LEAF_VT      ?= L
TREE_LEAF_SINKS   ?= 7
# Repairs at the end of the tree stage: SLVT on the paths within 10% of the
# period before hold repair, and design rules again at the end (both from
# release 1.4). One delay cell per port input (INPUT_HOLD) was priced on the
# 1.1 GHz tree stage and did not pay (runs/hold_price_1.rst), so it is off.
SLVT_SWAP  ?= 1
SLEW_FIX   ?= 1
INPUT_HOLD ?= 0
TREE_ENV = SLVT_SWAP=$(SLVT_SWAP) SLEW_FIX=$(SLEW_FIX) INPUT_HOLD=$(INPUT_HOLD) TREE_ROOT_BUFFER=$(TREE_ROOT_BUFFER) TREE_GATES=$(TREE_GATES) TREE_GATE_GROUP=$(TREE_GATE_GROUP) \
           TREE_INPUTS_EARLY=$(TREE_INPUTS_EARLY) TREE_VT=$(TREE_VT) TREE_GATE_SIZE=$(TREE_GATE_SIZE) \
           TREE_LEAVES=$(TREE_LEAVES) TREE_LEAF_VT=$(TREE_LEAF_VT) TREE_LEAF_SINKS=$(TREE_LEAF_SINKS)

cts: place
	$(STAGE) --name cts --inputs $(FLOW_DIR)/3_place.odb flow/config.mk $(MODE_SDCS) \
	        flow/scripts/cts.py flow/scripts/cts.tcl flow/scripts/tree_plan.tcl flow/scripts/select_clock.tcl \
	        flow/scripts/clock_balance.tcl \
	        flow/scripts/port_clock.tcl flow/scripts/scan_order.tcl flow/scripts/corners.tcl mk/backend.mk \
	        flow/scripts/slvt_swap.tcl flow/scripts/slew_fix.tcl flow/scripts/input_hold.tcl \
	    --outputs $(FLOW_DIR)/4_cts.odb -- \
	    env $(SDC_ENV) $(TREE_ENV) $(ORFS) NUM_CORES=$(STAGE_THREADS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/cts.py \
	        RUN_LOG_NAME_STEM=4_cts run

route: cts
	$(STAGE) --name route --inputs $(FLOW_DIR)/4_cts.odb flow/config.mk $(MODE_SDCS) \
	        flow/scripts/route.tcl flow/scripts/drt_passes.tcl flow/scripts/route_layers.tcl \
	        flow/scripts/corners.tcl \
	    --outputs $(FLOW_DIR)/5_route.odb $(REPORT_DIR)/5_route_drc.rpt -- \
	    env $(SDC_ENV) $(call openroad_run,route,$(ROUTE_THREADS),5_route)

finish: route
	$(STAGE) --name finish --inputs $(FLOW_DIR)/5_route.odb flow/config.mk $(MODE_SDCS) \
	        flow/scripts/finish.tcl flow/scripts/corners.tcl \
	    --outputs $(addprefix $(FLOW_DIR)/6_final.,odb def v sdc spef) -- \
	    env $(SDC_ENV) FINISH_INPUT=5_route FINISH_OUTPUT=6_final \
	        $(call openroad_run,finish,$(STAGE_THREADS),6_final)

# The list is written under a temporary name first, since another make may
# be reading it.
gds: finish
	mkdir -p $(dir $(PLATFORM_LAYOUT))
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES \
	    print-KLAYOUT_TECH_FILE print-GDS_ALLOW_EMPTY > $(PLATFORM_LAYOUT).$$$$ && \
	    mv $(PLATFORM_LAYOUT).$$$$ $(PLATFORM_LAYOUT)
	$(STAGE) --name gds --inputs $(FLOW_DIR)/6_final.def flow/scripts/gds.py $(PLATFORM_LAYOUT) \
	    --outputs $(FLOW_DIR)/6_final.gds -- \
	    $(call gds_stream,6_final)

# The round ends with the finish script again, on its own database, and a
# fresh stream. The detailed route of a round can move wires that the round
# did not change: in the release run of commit 8bbed4f its marker repair took
# a 122 um port-input net from 29 to 23 fF and left a hold miss at SS (-2.4 ps
# in the finish stage, -3.0 ps in sign-off). While the finish stage's slack tables of 6_eco show a miss, another
# round starts from 6_eco (scripts/eco_timing.py), three rounds at most; the
# last 6_eco stands for sign-off to judge either way.
# A round also follows while the worst hold of 6_eco is under ECO_HOLD_FLOOR
# (2 ps): in signoff_12 the round's own view read 0.0 ps at FF where sign-off
# read -0.7 ps.
ECO_ROUNDS ?= 3
ECO_HOLD_FLOOR ?= 2
eco: gds
	$(STAGE) --name eco --inputs $(addprefix $(FLOW_DIR)/6_final.,odb spef) \
	        $(REPORT_DIR)/5_route_drc.rpt flow/config.mk $(MODE_SDCS) \
	        flow/scripts/eco.tcl flow/scripts/port_clock.tcl flow/scripts/eco_route.tcl flow/scripts/drt_passes.tcl \
	        flow/scripts/finish.tcl scripts/eco_timing.py \
	        flow/scripts/gds.py flow/scripts/route_layers.tcl flow/scripts/corners.tcl \
	        $(PLATFORM_LAYOUT) \
	    --outputs $(addprefix $(FLOW_DIR)/6_eco.,odb def v sdc spef gds) -- \
	    sh -c "rm -f $(FLOW_DIR)/6_eco.odb && \
	           for round in \$$(seq $(ECO_ROUNDS)); do \
	               input=6_final; [ \$$round -eq 1 ] || input=6_eco; \
	               echo \"ECO round \$$round from \$$input\"; \
	               rm -f $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_eco_placed.odb && \
	               env $(SDC_ENV) ECO_INPUT=\$$input \
	                   $(call openroad_run,eco,$(ROUTE_THREADS),5_eco_\$$round) || exit 1; \
	               for attempt in 1 2 3 4; do \
	                   rm -f $(FLOW_DIR)/5_eco_retry; \
	                   $(call openroad_run,eco_route,$(ROUTE_THREADS),5_eco_route_\$$round) && break; \
	                   [ -f $(FLOW_DIR)/5_eco_retry ] || exit 1; \
	               done; \
	               [ -f $(FLOW_DIR)/5_eco.odb ] || exit 1; \
	               env $(SDC_ENV) FINISH_INPUT=5_eco FINISH_OUTPUT=6_eco \
	                   $(call openroad_run,finish,$(STAGE_THREADS),6_eco_\$$round) || exit 1; \
	               python3 scripts/eco_timing.py --hold-margin $(ECO_HOLD_FLOOR) $(REPORT_DIR)/6_eco_func_timing.txt \
	                   $(REPORT_DIR)/6_eco_shift_timing.txt; status=\$$?; \
	               [ \$$status -eq 0 ] && break; \
	               [ \$$status -eq 1 ] || exit 1; \
	           done && \
	           $(call gds_stream,6_eco)"

# Hand-off views
# The final database is the ECO round's when there is one. Its parasitics
# are sign-off's own extraction of it, so sign-off must have judged that
# database first.
VIEWS_DIR         := $(PROJECT_ROOT)/$(BUILD)/views
VIEW_SOURCE       ?= $(if $(wildcard $(FLOW_DIR)/6_eco.odb),6_eco,6_final)
VIEW_DB            = $(FLOW_DIR)/$(VIEW_SOURCE)
VIEW_SPEF_DIR     ?= $(SIGNOFF_DIR)/parasitics
VIEW_SPEF_CORNERS := SS TT FF
VIEW_MODELS       := func_SS func_FF shift_SS shift_FF
VIEW_LIBS          = $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(DESIGN)_$(model).lib)
VIEW_SDCS          = $(VIEW_LIBS:.lib=.sdc)

.PHONY: views view-sources

views: view-sources $(VIEW_LIBS) $(VIEW_SDCS)
	$(STAGE) --name views_abstract --inputs $(VIEW_DB).odb flow/config.mk flow/scripts/views_abstract.tcl \
	    --outputs $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _physical.v) -- \
	    env VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) \
	        $(call openroad_run,views_abstract,$(STAGE_THREADS),views_abstract)
	cp $(VIEW_DB).odb $(VIEWS_DIR)/$(DESIGN).odb
	cp $(VIEW_DB).gds $(VIEWS_DIR)/$(DESIGN).gds
	for corner in $(VIEW_SPEF_CORNERS); do \
	    cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	@echo "views: $(VIEW_SOURCE) with the parasitics of $(VIEW_SPEF_DIR) in $(VIEWS_DIR)"

# Sign-off keeps the script of its extraction beside the SPEF files, and the
# script names the database that it read, its own copy of the final one. A
# SPEF older than the database belongs to an earlier layout.
view-sources: gds
	@for file in $(VIEW_DB).odb $(VIEW_DB).gds; do \
	    [ -f $$file ] || { echo "views: FAIL, $$file is missing"; exit 1; }; \
	done
	@for corner in $(VIEW_SPEF_CORNERS); do \
	    spef=$(VIEW_SPEF_DIR)/$$corner.spef; \
	    [ -f $$spef ] || { echo "views: FAIL, $$spef is missing: run sign-off on $(VIEW_SOURCE) first"; exit 1; }; \
	    [ $$spef -nt $(VIEW_DB).odb ] || { echo "views: FAIL, $$spef is older than $(VIEW_DB).odb"; exit 1; }; \
	done
	@if grep -q -F '/$(VIEW_SOURCE).odb"' $(VIEW_SPEF_DIR)/*.tcl 2>/dev/null; then :; \
	elif grep -q -F '/layout/final.odb"' $(VIEW_SPEF_DIR)/*.tcl 2>/dev/null && \
	     cmp -s $(SIGNOFF_DIR)/layout/final.odb $(VIEW_DB).odb; then :; \
	else echo "views: FAIL, no extraction script in $(VIEW_SPEF_DIR) read $(VIEW_SOURCE).odb or a copy of it"; exit 1; fi
	mkdir -p $(VIEWS_DIR)

# One session for each mode and corner, and for the model apart from the
# constraints, since the model is read without the port driver
# $(call view_session,script,mode_corner,outputs)
view_session = mode=$(word 1,$(subst _, ,$(2))); corner=$(word 2,$(subst _, ,$(2))); \
    $(STAGE) --name $(1)_$(2) \
        --inputs $(VIEW_DB).odb $(VIEW_SPEF_DIR)/$$corner.spef constraints/$$mode.sdc flow/config.mk \
            flow/scripts/$(1).tcl flow/scripts/views_session.tcl \
        --outputs $(3) -- \
        env $(SDC_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) \
            VIEW_SPEF=$(VIEW_SPEF_DIR)/$$corner.spef VIEWS_DIR=$(VIEWS_DIR) \
            $(call openroad_run,$(1),$(STAGE_THREADS),$(1)_$(2))

$(VIEWS_DIR)/$(DESIGN)_%.lib: view-sources
	@$(call view_session,views,$*,$@)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: view-sources
	@$(call view_session,views_sdc,$*,$@ $(@:.sdc=.clocks))

# Read-back of the views
# Each model is read in a session of its own beside the abstract, and a
# wrapper with two flops outside the block times one path into it and one
# out of it.
VIEW_CHECK_DIR  = $(PROJECT_ROOT)/$(BUILD)/views_check
VIEW_CHECK_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
VIEW_CHECK_LIBS ?= $(VIEW_LIBS)

# $(call view_check,abstract,model,log)
view_check = log=$(3); mkdir -p $${log%.log}; \
    VIEW_CHECK_LEF=$(1) VIEW_CHECK_LIB=$(2) VIEW_CHECK_DIR=$${log%.log} \
        $(call openroad_run,views_check,$(STAGE_THREADS),views_check) > $$log 2>&1; \
    status=$$?; \
    sed -n '/^views-check: /,$$p' $$log | grep -v '^\[WARNING STA-1212\]'; \
    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^views-check: pass'; then \
        grep -q 'views-check: FAIL' $$log || echo "views-check: FAIL, the check gave no verdict, see $$log"; \
        exit 1; \
    fi

.PHONY: views-check views-check-selftest

views-check:
	@for model in $(VIEW_CHECK_LIBS); do \
	    $(call view_check,$(VIEW_CHECK_LEF),$$model,$(VIEW_CHECK_DIR)/$$(basename $$model .lib).log) || exit 1; \
	done

# The check must fail on a truncated abstract, a truncated model and a
# missing model.
VIEW_SELFTEST_DIR = $(VIEW_CHECK_DIR)/selftest
VIEW_SELFTEST_LIB = $(firstword $(VIEW_LIBS))

views-check-selftest:
	@mkdir -p $(VIEW_SELFTEST_DIR)/truncated_model
	@head -c $$(( $$(stat -c %s $(VIEW_CHECK_LEF)) / 2 )) $(VIEW_CHECK_LEF) > $(VIEW_SELFTEST_DIR)/truncated.lef
	@head -c $$(( $$(stat -c %s $(VIEW_SELFTEST_LIB)) / 2 )) $(VIEW_SELFTEST_LIB) \
	    > $(VIEW_SELFTEST_DIR)/truncated_model/$(notdir $(VIEW_SELFTEST_LIB))
	@($(call view_check,$(VIEW_SELFTEST_DIR)/truncated.lef,$(VIEW_SELFTEST_LIB),$(VIEW_SELFTEST_DIR)/truncated_lef.log)) \
	    > /dev/null || true
	@echo "views-check case truncated_lef:"
	@$(call expect_failure,$(VIEW_SELFTEST_DIR)/truncated_lef.log,views-check: FAIL)
	@($(call view_check,$(VIEW_CHECK_LEF),$(VIEW_SELFTEST_DIR)/truncated_model/$(notdir $(VIEW_SELFTEST_LIB)),$(VIEW_SELFTEST_DIR)/truncated_lib.log)) \
	    > /dev/null || true
	@echo "views-check case truncated_lib:"
	@$(call expect_failure,$(VIEW_SELFTEST_DIR)/truncated_lib.log,views-check: FAIL)
	@($(call view_check,$(VIEW_CHECK_LEF),$(VIEW_SELFTEST_DIR)/missing_func_SS.lib,$(VIEW_SELFTEST_DIR)/missing_lib.log)) \
	    > /dev/null || true
	@echo "views-check case missing_lib:"
	@$(call expect_failure,$(VIEW_SELFTEST_DIR)/missing_lib.log,views-check: FAIL.*is missing)

# Layout picture and routing congestion map of a database, for runs/
PICTURE_SOURCE ?= 6_final
PICTURE_RESOLUTION ?= 0.3
# The floorplan picture shows cells and macros without their wires, since
# the pass-through bus on M7 would cover the bank rows. The viewer leaves
# out cells under about a pixel, so it needs the finer resolution.
PICTURE_FLOORPLAN_RESOLUTION ?= 0.2
pictures:
	[ -f $(FLOW_DIR)/$(PICTURE_SOURCE).odb ] || { echo "pictures: $(FLOW_DIR)/$(PICTURE_SOURCE).odb is missing"; exit 1; }
	env QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_DB=$(FLOW_DIR)/$(PICTURE_SOURCE).odb \
	    PICTURE_PNG=$(REPORT_DIR)/$(PICTURE_SOURCE).png \
	    $(call openroad_run,picture,$(STAGE_THREADS),picture_$(PICTURE_SOURCE))
	env QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_FLOORPLAN_RESOLUTION) PICTURE_DB=$(FLOW_DIR)/$(PICTURE_SOURCE).odb \
	    PICTURE_PNG=$(REPORT_DIR)/$(PICTURE_SOURCE)_floorplan.png PICTURE_NETS=0 \
	    $(call openroad_run,picture,$(STAGE_THREADS),picture_floorplan_$(PICTURE_SOURCE))
	env QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_DB=$(FLOW_DIR)/$(PICTURE_SOURCE).odb \
	    PICTURE_PNG=$(REPORT_DIR)/$(PICTURE_SOURCE)_congestion.png \
	    PICTURE_REPORT=$(REPORT_DIR)/$(PICTURE_SOURCE)_congestion.rpt \
	    $(call openroad_run,congestion_map,$(STAGE_THREADS),congestion_$(PICTURE_SOURCE))
	[ -s $(REPORT_DIR)/$(PICTURE_SOURCE).png ] && [ -s $(REPORT_DIR)/$(PICTURE_SOURCE)_floorplan.png ] && \
	    [ -s $(REPORT_DIR)/$(PICTURE_SOURCE)_congestion.png ]
