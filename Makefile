# Aulla-FTM build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
DESIGN       := aulla_ftm
SIGNOFF_CFG  := signoff/$(DESIGN).toml
NUM_CORES    ?= 8

# Core clock period in ps
# The specification's 1.0 GHz by default. CORE_PERIOD=909 builds the 1.1 GHz
# grade, which sign-off then judges at both periods (aulla_ftm and
# aulla_ftm-1g1), each configuration pinning its own period in both modes.
CORE_PERIOD  ?= 1000

export PROJECT_ROOT BUILD DESIGN NUM_CORES CORE_PERIOD

.PHONY: all ci signoff

all: place

include mk/*.mk
