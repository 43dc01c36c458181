# Metal-only ECO on the released base

ECO_LAYOUT_BASE    ?= $(FLOW_DIR)
ECO_LAYOUT_DIGESTS ?= $(PROJECT_ROOT)/eco/base.sha256
ECO_LAYOUT_PATCH   ?= $(PROJECT_ROOT)/$(BUILD)/eco/patch/patch.json
ECO_LAYOUT_DIR     ?= $(PROJECT_ROOT)/$(BUILD)/eco/layout
ECO_LAYOUT_THREADS ?= 8
ECO_LAYOUT_SPARES  ?= spare_*

# Patched paths must keep this much setup at SS and hold at FF on the flow's
# extraction (ps). A hold miss is mended with a spare delay cell. A router
# marker between a changed wire and a held one names that held net, which the
# next round routes again with the changed nets as an ordinary net (a marker
# that names no held signal net becomes a keep-out for the changed wires
# instead). The round then starts again from the base, four rounds at most.
ECO_LAYOUT_MARGIN ?= 3
ECO_LAYOUT_ROUNDS ?= 4

# Route of the changed nets
# held: every other net becomes special in a scratch copy, so that the router
# takes its wires as fixed, and only the changed nets' wires come back. plain:
# incremental global route and the router's INCR pass on the base database,
# whose first pass goes over the whole block (it passed 24 GB on four threads
# at a fifth of that pass).
ECO_LAYOUT_ROUTE ?= held

ECO_LAYOUT_REPORTS := $(ECO_LAYOUT_DIR)/reports
ECO_LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ECO_LAYOUT_DIR) \
    RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_LAYOUT_REPORTS) LOG_DIR=$(ECO_LAYOUT_DIR)/logs \
    OBJECTS_DIR=$(ECO_LAYOUT_DIR)/objects DONT_USE_CELLS='$(DONT_USE)'
eco_layout_run = $(ECO_LAYOUT_ORFS) NUM_CORES=$(2) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(1).tcl \
    RUN_LOG_NAME_STEM=$(3) run
ECO_LAYOUT_PLATFORM = $(ECO_LAYOUT_DIR)/objects/platform_layout.txt

.PHONY: eco-layout eco-base-check eco-base-check-selftest

# The base must be the released database, byte for byte, with every file of it
# that the revision's stages and sign-off read. Its stages are never run from here.
ECO_BASE_FILES := 6_eco.odb 6_eco.gds 6_eco.v 6_eco.def 6_eco.spef 6_eco.sdc reports/scan_chains.txt

# $(call eco_base_check,base folder,digest file)
eco_base_check = base=$(1); digests=$(2); \
    [ -f $$digests ] || { echo "eco-base-check: FAIL, no digests in $$digests"; exit 1; }; \
    for file in $(ECO_BASE_FILES); do \
        grep -q "  $$file$$" $$digests || { echo "eco-base-check: FAIL, $$digests has no digest of $$file"; exit 1; }; \
    done; \
    bad=$$(cd $$base && sha256sum --check --strict --quiet $$digests 2>/dev/null | sed -n 's/: FAILED.*//p'); \
    [ -z "$$bad" ] || { for file in $$bad; do \
            if [ -f $$base/$$file ]; then echo "eco-base-check: FAIL, $$base/$$file differs from its digest"; \
            else echo "eco-base-check: FAIL, $$base/$$file is missing"; fi; \
        done; exit 1; }; \
    (cd $$base && sha256sum --check --strict --quiet $$digests) || \
        { echo "eco-base-check: FAIL, sha256sum could not check $$base against $$digests"; exit 1; }; \
    echo "eco-base-check: the $(words $(ECO_BASE_FILES)) files of $$base match $$digests"

eco-base-check:
	@$(call eco_base_check,$(ECO_LAYOUT_BASE),$(ECO_LAYOUT_DIGESTS))

# A missing report, a changed netlist and an unlisted file must each stop the check
ECO_BASE_SELFTEST_DIR = $(PROJECT_ROOT)/$(BUILD)/eco/base_check_selftest

