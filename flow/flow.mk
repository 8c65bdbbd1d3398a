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
FLOW_COMMON       = flow/common.tcl flow/layer_rc.tcl
FLOW_CONSTRAINTS  = $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan place cts grt route eco final gds flow ci-place check-floorplan route-trial flow-image layout-image clock-image layer-rc estimate-error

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

$(FLOW_DIR)/7_chains.odb: $(FLOW_DIR)/7_gpl.odb
	$(call stage,7_chains.odb,$(FLOW_DIR)/7_gpl.odb flow/chains.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/chains.tcl)

place: $(FLOW_DIR)/7_chains.odb
	$(call stage,8_place.odb,$(FLOW_DIR)/7_chains.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),\
	  $(OPENROAD) flow/place.tcl)

# --------------------------------------------------------------------
# Clock trees, routing and final database
# --------------------------------------------------------------------

cts: place
	$(call stage,9_cts.odb,$(FLOW_DIR)/8_place.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),\
	  $(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,10_grt.odb,$(FLOW_DIR)/9_cts.odb flow/grt.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),\
	  $(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,11_route.odb,$(FLOW_DIR)/10_grt.odb flow/route.tcl $(FLOW_COMMON),\
	  $(OPENROAD) flow/route.tcl)

# The timing repair on the routed database starts from the extraction of
# the routed database and the global route stage's guides. A second
# round starts from the first round's extraction and guides.
eco: route
	$(call stage,11_eco.odb,$(FLOW_DIR)/11_route.odb $(FLOW_DIR)/10_grt.guide flow/extract.tcl flow/eco.tcl \
	  flow/eco_mode.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),\
	  $(OPENROAD) flow/extract.tcl && \
	  ECO_INPUT=11_route ECO_RESULT=11_eco1 ECO_GUIDES=10_grt.guide $(OPENROAD) flow/eco.tcl && \
	  EXTRACT_STAGE=11_eco1 $(OPENROAD) flow/extract.tcl && \
	  ECO_INPUT=11_eco1 ECO_RESULT=11_eco ECO_GUIDES=11_eco1.guide $(OPENROAD) flow/eco.tcl)

# The kit's fill rules cover TopMetal2 too, which belongs to the chip,
# so the fill stage takes a copy without it.
final: eco
	$(call stage,final.odb,$(FLOW_DIR)/11_eco.odb flow/final.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),\
	  jq 'del(.layers.TopMetal2)' $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json > $(FLOW_DIR)/fill.json && \
	  $(OPENROAD) flow/final.tcl)

# --------------------------------------------------------------------
# Layer RC
# --------------------------------------------------------------------

# Fits the layer RC of flow/layer_rc.tcl, which every stage reads, to the
# extraction of the routed layout in build/flow. The file is committed;
# a new fit changes every stage's inputs, so it is made by hand, with the
# layout's name given as LAYOUT.
LAYOUT ?= unnamed
layer-rc:
	@mkdir -p $(FLOW_DIR)/reports
	RC_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/layer_lengths.tcl > $(FLOW_DIR)/reports/layer_lengths.txt
	$(PYTHON_EXE) scripts/layer_rc.py $(FLOW_DIR)/reports/layer_lengths.txt $(FLOW_DIR)/final.spef \
	  flow/layer_rc.tcl "$(LAYOUT)"

# --------------------------------------------------------------------
# Estimate error
# --------------------------------------------------------------------

# The global route stage's setup slack at each endpoint against the final
# stage's after extraction, for the repair margin at global route.
estimate-error: final
	$(PYTHON_EXE) flow/estimate_error.py $(FLOW_DIR)/reports/10_grt_endpoints.tsv \
	  $(FLOW_DIR)/reports/12_final_endpoints.tsv | tee $(FLOW_DIR)/reports/estimate_error.txt

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------

# KLayout finds the LEF views from the DEF's folder, so the technology
# file is made there.
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER   = RM_IHPSG13_2P_512x32_c2_bm_bist
GDS_INPUTS    = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds

# The SRAM's LEF also describes the cells of its bit array, which its GDS
# holds under other names and the design never places.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: final
	$(call stage,final.gds,$(FLOW_DIR)/final.def flow/flow.mk,\
	  cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_DIR)/klayout_tech.lef && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(FLOW_DIR)/klayout.lyt \
	    --lef-files $(FLOW_DIR)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	      $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef \
	    --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=jerboa_fa -rd in_def=$(FLOW_DIR)/final.def \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/final.gds \
	    -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

flow: gds

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The CI path ends at global placement with the chains stitched. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-place: $(FLOW_DIR)/7_chains.odb
	@mkdir -p $(FLOW_DIR)/ci
	cp $(FLOW_DIR)/7_chains.odb $(FLOW_DIR)/ci/placed.odb
	$(OPENROAD) flow/ci_checks.tcl

check-floorplan: $(FLOW_DIR)/7_chains.odb
	FLOORPLAN_DB=$(FLOW_DIR)/7_chains.odb $(OPENROAD) scripts/check_floorplan.tcl

# --------------------------------------------------------------------
# Global route trial
# --------------------------------------------------------------------

route-trial: place
	$(OPENROAD) flow/route_trial.tcl > $(FLOW_DIR)/logs/9_route_trial.log 2>&1

# --------------------------------------------------------------------
# Layout pictures
# --------------------------------------------------------------------

# The routed picture is drawn from the final database, with the signal
# wiring left out.
layout-image: final
	IMAGE_DB=$(FLOW_DIR)/final.odb IMAGE_BOXES=$(FLOW_DIR)/reports/routed.boxes $(OPENROAD) flow/image.tcl
	klayout -zz -rd boxes=$(FLOW_DIR)/reports/routed.boxes -rd png=$(FLOW_DIR)/reports/routed.png \
	  -rd width=1600 -rd legend=1 -r flow/image.py

flow-image: place
	$(OPENROAD) flow/image.tcl
	klayout -zz -rd boxes=$(FLOW_DIR)/reports/placed.boxes -rd png=$(FLOW_DIR)/reports/placed.png -r flow/image.py

# The clock picture reads the clock tree stage's database unless
# CLOCK_IMAGE_DB names another, which is then taken as it is.
CLOCK_IMAGE_DB ?=
clock-image: $(if $(CLOCK_IMAGE_DB),,cts)
	CLOCK_IMAGE_DB=$(or $(CLOCK_IMAGE_DB),$(FLOW_DIR)/9_cts.odb) $(OPENROAD) flow/clock_image.tcl
	klayout -zz -rd shapes=$(FLOW_DIR)/reports/clock_tree.shapes -rd png=$(FLOW_DIR)/reports/clock_tree.png \
	  -r flow/clock_image.py
