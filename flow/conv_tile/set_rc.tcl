source $::env(PLATFORM_DIR)/setRC.tcl

# the platform takes 51 ohm/um for clock wires, where the tree runs on M4 and M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# release 1.4 at 1.06 GHz: estimates calibrated to the extraction rules
if {[info exists ::env(TILE_ESTIMATES_TCL)] && $::env(TILE_ESTIMATES_TCL) ne ""} {
  source $::env(TILE_ESTIMATES_TCL)
}
