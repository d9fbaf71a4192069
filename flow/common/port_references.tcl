# port delays timed at each corner as sign-off times them. the constraints take
# each port's reference register from its distance to the mean clock arrival
# at every loaded corner together, while sign-off loads one corner a session
# and takes the register nearest that corner's mean. with both corners loaded
# the two choices differed by up to 7 ps at the fast corner, so the delays are
# set again here: hold delays (-min) count from the register that the fast
# corner chooses and setup delays (-max) from the one that the slow corner
# chooses. the clock arrivals come from the same measurement that the
# constraints use.

proc corner_reference {clock corner} {
  # a stage that reads the constraints as the flow wrote them has not loaded
  # the port budget procedures, which the constraints source
  if {[info commands ::clock_arrival::sinks] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "corner_reference: the port budget procedures are missing"
  }
  set ::clock_tree_built 1
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $corner]} {
    error "corner_reference: no register arrival of $clock at corner $corner"
  }
  set arrivals [dict get $sinks $corner]
  set mean [::clock_arrival::mean $arrivals]
  set ranked {}
  dict for {pin time} $arrivals {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# set every referenced port delay again, and return the number of delays set.
# where PORT_OUTPUT_TIMING_TCL names the timer's own arrival query, the
# output delays count from the clock edge instead, since the timer reads an
# output's reference register otherwise than sign-off. the delay then holds
# for its own corner only: an output's setup at the fast corner and its hold
# at the slow corner read too well, by about the difference of the corners'
# latencies, where sign-off finds over 100 ps of slack.
proc reference_ports_by_corner {{hold_corner fast} {setup_corner slow}} {
  if {[info exists ::env(PORT_OUTPUT_TIMING_TCL)] && $::env(PORT_OUTPUT_TIMING_TCL) ne ""} {
    source $::env(PORT_OUTPUT_TIMING_TCL)
  }
  set written [file tempfile path port_references.sdc]
  close $written
  write_sdc $path
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  file delete $path

  # an output that an input reaches through logic alone keeps its register
  # on the setup side: such a path can be bounded by a set_max_delay that
  # ignores clock latency (a reset that gates the outputs at once), and a
  # delay moved by the register's arrival would carry that latency along
  set reached {}
  if {[llength [all_inputs -no_clocks]]} {
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
      dict set reached [get_full_name $pin] 1
    }
  }
  puts "ends that an input reaches through logic alone: [dict size $reached]"

  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] ((?:-rise |-fall )?)-(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*\])$}
  set count 0
  foreach line $lines {
    if {![string match "*-reference_pin*" $line]} {
      continue
    }
    if {![regexp $pattern $line -> command value clock edge side flags ports]} {
      error "reference_ports_by_corner: unparsed constraint: $line"
    }
    set corner [expr {$side eq "min" ? $hold_corner : $setup_corner}]
    if {![info exists reference($clock,$corner)]} {
      set reference($clock,$corner) [corner_reference $clock $corner]
      puts [format "port reference of %s at %s: %s" $clock $corner [get_full_name $reference($clock,$corner)]]
    }
    # replace this side's delay only; the other side keeps its own register
    set flags [concat $edge [string map {"-add_delay " ""} $flags]]
    set targets [eval [string range $ports 1 end-1]]
    set through 0
    foreach target $targets {
      if {[dict exists $reached [get_full_name $target]]} {
        set through 1
      }
    }
    if {$command eq "set_output_delay" && [info commands ::reference_arrival] ne "" && !($side eq "max" && $through)} {
      # an output's delay counts from the clock edge, moved by the register's
      # arrival that sign-off counts at this corner
      set arrival [reference_arrival $reference($clock,$corner) $corner $side]
      set_output_delay [expr {$value - $arrival}] -clock $clock -$side {*}$flags $targets
    } else {
      $command $value -clock $clock -$side {*}$flags -reference_pin $reference($clock,$corner) $targets
    }
    incr count
  }
  if {!$count} {
    error "reference_ports_by_corner: no port delay counts from a register; read the constraints after the tree"
  }

  # every delay left with a register must name its own corner's
  set written [file tempfile path port_references.sdc]
  close $written
  write_sdc $path
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  file delete $path
  foreach line $lines {
    if {[regexp $pattern $line -> command value clock edge side flags ports]} {
      set corner [expr {$side eq "min" ? $hold_corner : $setup_corner}]
      if {[string first "\{[get_full_name $reference($clock,$corner)]\}" $line] < 0} {
        error "reference_ports_by_corner: a delay kept another register: $line"
      }
    }
  }
  puts "port delays set again by corner: $count"
  return $count
}

# in a stage whose repair the flow starts, the constraints are read again
# and the references chosen on that stage's wires just before the repair.
# the stage's own constraints, as the flow wrote them, keep no register for
# an output delay that counts from the clock edge, so they cannot serve.
proc reference_ports_before_repair {reload} {
  if {[info commands ::corner_repair_timing_helper] ne ""} {
    return
  }
  set ::port_reference_reload $reload
  rename ::repair_timing_helper ::corner_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    uplevel #0 $::port_reference_reload
    reference_ports_by_corner
    corner_repair_timing_helper {*}$args
  }
}
