# Whole sign-off from a clean checkout

.PHONY: signoff release-bars

# The database that the last sign-off judged, by name (6_final or 6_eco)
SIGNED_FILE := $(PROJECT_ROOT)/$(BUILD)/signoff_db
RELEASE_DIR := $(PROJECT_ROOT)/$(BUILD)/release_bars

# The ECO round runs after the GDS. If the round fails, sign-off judges the
# routed database and says which one in its first line. The views take
# sign-off's own extraction of that database, so they come last.
signoff: gds
	-$(MAKE) eco
	if [ -f $(FLOW_DIR)/6_eco.odb ] && [ -f $(FLOW_DIR)/6_eco.gds ]; then final=6_eco; else final=6_final; fi; \
	echo "signoff: judging build/flow/$$final.odb"; \
	echo $$final > $(SIGNED_FILE); \
	FINAL=$$final bash scripts/signoff_all.sh; status=$$?; \
	$(MAKE) views VIEW_SOURCE=$$final && $(MAKE) views-check VIEW_SOURCE=$$final || status=1; \
	exit $$status

# The release bars on the database that `make signoff` judged, in a folder of
# their own so that the sign-off run's reports stay. This only calls the
# sign-off command; its verdict is the target's.
release-bars:
	@[ -f $(SIGNED_FILE) ] || { echo "release-bars: FAIL, $(SIGNED_FILE) is missing: run make signoff first"; exit 1; }
	final=$$(cat $(SIGNED_FILE)); \
	echo "release-bars: judging build/flow/$$final.odb"; \
	signoff run signoff/aulla_ftm.toml --release -j $${SIGNOFF_CORES:-8} -D final=$$final --out $(RELEASE_DIR)
