# a clock gate whose registers spread over the arms drives a tree of long
# wires, whose delay scales with the corner less than that of the cells, so
# at the fast corner such a branch came 120 ps after the rest. each gate is
# copied once for every group of its registers that fits in a square of
# TOP_GATE_SPAN um, and each copy is placed among its group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(TOP_GATE_SPAN) * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halves a group of {iterm x y} along its longer side until each part fits
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
         [split_sinks [lrange $sorted $half end] $span]
}

set copies 0
set gates 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [split_sinks $sinks $span]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    incr index
  }
  if {$index > 1} {
    incr gates
  }
}
global_connect
puts "clock gate copies: $copies of $gates gates"
