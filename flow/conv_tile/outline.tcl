source [file join [file dirname [info script]] .. common scan.tcl]

# the flow resizes cells before the first placement, so the barred cells are set first
set_dont_use $::env(DONT_USE_CELLS)

# scan netlist area: every flop counted at the size of its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# square core for the target utilization after the growth to routing, in whole rows
set growth $::env(TILE_GROWTH)
set utilization $::env(TILE_UTILIZATION)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}
set rows [expr {int(ceil(sqrt($scan_area * $growth / $utilization) / $row_height))}]
# a speed grade keeps the rows of the release that it drops into
if {[info exists ::env(TILE_ROWS)] && $::env(TILE_ROWS) ne ""} {
  set rows $::env(TILE_ROWS)
}
set side [expr {$rows * $row_height}]
set margin $::env(TILE_CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report "growth $growth"
puts $report "utilization $utilization"
puts $report [format "core_side_um %.3f" $side]
puts $report [format "die_side_um %.3f" $die]
close $report
puts [format "outline: scan netlist %.1f um2, core %.3f um square, die %.3f um" $scan_area $side $die]
