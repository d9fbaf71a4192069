# DFFHQNxN becomes SDFHxN, which also takes the rising edge and drives QN, so
# no stored value changes polarity
proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    return [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  }
  return NULL
}

proc is_scan_flop {master} {
  string match SDFH* [$master getName]
}

# the asynchronous-reset flop serves only the reset synchronizers, which stay out of the chains
proc is_chain_exempt {master} {
  string match DFFASRHQN* [$master getName]
}

proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# the clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# the flop whose output reaches a data pin through buffers and inverters alone
proc data_source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_flop [$driver getMaster]]} {
      return $driver
    }
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# a synchronizer's first stage: its data comes from a flop of another clock
proc is_synchronizer_first_stage {inst} {
  set source [data_source_flop [$inst findITerm D]]
  if {$source eq "NULL"} {
    return 0
  }
  set own [clock_port [$inst findITerm CLK]]
  set other [clock_port [$source findITerm CLK]]
  expr {$own ne "" && $other ne "" && $own ne $other}
}

# the clock gate that drives a clock pin through buffers and inverters, or
# the clock port; registers of one branch share their clock path to it
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [$driver getName]
    }
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# flops {inst x y} in scan order, one clock branch after another. a link
# between two branches sees their skew and the derate on both unshared
# paths, so links stay inside a branch wherever they can. branches follow the
# key that KEY_PROC gives their centre, and each branch's flops are taken
# nearest first from where the last one ended, starting at START {x y}.
proc branch_order {flops key_proc start} {
  set by_branch {}
  foreach flop $flops {
    dict lappend by_branch [clock_branch [[lindex $flop 0] findITerm CLK]] $flop
  }
  set keyed {}
  dict for {branch members} $by_branch {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend keyed [list [$key_proc [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $branch]
  }
  lassign $start here_x here_y
  set order {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    set left [dict get $by_branch [lindex $entry 1]]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $member 0]
      lassign [lrange $member 1 2] here_x here_y
    }
  }
  return $order
}
