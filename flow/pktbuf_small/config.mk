# Packet buffer, reduced configuration
export DESIGN_NAME     = pktbuf_small
export DESIGN_NICKNAME = pktbuf_small
export CORE_UTILIZATION = 45
include $(PROJECT_ROOT)/flow/pktbuf/config.mk
