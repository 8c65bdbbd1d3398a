# --------------------------------------------------------------------
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# --------------------------------------------------------------------

export DESIGN_NAME            = jerboa_fa
export PLATFORM               = ihp-sg13g2
export NUM_CORES             ?= 8

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

DESIGN_JSON                  ?= design.json

export VERILOG_FILES         ?= $(shell jq -r '.files[]' $(DESIGN_JSON))
export VERILOG_INCLUDE_DIRS  ?= $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON))
export VERILOG_DEFINES       ?= $(foreach define,$(shell jq -r '(.defines // [])[]' $(DESIGN_JSON)),-D $(define))
export SDC_FILE              ?= constraints/jerboa_fa.func.sdc

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

SRAM_NAME                     = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR                      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS        = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS        = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# Map at the slow corner, where the core clock is closed.
export LIB_FILES              = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0

# ABC_AREA selects the ABC script that maps for delay. The stock script
# gives slower logic on this kit.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
