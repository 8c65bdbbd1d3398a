# --------------------------------------------------------------------
# scripts.mk
# Sign-off scripts of the project and their bad inputs
# --------------------------------------------------------------------

SCRIPTS_BUILD     ?= build/scripts
SCRIPTS_DB        ?= build/flow/final.odb
SCRIPTS_GDS       ?= build/flow/final.gds
SCRIPTS_NETLIST   ?= build/flow/final.v
SCRIPTS_SYNTH     ?= build/flow/1_synth.v
SCRIPTS_SCAN      ?= handoff/jerboa_fa.scan.json
# The kit's extraction rules hold one corner. The final stage writes a
# copy for each corner with the sign-off's capacitance scale.
SCRIPTS_SPEF_slow ?= build/flow/final_slow.spef
SCRIPTS_SPEF_fast ?= build/flow/final_fast.spef
SCRIPTS_CORNERS   ?= slow fast
SCRIPTS_MODES     ?= func bist capture shift
SCRIPTS_OPENROAD   = openroad -no_init -threads 4 -exit

SCRIPTS_CHECKS     = check-clock-tree check-clock-inputs check-hold-buffers check-utilization check-pause-latency \
                     check-no-topmetal2 check-four-state-sim check-scan-shift-sim

.PHONY: signoff-scripts script-cases scan-description $(SCRIPTS_CHECKS)

# --------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------

SCRIPTS_BANNER = sed -e '/^OpenROAD [0-9]/d' -e '/^Features included/d' -e '/^This program is licensed/d' \
                     -e '/^Components of this program/d' -e '/^\[INFO ORD-0030\]/d'

# $(call script_run,LOG,COMMAND) is shell text that runs COMMAND with its
# output in LOG and on the terminal, and is false when COMMAND fails. A
# run that stops without a FAIL line of its own is given one.
script_run = mkdir -p $(dir $(1)); ( $(2) ) > $(1) 2>&1; status=$$?; $(SCRIPTS_BANNER) $(1); \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then \
    echo "FAIL  stopped with status $$status and no verdict, see $(1)"; \
  fi; \
  [ $$status -eq 0 ]

# $(call script_session,SCRIPT,CORNER,MODE) runs a timing script on one
# corner and mode of the routed database.
script_session = CHECK_DB=$(SCRIPTS_DB) CHECK_SPEF=$(SCRIPTS_SPEF_$(2)) CHECK_CORNER=$(2) CHECK_MODE=$(3) \
  $(SCRIPTS_OPENROAD) scripts/$(1).tcl

# --------------------------------------------------------------------
# Timing scripts
# --------------------------------------------------------------------

check-clock-tree:
	@failed=0; \
	$(foreach corner,$(SCRIPTS_CORNERS),$(foreach mode,$(SCRIPTS_MODES), \
	  $(call script_run,$(SCRIPTS_BUILD)/clock_tree/$(corner)_$(mode).log,\
	    $(call script_session,clock_tree,$(corner),$(mode))) || failed=$$((failed + 1));)) \
	[ $$failed -eq 0 ]

check-pause-latency:
	@failed=0; \
	$(foreach corner,$(SCRIPTS_CORNERS), \
	  $(call script_run,$(SCRIPTS_BUILD)/pause_latency/$(corner).log,\
	    $(call script_session,pause_latency,$(corner),func)) || failed=$$((failed + 1));) \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------------
# Database and layout scripts
# --------------------------------------------------------------------

check-clock-inputs:
	@$(call script_run,$(SCRIPTS_BUILD)/clock_inputs.log,\
	  CHECK_DB=$(SCRIPTS_DB) $(SCRIPTS_OPENROAD) scripts/clock_inputs.tcl)

check-hold-buffers:
	@$(call script_run,$(SCRIPTS_BUILD)/hold_buffers.log,\
	  CHECK_DB=$(SCRIPTS_DB) $(SCRIPTS_OPENROAD) scripts/hold_buffers.tcl)

check-utilization:
	@$(call script_run,$(SCRIPTS_BUILD)/utilization.log,\
	  CHECK_DB=$(SCRIPTS_DB) CHECK_NETLIST=$(SCRIPTS_SYNTH) $(SCRIPTS_OPENROAD) scripts/utilization.tcl)

check-no-topmetal2:
	@$(call script_run,$(SCRIPTS_BUILD)/no_topmetal2.log,\
	  $(PYTHON_EXE) scripts/no_topmetal2.py $(SCRIPTS_GDS))

# --------------------------------------------------------------------
# Simulations
# --------------------------------------------------------------------

SCRIPTS_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCRIPTS_MODELS   = $(SCRIPTS_BUILD)/models/sg13g2_stdcell.v \
                   $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCRIPTS_IVERILOG = iverilog -g2012 -DFUNCTIONAL

