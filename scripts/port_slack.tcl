# the final report's timing session on a routed level, both corners loaded,
# with each port's worst setup and hold slack written out; PORT_BY_CORNER=1
# sets the port delays by corner as release 1.5's flow does
read_db $::env(PORT_DATABASE)
define_corners slow fast
foreach lib $::env(PORT_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PORT_LIBS_FAST) {
  read_liberty -corner fast $lib
}
source $::env(PORT_RC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_PARASITICS)
}

# the constraints are read on the extracted wires, as the final report reads
# them, and the wires once more, since a load set after an arrival is timed
# wrongly until then
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_PARASITICS)
}

source [file join [file dirname [info script]] ../flow/common/port_slack.tcl]
if {$::env(PORT_BY_CORNER) eq "1"} {
  source [file join [file dirname [info script]] ../flow/common/port_references.tcl]
  reference_ports_by_corner
}
report_port_slack $::env(PORT_OUT)

# release 1.6: the clock arrival at every core register, and the hold slack
# of named ends
source [file join [file dirname [info script]] clock_slack.tcl]
if {[info exists ::env(CLOCK_SINKS_OUT)] && $::env(CLOCK_SINKS_OUT) ne ""} {
  report_sink_arrivals $::env(CLOCK_SINKS_OUT) clk
}
if {[info exists ::env(CLOCK_ENDS)] && $::env(CLOCK_ENDS) ne ""} {
  report_end_slack $::env(CLOCK_ENDS) $::env(CLOCK_ENDS_OUT)
}
