# --------------------------------------------------------------------
# tests.mk
# Bad-input cases that make each RTL assertion fire
# --------------------------------------------------------------------

ASSERT_BUILD    ?= build/assert_cases
ASSERT_JOBS     ?= 3
ASSERT_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

ASSERT_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   -DFUNCTIONAL -DUNIT_DELAY= -Irtl --build-jobs $(ASSERT_JOBS) \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -o bench

# --------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------

# Each case is run as +<case> on its bench and passes only when the
# first assertion to fail is the one given by its order in the file.
#                  case                      bench                  file               order
ASSERT_CASES    =  fifo_sram_read_before     fifo_sram              jfa_fifo_sram.sv   1 \
                   fifo_sram_read_after      fifo_sram              jfa_fifo_sram.sv   2 \
                   tag_queue_write_jump      tag_queue              jfa_tag_queue.sv   1 \
                   tag_queue_read_clear      tag_queue              jfa_tag_queue.sv   2 \
                   tag_queue_bad_code        tag_queue              jfa_tag_queue.sv   2 \
                   tag_queue_clear_bad_code  tag_queue              jfa_tag_queue.sv   3 \
                   fifo_reader_third_take    fifo_reader            jfa_fifo_reader.sv 1 \
                   link_lane_late_pause      link_lane_late_pause   jfa_link_lane.sv   1 \
                   link_lane_fill_ahead      link_lane              jfa_link_lane.sv   2 \
                   aligner_no_stall          aligner_no_stall       jfa_aligner.sv     1 \
                   aligner_empty_done        aligner                jfa_aligner.sv     2 \
                   aligner_late_carry        aligner_late_carry     jfa_aligner.sv     3 \
                   merge_lane_third_release  merge_lane             jfa_merge_lane.sv  1 \
                   merge_lane_extra_credit   merge_lane             jfa_merge_lane.sv  2 \
                   packer_full_buffer        packer                 jfa_packer.sv      1 \
                   packer_short_line         packer                 jfa_packer.sv      2 \
                   packer_ignores_tready     packer_ignores_tready  jfa_packer.sv      3

ASSERT_BENCHES  =  fifo_sram tag_queue fifo_reader link_lane link_lane_late_pause \
                   aligner aligner_no_stall aligner_late_carry merge_lane packer \
                   packer_ignores_tready

# --------------------------------------------------------------------
# Bench sources
# --------------------------------------------------------------------

ASSERT_COMMON   =  rtl/jfa_pkg.sv rtl/jfa_clock_gate.sv tb/jfa_tb_cells.sv

ASSERT_SRAM     =  $(ASSERT_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(ASSERT_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Bench, testbench, unit sources
define assert_bench
$(ASSERT_BUILD)/$(1)/obj/bench: $(2) $(3) $(ASSERT_COMMON)
	@mkdir -p $(ASSERT_BUILD)/$(1)
	$(ASSERT_VERILATOR) --top-module $(basename $(notdir $(2))) --Mdir $(ASSERT_BUILD)/$(1)/obj \
	  $(ASSERT_COMMON) $(3) $(2) > $(ASSERT_BUILD)/$(1)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(ASSERT_BUILD)/$(1)/build.log; exit 1; }
endef

# Bench, unit. The copy of the unit takes the fault in tests/cases/assert_<bench>.sed.
define assert_patch
$(ASSERT_BUILD)/$(1)/jfa_$(2).sv: rtl/jfa_$(2).sv tests/cases/assert_$(1).sed
	@mkdir -p $(ASSERT_BUILD)/$(1)
	sed -f tests/cases/assert_$(1).sed rtl/jfa_$(2).sv > $$@
	@! cmp -s rtl/jfa_$(2).sv $$@ || { echo "$$@: patch did not apply"; rm -f $$@; exit 1; }
endef

$(eval $(call assert_bench,fifo_sram,tests/cases/assert_fifo_sram.sv,rtl/jfa_fifo_sram.sv $(ASSERT_SRAM)))
$(eval $(call assert_bench,tag_queue,tests/cases/assert_tag_queue.sv,rtl/jfa_tag_queue.sv rtl/jfa_sync.sv))
$(eval $(call assert_bench,fifo_reader,tests/cases/assert_fifo_reader.sv,rtl/jfa_fifo_reader.sv rtl/jfa_sync.sv))
$(eval $(call assert_bench,link_lane,tests/cases/assert_link_lane.sv,rtl/jfa_link_lane.sv rtl/jfa_sync.sv))
$(eval $(call assert_bench,aligner,tests/cases/assert_aligner.sv,rtl/jfa_aligner.sv))
$(eval $(call assert_bench,merge_lane,tests/cases/assert_merge_lane.sv,rtl/jfa_merge_lane.sv))
$(eval $(call assert_bench,packer,tests/cases/assert_packer.sv,rtl/jfa_packer.sv))

# Broken copies
$(eval $(call assert_patch,link_lane_late_pause,link_lane))
$(eval $(call assert_patch,aligner_no_stall,aligner))
$(eval $(call assert_patch,aligner_late_carry,aligner))
$(eval $(call assert_patch,packer_ignores_tready,packer))

$(eval $(call assert_bench,link_lane_late_pause,tests/cases/assert_link_lane.sv,$(ASSERT_BUILD)/link_lane_late_pause/jfa_link_lane.sv rtl/jfa_sync.sv))
$(eval $(call assert_bench,aligner_no_stall,tests/cases/assert_aligner.sv,$(ASSERT_BUILD)/aligner_no_stall/jfa_aligner.sv))
$(eval $(call assert_bench,aligner_late_carry,tests/cases/assert_aligner.sv,$(ASSERT_BUILD)/aligner_late_carry/jfa_aligner.sv))
$(eval $(call assert_bench,packer_ignores_tready,tests/cases/assert_packer.sv,$(ASSERT_BUILD)/packer_ignores_tready/jfa_packer.sv))

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

.PHONY: assert-cases

# Verilator stops at the first failed assertion, so the first one in
# the log is where the case ended.
assert-cases: $(foreach bench,$(ASSERT_BENCHES),$(ASSERT_BUILD)/$(bench)/obj/bench)
	@failed=0; \
	set -- $(ASSERT_CASES); \
	while [ $$# -gt 0 ]; do \
	  name=$$1; bench=$$2; file=$$3; order=$$4; shift 4; \
	  source=rtl/$$file; \
	  if [ -f $(ASSERT_BUILD)/$$bench/$$file ]; then source=$(ASSERT_BUILD)/$$bench/$$file; fi; \
	  line=$$(awk -v order=$$order '/assert property/ && ++count == order { print FNR; exit }' $$source); \
	  log=$(ASSERT_BUILD)/$$bench/$$name.log; \
	  $(ASSERT_BUILD)/$$bench/obj/bench +$$name > $$log 2>&1; \
	  fired=$$(grep -m 1 -o '[A-Za-z_0-9.]*:[0-9]*: Assertion failed' $$log); \
	  if [ -n "$$line" ] && [ "$$fired" = "$$file:$$line: Assertion failed" ]; then \
	    echo "$$name: assertion fired"; \
	  elif [ -n "$$fired" ]; then \
	    echo "$$name: NOT FIRED ($${fired%%: *} failed instead)"; failed=$$((failed + 1)); \
	  else \
	    echo "$$name: NOT FIRED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
