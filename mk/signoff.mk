# Whole sign-off from a clean checkout

.PHONY: signoff release-bars design-grade design-grade-check

# Configurations
# The build's period picks the configurations that judge the database:
# aulla_ftm alone at the specification's 1000 ps, and with aulla_ftm-1g1 at
# the grade's 909 ps. Each run of either has a folder of its own.
GRADE_CONFIG := aulla_ftm-1g1
GRADE_PERIOD := 909
ifeq ($(CORE_PERIOD),$(GRADE_PERIOD))
SIGNOFF_CONFIGS ?= aulla_ftm $(GRADE_CONFIG)
BUILD_CONFIG    := $(GRADE_CONFIG)
else
SIGNOFF_CONFIGS ?= aulla_ftm
BUILD_CONFIG    := aulla_ftm
endif

# The database that the last sign-off judged, by name (6_final or 6_eco)
SIGNED_FILE := $(PROJECT_ROOT)/$(BUILD)/signoff_db
RELEASE_DIR := $(PROJECT_ROOT)/$(BUILD)/release_bars

# Grade's design file
# design-1g1.json is design.json with clk at the grade's period, written by
# scripts/design_grade.py, so that sign-off's bench and workload run at 909 ps.
design-grade:
	python3 scripts/design_grade.py --out design-1g1.json --period-ps $(GRADE_PERIOD)

design-grade-check:
	python3 scripts/design_grade.py --out design-1g1.json --period-ps $(GRADE_PERIOD) --check

# The ECO round runs after the GDS. If the round fails, sign-off judges the
# routed database and says which one in its first line. The views take
# sign-off's own extraction of that database, so they come last. They are
# written at the build's period, with the extraction of the configuration at
# that period.
signoff: gds
	@python3 scripts/checkout_stamp.py | sed 's/^/signoff: /'
	-$(MAKE) eco
	if [ -f $(FLOW_DIR)/6_eco.odb ] && [ -f $(FLOW_DIR)/6_eco.gds ]; then final=6_eco; else final=6_final; fi; \
	echo "signoff: judging build/flow/$$final.odb"; \
	echo $$final > $(SIGNED_FILE); \
	FINAL=$$final SIGNOFF_CONFIGS="$(SIGNOFF_CONFIGS)" BUILD_CONFIG=$(BUILD_CONFIG) bash scripts/signoff_all.sh; status=$$?; \
	build_dir=$(PROJECT_ROOT)/$(BUILD)/signoff/$(BUILD_CONFIG); \
	$(MAKE) views VIEW_SOURCE=$$final SIGNOFF_DIR=$$build_dir && \
	    $(MAKE) views-check VIEW_SOURCE=$$final SIGNOFF_DIR=$$build_dir || status=1; \
	[ "$${SIGNOFF_RECORD:-0}" = 1 ] && export CHECKOUT_RUN_WROTE=runs/signoff.csv; \
	mkdir -p $(VIEWS_DIR); python3 scripts/checkout_stamp.py | sed "s|^|views of $$final at $(CORE_PERIOD) ps: |" | tee $(VIEWS_DIR)/checkout.txt; \
	exit $$status

# The release bars of each configuration on the database that `make
# signoff` judged, each in a folder of its own so that the sign-off runs'
# reports stay. This only calls the sign-off command; the target fails if
# any verdict does.
release-bars:
	@[ -f $(SIGNED_FILE) ] || { echo "release-bars: FAIL, $(SIGNED_FILE) is missing: run make signoff first"; exit 1; }
	@CHECKOUT_RUN_WROTE=runs/signoff.csv python3 scripts/checkout_stamp.py | sed 's/^/release-bars: /'
	final=$$(cat $(SIGNED_FILE)); \
	echo "release-bars: judging build/flow/$$final.odb"; \
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --release -j $${SIGNOFF_CORES:-8} -D final=$$final \
	        --out $(RELEASE_DIR)/$$config || status=1; \
	done; \
	exit $$status
