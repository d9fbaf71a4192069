# slack at each corner, and the trees' skew and latency, into REPORTS_DIR/STAGE_corners.rpt
proc report_corners {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_corners.rpt w]
  foreach corner $::env(CORNERS) {
    puts $report [format "%s setup_wns_ps %.1f" $corner [worst_slack -corner $corner -max]]
    puts $report [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
    puts $report [format "%s hold_wns_ps %.1f" $corner [worst_slack -corner $corner -min]]
    puts $report [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
  }
  foreach corner $::env(CORNERS) {
    with_output_to_variable text { report_clock_skew -corner $corner -digits 1 }
    puts $report "$corner\n$text"
    with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
    puts $report $text
  }
  close $report
}
