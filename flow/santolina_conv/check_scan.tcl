source [file join [file dirname [info script]] .. common scan.tcl]

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set max_flops $::env(SCAN_MAX_FLOPS)
set failures {}
set lines {}

# buffers, delay cells and inverters that repair put into a chain pass its
# data on; the chain's polarity is no matter, since every stage inverts
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}
}

# the scan inputs and chain gates that a net reaches through repeaters
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop [$inst getMaster]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found [list gate $inst]
    } elseif {[is_repeater $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$other getNet]]
        }
      }
    }
  }
  return $found
}

# the port that drives a net through repeaters
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# the output port that a net reaches through repeaters
proc driven_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal]} {
            set next [$other getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# every chain from its scan input to its gated scan output
set on_chain {}
set chain $first_chain
dict for {clock count} $::env(SCAN_CLOCKS) {
  for {set n 0} {$n < $count} {incr n} {
    set name "chain $chain"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set end ""
    while {$net ne "NULL"} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend failures "$name: [llength $loads] chain loads after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind inst
      if {$kind eq "gate"} {
        set end $inst
        break
      }
      if {[dict exists $on_chain [$inst getName]]} {
        lappend failures "$name: [$inst getName] is already on [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $name
      lappend flops $inst
      dict set clocks [clock_port [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
    }
    set length [llength $flops]
    if {$end eq ""} {
      lappend failures "$name: does not reach a scan output gate"
    } else {
      set port [driven_port [[$end findITerm Y] getNet]]
      if {$port ne "scan_out\[$chain\]"} {
        lappend failures "$name: its gate drives '$port'"
      }
      if {[driving_port [[$end findITerm B] getNet]] ne "test_mode"} {
        lappend failures "$name: its gate is not held by test_mode"
      }
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend failures "$name: clocks [dict keys $clocks], expected $clock"
    }
    if {$length > $max_flops} {
      lappend failures "$name: $length flops, over $max_flops"
    }
    if {$length && [is_synchronizer_first_stage [lindex $flops end]]} {
      lappend failures "$name: ends on a synchronizer's first stage"
    }
    lappend lines [format "%-10s %-9s %4d flops" $name $clock $length]
    incr chain
  }
}

# every scan flop on a chain and under scan_en, no reset synchronizer stage on one
set scan_flops 0
set exempt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend failures "[$inst getName] is on no chain"
    }
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend failures "[$inst getName]: SE is not driven from scan_en"
    }
  } elseif {[is_chain_exempt $master]} {
    incr exempt
  } elseif {[is_flop $master]} {
    lappend failures "[$inst getName]: [$master getName] is no scan flop"
  }
}
lappend lines "scan flops $scan_flops, on chains [dict size $on_chain], reset synchronizer stages $exempt"

set report [open $::env(SCAN_REPORT) w]
foreach line $lines {
  puts $report $line
}
foreach failure [lrange $failures 0 49] {
  puts $report "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts $report "FAIL and [expr {[llength $failures] - 50}] more"
}
puts $report [expr {[llength $failures] ? "scan check failed: [llength $failures] faults" : "scan check passed"}]
close $report
if {[llength $failures]} {
  exit 1
}
