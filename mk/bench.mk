# Top-level testbench and reference model

BENCH_DIR      := $(BUILD)/bench
BENCH_TOP      := aulla_ftm_tb
BENCH_KIT      := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_ICG      := $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TIES     := $(BENCH_KIT)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BENCH_JSON      = python3 -c "import json; d = json.load(open('design.json')); print($(1))"
BENCH_RTL      := $(shell $(call BENCH_JSON,' '.join(d['files'])))
BENCH_SOURCES  := $(shell $(call BENCH_JSON,' '.join(d['bench']['files'])))
BENCH_PERIOD   := $(shell $(call BENCH_JSON,d['clocks'][0]['period_ns']))
BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module $(BENCH_TOP)

.PHONY: bench bench-stages5 bench-model bench-cases

# The kit's fakeram models OR a write into the old word; the copies write it.
BENCH_RAMS := $(BENCH_DIR)/models/fakeram_256x128.v $(BENCH_DIR)/models/fakeram7_256x32.v

$(BENCH_DIR)/models/%.v: $(BENCH_KIT)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# bench at the design's STAGES
$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_RAMS) design.json
	$(BENCH_VERILATOR) --Mdir $(@D) $(BENCH_RAMS) $(BENCH_ICG) $(BENCH_TIES) $(BENCH_RTL) $(BENCH_SOURCES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Verilator adds its own closing lines, which start with '- '.
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/logs
	$(call BENCH_JSON,'\n'.join(d['bench']['plusargs'])) | \
	{ status=0; start=$$(date +%s); \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	    $< $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    echo "$$name: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  done; \
	  echo "bench runs took $$(( $$(date +%s) - start )) s"; exit $$status; }

# R1 and the shim cases at STAGES = 5, on a copy of the RTL whose top defaults to it
BENCH_STAGES5_TOP := $(BENCH_DIR)/stages5/aulla_ftm.sv
BENCH_STAGES5_RTL := $(filter-out rtl/aulla_ftm.sv,$(BENCH_RTL)) $(BENCH_STAGES5_TOP)

$(BENCH_STAGES5_TOP): rtl/aulla_ftm.sv
	mkdir -p $(@D)
	sed 's/parameter int STAGES = 8/parameter int STAGES = 5/' $< > $@
	grep -q 'parameter int STAGES = 5' $@

$(BENCH_DIR)/stages5/obj/V$(BENCH_TOP): $(BENCH_STAGES5_RTL) $(BENCH_SOURCES) $(BENCH_RAMS)
	$(BENCH_VERILATOR) --Mdir $(@D) $(BENCH_RAMS) $(BENCH_ICG) $(BENCH_TIES) $(BENCH_STAGES5_RTL) $(BENCH_SOURCES) \
	    > $(BENCH_DIR)/stages5/build.log 2>&1 || { tail -30 $(BENCH_DIR)/stages5/build.log; exit 1; }

bench-stages5: $(BENCH_DIR)/stages5/obj/V$(BENCH_TOP)
	status=0; \
	for test in r1 tags; do \
	  $< +test=$$test +stages=5 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/stages5/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/stages5/$$test.log | tail -1); \
	  echo "test=$$test,stages=5: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# model tests, and the committed scripts must match what the model writes now
bench-model:
	python3 -m pytest -q -p no:cacheprovider model
	mkdir -p $(BENCH_DIR)/cases
	python3 tests/cases/make_cases.py $(BENCH_DIR)/cases
	diff -q $(BENCH_DIR)/cases/workload.hex tests/cases/workload.hex
	diff -q $(BENCH_DIR)/cases/counters.hex tests/cases/counters.hex

bench-cases:
	python3 tests/cases/make_cases.py tests/cases