eco-base-check-selftest:
	@rm -rf $(ECO_BASE_SELFTEST_DIR) && mkdir -p $(ECO_BASE_SELFTEST_DIR)/base/reports
	@cd $(ECO_BASE_SELFTEST_DIR)/base && for file in $(ECO_BASE_FILES); do echo "$$file" > $$file; done && \
	    sha256sum $(ECO_BASE_FILES) > ../good.sha256
	@($(call eco_base_check,$(ECO_BASE_SELFTEST_DIR)/base,$(ECO_BASE_SELFTEST_DIR)/good.sha256)) \
	    > $(ECO_BASE_SELFTEST_DIR)/good.log 2>&1 || { cat $(ECO_BASE_SELFTEST_DIR)/good.log; echo "selftest FAIL: a good base failed"; exit 1; }
	@echo "eco-base-check case good: $$(tail -n 1 $(ECO_BASE_SELFTEST_DIR)/good.log)"
	@grep -v scan_chains $(ECO_BASE_SELFTEST_DIR)/good.sha256 > $(ECO_BASE_SELFTEST_DIR)/unlisted.sha256
	@for case in missing changed unlisted; do \
	    rm -rf $(ECO_BASE_SELFTEST_DIR)/$$case && cp -r $(ECO_BASE_SELFTEST_DIR)/base $(ECO_BASE_SELFTEST_DIR)/$$case; \
	    digests=$(ECO_BASE_SELFTEST_DIR)/good.sha256; \
	    case $$case in \
	        missing) rm $(ECO_BASE_SELFTEST_DIR)/$$case/reports/scan_chains.txt; expect="reports/scan_chains.txt is missing";; \
	        changed) echo "cell" >> $(ECO_BASE_SELFTEST_DIR)/$$case/6_eco.v; expect="6_eco.v differs from its digest";; \
	        unlisted) digests=$(ECO_BASE_SELFTEST_DIR)/unlisted.sha256; expect="has no digest of reports/scan_chains.txt";; \
	    esac; \
	    if ($(call eco_base_check,$(ECO_BASE_SELFTEST_DIR)/$$case,$$digests)) > $(ECO_BASE_SELFTEST_DIR)/$$case.log 2>&1; then \
	        echo "selftest FAIL: the $$case base passed"; exit 1; \
	    fi; \
	    grep -q "^eco-base-check: FAIL, .*$$expect" $(ECO_BASE_SELFTEST_DIR)/$$case.log || \
	        { cat $(ECO_BASE_SELFTEST_DIR)/$$case.log; echo "selftest FAIL: the $$case base failed for another reason"; exit 1; }; \
	    echo "eco-base-check case $$case: $$(grep '^eco-base-check: FAIL' $(ECO_BASE_SELFTEST_DIR)/$$case.log | head -n 1)"; \
	done

