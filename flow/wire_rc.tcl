# Wire values for every stage

# Every stage sources this file right after its SDC
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5 rather than the platform's resistive mix
set_wire_rc -clock -layer M5
