# sourced before the stage that repairs hold: the flow's own hook runs, and
# the repair is wrapped so that the traced endpoints are reported before and
# after it. scripts/hold_trace_post.tcl reports them once more at the end.
if {$::env(TRACE_FLOW_HOOK) ne ""} {
  source $::env(TRACE_FLOW_HOOK)
}

source [file join [file dirname [info script]] hold_trace_report.tcl]
proc ::trace_report {stage} {
  trace_paths $::env(TRACE_OUT).$stage.txt $::env(CORNERS)
}

if {[info commands ::trace_flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::trace_flow_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  trace_report before
  trace_flow_repair_timing_helper {*}$args {*}[expr {[info exists ::env(TRACE_REPAIR_ARGS)] ? $::env(TRACE_REPAIR_ARGS) : ""}]
  trace_report after_repair
}
