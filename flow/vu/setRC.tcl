source $::env(PLATFORM_DIR)/setRC.tcl

# the platform estimates clock wires at 51 ohm/um; trees are routed on M5 and above
set_wire_rc -clock -layer M5
