# setup repair buffers long nets again and leaves a few of them over their
# slew limit, so the electrical repair runs once more and setup repair after
# it, without new buffers, before legalizing
if {[info exists ::env(ELECTRICAL_ALL_NETS)] && $::env(ELECTRICAL_ALL_NETS) eq "1"} {
  source [file join [file dirname [info script]] ../common/electrical.tcl]
  with_case_lifted repair_design
} else {
  repair_design
}
repair_timing -setup -skip_buffering
detailed_placement
estimate_parasitics -placement
