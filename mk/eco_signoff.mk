# Metal revision on the signed-off base, and its sign-off

ECO_RELEASE_DIR := $(PROJECT_ROOT)/$(BUILD)/eco/release_bars

.PHONY: eco-signoff eco-release-bars

# The revision starts from the base's signed-off 6_eco, whose files are
# checked against their digests first; it never runs a stage of the base.
eco-signoff:
	@python3 scripts/checkout_stamp.py | sed 's/^/eco-signoff: /'
	$(MAKE) eco-base-check
	$(MAKE) eco-patch
	$(MAKE) eco-layout
	bash scripts/eco_signoff_all.sh

eco-release-bars:
	@[ -f $(ECO_LAYOUT_DIR)/6_eco.odb ] || { echo "eco-release-bars: FAIL, $(ECO_LAYOUT_DIR)/6_eco.odb is missing: run make eco-signoff first"; exit 1; }
	@CHECKOUT_RUN_WROTE=runs/signoff.csv python3 scripts/checkout_stamp.py | sed 's/^/eco-release-bars: /'
	signoff run signoff/aulla_ftm-eco.toml --release -j $${SIGNOFF_CORES:-8} --out $(ECO_RELEASE_DIR)


# Views of the revision, as make views and make views-check write and read
# them for the base: from the revision's 6_eco and sign-off's extraction of
# that database, into build/eco/views. The base's stages are prerequisites
# of make views; -o gds keeps make from running them here (a first version
# without it started them in the revision's folder).
ECO_VIEWS_DIR := $(PROJECT_ROOT)/$(BUILD)/eco/views

.PHONY: eco-views
eco-views:
	@[ -f $(ECO_LAYOUT_DIR)/6_eco.odb ] || { echo "eco-views: FAIL, $(ECO_LAYOUT_DIR)/6_eco.odb is missing: run make eco-signoff first"; exit 1; }
	$(MAKE) -o gds views views-check FLOW_DIR=$(ECO_LAYOUT_DIR) VIEW_SOURCE=6_eco \
	    SIGNOFF_DIR=$(PROJECT_ROOT)/$(BUILD)/signoff/aulla_ftm-eco VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    VIEW_CHECK_DIR=$(PROJECT_ROOT)/$(BUILD)/eco/views_check
