# Aulla-FTM settings for OpenROAD-flow-scripts

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = aulla_ftm
export PLATFORM        = asap7
export VERILOG_FILES  := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries
# The first flavour gives the flops, tie cells and clock buffers. RVT must stay
# in the list because the clock gate wrapper instantiates ICGx1_ASAP7_75t_R.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL  = 0
CORE_PERIOD ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)

# The stock full-adder map and the generic ABC pass inside synth give slow
# carry chains on this kit, so both are left out and ABC maps the adders for
# delay.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
