# Tiny IHP SG13G2 skew test block flow settings
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = qskew_tiny_ihp
export DESIGN_NICKNAME = qskew_tiny_ihp

TINY_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES = $(TINY_DIR)qskew_tiny_ihp.v
export SDC_FILE      = $(TINY_DIR)constraint.sdc
export TINY_SDC      = $(TINY_DIR)constraint.sdc

# Corners
export CORNERS = slow fast

# Floorplan
export CORE_UTILIZATION  = 40
export CORE_ASPECT_RATIO = 1
export PLACE_DENSITY     = 0.6

# Tree and repair
# Timing repair runs in the post-tree hook, after the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(TINY_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SKIP_LAST_GASP    = 1
export SKIP_REPORT_METRICS = 1
