# Albacore-DUC build

BUILD ?= build
NUM_BANDS ?= 2
THREADS ?= 4

.PHONY: all test
all: test

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tests/*/*.mk))
