# Fiddlehead-QoS build
SHELL := /bin/bash
BUILD ?= build
NUM_CORES ?= 8
export NUM_CORES

# Date every committed file by its last change, so that a kept build folder reruns a stage only
# when its inputs changed (scripts/restamp.py)
ifeq ($(MAKELEVEL),0)
$(shell python3 scripts/restamp.py)
endif

.PHONY: all
all: sim

include $(sort $(wildcard mk/*.mk))
