# the last hold round of open_routed_repair.tcl, then one more round that
# counts the ports' hold delays from the slow corner's reference register, as
# sign-off does at that corner; the rounds before count them from the fast
# corner's, which can sit several ps from the slow corner's mean arrival
source [file join [file dirname [info script]] open_routed_repair.tcl]

reference_ports_by_corner slow slow
open_hold_report "slow corner's references, before the round"

follow_edits
repair_timing -hold -hold_missed_only -hold_margin $open_margin \
  -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -skip_pin_swap
set outcome [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
puts "open slow-reference hold round routed: $outcome"

read_open_parasitics $open_spef $::env(CORNERS)
reference_ports_by_corner slow slow
open_hold_report "slow corner's references, after the round"
reference_ports_by_corner
open_hold_report "after both rounds"
