# Release 1.3.1: the metal revision on the signed-off base, and its sign-off

ECO_RELEASE_DIR := $(PROJECT_ROOT)/$(BUILD)/eco/release_bars

.PHONY: eco-signoff eco-release-bars

# The revision starts from the base's signed-off 6_eco, whose digests
# eco-layout checks; it never runs a stage of the base.
eco-signoff:
	$(MAKE) eco-patch
	$(MAKE) eco-layout
	bash scripts/eco_signoff_all.sh

eco-release-bars:
	@[ -f $(ECO_LAYOUT_DIR)/6_eco.odb ] || { echo "eco-release-bars: FAIL, $(ECO_LAYOUT_DIR)/6_eco.odb is missing: run make eco-signoff first"; exit 1; }
	signoff run signoff/aulla_ftm-eco.toml --release -j $${SIGNOFF_CORES:-8} --out $(ECO_RELEASE_DIR)

