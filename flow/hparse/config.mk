# Header parser, IHP SG13G2
export PLATFORM       = ihp-sg13g2
export DESIGN_NAME   ?= hparse
export DESIGN_NICKNAME ?= $(DESIGN_NAME)

export VERILOG_FILES  = $(sort $(wildcard $(PROJECT_ROOT)/rtl/hparse/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/flow/hparse/hparse.sdc
export BLOCK_SDC      = $(SDC_FILE)

# Libraries and corners, the SRAMs' views in every corner
export SRAM_NAMES     = RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                        RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds)

# The SRAM views give their output's max_capacitance in farads in a library
# whose unit is the picofarad (6.4e-14), which stops repair (RSZ-0169). The
# flow reads run-time copies with the limit in picofarads.
export SRAM_LIB_DIR   = $(WORK_HOME)/sram_lib
$(shell mkdir -p $(SRAM_LIB_DIR) && for f in $(foreach m,$(SRAM_NAMES),$(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(m)_*.lib); do \
  sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $$f > $(SRAM_LIB_DIR)/$$(basename $$f); done)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
export CORNERS        = slow fast

# Synthesis
# The platform's speed script for ABC gave slow logic on this kit; the area
# script maps against the delay target. ABC's buffers are removed, because
# repair buffers them again and they would double the cell count.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA        = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Utilization is set for about 65% of the core once routed, as signoff
# counts it (cells and macros over the core). At 65% here the routed block
# came to 71.5%, because tie cells, repair and hold buffers add 142,000 um2
# to the 576,000 um2 of cells at the floorplan, beside 901,000 um2 of SRAMs.
export CORE_UTILIZATION ?= 59
# A wide core leaves room for two destination ways along each long edge. On
# a square core the macro placer stacked all four into one wall, and global
# routing overflowed on the vertical layers beside it.
export CORE_ASPECT_RATIO = 0.6
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hparse/macro_place.tcl
export PLACE_DENSITY   ?= 0.72
export PDN_TCL          = $(PROJECT_ROOT)/flow/hparse/pdn.tcl
export MAKE_TRACKS      = $(PROJECT_ROOT)/flow/hparse/make_tracks.tcl
export FILL_CELLS       = sg13g2_fill_1 sg13g2_fill_2
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hparse/io_place.tcl

# Clock tree and repair
# Liberty's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(PROJECT_ROOT)/flow/hparse/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 0.03
export TNS_END_PERCENT  = 100
export SKIP_REPORT_METRICS = 1

# Routing
export FASTROUTE_TCL    = $(PROJECT_ROOT)/flow/hparse/fastroute.tcl
