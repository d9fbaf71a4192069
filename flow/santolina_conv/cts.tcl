source [file join [file dirname [info script]] corners.tcl]

# the port delays count from the mean arrival at the registers, which exists
# only once the tree stands, so the constraints are read again before repair
source [file join [file dirname [info script]] repair_constraints.tcl]
estimate_parasitics -placement
# release 1.5: hold delays of the ports count from the fast corner's own
# reference register and setup delays from the slow corner's
if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
  source [file join [file dirname [info script]] ../common/port_references.tcl]
  reference_ports_by_corner
}
report_corners 4_cts_before_repair

# release 1.4: clock gates strong enough for their trees, and hold repair
# that pads only the ends that miss the margin
if {[info exists ::env(ELECTRICAL_ALL_NETS)] && $::env(ELECTRICAL_ALL_NETS) eq "1"} {
  source [file join [file dirname [info script]] ../common/electrical.tcl]
  repair_clock_gate_drive
}
if {[info exists ::env(LAYOUT_HOLD_REPAIR_TCL)] && $::env(LAYOUT_HOLD_REPAIR_TCL) ne ""} {
  source $::env(LAYOUT_HOLD_REPAIR_TCL)
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_corners 4_cts
