# --------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement stages by content hash
# --------------------------------------------------------------------

FLOW_DIR         := build/flow
SYNTH_DIR        := build/synth
FLOW_THREADS     := 8
ORFS_RESULTS     := $(SYNTH_DIR)/results/ihp-sg13g2/jerboa_fa/base
OPENROAD         := openroad -no_init -threads $(FLOW_THREADS) -exit

RTL_FILES         = design.json $(shell jq -r '.files[], (.inc // [])[]' design.json)
FLOW_COMMON       = flow/common.tcl
FLOW_CONSTRAINTS  = $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan place ci-place check-floorplan route-trial flow-image

# --------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------

# $(call stage,DATABASE,INPUTS,COMMAND) runs COMMAND when the hash of the
# thread count and of the contents of INPUTS differs from the one kept
# beside DATABASE, so a touched but unchanged file reruns nothing.
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@hash=$$( (echo $(FLOW_THREADS); cat $(2)) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(FLOW_DIR)/$(1) ] && [ "$$hash" = "$$(cat $(FLOW_DIR)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).sha256; \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  ( $(3) ) > $(FLOW_DIR)/logs/$(basename $(1)).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(basename $(1)).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FLOW_DIR)/$(1).sha256; \
	fi
endef

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# ORFS decides by file dates, so its work folder is cleared whenever the
# sources' contents change.
synth:
	$(call stage,1_synth.v,$(RTL_FILES) flow/config.mk,\
	  rm -rf $(SYNTH_DIR) && \
	  env -u MAKEFLAGS -u MFLAGS make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(SYNTH_DIR) NUM_CORES=$(FLOW_THREADS) $(ORFS_RESULTS)/1_2_yosys.v && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v)

# --------------------------------------------------------------------
# Floorplan: outline, SRAMs, pins, scan twins and grid
# --------------------------------------------------------------------

floorplan: synth
	$(call stage,2_floorplan.odb,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/floorplan.tcl)
	$(call stage,3_macros.odb,$(FLOW_DIR)/2_floorplan.odb flow/macros.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/macros.tcl)
	$(call stage,4_pins.odb,$(FLOW_DIR)/3_macros.odb flow/pins.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/pins.tcl)
	$(call stage,5_scan.odb,$(FLOW_DIR)/4_pins.odb flow/scan.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/scan.tcl)
	$(call stage,6_pdn.odb,$(FLOW_DIR)/5_scan.odb flow/pdn.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/pdn.tcl)

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

$(FLOW_DIR)/7_gpl.odb: floorplan
	$(call stage,7_gpl.odb,$(FLOW_DIR)/6_pdn.odb flow/gpl.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/gpl.tcl)

place: $(FLOW_DIR)/7_gpl.odb
	$(call stage,8_place.odb,$(FLOW_DIR)/7_gpl.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),\
	  $(OPENROAD) flow/place.tcl)

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The CI path ends at global placement. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-place: $(FLOW_DIR)/7_gpl.odb
	@mkdir -p $(FLOW_DIR)/ci
	cp $(FLOW_DIR)/7_gpl.odb $(FLOW_DIR)/ci/placed.odb
	$(OPENROAD) flow/ci_checks.tcl

check-floorplan: $(FLOW_DIR)/7_gpl.odb
	FLOORPLAN_DB=$(FLOW_DIR)/7_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

# --------------------------------------------------------------------
# Global route trial
# --------------------------------------------------------------------

route-trial: place
	$(OPENROAD) flow/route_trial.tcl > $(FLOW_DIR)/logs/9_route_trial.log 2>&1

# --------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------

flow-image: place
	$(OPENROAD) flow/image.tcl
	klayout -zz -rd boxes=$(FLOW_DIR)/reports/placed.boxes -rd png=$(FLOW_DIR)/reports/placed.png -r flow/image.py
