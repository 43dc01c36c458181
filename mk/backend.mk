# Flow from clock tree to GDS, ECO round and hand-off views

ROUTE_THREADS ?= 8
SIGNOFF_DIR   := $(PROJECT_ROOT)/$(BUILD)/signoff/$(DESIGN)
VIEWS_DIR     := $(PROJECT_ROOT)/$(BUILD)/views
VIEW_SOURCE   ?= 6_final
VIEW_CORNERS  := slow typical fast

# Each session reads the SDC of both modes under names of its own
SHIFT_SDC   := constraints/shift.sdc
MODE_SDCS    = $(SDC) $(SHIFT_SDC)
SDC_ENV      = FUNC_SDC=$(PROJECT_ROOT)/$(SDC) SHIFT_SDC=$(PROJECT_ROOT)/$(SHIFT_SDC)

# Layout files of the platform, as the flow's configuration lists them
PLATFORM_LAYOUT = $(FLOW_DIR)/objects/platform_layout.txt
gds_stream = $(PYTHON_EXE) flow/scripts/gds.py --platform $(PLATFORM_LAYOUT) --top $(DESIGN) \
             --def $(FLOW_DIR)/$(1).def --out $(FLOW_DIR)/$(1).gds

# Sign-off's extraction, when a run has left one
ECO_SPEF := $(wildcard $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef)

.PHONY: cts route finish gds eco views pictures

cts: place
	$(STAGE) --name cts --inputs $(FLOW_DIR)/3_place.odb flow/config.mk $(MODE_SDCS) \
	        flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_order.tcl flow/scripts/corners.tcl \
	    --outputs $(FLOW_DIR)/4_cts.odb -- \
	    env $(SDC_ENV) $(call openroad_run,cts,$(STAGE_THREADS),4_cts)

route: cts
	$(STAGE) --name route --inputs $(FLOW_DIR)/4_cts.odb flow/config.mk $(MODE_SDCS) \
	        flow/scripts/route.tcl flow/scripts/route_layers.tcl flow/scripts/corners.tcl \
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
# fresh stream.
eco: gds
	$(STAGE) --name eco --inputs $(addprefix $(FLOW_DIR)/6_final.,odb spef) \
	        $(REPORT_DIR)/5_route_drc.rpt $(ECO_SPEF) flow/config.mk $(MODE_SDCS) \
	        flow/scripts/eco.tcl flow/scripts/finish.tcl flow/scripts/gds.py \
	        flow/scripts/route_layers.tcl flow/scripts/corners.tcl \
	        $(PLATFORM_LAYOUT) \
	    --outputs $(addprefix $(FLOW_DIR)/6_eco.,odb def v sdc spef gds) -- \
	    sh -c "env $(SDC_ENV) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	               $(call openroad_run,eco,$(ROUTE_THREADS),5_eco) && \
	           env $(SDC_ENV) FINISH_INPUT=5_eco FINISH_OUTPUT=6_eco \
	               $(call openroad_run,finish,$(STAGE_THREADS),6_eco) && \
	           $(call gds_stream,6_eco)"

# One session a corner for the timing models
views: gds
	mkdir -p $(VIEWS_DIR)
	$(STAGE) --name views --inputs $(addprefix $(FLOW_DIR)/$(VIEW_SOURCE).,odb spef) \
	        flow/config.mk $(SDC) flow/scripts/views.tcl \
	    --outputs $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) -- \
	    sh -c "for corner in $(VIEW_CORNERS); do \
	               env $(SDC_ENV) VIEW_CORNER=\$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) \
	                   $(call openroad_run,views,$(STAGE_THREADS),views_\$$corner) || exit 1; \
	           done"
	for suffix in v sdc spef gds; do \
	    cp $(FLOW_DIR)/$(VIEW_SOURCE).$$suffix $(VIEWS_DIR)/$(DESIGN).$$suffix; \
	done

# Layout picture and routing congestion map of a database, for runs/
PICTURE_SOURCE ?= 6_final
PICTURE_RESOLUTION ?= 0.3
pictures:
	[ -f $(FLOW_DIR)/$(PICTURE_SOURCE).odb ] || { echo "pictures: $(FLOW_DIR)/$(PICTURE_SOURCE).odb is missing"; exit 1; }
	env QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_DB=$(FLOW_DIR)/$(PICTURE_SOURCE).odb \
	    PICTURE_PNG=$(REPORT_DIR)/$(PICTURE_SOURCE).png \
	    $(call openroad_run,picture,$(STAGE_THREADS),picture_$(PICTURE_SOURCE))
	env QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_DB=$(FLOW_DIR)/$(PICTURE_SOURCE).odb \
	    PICTURE_PNG=$(REPORT_DIR)/$(PICTURE_SOURCE)_congestion.png \
	    PICTURE_REPORT=$(REPORT_DIR)/$(PICTURE_SOURCE)_congestion.rpt \
	    $(call openroad_run,congestion_map,$(STAGE_THREADS),congestion_$(PICTURE_SOURCE))
	[ -s $(REPORT_DIR)/$(PICTURE_SOURCE).png ] && [ -s $(REPORT_DIR)/$(PICTURE_SOURCE)_congestion.png ]
