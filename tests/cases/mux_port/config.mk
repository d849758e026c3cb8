# Clock mux test block flow settings
export PLATFORM        = asap7
export DESIGN_NAME     = qskew_mux_port
export DESIGN_NICKNAME = qskew_mux_port

MUX_PORT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES = $(MUX_PORT_DIR)qskew_mux_port.v
export SDC_FILE      = $(MUX_PORT_DIR)constraint.sdc
export MUX_PORT_SDC  = $(MUX_PORT_DIR)constraint.sdc

# Synthesis
export CORNER             = WC
export SYNTH_HIERARCHICAL = 0

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The die is long and low, and clk_b sits alone on its right edge, so its net to the mux spans the die.
export DIE_AREA       = 0 0 200 16
export CORE_AREA      = 1 1 199 15
export IO_CONSTRAINTS = $(MUX_PORT_DIR)io.tcl
export PLACE_DENSITY  = 0.60

# Tree and repair
# The tree builder's long-wire repair is left off. It buffers a port net longer than about 180 um, where the
# placement estimate of the slew is still about 300 ps, so the violation would not survive to the tree.
export CTS_ARGS = -sink_clustering_enable
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(MUX_PORT_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Reports
# The block is built for the Tcl-layer tests, which read no flow report.
export SKIP_REPORT_METRICS = 1