eco-layout: eco-base-check
	mkdir -p $(ECO_LAYOUT_DIR)/objects $(ECO_LAYOUT_REPORTS)
	$(ECO_LAYOUT_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES \
	    print-KLAYOUT_TECH_FILE print-GDS_ALLOW_EMPTY > $(ECO_LAYOUT_PLATFORM).$$$$ && \
	    mv $(ECO_LAYOUT_PLATFORM).$$$$ $(ECO_LAYOUT_PLATFORM)
	$(STAGE) --name eco_layout --inputs $(ECO_LAYOUT_BASE)/6_eco.odb $(ECO_LAYOUT_PATCH) flow/config.mk $(MODE_SDCS) \
	        flow/scripts/eco_metal.tcl flow/scripts/eco_metal_check.tcl flow/scripts/route_layers.tcl \
	        flow/scripts/drt_passes.tcl flow/scripts/finish.tcl flow/scripts/corners.tcl flow/scripts/gds.py \
	        $(ECO_LAYOUT_PLATFORM) \
	    --outputs $(addprefix $(ECO_LAYOUT_DIR)/6_eco.,odb def v sdc spef gds) \
	        $(ECO_LAYOUT_REPORTS)/6_eco_patched_paths.txt -- \
	    sh -c "rm -f $(ECO_LAYOUT_DIR)/5_eco_metal.odb $(ECO_LAYOUT_DIR)/mend_*.json $(ECO_LAYOUT_DIR)/keepout_*.txt \
	               $(ECO_LAYOUT_DIR)/reroute_*.txt && \
	           patches=$(ECO_LAYOUT_PATCH) && keepouts= && reroutes= && \
	           for round in \$$(seq $(ECO_LAYOUT_ROUNDS)); do \
	               echo \"ECO layout round \$$round: \$$patches, keep-outs from \$${keepouts:-none}, neighbours from \$${reroutes:-none}\"; \
	               mend=$(ECO_LAYOUT_DIR)/mend_\$$round.json; keepout=$(ECO_LAYOUT_DIR)/keepout_\$$round.txt; \
	               reroute=$(ECO_LAYOUT_DIR)/reroute_\$$round.txt; \
	               if ! env ECO_BASE=$(ECO_LAYOUT_BASE)/6_eco.odb ECO_PATCH_FILE=\"\$$patches\" ECO_OUTPUT=5_eco_metal \
	                   ECO_KEEPOUT_FILE=\"\$$keepouts\" ECO_REROUTE_FILE=\"\$$reroutes\" ECO_REROUTE_OUT=\$$reroute \
	                   ECO_ROUTE_METHOD=$(ECO_LAYOUT_ROUTE) ECO_SPARE_PATTERN='$(ECO_LAYOUT_SPARES)' \
	                   $(call eco_layout_run,eco_metal,$(ECO_LAYOUT_THREADS),5_eco_metal_\$$round); then \
	                   [ -f \$$reroute ] && [ \$$round -lt $(ECO_LAYOUT_ROUNDS) ] || exit 1; \
	                   reroutes=\"\$$reroutes \$$reroute\"; continue; \
	               fi; \
	               env $(SDC_ENV) FINISH_INPUT=5_eco_metal FINISH_OUTPUT=6_eco \
	                   $(call eco_layout_run,finish,$(ECO_LAYOUT_THREADS),6_eco_\$$round) || exit 1; \
	               env $(SDC_ENV) ECO_ROUTE_REPORT=$(ECO_LAYOUT_REPORTS)/5_eco_metal_route.txt \
	                   ECO_TIMING_MARGIN=$(ECO_LAYOUT_MARGIN) ECO_MEND_FILE=\$$mend ECO_KEEPOUT_FILE=\$$keepout \
	                   ECO_REROUTE_OUT=\$$reroute ECO_SPARE_PATTERN='$(ECO_LAYOUT_SPARES)' \
	                   $(call eco_layout_run,eco_metal_check,$(ECO_LAYOUT_THREADS),6_eco_check_\$$round) && break; \
	               [ \$$round -lt $(ECO_LAYOUT_ROUNDS) ] || exit 1; \
	               if [ -f \$$reroute ] || [ -f \$$keepout ]; then \
	                   [ ! -f \$$reroute ] || reroutes=\"\$$reroutes \$$reroute\"; \
	                   [ ! -f \$$keepout ] || keepouts=\"\$$keepouts \$$keepout\"; \
	               elif [ -f \$$mend ]; then patches=\"\$$patches \$$mend\"; \
	               else exit 1; fi; \
	           done && \
	           $(PYTHON_EXE) flow/scripts/gds.py --platform $(ECO_LAYOUT_PLATFORM) --top $(DESIGN) \
	               --def $(ECO_LAYOUT_DIR)/6_eco.def --out $(ECO_LAYOUT_DIR)/6_eco.gds"
	@cat $(ECO_LAYOUT_REPORTS)/5_eco_metal_route.txt | sed -n '1,8p'
	@cat $(ECO_LAYOUT_REPORTS)/6_eco_check.txt $(ECO_LAYOUT_REPORTS)/6_eco_patched_paths.txt

# Masks of the revision
# Every GDS layer of the base against the patched one, flattened and compared
# by XOR. This reports the masks that changed and judges nothing.
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
             --threads $(ECO_LAYOUT_THREADS)
GDS_LAYERS_SELFTEST_DIR = $(ECO_LAYOUT_DIR)/gds_layers_selftest

.PHONY: eco-gds-layers eco-gds-layers-selftest

eco-gds-layers:
	$(GDS_LAYERS) --top $(DESIGN) --out $(ECO_LAYOUT_REPORTS)/gds_layers.txt \
	    $(ECO_LAYOUT_BASE)/6_eco.gds $(ECO_LAYOUT_DIR)/6_eco.gds

# The comparison must list exactly the two layers that the generator changes,
# and fail on a missing and on a truncated file.
eco-gds-layers-selftest:
	@mkdir -p $(GDS_LAYERS_SELFTEST_DIR)
	@$(PYTHON_EXE) tests/cases/gds_layers/make_cases.py $(GDS_LAYERS_SELFTEST_DIR)
	@$(GDS_LAYERS) $(GDS_LAYERS_SELFTEST_DIR)/base.gds $(GDS_LAYERS_SELFTEST_DIR)/patched.gds \
	    > $(GDS_LAYERS_SELFTEST_DIR)/changed.log 2>&1
	@echo "eco-gds-layers case changed:"
	@if tail -n 1 $(GDS_LAYERS_SELFTEST_DIR)/changed.log | \
	    grep -q -x 'gds-layers: 2 of 5 layers differ: M2 drawing (20/0), V1 drawing (21/0)'; then \
	    echo "  listed: $$(tail -n 1 $(GDS_LAYERS_SELFTEST_DIR)/changed.log)"; \
	else echo "selftest FAIL: see $(GDS_LAYERS_SELFTEST_DIR)/changed.log"; exit 1; fi
	@for case in missing truncated; do \
	    if $(GDS_LAYERS) $(GDS_LAYERS_SELFTEST_DIR)/base.gds $(GDS_LAYERS_SELFTEST_DIR)/$$case.gds \
	        > $(GDS_LAYERS_SELFTEST_DIR)/$$case.log 2>&1; then \
	        echo "selftest FAIL: the $$case file passed"; exit 1; \
	    fi; \
	    echo "eco-gds-layers case $$case:"; \
	    $(call expect_failure,$(GDS_LAYERS_SELFTEST_DIR)/$$case.log,^gds-layers: FAIL); \
	done
