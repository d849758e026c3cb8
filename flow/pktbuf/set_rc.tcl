# Wire parasitics for estimates

# Take the platform's layer figures, then estimate clock wires on M5, where CTS
# routes the trunks; the platform's clock figure is 2.7 times M5's resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
