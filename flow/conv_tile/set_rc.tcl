source $::env(PLATFORM_DIR)/setRC.tcl

# the platform takes 51 ohm/um for clock wires, where the tree runs on M4 and M5 (19 ohm/um)
set_wire_rc -clock -layer M5
