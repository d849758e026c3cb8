# Packet buffer, reduced configuration
export DESIGN_NAME     = pktbuf_small
export DESIGN_NICKNAME = pktbuf_small
export CORE_UTILIZATION = 45

# Core period (ps), shorter than the full block's so that SRAM and clock-gate
# endpoints still fail after routing; synthesis takes the same figure
export PKTBUF_CORE_PERIOD = 560
export ABC_CLOCK_PERIOD_IN_PS = $(PKTBUF_CORE_PERIOD)
include $(PROJECT_ROOT)/flow/pktbuf/config.mk

# Repair 5% of the failing endpoints at each stage, to keep the flow short in
# CI; set after the full block's settings, which repair every one
export TNS_END_PERCENT = 5
export CTS_TNS_END_PERCENT = 5
