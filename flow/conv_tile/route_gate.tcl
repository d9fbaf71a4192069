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

# detailed routing starts only from a global route that is nearly met
set limit $::env(TILE_ROUTE_GATE_SETUP_PS)
set setup [worst_slack -max]
puts [format "route gate: setup %.1f ps, hold %.1f ps, limit %.1f ps" $setup [worst_slack -min] $limit]
if {$setup < $limit} {
  utl::error FLW 940 [format "setup misses by %.1f ps at global route, more than %.1f ps" [expr {-$setup}] [expr {-$limit}]]
}