# The kit's cell models have no delay, so behind a clock tree of buffers
# a flip-flop takes its clock after the new data of the flip-flop before
# it. The copy gives every flip-flop and latch output 100 ps of delay.
$(SCRIPTS_BUILD)/models/sg13g2_stdcell.v: $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< > $@
	@[ $$(grep -c 'buf #0.1 (Q' $@) -ge 13 ] || { echo "FAIL  no flip-flop output delayed in $@"; rm -f $@; exit 1; }

# $(call script_simulation,TOP,SOURCES,FOLDER,PLUSARGS) compiles and runs
# TOP in an emptied FOLDER and is true only when the last word of the
# run is PASSED. Icarus's notes on the kit's ifnone timing paths are
# dropped.
script_simulation = { rm -rf $(3) && mkdir -p $(3) && \
  $(SCRIPTS_IVERILOG) -o $(3)/sim.vvp -s $(1) $(SCRIPTS_MODELS) $(2) 2> $(3)/compile.log; \
  grep -v 'sorry: ifnone with an edge-sensitive path' $(3)/compile.log; \
  [ -f $(3)/sim.vvp ] && vvp -n $(3)/sim.vvp $(4) > $(3)/sim.out; \
  grep -v '\$$finish called' $(3)/sim.out; \
  grep -q 'SIMULATION PASSED$$' $(3)/sim.out; }

four_state_run = $(call script_simulation,four_state_tb,$(1) scripts/four_state_tb.sv,$(2))

scan_shift_run = rm -rf $(3) && mkdir -p $(3) && python3 scripts/scan_chain_args.py $(1) $(3)/plusargs && \
  $(call script_simulation,scan_shift_tb,$(2) scripts/scan_shift_tb.sv,$(3)/sim,$$(cat $(3)/plusargs))

check-four-state-sim: $(SCRIPTS_BUILD)/models/sg13g2_stdcell.v
	@$(call script_run,$(SCRIPTS_BUILD)/four_state.log,\
	  $(call four_state_run,$(SCRIPTS_NETLIST),$(SCRIPTS_BUILD)/four_state))

check-scan-shift-sim: $(SCRIPTS_BUILD)/models/sg13g2_stdcell.v
	@$(call script_run,$(SCRIPTS_BUILD)/scan_shift.log,\
	  $(call scan_shift_run,$(SCRIPTS_SCAN),$(SCRIPTS_NETLIST),$(SCRIPTS_BUILD)/scan_shift))

# --------------------------------------------------------------------
# Chain description
# --------------------------------------------------------------------

# The description is a hand-off view and is committed. It is written
# again from each routed database.
scan-description:
	@$(call script_run,$(SCRIPTS_BUILD)/scan_description.log,\
	  SCAN_DB=$(SCRIPTS_DB) SCAN_JSON=$(SCRIPTS_SCAN) $(SCRIPTS_OPENROAD) scripts/scan_description.tcl)

# --------------------------------------------------------------------
# All scripts
# --------------------------------------------------------------------

