# --------------------------------------------------------------------
# views.mk
# Hand-off views of the routed layout and their read-back
# --------------------------------------------------------------------

VIEWS_DIR      ?= build/views
VIEWS_CHECK    ?= build/views_check
VIEWS_MODES    ?= func bist capture shift
VIEWS_CORNERS  ?= slow fast
VIEWS_OPENROAD  = openroad -no_init -threads $(FLOW_THREADS) -exit

# The sign-off times the slow corner with the extracted capacitance
# scaled by 1.12 and the fast corner by 0.88, since the kit's extraction
# rules hold one corner. The SPEF views scale it in their unit line.
VIEWS_SCALE_slow    = 1.12
VIEWS_SCALE_typical = 1
VIEWS_SCALE_fast    = 0.88

.PHONY: views views-check views-cases

# $(call views_run,LOG,COMMAND) runs COMMAND with its output in the flow
# log LOG and shows the end of the log when it fails.
views_run = ( $(2) ) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

views_session = FLOW_BUILD_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  $(VIEWS_OPENROAD) flow/$(3).tcl

# --------------------------------------------------------------------
# Views
# --------------------------------------------------------------------

views: gds
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/jerboa_fa.gds
	cp handoff/jerboa_fa.scan.json $(VIEWS_DIR)/jerboa_fa.scan.json
	@$(foreach corner,slow typical fast, \
	  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_SCALE_$(corner)) PF/' $(FLOW_DIR)/final.spef \
	    > $(VIEWS_DIR)/jerboa_fa.$(corner).spef && \
	  grep -q -m 1 '^\*C_UNIT $(VIEWS_SCALE_$(corner)) PF$$' $(VIEWS_DIR)/jerboa_fa.$(corner).spef || \
	    { echo "no capacitance unit line in $(FLOW_DIR)/final.spef"; exit 1; };)
	@$(call views_run,views,FLOW_BUILD_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/views.tcl)
	@$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  echo "views: $(mode) $(corner)"; \
	  $(call views_run,views_sdc_$(mode)_$(corner),$(call views_session,$(mode),$(corner),views_sdc)); \
	  $(call views_run,views_model_$(mode)_$(corner),$(call views_session,$(mode),$(corner),views_model));))
	@ls -l $(VIEWS_DIR)

# --------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------

# The block's own port slack, from the routed database with the hand-off
# SDC, against the same ports timed through the LEF and Liberty views in
# a top that instantiates the block, and against the block's port slack
# with the project SDC.
# $(call views_ports,MODE,CORNER,SDC,TABLE,PIN) writes the block's port
# slack with SDC, or with the project SDC of MODE when SDC is empty, and
# only the worst slack at each port when PIN is not empty.
views_ports = CHECK_DB=$(FLOW_DIR)/final.odb CHECK_CORNER=$(2) CHECK_MODE=$(1) \
  CHECK_SPEF=$(VIEWS_DIR)/jerboa_fa.$(2).spef CHECK_SDC=$(3) \
  PORTS_TABLE=$(4) PORTS_PIN_SLACK=$(5) $(SCRIPTS_OPENROAD) scripts/views_ports.tcl

views_read = VIEWS_LEF=$(3) VIEWS_LIB=$(VIEWS_DIR)/jerboa_fa.$(1).$(2).lib VIEWS_NETLIST=$(VIEWS_DIR)/jerboa_fa.v \
  VIEWS_SDC=$(VIEWS_DIR)/jerboa_fa.$(1).$(2).sdc PORTS_TABLE=$(VIEWS_CHECK)/$(1).$(2).ports \
  PROJECT_TABLE=$(VIEWS_CHECK)/$(1).$(2).project.ports VIEW_CORNER=$(2) \
  CHECK_DIR=$(4) $(SCRIPTS_OPENROAD) scripts/views_check.tcl

views-check:
	@failed=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  echo "==== views $(mode) $(corner)"; \
	  { $(call script_run,$(VIEWS_CHECK)/$(mode).$(corner).ports.log,\
	      $(call views_ports,$(mode),$(corner),$(VIEWS_DIR)/jerboa_fa.$(mode).$(corner).sdc,$(VIEWS_CHECK)/$(mode).$(corner).ports)); } && \
	  { $(call script_run,$(VIEWS_CHECK)/$(mode).$(corner).project.ports.log,\
	      $(call views_ports,$(mode),$(corner),,$(VIEWS_CHECK)/$(mode).$(corner).project.ports,1)); } && \
	  { $(call script_run,$(VIEWS_CHECK)/$(mode).$(corner).log,\
	      $(call views_read,$(mode),$(corner),$(VIEWS_DIR)/jerboa_fa.lef,$(VIEWS_CHECK)/$(mode).$(corner))); } \
	  || failed=$$((failed + 1));)) \
	[ $$failed -eq 0 ]

# The case reads the port table of views-check for func at slow.
views-cases:
	@missed=0; \
	$(call script_case,views_pin_removed,^FAIL  link_pause\[3\]: no LEF pin,\
	  sed -f tests/cases/views_pin_removed.sed $(VIEWS_DIR)/jerboa_fa.lef > $(SCRIPTS_CASES)/views_pin_removed.lef && \
	  $(call views_read,func,slow,$(SCRIPTS_CASES)/views_pin_removed.lef,$(SCRIPTS_CASES)/views_pin_removed)) \
	$(call script_case,views_antenna_removed,^FAIL  scan_en: LEF pin has no antenna gate area,\
	  sed -f tests/cases/views_antenna_removed.sed $(VIEWS_DIR)/jerboa_fa.lef > $(SCRIPTS_CASES)/views_antenna_removed.lef && \
	  $(call views_read,func,slow,$(SCRIPTS_CASES)/views_antenna_removed.lef,$(SCRIPTS_CASES)/views_antenna_removed)) \
	echo "$$missed cases missed"; \
	[ $$missed -eq 0 ]
