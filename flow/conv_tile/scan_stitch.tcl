source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

proc signal_net {block iterm name} {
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict lappend by_clock [clock_port [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $::env(TILE_SCAN_CLOCKS) $clock]} {
    utl::error FLW 910 "scan flops on clock '$clock', which has no chains"
  }
}

# each clock's flops are cut into bands by height, one for each chain. a chain
# runs west through the upper half of its band and back east through the lower
# half, so that both ends lie near the scan ports on the east edge. in the
# order by branches (TILE_SCAN_ORDER), the flops of a clock run one clock-gate
# branch after another, branches from south to north, and are cut into equal
# chains.
proc band_key {x y} {
  return $y
}

set max_flops $::env(TILE_SCAN_MAX_FLOPS)
set chains {}
dict for {clock count} $::env(TILE_SCAN_CLOCKS) {
  set flops {}
  foreach inst [dict get $by_clock $clock] {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  # an overlong chain only warns, so that the layout goes on and the floorplan check names the miss
  if {$per_chain > $max_flops} {
    utl::warn FLW 911 "$clock: [llength $flops] flops need $per_chain a chain in $count chains, over $max_flops"
  }
  if {$::env(TILE_SCAN_ORDER) eq "branches"} {
    set die [$block getDieArea]
    set by_branch [branch_order $flops band_key [list [$die xMax] [$die yMin]]]
  }
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $per_chain}]
    set last [expr {($band + 1) * $per_chain - 1}]
    if {$::env(TILE_SCAN_ORDER) eq "branches"} {
      set order [lrange $by_branch $first $last]
    } else {
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]
      set lower [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
      set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
      set order [lmap member [concat $upper $lower] {lindex $member 0}]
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
if {[llength $chains] != $::env(TILE_SCAN_CHAINS)} {
  utl::error FLW 912 "[llength $chains] chains planned, $::env(TILE_SCAN_CHAINS) expected"
}

# chains
set index 0
foreach chain $chains {
  lassign $chain clock order
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [signal_net $block [$inst findITerm QN] "scan_q_[$inst getName]"]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  puts "scan chain $index: [llength $order] flops on $clock"
  incr index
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
    lassign [centre [$iterm getInst]] x y
    lappend others [list $iterm $y $x]
  }
}
foreach other [lsort -integer -index 1 [lsort -integer -index 2 $others]] {
  lappend loads [lindex $other 0]
}
set buffer_master [[ord::get_db] findMaster $::env(TILE_SCAN_BUFFER)]
set fanout $::env(TILE_SCAN_FANOUT)
set level 0
set tree {}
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
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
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

# timing-driven global placement removes every buffer that is not held, and
# the repair that follows left one inverter driving 85 scan enables
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
