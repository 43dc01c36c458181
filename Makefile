# Aulla-FTM build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
DESIGN       := aulla_ftm
SIGNOFF_CFG  := signoff/$(DESIGN).toml
NUM_CORES    ?= 8

# Core clock period in ps
# The flow builds the 1.1 GHz grade at 909 ps. Sign-off judges that one
# database twice: at the specification's 1000 ps (aulla_ftm) and at 909 ps
# (aulla_ftm-1g1), each configuration pinning its own period in both modes.
CORE_PERIOD  ?= 909

export PROJECT_ROOT BUILD DESIGN NUM_CORES CORE_PERIOD

.PHONY: all ci signoff

all: place

include mk/*.mk
