# --------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Jerboa-FA
# --------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/jerboa_fa.toml
BUILD    := build
THREADS  ?= 8
# Threads of the shift workload's sign-off run beside the main one
SHIFT_THREADS ?= 6

.PHONY: all test lint early signoff-function signoff signoff-drc-extra clean

all: test

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include tests/tests.mk
include scripts/scripts.mk
include flow/views.mk

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

test: signoff-function ci-place early check-floorplan

signoff-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

early: ci-place
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/flow/ci/placed.odb --out $(BUILD)/signoff/early

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The flow from synthesis to GDS, the chain description, then side by
# side: the sign-off runs on the functional workload and on the shift
# workload (random data through every chain, power in the shift mode
# over the shift alone), each recording its own row of
# runs/signoff.csv, and the project's own scripts. The last two write
# their output to logs in the sign-off folder, printed when they end.
# Each step after the flow runs even when one before it failed.
signoff: flow
	@failed=""; \
	mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory scan-description || failed="$$failed scan-description"; \
	signoff run $(CONFIG) -j $(SHIFT_THREADS) -D workload=shift_random -D power_mode=shift \
	  --record --out $(BUILD)/signoff/shift_random > $(BUILD)/signoff/shift_random.log 2>&1 & \
	shift_job=$$!; \
	$(MAKE) --no-print-directory signoff-scripts > $(BUILD)/signoff/scripts.log 2>&1 & \
	scripts_job=$$!; \
	signoff run $(CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/workload \
	  || failed="$$failed signoff-workload"; \
	wait $$shift_job || failed="$$failed signoff-shift-random"; \
	cat $(BUILD)/signoff/shift_random.log; \
	wait $$scripts_job || failed="$$failed signoff-scripts"; \
	cat $(BUILD)/signoff/scripts.log; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# The kit's extra DRC rules, which make signoff leaves out, on the same
# layout. Two of their parts run for hours.
signoff-drc-extra:
	signoff run signoff/jerboa_fa_drc_extra.toml -j 4 --only drc --out $(BUILD)/signoff/drc_extra

clean:
	rm -rf $(BUILD)/*
