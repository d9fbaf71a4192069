read_db $::env(HOLD_DATABASE)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(HOLD_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set out $::env(HOLD_OUT)

proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads of a net other than its driver: instance pins and output ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_iterm {object} {
  expr {[$object getTypeName] eq "dbITerm"}
}

proc pin_name {object} {
  if {[is_iterm $object]} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# the clock gate whose branch clocks a register, or the clock port
set branch_cache {}
proc clock_branch {inst} {
  global branch_cache
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  set seen {}
  while {1} {
    set key [$net getName]
    if {[dict exists $branch_cache $key]} {
      set branch [dict get $branch_cache $key]
      break
    }
    lappend seen $key
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set branch undriven
      break
    }
    if {![is_iterm $driver]} {
      set branch "port [$driver getName]"
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set branch [$cell getName]
      break
    }
    set net [[input_iterm $cell] getNet]
  }
  foreach key $seen {
    dict set branch_cache $key $branch
  }
  return $branch
}

proc clock_arrival {inst kind} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {![llength $pin]} {
    return ""
  }
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq ""} {
    return ""
  }
  format %.1f $value
}

proc sta_pin {object} {
  if {[is_iterm $object]} {
    return [get_pins [pin_name $object]]
  }
  return [get_ports [$object getName]]
}

proc hold_slack {object} {
  set value [get_property [sta_pin $object] slack_min]
  if {$value eq "" || $value > 1e20} {
    return ""
  }
  format %.1f $value
}

# class of a run by what it pads: the start of the shortest path through it,
# then the pin it ends on
proc run_class {driver ends} {
  if {![is_iterm $driver]} {
    return input_port
  }
  set path [find_timing_paths -to [sta_pin [lindex $ends 0]] -path_delay min]
  if {[llength $path] && [get_property [get_property $path startpoint] is_port]} {
    return input_port
  }
  foreach end $ends {
    if {![is_iterm $end]} {
      return output_port
    }
  }
  foreach end $ends {
    if {[[$end getMTerm] getName] eq "SI"} {
      return scan_link
    }
  }
  return functional
}

# hold cells and the runs they form: a run starts at a hold cell whose driver
# is not one and takes every hold cell below it
set hold_cells [lmap inst [$block getInsts] {expr {[is_hold_cell $inst] ? $inst : [continue]}}]
puts "hold cells: [llength $hold_cells]"

set runs {}
foreach cell $hold_cells {
  set driver [net_driver [[input_iterm $cell] getNet]]
  if {[is_iterm $driver] && [is_hold_cell [$driver getInst]]} {
    continue
  }
  set members {}
  set ends {}
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend members $current
    foreach load [net_loads [[output_iterm $current] getNet]] {
      if {[is_iterm $load] && [is_hold_cell [$load getInst]]} {
        lappend queue [$load getInst]
      } else {
        lappend ends $load
      }
    }
  }
  lappend runs [list $driver $members $ends [run_class $driver $ends]]
}

# padded endpoints, with the slack that the hold cells give them
set endpoints {}
foreach run $runs {
  lassign $run driver members ends class
  foreach end $ends {
    dict set endpoints [pin_name $end] [dict create class $class cells [llength $members] end $end \
      driver [pin_name $driver] slack_after [hold_slack $end]]
  }
}

# cells by class: a hold cell that drives another is counted as a chain
set report [open $out.cells.tsv w]
puts $report "cell\tmaster\tarea_um2\tclass\trun_class\trun_cells"
set run_of {}
foreach run $runs {
  lassign $run driver members ends class
  foreach member $members {
    dict set run_of [$member getName] [list $class [llength $members]]
  }
}
set units [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach cell $hold_cells {
  set master [$cell getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [dict get $run_of [$cell getName]] class length
  set own $class
  foreach load [net_loads [[output_iterm $cell] getNet]] {
    if {[is_iterm $load] && [is_hold_cell [$load getInst]]} {
      set own chain
    }
  }
  puts $report [format "%s\t%s\t%.4f\t%s\t%s\t%d" [$cell getName] [$master getName] $area $own $class $length]
}
close $report

# take the hold cells out: each one's loads go back to its input net
foreach cell $hold_cells {
  set in_net [[input_iterm $cell] getNet]
  set out_net [[output_iterm $cell] getNet]
  foreach load [net_loads $out_net] {
    if {[is_iterm $load]} {
      $load disconnect
      $load connect $in_net
    } else {
      $load disconnect
      $load connect $in_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}
estimate_parasitics -placement

# every scan link and every padded endpoint, before repair
set report [open $out.endpoints.tsv w]
puts $report "endpoint\tclass\thold_cells\tslack_before_ps\tslack_after_ps\tlaunch\tlaunch_branch\tlaunch_arrival_ps\tcapture_branch\tcapture_arrival_ps"
set done {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set name [pin_name $si]
  set driver [net_driver [$si getNet]]
  if {[dict exists $endpoints $name]} {
    set info [dict get $endpoints $name]
  } else {
    set info [dict create class scan_link cells 0 slack_after [hold_slack $si]]
  }
  set launch [pin_name $driver]
  set launch_branch port
  set launch_arrival ""
  if {[is_iterm $driver]} {
    set launch_branch [clock_branch [$driver getInst]]
    set launch_arrival [clock_arrival [$driver getInst] min]
  }
  puts $report [join [list $name [dict get $info class] [dict get $info cells] [hold_slack $si] [dict get $info slack_after] \
    $launch $launch_branch $launch_arrival [clock_branch $inst] [clock_arrival $inst max]] \t]
  dict set done $name 1
}
dict for {name info} $endpoints {
  if {[dict exists $done $name]} {
    continue
  }
  set end [dict get $info end]
  set path [find_timing_paths -to [sta_pin $end] -path_delay min]
  set launch ""
  set launch_branch ""
  set launch_arrival ""
  if {[llength $path]} {
    set start [get_property $path startpoint]
    set launch [get_full_name $start]
    set start_inst [$block findInst [file dirname $launch]]
    if {$start_inst ne "NULL" && [is_register $start_inst]} {
      set launch_branch [clock_branch $start_inst]
      set launch_arrival [clock_arrival $start_inst min]
    } else {
      set launch_branch port
    }
  }
  set capture_branch ""
  set capture_arrival ""
  if {[is_iterm $end] && [is_register [$end getInst]]} {
    set capture_branch [clock_branch [$end getInst]]
    set capture_arrival [clock_arrival [$end getInst] max]
  } elseif {[is_iterm $end]} {
    set capture_branch "macro [[[$end getInst] getMaster] getName]"
  }
  puts $report [join [list $name [dict get $info class] [dict get $info cells] [hold_slack $end] [dict get $info slack_after] \
    $launch $launch_branch $launch_arrival $capture_branch $capture_arrival] \t]
}
close $report
puts "written $out.cells.tsv and $out.endpoints.tsv"
