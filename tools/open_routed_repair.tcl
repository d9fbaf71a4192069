# hold repaired once more on the open extractor's wires, which sign-off
# reads. only the ends that miss the margin get cells; the router places,
# routes and extracts them, and the open extractor reads the result again.
set open_spef $::env(RESULTS_DIR)/routed_open.spef
set open_margin $::env(OPEN_HOLD_SLACK_MARGIN)

proc open_hold_report {label} {
  puts "open extraction, $label:"
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
  report_tns -digits 2
}

read_open_parasitics $open_spef $::env(CORNERS)
if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
  reference_ports_by_corner
}
open_hold_report "before the round"

follow_edits
repair_timing -hold -hold_missed_only -hold_margin $open_margin \
  -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -skip_pin_swap
set outcome [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
puts "open hold round routed: $outcome"

read_open_parasitics $open_spef $::env(CORNERS)
if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
  reference_ports_by_corner
}
open_hold_report "after the round"
