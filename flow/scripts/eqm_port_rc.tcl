# Wire values of the partition
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19
set_wire_rc -clock -layer M5
