source [file join [file dirname [info script]] corners.tcl]

# the flow reads the extracted wires once, which leaves the fast corner's hold
# a few ps off, so each corner reads them again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corners 6_final
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
