# release 1.4: hold repaired again on the extracted wires of the routed level,
# since routing moved the worst ends up to 10 ps from the estimate at global
# route
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)] && $::env(LAYOUT_ROUTED_REPAIR_TCL) ne ""} {
  set_propagated_clock [all_clocks]
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}
