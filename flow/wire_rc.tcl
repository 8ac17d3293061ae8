# Wire values of the estimates after placement
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value (51 ohm/um) is far above the M5 to M7 wires that the trunks take.
set_wire_rc -clock -layer M5
