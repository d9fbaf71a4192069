# setup endpoints of a routed level at the slow corner, counted by class:
# failing endpoints and worst slack of each, and the worst paths of each class
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DATABASE)
read_spef $::env(CLASS_SPEF)

# port budgets count from the built tree's mean arrival, and a load set after
# an arrival is timed wrongly until the wires are read again
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

# classes in order: the first pattern that matches the endpoint, or the
# startpoint for ports, names the class
set classes {}
set file [open $::env(CLASS_RULES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line class side pattern
  if {$side ni {from to port}} {
    error "class rule with side $side: $line"
  }
  lappend classes [list $class $side $pattern]
}
close $file

proc class_of {start end} {
  global classes
  foreach rule $classes {
    lassign $rule class side pattern
    switch $side {
      port {
        if {[regexp $pattern $start] && ![string match */* $start] || [regexp $pattern $end] && ![string match */* $end]} {
          return $class
        }
      }
      from {
        if {[regexp $pattern $start]} {
          return $class
        }
      }
      to {
        if {[regexp $pattern $end]} {
          return $class
        }
      }
    }
  }
  return other
}

set margin [expr {[info exists ::env(CLASS_MARGIN_PS)] ? $::env(CLASS_MARGIN_PS) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]

set names {}
foreach rule $classes {
  lappend names [lindex $rule 0]
}
lappend names other
foreach name $names {
  set count($name) 0
  set worst($name) {}
  set examples($name) {}
}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  incr count($class)
  if {$worst($class) eq ""} {
    set worst($class) $slack
  }
  if {[llength $examples($class)] < 3} {
    lappend examples($class) [format "%.1f %s -> %s" $slack $start $end]
  }
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "worst_setup_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "endpoints_under_%s_ps %d" $margin [llength $paths]]
foreach name $names {
  if {$worst($name) eq ""} {
    puts $report [format "class %-14s %6d" $name 0]
  } else {
    puts $report [format "class %-14s %6d %8.1f" $name $count($name) $worst($name)]
  }
}
foreach name $names {
  foreach example $examples($name) {
    puts $report "path $name $example"
  }
}
close $report

# the worst path of each class in full
foreach name $names {
  if {$worst($name) ne ""} {
    set end [lindex [split [lindex $examples($name) 0] " "] end]
    puts "class $name"
    report_checks -path_delay max -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
