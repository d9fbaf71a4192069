# the router times the reference register of an output port's delay as a
# capture register: its early arrival for setup and its late one for hold,
# with reconvergence credit from the launching register. sign-off times it as
# the outside register's launch: the late arrival for setup, the early one for
# hold and no credit. on release 1.4's tile that put the router's output slack
# 31 to 34 ps (setup) and 9 to 17 ps (hold) below sign-off's. this returns the
# arrival that sign-off counts at one corner, so that the flow can set the
# delay against the clock edge instead of the register.
proc reference_arrival {pin corner side} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "reference_arrival: no rising arrival at [get_full_name $pin]: $text"
  }
  return [expr {$side eq "max" ? $late : $early}]
}
