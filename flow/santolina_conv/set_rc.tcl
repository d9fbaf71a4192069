source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves the mesh layers without resistance, which stops the
# drop analysis (PSM-0021); values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# release 1.4: estimates calibrated to the extraction rules
if {[info exists ::env(TOP_ESTIMATES_TCL)] && $::env(TOP_ESTIMATES_TCL) ne ""} {
  source $::env(TOP_ESTIMATES_TCL)
}
