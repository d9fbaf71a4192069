source [file join [file dirname [info script]] corners.tcl]

# release 1.4: a buffer between every input port and its logic again
if {[info exists ::env(ELECTRICAL_ALL_NETS)] && $::env(ELECTRICAL_ALL_NETS) eq "1"} {
  source [file join [file dirname [info script]] ../common/electrical.tcl]
  if {[repair_port_buffers BUFx2_ASAP7_75t_R]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  }
}

report_corners 5_1_grt
