# Aulla-FTM build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
DESIGN       := aulla_ftm
SIGNOFF_CFG  := signoff/$(DESIGN).toml
NUM_CORES    ?= 8

# Core clock period in ps. Sign-off judges the default, the specification's
# 1.0 GHz; other values are trials of a faster grade in a build folder of
# their own.
CORE_PERIOD  ?= 1000

export PROJECT_ROOT BUILD DESIGN NUM_CORES CORE_PERIOD

.PHONY: all ci signoff

all: place

include mk/*.mk
