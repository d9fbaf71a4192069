# placed timing at the slow corner, with estimated wires and ideal clocks
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(REPORT) w]
puts $report [format "wns_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -through [get_ports *] -group_path_count 3
