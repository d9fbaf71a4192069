source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set ::scan_centre $centre
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)
set max_flops $::env(TOP_SCAN_MAX_FLOPS)

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# removes a net and the cells that drive only it, back to the tie cells
proc remove_driver_cone {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_driver_cone $input
  }
}

# scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict lappend by_clock [clock_port [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $::env(TOP_SCAN_CLOCKS) $clock]} {
    utl::error FLW 910 "scan flops on clock '$clock', which has no chains"
  }
}

# the spine wraps round the notch corner, so each clock's flops are cut into
# wedges by their angle about it, one for each chain. a chain runs in towards
# the corner through one half of its wedge and out through the other, so both
# ends lie on the rim.
# in the order by branches (TOP_SCAN_ORDER), the flops of a clock run one
# clock-gate branch after another, branches by the angle of their centre, and
# are cut into equal chains.
proc wedge_key {x y} {
  set angle [expr {atan2($y - $::scan_centre, $x - $::scan_centre)}]
  if {$angle < 0} {
    set angle [expr {$angle + 2 * acos(-1)}]
  }
  return $angle
}

set chains {}
dict for {clock count} $::env(TOP_SCAN_CLOCKS) {
  set flops {}
  foreach inst [dict get $by_clock $clock] {
    lassign [location $inst] x y
    set dx [expr {double($x - $centre)}]
    set dy [expr {double($y - $centre)}]
    set angle [expr {atan2($dy, $dx)}]
    if {$angle < 0} {
      set angle [expr {$angle + 2 * acos(-1)}]
    }
    lappend flops [list $inst $angle [expr {hypot($dx, $dy)}]]
  }
  set flops [lsort -real -index 1 $flops]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  if {$::env(TOP_SCAN_ORDER) eq "branches"} {
    set located [lmap flop [dict get $by_clock $clock] {concat [list $flop] [location $flop]}]
    set by_branch [branch_order $located wedge_key [list [[$block getDieArea] xMax] 0]]
  }
  # an overlong chain only warns, so that the layout goes on and the chain check names the miss
  if {$per_chain > $max_flops} {
    utl::warn FLW 911 "$clock: [llength $flops] flops need $per_chain a chain in $count chains, over $max_flops"
  }
  for {set wedge 0} {$wedge < $count} {incr wedge} {
    set first [expr {$wedge * $per_chain}]
    set last [expr {($wedge + 1) * $per_chain - 1}]
    if {$::env(TOP_SCAN_ORDER) eq "branches"} {
      set order [lrange $by_branch $first $last]
    } else {
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]
      set inward [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
      set outward [lsort -real -increasing -index 2 [lrange $members $half end]]
      set order [lmap member [concat $inward $outward] {lindex $member 0}]
    }

    # a synchronizer's first stage must not drive the scan output
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![is_synchronizer_first_stage [lindex $order $last]]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $clock $order]
  }
}
if {[llength $chains] != $::env(TOP_SCAN_CHAINS)} {
  utl::error FLW 912 "[llength $chains] chains planned, $::env(TOP_SCAN_CHAINS) expected"
}

# chains, each ending in a gate that holds its output low outside test mode
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster $::env(TOP_SCAN_OUT_GATE)]
set index $first_chain
foreach chain $chains {
  lassign $chain clock order
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "scan_q_[$inst getName]"]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    # a tie that also holds other pins (a tile's tile_id bits) keeps its net,
    # which must lose the port's name, or readers of the DEF join it to the port
    if {[$tie_net getName] eq [$scan_out getName]} {
      $tie_net rename "scan_out_tie_$index"
    }
    remove_driver_cone $tie_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMax] [$pin_box yMin]
  $gate setPlacementStatus PLACED

  puts "scan chain $index: [llength $order] flops on $clock"
  incr index
}

# a buffer at every scan port, beside its pin; the ports were left unbuffered
# by the flow since they are constant in functional mode
proc buffer_port {block bterm master} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set load [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$load getName]]} {
      return
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffered_$name"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
set port_buffer [[ord::get_db] findMaster $::env(TOP_SCAN_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    buffer_port $block $bterm $port_buffer
  }
}

# scan enable tree, each buffer driving a run of neighbours along the chains
set root [port_net $block scan_en]
set loads {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    lappend loads [$inst findITerm SE]
  }
}
set others {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![is_scan_flop [[$iterm getInst] getMaster]]} {
    lassign [location [$iterm getInst]] x y
    lappend others [list $iterm $y $x]
  }
}
foreach other [lsort -integer -index 1 [lsort -integer -index 2 $others]] {
  lappend loads [lindex $other 0]
}
set buffer_master [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER)]
set fanout $::env(TOP_SCAN_FANOUT)
set level 0
while {[llength $loads] > $fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name "${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$name"]
    set net [odb::dbNet_create $block "scan_en_$name"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [location [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  puts "scan enable tree: level $level drives [llength $loads] pins with [llength $drivers] buffers"
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
global_connect
