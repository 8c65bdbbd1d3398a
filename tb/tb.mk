# --------------------------------------------------------------------
# tb.mk
# Testbench builds and runs with Verilator
# --------------------------------------------------------------------

TB_BUILD    ?= build/tb
TB_THREADS  ?= 4
TB_PERIOD   ?= 8.68
TB_DEPTHS   ?= 2 3 4
TB_RUNS     ?= workload shift_random basic+acquire_timeout skew+acquire_late errors+crc_depth pause backpressure+pause_stall \
               resets+link_reset_tags:11 reset_sweep:12 bist+resync_crc bist_late+acquire_skew registers:13
TB_TOP      ?= jfa_tb
TB_FILES    ?= model/jfa_model.sv tb/jfa_tb.sv
TB_DESIGN   ?= design.json

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

# The RTL list comes from design.json once it exists.
TB_RTL      ?= $(shell if [ -f $(TB_DESIGN) ]; then jq -r '.files[]' $(TB_DESIGN); else echo rtl/jfa_pkg.sv $$(ls rtl/*.sv | grep -v jfa_pkg.sv); fi)
TB_DEFINES  ?= $(shell if [ -f $(TB_DESIGN) ]; then jq -r '(.defines // []) | if type == "object" then to_entries | map("\(.key)=\(.value)") else . end | .[]' $(TB_DESIGN); fi)

# The sign-off run makes its cell models from the kit's Liberty. This
# build takes the cell functions from tb/jfa_tb_cells.sv, because the
# kit's Verilog flip-flops clock through timing-check nets that Verilator
# leaves undriven. The SRAM is the kit's behavioral core behind
# tb/jfa_tb_sram.sv, which can hold a stuck cell for the BIST test, as
# the [[macro]] model of the sign-off configuration.
TB_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MODELS   ?= $(TB_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               tb/jfa_tb_sram.sv \
               tb/jfa_tb_cells.sv

TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
               -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
               --top-module $(TB_TOP) -Itb -Irtl --build-jobs $(TB_THREADS) \
               -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

# Runs each test from the project's root as the sign-off bench check
# does, with +period_ns last, and passes when the last line is BENCH PASS.
# A run written TEST:SEED starts from random register and memory contents
# drawn with that seed, as the design.json entry of the run does.
# A run written FIRST+SECOND runs the second test after the first, from
# a reset of every domain, so that the sign-off bench keeps to the twelve
# runs that the bench check allows.
define tb_run_all
	@mkdir -p $(1)/logs
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  start_args="+verilator+seed+1"; \
	  case $$run in *:*) start_args="+verilator+rand+reset+2 +verilator+seed+$${run#*:}";; esac; \
	  start=$$(date +%s.%N); \
	  $(1)/obj/bench $$start_args +test=$${run%%:*} +period_ns=$(TB_PERIOD) > $(1)/logs/$$run.log 2>&1; \
	  finish=$$(date +%s.%N); \
	  seconds=$$(echo "$$finish - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(1)/logs/$$run.log | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/logs/$$run.log; then \
	    printf "%-28s %6.1f s  PASS\n" $$run $$seconds; \
	  else \
	    printf "%-28s %6.1f s  FAIL  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL' $(1)/logs/$$run.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -h '^FIGURE ' $(1)/logs/$$run.log | sed 's/^/               /'; \
	done; \
	printf "%-28s %6.1f s  %d failed\n" total $$total $$failed; \
	[ $$failed -eq 0 ]
endef

# Build folder, extra options, RTL list (default TB_RTL)
define tb_build
	@mkdir -p $(1)
	$(TB_VERILATOR) --Mdir $(1)/obj $(2) $(addprefix -D,$(TB_DEFINES)) $(if $(3),$(3),$(TB_RTL)) $(TB_MODELS) $(TB_FILES) > $(1)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

TB_SOURCES = $(TB_RTL) $(TB_FILES) tb/jfa_tb_tests.svh tb/jfa_tb_cells.sv tb/jfa_tb_sram.sv $(wildcard $(TB_DESIGN))

.PHONY: bench bench-depths bench-fault

$(TB_BUILD)/rtl/obj/bench: $(TB_SOURCES)
	$(call tb_build,$(TB_BUILD)/rtl,$(TB_EXTRA))

bench: $(TB_BUILD)/rtl/obj/bench
	$(call tb_run_all,$(TB_BUILD)/rtl)

# R8: the tag-queue pointers at every accepted depth
bench-depths:
	@for depth in $(TB_DEPTHS); do \
	  echo "TAG_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory -f tb/tb.mk bench TB_BUILD=$(TB_BUILD)/depth$$depth \
	    TB_EXTRA="+define+JFA_TAG_DEPTH=$$depth" || status=1; \
	done; \
	exit $${status:-0}

# The bench with the faults of tests/cases/jfa_tb_fault.svh between the
# design and its monitors. Each run must fail with its checker's message.
$(TB_BUILD)/fault/obj/bench: $(TB_SOURCES) tests/cases/jfa_tb_fault.svh
	$(call tb_build,$(TB_BUILD)/fault,+define+JFA_TB_FAULT -Itests/cases)

# D3: the bench on copies of the reader and the top whose readers take a
# release pulse in the cycle after their own drop. The registers run must
# fail on it, on every chip or on chip 14 alone.
TB_FAULT_READER_RTL = rtl/jfa_fifo_reader.sv rtl/jerboa_fa.sv

$(TB_BUILD)/fault_reader/%.sv: rtl/%.sv tests/cases/bench_release_after_drop.sed
	@mkdir -p $(TB_BUILD)/fault_reader
	sed -f tests/cases/bench_release_after_drop.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: patch did not apply"; rm -f $@; exit 1; }

$(TB_BUILD)/fault_reader/obj/bench: $(TB_SOURCES) $(addprefix $(TB_BUILD)/fault_reader/,$(notdir $(TB_FAULT_READER_RTL)))
	$(call tb_build,$(TB_BUILD)/fault_reader,,$(foreach file,$(TB_RTL),$(if $(filter $(file),$(TB_FAULT_READER_RTL)),$(TB_BUILD)/fault_reader/$(notdir $(file)),$(file))))

# The bench on copies of the reader and the top whose chip 14 reader
# never takes a release drop. The registers run must fail on the fall of
# its pause.
$(TB_BUILD)/fault_drop/%.sv: rtl/%.sv tests/cases/bench_drop_release_ignored.sed
	@mkdir -p $(TB_BUILD)/fault_drop
	sed -f tests/cases/bench_drop_release_ignored.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: patch did not apply"; rm -f $@; exit 1; }

$(TB_BUILD)/fault_drop/obj/bench: $(TB_SOURCES) $(addprefix $(TB_BUILD)/fault_drop/,$(notdir $(TB_FAULT_READER_RTL)))
	$(call tb_build,$(TB_BUILD)/fault_drop,,$(foreach file,$(TB_RTL),$(if $(filter $(file),$(TB_FAULT_READER_RTL)),$(TB_BUILD)/fault_drop/$(notdir $(file)),$(file))))

#                 log                 build         plusargs                                                                        expected message
TB_FAULT_CASES = basic               fault         "+test=basic"                                                                   "pixel" \
                 scan_phase          fault         "+test=shift_random +fault_scan"                                                "scan mode: a port of group" \
                 hold                fault         "+test=basic +fault_hold"                                                       "while tvalid was low" \
                 release             fault         "+test=pause +fault_release"                                                    "do not follow the read order" \
                 stuck               fault         "+test=bist +fault_stuck"                                                       "BIST_STATUS reads" \
                 release_after_drop  fault_reader  "+test=registers +verilator+rand+reset+2 +verilator+seed+13"                    "TAGS_BAD reads" \
                 after_drop_chip14   fault_reader  "+test=registers +verilator+rand+reset+2 +verilator+seed+13 +fault_chips=4000"  "TAGS_BAD reads" \
                 drop_ignored_chip14 fault_drop    "+test=registers +verilator+rand+reset+2 +verilator+seed+13"                    "link_pause\[14\] fell"

bench-fault: $(TB_BUILD)/fault/obj/bench $(TB_BUILD)/fault_reader/obj/bench $(TB_BUILD)/fault_drop/obj/bench
	@set -- $(TB_FAULT_CASES); status=0; \
	while [ $$# -ge 4 ]; do \
	  log=$(TB_BUILD)/$$2/$$1.log; \
	  $(TB_BUILD)/$$2/obj/bench +verilator+seed+1 $$3 +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  if grep "BENCH FAIL" $$log | grep -q "$$4"; then \
	    echo "$$1: fault caught: $$(grep "BENCH FAIL" $$log | grep -m 1 "$$4")"; \
	  else \
	    echo "$$1: fault not caught"; status=1; \
	  fi; \
	  shift 4; \
	done; \
	exit $$status
