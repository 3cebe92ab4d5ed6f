# Albacore-DUC build

BUILD ?= build
NUM_BANDS ?= 2
THREADS ?= 8

.PHONY: all test
all: test

test: ci

# The simulator's include comes first, so the fragments that guard on it do not read it twice.
include tools/sim.mk
include $(filter-out tools/sim.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tests/*/*.mk))
