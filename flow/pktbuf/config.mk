# Packet buffer, ASAP7
export PLATFORM       = asap7
export DESIGN_NAME   ?= pktbuf
export DESIGN_NICKNAME ?= $(DESIGN_NAME)

export VERILOG_FILES  = $(sort $(wildcard $(PROJECT_ROOT)/rtl/pktbuf/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/flow/pktbuf/pktbuf.sdc
export BLOCK_SDC      = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SRAM_NAMES     = fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE  :=
# The flow's "area" script for ABC maps against the delay target and then
# buffers and sizes; after the tree it started repair at -182 ps, against
# -366 ps with the speed script
export ABC_AREA        = 1

# Floorplan
export CORE_UTILIZATION ?= 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN      = 2
export MACRO_PLACE_HALO = 4 4
export PLACE_DENSITY   ?= 0.68

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/pktbuf/pre_place.tcl
export POST_CTS_TCL     = $(PROJECT_ROOT)/flow/pktbuf/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
# Every failing endpoint is repaired at each stage but the post-tree repair,
# which post_cts.tcl runs at its own share. At 100% that repair had not
# finished after two hours at 750 ps (2,277 failing endpoints), so it takes
# the flow's run-time share of 5%.
export TNS_END_PERCENT  = 100
export CTS_TNS_END_PERCENT ?= 5
export SKIP_REPORT_METRICS = 1

# Settings that the platform's own file would overwrite; the stage runner puts
# them on make's command line
export FLOW_OVERRIDES = SET_RC_TCL=$(PROJECT_ROOT)/flow/pktbuf/set_rc.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The kit ships no layout for the fakeram macros, so the GDS leaves them as
# empty cells
export GDS_ALLOW_EMPTY = fakeram7_.*
