# electrical repair and report with case analysis lifted. scan_en and
# test_mode are constant in each timed mode, so the timer gives their nets no
# slew, but they switch between modes and sign-off checks them like any other
# net. sourced by a stage hook when ELECTRICAL_ALL_NETS is 1.

proc ::held_inputs {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value eq "0" || $value eq "1"} {
      lappend held [get_full_name $port] $value
    }
  }
  return $held
}

proc ::with_case_lifted {script} {
  set held [held_inputs]
  foreach {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  set code [catch {uplevel 1 $script} result]
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  return -code $code $result
}

# the flow's own electrical repair, wrapped
if {[info commands ::repair_design_helper] ne "" && [info commands ::flow_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::flow_repair_design_helper
  proc ::repair_design_helper {} {
    with_case_lifted flow_repair_design_helper
  }
}

# worst slew, capacitance and fanout slack and the violators, into a report
proc ::report_electrical {file} {
  set report [open $file w]
  puts $report "case analysis lifted on: [dict keys [held_inputs]]"
  with_case_lifted {
    foreach {check label} {max_slew slew max_capacitance capacitance max_fanout fanout} {
      with_output_to_variable text { report_check_types -$check -violators }
      set count [regexp -all -line {\(VIOLATED\)} $text]
      puts $report [format "%s violators %d" $label $count]
      with_output_to_variable text { report_check_types -$check }
      puts $report $text
    }
  }

  # the libraries and limits give no fanout limit, so the largest is named
  set largest 0
  set widest ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $largest} {
      set largest $loads
      set widest [$net getName]
    }
  }
  puts $report "largest fanout $largest on $widest"
  close $report
}

# a clock gate loaded past its limit by the first stage of its tree takes the
# next drive strength of its kind, round by round on placement wires: the
# tree builder sizes the stages below a gate, not the gate, and once put four
# large inverters on one ICGx1
proc ::repair_clock_gate_drive {} {
  set block [ord::get_db_block]
  set resized {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    with_case_lifted {
      with_output_to_variable text { report_check_types -max_capacitance -max_slew -violators }
    }
    set this_round {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [$inst getName] in $this_round} {
          continue
        }
        if {![regexp {^ICGx([0-9]+)(_.*)$} [[$inst getMaster] getName] -> size kind]} {
          continue
        }
        for {set next [expr {$size + 1}]} {$next <= $size + 4} {incr next} {
          set stronger [[ord::get_db] findMaster ICGx$next$kind]
          if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
            lappend this_round [$inst getName]
            break
          }
        }
      }
    }
    if {![llength $this_round]} {
      break
    }
    lappend resized {*}$this_round
  }
  set resized [lsort -unique $resized]
  puts "clock gates given a stronger drive: [llength $resized] [join $resized {, }]"
}

# an input port whose net reaches logic other than buffers and inverters gets
# a buffer in front of all its loads: repair that rebuilds cones of logic can
# tie a port's net to a new gate beside the port's buffer, and sign-off wants
# a buffer between every port and its logic. ports held by case analysis are
# left as sign-off leaves them.
proc ::repair_port_buffers {buffer} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[sta::is_clock [sta::get_port_pin [get_ports [$bterm getName]]]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      continue
    }
    set logic [lmap iterm $loads {expr {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    if {![llength $logic] || [sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer
    lappend added [$bterm getName]
  }
  puts "input ports given a buffer again: [llength $added] [join $added {, }]"
  return [llength $added]
}
