if {$::env(TRACE_FLOW_POST_HOOK) ne ""} {
  source $::env(TRACE_FLOW_POST_HOOK)
}
trace_report legalized
