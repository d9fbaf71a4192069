source [file join [file dirname [info script]] geometry.tcl]

global pin_length
set pin_length 0.25
set corner_gap 7.0

proc bits {names} {
  global block
  set found {}
  foreach name $names {
    set matched {}
    foreach term [$block getBTerms] {
      set term_name [$term getName]
      if {$term_name eq $name || [string match "$name\\\[*\\\]" $term_name]} {
        lappend matched $term_name
      }
    }
    if {![llength $matched]} {
      error "no port $name"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# one pin every step tracks, from the first track at or past start, along
# the west or south die edge or along the notch's west or south edge
proc line_up {ports layer_name edge start step} {
  global block tech dbu pin_length half
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set index 0
  while {[lindex $tracks $index] < round($start * $dbu)} {
    incr index
  }
  foreach port $ports {
    if {$index >= [llength $tracks]} {
      error "no track left on $layer_name for $port"
    }
    set along [expr {[lindex $tracks $index] / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      notch_west {
        set location [list [expr {$half - $pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      notch_south {
        set location [list $along [expr {$half - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index $step
  }
}

# centred on a point, every step tracks or closer where the width asks for it
proc centre_on {ports layer_name edge centre width step} {
  global tech dbu
  set pitch [expr {[[$tech findLayer $layer_name] getPitch] / double($dbu)}]
  set count [llength $ports]
  set fit [expr {int($width / $pitch / $count)}]
  if {$fit < 2} {
    error "[llength $ports] pins don't fit in $width um on $layer_name"
  }
  set step [expr {min($step, $fit)}]
  line_up $ports $layer_name $edge [expr {$centre - $count * $step * $pitch / 2}] $step
}

# spread evenly between two points
proc spread {ports layer_name edge from to} {
  global tech dbu
  set pitch [expr {[[$tech findLayer $layer_name] getPitch] / double($dbu)}]
  set step [expr {int(($to - $from) / $pitch / [llength $ports])}]
  if {$step < 2} {
    error "[llength $ports] pins don't fit between $from and $to um on $layer_name"
  }
  line_up $ports $layer_name $edge $from $step
}

# west arm's end: streams, ring, clocks, resets and test controls
set west [bits {
  act_valid act_ready act_data
  replay_valid replay_ready replay_block fault
  clk rst_n scan_en test_mode ring_clk ring_rst_n
  ring_in_valid ring_in_data ring_out_valid ring_out_data
}]
centre_on $west M4 west $half [expr {2 * $arm - 2}] 4

# scan chains along the rest of the west edge, chain by chain
set chains [llength [bits scan_in]]
set scan {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set upper [expr {[llength $scan] / 2}]
spread [lrange $scan 0 [expr {$upper - 1}]] M4 west [expr {$half + $arm + 2}] [expr {$side - $corner_gap}]
spread [lrange $scan $upper end] M4 west $corner_gap [expr {$half - $arm - 2}]

# weights on both notch edges, from the notch corner outwards
line_up [bits {wgt_valid wgt_ready wgt_tile}] M4 notch_west [expr {$half + 1}] 4
set wgt [bits wgt_data]
set west_half [expr {[llength $wgt] / 2}]
line_up [lrange $wgt 0 [expr {$west_half - 1}]] M4 notch_west [expr {$half + 3}] 4
line_up [lrange $wgt $west_half end] M3 notch_south [expr {$half + 1}] 6

# outputs at the south arm's end
centre_on [bits {out_valid out_ready out_data}] M3 south $half [expr {2 * $arm - 2}] 6
