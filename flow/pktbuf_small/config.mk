# Packet buffer, reduced configuration
export DESIGN_NAME     = pktbuf_small
export DESIGN_NICKNAME = pktbuf_small
export CORE_UTILIZATION = 45

# Core period (ps), shorter than the full block's so that SRAM and clock-gate
# endpoints still fail after routing; synthesis takes the same figure
export PKTBUF_CORE_PERIOD = 700
export ABC_CLOCK_PERIOD_IN_PS = $(PKTBUF_CORE_PERIOD)
include $(PROJECT_ROOT)/flow/pktbuf/config.mk
