# the router's hold repair keeps slack in hand at ends that already meet the
# hold margin, up to about 60 ps more at the fast corner on the top's long
# nets; -hold_missed_only pads only the ends that miss the margin
if {[info commands ::repair_timing_helper] ne "" && [info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
