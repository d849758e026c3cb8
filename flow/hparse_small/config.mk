# Header parser, reduced configuration
export DESIGN_NAME     = hparse_small
export DESIGN_NICKNAME = hparse_small

# The macro placer needs a core wider than a 64x64 SRAM (784 um) with its 40 um
# halo on both sides; at 50% it found no tiling (MPL-0003)
export CORE_UTILIZATION = 40

# Parse period (ns), read by the constraints from the environment, shorter
# than the full block's so that action-table SRAM inputs still fail after
# routing; synthesis takes the same figure
export HPARSE_PARSE_PERIOD = 8.5
export ABC_CLOCK_PERIOD_IN_PS = $(HPARSE_PARSE_PERIOD)

# The flow hands this margin to repair_timing in the Liberty's time unit,
# which is the nanosecond here
export HOLD_SLACK_MARGIN = 0.03

# SRAMs of one lane with 64-entry destination tables; set ahead of the full
# block's list, which would otherwise replace it
override SRAM_NAMES = RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

include $(PROJECT_ROOT)/flow/hparse/config.mk

# Repair 5% of the failing endpoints at each stage, set after the full block's
# settings, which repair every one. At 8.5 ns the full repair closed every SRAM
# input after the tree and left only register paths failing.
export TNS_END_PERCENT = 5

# The full block's macro positions and wide core do not apply to one lane
export MACRO_PLACEMENT_TCL =
export CORE_ASPECT_RATIO = 1
