read_db $::env(TRACE_DATABASE)
define_corners {*}$::env(TRACE_CORNERS)
foreach corner $::env(TRACE_CORNERS) {
  foreach lib $::env(TRACE_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
source $::env(TRACE_RC)

# parasitics as the stage saw them: the global route's estimate, or the
# extracted wires read for each corner
if {$::env(TRACE_PARASITICS) eq "global_route"} {
  source $::env(TRACE_ROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(TRACE_CORNERS) {
    read_spef -corner $corner $::env(TRACE_PARASITICS)
  }
}

source [file join [file dirname [info script]] hold_trace_report.tcl]
trace_paths $::env(TRACE_OUT) $::env(TRACE_CORNERS)