signoff-scripts:
	@failed=""; \
	for check in $(SCRIPTS_CHECKS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF SCRIPTS FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF SCRIPTS PASSED"

# --------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------

SCRIPTS_CASES = $(SCRIPTS_BUILD)/cases

# $(call script_case,NAME,PATTERN,COMMAND) is shell text that counts a
# miss unless COMMAND fails with a line that matches PATTERN, so a case
# that fails for another reason (a missing input, a crash) is a miss.
script_case = mkdir -p $(SCRIPTS_CASES); ( $(3) ) > $(SCRIPTS_CASES)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q -E '$(2)' $(SCRIPTS_CASES)/$(1).log; then \
    echo "$(1): failed as expected"; \
  else \
    echo "$(1): MISSED (status $$status), see $(SCRIPTS_CASES)/$(1).log"; missed=$$((missed + 1)); \
  fi;

script-cases: $(SCRIPTS_BUILD)/models/sg13g2_stdcell.v
	@missed=0; \
	$(call script_case,clock_tree_late_core,^FAIL  clk_core insertion delay,\
	  CHECK_SDC=tests/cases/clock_tree_late_core.sdc $(call script_session,clock_tree,slow,func)) \
	$(call script_case,clock_tree_slow_subtree,^FAIL  clk_shift0 skew,\
	  CHECK_SDC=tests/cases/clock_tree_slow_subtree.sdc $(call script_session,clock_tree,slow,shift)) \
	$(call script_case,clock_inputs_bypassed_inverter,^FAIL  .*/A0 takes its clock through 5 inverters,\
	  CASE_SOURCE_DB=$(SCRIPTS_DB) CASE_DB=$(SCRIPTS_CASES)/clock_inputs_bypassed_inverter.odb \
	    $(SCRIPTS_OPENROAD) tests/cases/clock_inputs_bypassed_inverter.tcl && \
	  CHECK_DB=$(SCRIPTS_CASES)/clock_inputs_bypassed_inverter.odb $(SCRIPTS_OPENROAD) scripts/clock_inputs.tcl) \
	$(call script_case,clock_inputs_other_select,^FAIL  u_core_common_root.u_clock_mux.u_cell_north has another select,\
	  CASE_SOURCE_DB=$(SCRIPTS_DB) CASE_DB=$(SCRIPTS_CASES)/clock_inputs_other_select.odb \
	    $(SCRIPTS_OPENROAD) tests/cases/clock_inputs_other_select.tcl && \
	  CHECK_DB=$(SCRIPTS_CASES)/clock_inputs_other_select.odb $(SCRIPTS_OPENROAD) scripts/clock_inputs.tcl) \
	$(call script_case,hold_buffers_added,^FAIL  hold buffers take,\
	  CASE_SOURCE_DB=$(SCRIPTS_DB) CASE_DB=$(SCRIPTS_CASES)/hold_buffers_added.odb \
	    $(SCRIPTS_OPENROAD) tests/cases/hold_buffers_added.tcl && \
	  CHECK_DB=$(SCRIPTS_CASES)/hold_buffers_added.odb $(SCRIPTS_OPENROAD) scripts/hold_buffers.tcl) \
	$(call script_case,hold_buffers_eco_added,^FAIL  hold buffers take,\
	  CASE_SOURCE_DB=$(SCRIPTS_DB) CASE_DB=$(SCRIPTS_CASES)/hold_buffers_eco_added.odb \
	    CASE_MASTER=sg13g2_buf_1 CASE_PREFIX=eco_hold_ $(SCRIPTS_OPENROAD) tests/cases/hold_buffers_added.tcl && \
	  CHECK_DB=$(SCRIPTS_CASES)/hold_buffers_eco_added.odb $(SCRIPTS_OPENROAD) scripts/hold_buffers.tcl) \
	$(call script_case,utilization_short_core,^FAIL  core width,\
	  CASE_SOURCE_DB=$(SCRIPTS_DB) CASE_DB=$(SCRIPTS_CASES)/utilization_short_core.odb \
	    $(SCRIPTS_OPENROAD) tests/cases/utilization_short_core.tcl && \
	  CHECK_DB=$(SCRIPTS_CASES)/utilization_short_core.odb CHECK_NETLIST=$(SCRIPTS_SYNTH) \
	    $(SCRIPTS_OPENROAD) scripts/utilization.tcl) \
	$(call script_case,pause_latency_slow_link,^FAIL  lane [0-9]+: FIFO write,\
	  CHECK_SDC=tests/cases/pause_latency_slow_link.sdc $(call script_session,pause_latency,slow,func)) \
	$(call script_case,topmetal2_close_lines,^FAIL  TM2.bR: 3.000 um,\
	  $(PYTHON_EXE) tests/cases/topmetal2_close_lines.py $(SCRIPTS_CASES)/topmetal2_close_lines.gds && \
	  $(PYTHON_EXE) scripts/no_topmetal2.py $(SCRIPTS_CASES)/topmetal2_close_lines.gds) \
	$(call script_case,four_state_floating_link_reset,^FAIL  .* link_pause\[[0-9]+\] is [xz],\
	  sed -f tests/cases/four_state_floating_link_reset.sed $(SCRIPTS_NETLIST) \
	    > $(SCRIPTS_CASES)/four_state_floating_link_reset.v && \
	  $(call four_state_run,$(SCRIPTS_CASES)/four_state_floating_link_reset.v,$(SCRIPTS_CASES)/four_state)) \
	$(call script_case,scan_chain_long,^FAIL  chain  5  .* follows scan_in after,\
	  jq -f tests/cases/scan_chain_long.jq $(SCRIPTS_SCAN) > $(SCRIPTS_CASES)/scan_chain_long.json && \
	  $(call scan_shift_run,$(SCRIPTS_CASES)/scan_chain_long.json,$(SCRIPTS_NETLIST),$(SCRIPTS_CASES)/scan_shift)) \
	$(call script_case,scan_chain_broken,^FAIL  chain 5 ,\
	  CASE_SOURCE_DB=$(SCRIPTS_DB) CASE_DB=$(SCRIPTS_CASES)/scan_chain_broken.odb \
	    $(SCRIPTS_OPENROAD) tests/cases/scan_chain_broken.tcl && \
	  SCAN_DB=$(SCRIPTS_CASES)/scan_chain_broken.odb SCAN_JSON=$(SCRIPTS_CASES)/scan_chain_broken.json \
	    $(SCRIPTS_OPENROAD) scripts/scan_description.tcl) \
	$(call script_case,estimate_error_bad_line,^FAIL  .*:2: slack .n/a. is not a number,\
	  $(PYTHON_EXE) flow/estimate_error.py tests/cases/estimate_error_bad_line.tsv \
	    tests/cases/estimate_error_bad_line.tsv) \
	echo "$$missed cases missed"; \
	[ $$missed -eq 0 ]
