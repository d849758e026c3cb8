# Tiny skew test block flow settings
export PLATFORM     = asap7
export DESIGN_NAME  = qskew_tiny
export DESIGN_NICKNAME = qskew_tiny

TINY_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES = $(TINY_DIR)qskew_tiny.v
export SDC_FILE      = $(TINY_DIR)constraint.sdc
export TINY_SDC      = $(TINY_DIR)constraint.sdc

# Synthesis
# The slow corner sets the logic, and the SRAMs are black boxes there.
export CORNER          = WC
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Corners
# The SRAM has one view, so it is read at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Floorplan
export CORE_UTILIZATION = 35
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN      = 1
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY    = 0.55

# Tree and repair
# Timing repair runs in the post-tree hook, after the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(TINY_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_LAST_GASP    = 1

# Reports
# The mux select sits ahead of the port reference pins, where report_checks -from never ends.
export SKIP_REPORT_METRICS = 1
