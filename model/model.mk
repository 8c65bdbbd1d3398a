# --------------------------------------------------------------------
# model.mk
# Murphi models of the frame aligner, checked with rumur
# --------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2

.PHONY: model model-tools

model-tools:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD):
	mkdir -p $@

# --------------------------------------------------------------------
# One run: name, model, constant overrides, expected result
# --------------------------------------------------------------------

# A run passes when the verifier finds no error, or when its log shows the
# expected failure, which for a cover is "not hit". The overrides restore a rule without its fix, so the
# failing runs keep each counterexample alive. Each run waits for the one
# before, because every verifier takes MODEL_THREADS threads.
define model_run
MODEL_RESULTS += $(MODEL_BUILD)/$(1).result

$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE)/$(2).m model/model.mk | $(MODEL_BUILD) model-tools $(MODEL_LAST)
	cp $$< $(MODEL_BUILD)/$(1).m
	for override in $(3); do \
	  name=$$$${override%%=*}; value=$$$${override#*=}; \
	  sed -i -E "s/^(  $$$$name +: )[a-z0-9]+;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q -E "^  $$$$name +: $$$$value;" $(MODEL_BUILD)/$(1).m || exit 1; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	if [ '$(4)' = pass ]; then \
	  grep -q "No error found" $(MODEL_BUILD)/$(1).log; \
	else \
	  grep -q -F '$(4)' $(MODEL_BUILD)/$(1).log; \
	fi
	printf '%-24s %s | %s\n' $(1) \
	  "$$$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')" \
	  '$(4)' > $$@

MODEL_LAST := $(MODEL_BUILD)/$(1).result
endef

# --------------------------------------------------------------------
# Message model
# --------------------------------------------------------------------

$(eval $(call model_run,msg,jfa_align_msg,,pass))
$(eval $(call model_run,msg_excused,jfa_align_msg,FIX_EXCUSED=false,acquisition ends with no chip present))
$(eval $(call model_run,msg_list_stall,jfa_align_msg,FIX_LIST_STALL=false,merge lane list of released lines overflows))
$(eval $(call model_run,msg_link_reset,jfa_align_msg,FIX_LINK_RESET=false,merge lane reads a slot it does not own))
$(eval $(call model_run,msg_reset_timer,jfa_align_msg,FIX_RESET_TIMER=false,acquisition ends with no chip present))
$(eval $(call model_run,msg_bist_floor,jfa_align_msg,FIX_BIST_FLOOR=false,line released twice or out of order))
$(eval $(call model_run,msg_disabled,jfa_align_msg,FIX_DISABLED=false FIX_OLDEST_FRAME=false,chips disagree on the frame at acquisition))
$(eval $(call model_run,msg_disabled_progress,jfa_align_msg,FIX_DISABLED=false,every link finishes and every queue drains))
$(eval $(call model_run,msg_slow_core,jfa_align_msg,FAST_CORE=false FIX_OLDEST_FRAME=false,chips disagree on the frame at acquisition))
$(eval $(call model_run,msg_skew,jfa_align_msg,BOUNDED_SKEW=false FIX_OLDEST_FRAME=false,chips disagree on the frame at acquisition))
$(eval $(call model_run,msg_timeout,jfa_align_msg,BOUNDED_TIMEOUT=false FIX_OLDEST_FRAME=false,chips disagree on the frame at acquisition))
$(eval $(call model_run,msg_threshold,jfa_align_msg,THRESHOLD=3,packet ignored by overflow while pause was obeyed))

# Release on a full queue
$(eval $(call model_run,msg_full_release,jfa_align_msg,FIX_NO_FULL_RELEASE=false,waited-for chip loses its line to a release on a full queue))

# Acquisition by the oldest frame. At 2 lines a frame and with every
# timing bound on, no acquisition sees two frames. The slow core run has
# one fault a trace, because at two its progress check runs too long.
$(eval $(call model_run,msg_frames_reach,jfa_align_msg,REACH_FRAMES=true,cover "acquisition decides on line 0 of two frames" not hit))
$(eval $(call model_run,msg_one_line,jfa_align_msg,LINES=1 FRAMES=3 REACH_FRAMES=true,pass))
$(eval $(call model_run,msg_one_line_or_bus,jfa_align_msg,LINES=1 FRAMES=3 FIX_OLDEST_FRAME=false,chips disagree on the frame at acquisition))
$(eval $(call model_run,msg_skew_oldest,jfa_align_msg,BOUNDED_SKEW=false REACH_FRAMES=true,pass))
$(eval $(call model_run,msg_timeout_oldest,jfa_align_msg,BOUNDED_TIMEOUT=false REACH_FRAMES=true,pass))
$(eval $(call model_run,msg_slow_core_oldest,jfa_align_msg,FAST_CORE=false FAULTS=1 REACH_FRAMES=true,pass))

# Resynchronization mask, marks at acquisition and the time-out of chips
# ahead. This model excuses a resynchronizing chip in acquisition too, so
# a mark kept through BIST excuses no chip that is not excused already,
# and the run without FIX_ACQUIRE_MARKS passes. The time-out of chips
# ahead is reached at 1 line a frame, where an acquisition finds two
# frames.
$(eval $(call model_run,msg_resync_stale,jfa_align_msg,FIX_RESYNC_STALE=false,chip that is not late stays excused and loses lines after resynchronization))
$(eval $(call model_run,msg_acquire_marks,jfa_align_msg,FIX_ACQUIRE_MARKS=false,pass))
$(eval $(call model_run,msg_fresh_timer,jfa_align_msg,LINES=1 FRAMES=3 FIX_FRESH_TIMER=false,older-frame chip is timed out though it sends in step))
$(eval $(call model_run,msg_fallback,jfa_align_msg,REACH_FALLBACK=true,pass))

# --------------------------------------------------------------------
# Cycle model
# --------------------------------------------------------------------

# The progress check runs at 3 lines a frame, because at 4 its fixed
# point does not end within the time of make model. The run without
# FIX_DISABLED runs at 2, because at 3 it took 393 s with the time-out of
# chips ahead.
$(eval $(call model_run,cycle,jfa_align_cycle,PROGRESS=false,pass))
$(eval $(call model_run,cycle_hold_off_5,jfa_align_cycle,PROGRESS=false HOLD_OFF=5,pass))
$(eval $(call model_run,cycle_hold_off_4,jfa_align_cycle,PROGRESS=false HOLD_OFF=4,aligner decides on a status of an older line))
$(eval $(call model_run,cycle_progress,jfa_align_cycle,LINES=3 REACH_FALLBACK=true,pass))
$(eval $(call model_run,cycle_list_stall,jfa_align_cycle,FIX_LIST_STALL=false,merge lane list of released lines overflows))
$(eval $(call model_run,cycle_disabled,jfa_align_cycle,LINES=2 FIX_DISABLED=false,every link finishes and every queue drains))
$(eval $(call model_run,cycle_lag,jfa_align_cycle,LAG_MODE=true,pass))
$(eval $(call model_run,cycle_lag_1,jfa_align_cycle,LAG_MODE=true LAG=1,pass))
$(eval $(call model_run,cycle_lag_3,jfa_align_cycle,LAG_MODE=true LAG=3,pass))
$(eval $(call model_run,cycle_lag_mark,jfa_align_cycle,LAG_MODE=true FIX_MARK=false,late chip loses a second good line in a row))
$(eval $(call model_run,cycle_lag_1_mark,jfa_align_cycle,LAG_MODE=true LAG=1 FIX_MARK=false,late chip loses a second good line in a row))
$(eval $(call model_run,cycle_lag_3_mark,jfa_align_cycle,LAG_MODE=true LAG=3 FIX_MARK=false,late chip loses a second good line in a row))

# Release on a full queue
$(eval $(call model_run,cycle_full_release,jfa_align_cycle,FIX_NO_FULL_RELEASE=false,waited-for chip loses its line to a release on a full queue))

# Acquisition by the oldest frame, with a second frame
$(eval $(call model_run,cycle_two_frames,jfa_align_cycle,LINES=2 FRAMES=2 PROGRESS=false REACH_FRAMES=true,pass))
$(eval $(call model_run,cycle_two_frames_or_bus,jfa_align_cycle,LINES=2 FRAMES=2 PROGRESS=false FIX_OLDEST_FRAME=false,chips disagree on the frame at acquisition))
$(eval $(call model_run,cycle_one_line,jfa_align_cycle,LINES=1 FRAMES=3 REACH_FRAMES=true,pass))

# Start at the end of a link reset, with every chip resynchronizing
$(eval $(call model_run,cycle_link_reset,jfa_align_cycle,LINK_RESET_START=true LINES=1 FRAMES=3,pass))
$(eval $(call model_run,cycle_link_reset_stale,jfa_align_cycle,LINK_RESET_START=true LINES=1 FRAMES=3 FIX_RESYNC_STALE=false,chip that is not late stays excused and loses lines after resynchronization))
$(eval $(call model_run,cycle_link_reset_marks,jfa_align_cycle,LINK_RESET_START=true LINES=1 FRAMES=3 FIX_ACQUIRE_MARKS=false,chip marked before the acquisition loses line 0 though it sends in time))
$(eval $(call model_run,cycle_lag_resync,jfa_align_cycle,LAG_MODE=true LINK_RESET_START=true LINES=2 FRAMES=2,pass))
$(eval $(call model_run,cycle_lag_resync_stale,jfa_align_cycle,LAG_MODE=true LINK_RESET_START=true LINES=2 FRAMES=2 FIX_RESYNC_STALE=false,chip that is not late stays excused and loses lines after resynchronization))

# Frame lead, with TIMEOUT at 4 cycles against a line time of 32. The
# fallback, 65,535 cycles in the RTL, is two line times here. The last
# run fails with the present rules. A chip of the newer frame that sends
# nothing until N reaches its frame, and then comes less than a line
# ahead, is never seen ahead, so it starts the count to TIMEOUT.
LEAD_RUN := LEAD_MODE=true LINES=2 FRAMES=2 PERIOD=32 FALLBACK=64

$(eval $(call model_run,cycle_lead,jfa_align_cycle,$(LEAD_RUN),pass))
$(eval $(call model_run,cycle_lead_fresh,jfa_align_cycle,$(LEAD_RUN) FIX_FRESH_TIMER=false,older-frame chip is timed out though it sends in step))
$(eval $(call model_run,cycle_lead_late,jfa_align_cycle,$(LEAD_RUN) LEAD_AT_ACQUIRE=false,pass))
$(eval $(call model_run,cycle_lead_late_timer,jfa_align_cycle,$(LEAD_RUN) LEAD_AT_ACQUIRE=false FIX_LEAD_TIMER=false,older-frame chip is timed out though it sends in step))
$(eval $(call model_run,cycle_lead_paced,jfa_align_cycle,$(LEAD_RUN) LEAD_PACED=true,pass))
$(eval $(call model_run,cycle_lead_paced_timer,jfa_align_cycle,$(LEAD_RUN) LEAD_PACED=true FIX_LEAD_TIMER=false,chip in step is timed out behind a chip that leads it))
$(eval $(call model_run,cycle_lead_paced_late,jfa_align_cycle,$(LEAD_RUN) LEAD_PACED=true LEAD_AT_ACQUIRE=false,chip in step is timed out behind a chip that leads it))

model: $(MODEL_RESULTS)
	cat $(MODEL_RESULTS) > $(MODEL_BUILD)/summary.txt
	cat $(MODEL_BUILD)/summary.txt
