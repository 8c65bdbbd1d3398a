# --------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Jerboa-FA
# --------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/jerboa_fa.toml
BUILD    := build
THREADS  ?= 8

.PHONY: all test lint early signoff-function clean

all: test

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include tests/tests.mk

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

test: signoff-function ci-place early check-floorplan

signoff-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: ci-place
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/flow/ci/placed.odb --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*
