# Metal revision: the patched copy and its function checks

ECO_SOURCE   := $(BUILD)/eco/source
ECO_FUNCTION := $(BUILD)/eco/function
ECO_CFG      := signoff/$(DESIGN)-eco.toml
ECO_THREADS  ?= 8
ECO_COPY     := rtl tb tests model doc design.json

# Applied in this order, each patch on the files as the ones before it left them.
# The base carries no revision yet, so the list is empty.
ECO_PATCHES  :=

.PHONY: eco-source eco-function

# Every RTL, bench, data, spec and model file that the copy's design.json or the
# extra bench of the configuration names must lie in the copy and exist.
ECO_NAMES_CHECK := python3 -c 'import json, os, sys, tomllib; \
  copy, config = sys.argv[1:]; \
  design = json.load(open(copy + "/design.json")); \
  extra = tomllib.load(open(config, "rb")).get("extra_bench", []); \
  names = design["files"] + design["bench"]["files"] + design["bench"]["data"] \
          + [design["spec"], design["model"]] + [n for bench in extra for n in bench["files"]]; \
  bad = [n for n in names if not n.startswith(copy + "/") or not os.path.isfile(n)]; \
  print("eco-source: %d of %d named files lie outside the copy or are missing %s" \
        % (len(bad), len(names), " ".join(bad))); \
  sys.exit(1 if bad or not names else 0)'

# Sign-off runs from the project root, so the patched design.json and bench name
# their files as build/eco/source/...; the copy must sit exactly there, and a name
# outside it would quietly judge the base's file in place of the patched one.
eco-source:
	@[ -n "$(strip $(ECO_PATCHES))$(wildcard eco/*.patch)" ] || \
	  { echo "eco-source: no patches in eco/ and none listed in ECO_PATCHES, so there is no metal revision to build"; exit 1; }
	@[ "$(ECO_SOURCE)" = build/eco/source ] || \
	  { echo "eco-source: FAIL, the patches name build/eco/source, not $(ECO_SOURCE)"; exit 1; }
	@[ "$(sort $(wildcard eco/*.patch))" = "$(sort $(ECO_PATCHES))" ] || \
	  { echo "eco-source: FAIL, eco/ holds $(wildcard eco/*.patch) but the order lists $(ECO_PATCHES)"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude=__pycache__ $(ECO_COPY) | tar -x -C $(ECO_SOURCE)
	@for file in $(ECO_PATCHES); do \
	  echo "eco-source: $$file"; \
	  output=$$(patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --fuzz=0 \
	            -i $(PROJECT_ROOT)/$$file 2>&1); status=$$?; \
	  echo "$$output" | sed 's/^/  /'; \
	  [ $$status -eq 0 ] || { echo "eco-source: FAIL, $$file does not apply cleanly"; exit 1; }; \
	done
	@$(ECO_NAMES_CHECK) $(ECO_SOURCE) $(ECO_CFG)

# Model tests, and the copy's data must be what its generator writes now. Sign-off
# refuses an output folder with files of others, so the regenerated data goes first.
eco-function: eco-source
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model
	rm -rf $(ECO_FUNCTION)
	mkdir -p $(ECO_FUNCTION)/cases
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SOURCE)/tests/cases/make_cases.py $(ECO_FUNCTION)/cases
	diff -q $(ECO_FUNCTION)/cases/workload.hex $(ECO_SOURCE)/tests/cases/workload.hex
	diff -q $(ECO_FUNCTION)/cases/counters.hex $(ECO_SOURCE)/tests/cases/counters.hex
	rm -rf $(ECO_FUNCTION)
	signoff run $(ECO_CFG) --only lock,design,bench,coverage,mutants -j $(ECO_THREADS) --out $(ECO_FUNCTION)
