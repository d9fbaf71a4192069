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
