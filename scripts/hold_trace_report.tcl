# each traced endpoint's worst hold path at each corner, clock paths
# expanded; a padded gate input before an output port is reported through
proc ::trace_paths {file corners} {
  set endpoints [split [string trim [read [open $::env(TRACE_ENDPOINTS)]]] \n]
  set out [open $file w]
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
      puts $out "endpoint $endpoint missing"
      continue
    }
    foreach corner $corners {
      puts $out "endpoint $endpoint corner $corner"
      with_output_to_variable text {
        report_checks -path_delay min -to $pin -corner $corner -format full_clock_expanded -digits 2
      }
      if {[string match "*No paths found*" $text]} {
        with_output_to_variable text {
          report_checks -path_delay min -through $pin -corner $corner -format full_clock_expanded -digits 2
        }
      }
      puts $out $text
    }
  }
  close $out
}
