set project [file normalize [file join [file dirname [info script]] ..]]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

# failures found so far are reported before the one that ends the check
proc stop {text} {
  global failures
  foreach failure [concat $failures [list $text]] {
    puts "LAYOUT CHECK FAILED: $failure"
  }
  exit 1
}

# targets of the specification, which the environment may tighten
proc target {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)]} {
    stop "$name is not a number: $::env($name)"
  }
  return $::env($name)
}
set max_utilization [target CHECK_MAX_UTILIZATION 0.58]
set max_channel_um [target CHECK_MAX_CHANNEL_UM 12.0]
set max_slvt_share [target CHECK_MAX_SLVT_SHARE 0.25]

# inputs
foreach name {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}
foreach lef $::env(CHECK_LEFS) {
  if {[catch {read_lef $lef} message]} {
    stop "$lef cannot be read: $message"
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  stop "$::env(CHECK_DEF) cannot be read: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {$design ni {conv_tile santolina_conv}} {
  stop "$::env(CHECK_DEF) holds $design, neither conv_tile nor santolina_conv"
}
puts "design $design from $::env(CHECK_DEF)"

# layer limits of the level, as sign-off reads them
set limits_file [file join $project signoff $design.limits.toml]
set limits [read [open $limits_file]]
foreach key {top_layer top_supply_layer} {
  if {![regexp "\\m$key\\s*=\\s*\"(\\w+)\"" $limits -> layer] || [$tech findLayer $layer] eq "NULL"} {
    stop "no $key in $limits_file"
  }
  set $key $layer
}

proc result {figure value limit passed} {
  puts [format "%-28s %-16s %-18s %s" $figure $value $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    fail "$figure is $value, limit $limit"
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# standard cells, without fill, decap and taps
set cell_area 0.0
set cells 0
set slvt 0
set left_out 0
set tiles {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    lappend tiles $inst
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr left_out
  } elseif {[string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  } else {
    dict incr unknown $type
  }
}
dict for {type count} $unknown {
  fail "$count instances of class $type are neither counted nor left out"
}
if {!$cells} {
  stop "no standard cells"
}
if {![llength [$block getRows]]} {
  stop "no rows"
}
puts [format "%d cells counted, %d fill, decap and tap cells left out, %d tiles" $cells $left_out [llength $tiles]]

# core, and at the top the L without the tiles
set core [corners [$block getCoreArea]]
set core_area [overlap $core $core]
if {$design eq "conv_tile"} {
  if {[llength $tiles]} {
    fail "the tile holds [llength $tiles] blocks"
  }
  set free_area $core_area
  puts [format "core %.2f um2" [expr {$core_area / $dbu / $dbu}]]
} else {
  set die [$block getDieArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set notch [corners $box]
    }
  }
  if {![llength $notch]} {
    stop "no placement blockage at the north-east corner, so the L is unknown"
  }
  if {![llength $tiles]} {
    stop "no tiles"
  }
  set tile_area 0.0
  foreach inst $tiles {
    set tile_area [expr {$tile_area + [overlap $core [corners [$inst getBBox]]]}]
  }
  set free_area [expr {$core_area - [overlap $core $notch] - $tile_area}]
  puts [format "core %.2f um2, notch %.2f um2, tiles %.2f um2, free %.2f um2" \
    [expr {$core_area / $dbu / $dbu}] [expr {[overlap $core $notch] / $dbu / $dbu}] \
    [expr {$tile_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
  if {$free_area <= 0} {
    stop "no free core area"
  }
}

# utilization and threshold flavours
set utilization [expr {$cell_area / $free_area}]
result "utilization" [format "%.2f%%" [expr {100 * $utilization}]] \
  [format "at most %g%%" [expr {100 * $max_utilization}]] [expr {$utilization <= $max_utilization}]
result "SLVT share" [format "%.2f%% (%d)" [expr {100.0 * $slvt / $cells}] $slvt] \
  [format "at most %g%%" [expr {100 * $max_slvt_share}]] [expr {$slvt <= $max_slvt_share * $cells}]

# channels inside a group and the spine between groups
if {$design eq "santolina_conv"} {
  set boxes {}
  foreach inst $tiles {
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
      fail "block [$inst getName] is not a numbered tile"
      continue
    }
    dict set boxes $index [corners [$inst getBBox]]
  }
  if {[lsort -integer [dict keys $boxes]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
    fail "tiles [lsort -integer [dict keys $boxes]] found, not 0 to 11"
  }

  # two tiles are neighbours when they face each other with no tile between
  set channels {}
  set spines {}
  set indices [lsort -integer [dict keys $boxes]]
  foreach a $indices {
    lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
    foreach b $indices {
      if {$b <= $a} {
        continue
      }
      lassign [dict get $boxes $b] bx0 by0 bx1 by1
      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        fail "u_tile_$a overlaps u_tile_$b"
        continue
      } elseif {$overlap_y > 0} {
        set gap [expr {-$overlap_x}]
        set strip [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } elseif {$overlap_x > 0} {
        set gap [expr {-$overlap_y}]
        set strip [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } else {
        continue
      }
      set between 0
      foreach c $indices {
        if {$c != $a && $c != $b && [overlap $strip [dict get $boxes $c]] > 0} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      if {$a / 4 == $b / 4} {
        dict lappend channels [expr {$a / 4}] [list $a $b $gap]
      } else {
        lappend spines [list $a $b $gap]
      }
    }
  }

  foreach group {0 1 2} {
    set pairs [expr {[dict exists $channels $group] ? [dict get $channels $group] : {}}]
    if {[llength $pairs] != 4} {
      fail "group $group has [llength $pairs] channels, where a 2 by 2 group has 4"
    }
    foreach pair $pairs {
      lassign $pair a b gap
      result "channel u_tile_$a u_tile_$b" [format "%.3f um" [microns $gap]] \
        [format "at most %g um" $max_channel_um] [expr {[microns $gap] <= $max_channel_um + 1e-9}]
    }
  }
  if {![llength $spines]} {
    fail "no spine between groups"
  }
  foreach pair $spines {
    lassign $pair a b gap
    puts [format "%-28s %-16s %-18s %s" "spine u_tile_$a u_tile_$b" [format "%.3f um" [microns $gap]] "" "info"]
  }
}

# layers of the wiring, routed wires, special wires and pins
proc add_via {used via} {
  upvar $used layers
  dict set layers [[$via getBottomLayer] getName] 1
  dict set layers [[$via getTopLayer] getName] 1
}

set decoder [odb::dbWireDecoder]
set signal_layers {}
set supply_layers {}
set routed_nets 0
foreach net [$block getNets] {
  set used {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        add_via used [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        add_via used [$decoder getVia]
      } else {
        dict set used [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      } elseif {[$box getTechVia] ne "NULL"} {
        add_via used [$box getTechVia]
      } else {
        add_via used [$box getBlockVia]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply_layers" : "signal_layers"}]
  foreach layer [dict keys $used] {
    dict incr $kind $layer
  }
}
if {!$routed_nets} {
  stop "no routed nets"
}

proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

proc span {layers} {
  set sorted [lsort -command {apply {{a b} {expr {[level $a] - [level $b]}}}} $layers]
  expr {[llength $sorted] > 1 ? "[lindex $sorted 0]-[lindex $sorted end]" : [lindex $sorted 0]}
}

proc highest {layers} {
  set top 0
  foreach layer $layers {
    set top [expr {max($top, [level $layer])}]
  }
  return $top
}

foreach kind {signal supply} limit [list $top_layer $top_supply_layer] {
  set layers [dict keys [set ${kind}_layers]]
  if {![llength $layers]} {
    fail "no $kind wiring"
    continue
  }
  result "$kind wires" [span $layers] "M1-$limit" [expr {[highest $layers] <= [level $limit]}]
}

# layers above the signal limit carry the supply mesh alone
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || [level $name] <= [level $top_layer] || [level $name] > [level $top_supply_layer]} {
    continue
  }
  set signal [dict exists $signal_layers $name]
  set supply [dict exists $supply_layers $name]
  set value [expr {$signal && $supply ? "signal, supply" : $signal ? "signal" : $supply ? "supply" : "empty"}]
  result "$name wires" $value "supply only" [expr {$supply && !$signal}]
}

# supply pins
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
if {![dict size $pin_layers]} {
  fail "no supply pins"
} else {
  result "supply pins" [span [dict keys $pin_layers]] $top_supply_layer [expr {[dict keys $pin_layers] eq $top_supply_layer}]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "LAYOUT CHECK FAILED: $failure"
  }
  exit 1
}
puts "layout check passed ($design)"
exit 0
