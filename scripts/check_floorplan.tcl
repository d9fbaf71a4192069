set project [file normalize [file join [file dirname [info script]] ..]]
source [file join $project flow common scan.tcl]

# targets of the specification
set target_utilization 0.58
set max_chain_flops 500
set tap_reach_um 30.0
set max_slvt_share 0.25
set limits [read [open [file join $project signoff conv_tile.limits.toml]]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
regexp {TILE_SCAN_CHAINS\s*=\s*(\d+)} [read [open [file join $project rtl santolina_pkg.sv]]] -> chain_count

# the flow's settings
set settings {}
foreach line [split [read [open $::env(CHECK_CONFIG)]] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)

set failures {}
proc fail {text} {
  upvar failures failures
  lappend failures $text
}

# the pins and ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend outputs $other
      } elseif {[$other isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && ![is_flop [$inst getMaster]] && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[reached [[lindex $outputs 0] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# settings against the targets
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
  } elseif {[level [dict get $settings $name]] > [level $top_layer]} {
    fail "setting $name = [dict get $settings $name] is above $top_layer"
  }
}
if {[dict get $settings TILE_UTILIZATION] != $target_utilization} {
  fail "TILE_UTILIZATION is [dict get $settings TILE_UTILIZATION], not $target_utilization"
}
if {[dict get $settings TILE_SCAN_CHAINS] != $chain_count} {
  fail "TILE_SCAN_CHAINS is [dict get $settings TILE_SCAN_CHAINS], not $chain_count"
}
if {[dict get $settings TILE_SCAN_MAX_FLOPS] > $max_chain_flops} {
  fail "TILE_SCAN_MAX_FLOPS is over $max_chain_flops"
}

# cells, taps and utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
set taps {}
foreach row [$block getRows] {
  dict set taps [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {($cell_area + $tap_area) / $core_area}]
puts [format "core %.2f x %.2f um, cells %.1f um2, taps %.1f um2, utilization %.1f%%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $cell_area $tap_area [expr {100 * $utilization}]]
if {$tap_area == 0} {
  fail "no tap cells"
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $max_slvt_share * $cells} {
  fail [format "SLVT cells are over %.0f%% of all" [expr {100 * $max_slvt_share}]]
}

# the outline, on the floorplan's DEF: a square core sized from the scan netlist
if {$stage eq "floorplan"} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set growth [dict get $settings TILE_GROWTH]
  set rows [expr {int(ceil(sqrt($cell_area * $growth / $target_utilization) / ($row_height / double($dbu))))}]
  set side [expr {$rows * $row_height}]
  if {[$core dx] != [$core dy]} {
    fail "core is not square"
  }
  # a speed grade keeps the rows of the release that it drops into
  if {[info exists ::env(TILE_ROWS)] && $::env(TILE_ROWS) ne ""} {
    if {[$core dy] != $::env(TILE_ROWS) * $row_height} {
      fail [format "core side %.3f um, but the grade keeps %d rows" [expr {double([$core dy]) / $dbu}] $::env(TILE_ROWS)]
    }
  } elseif {abs([$core dy] - $side) > $row_height} {
    fail [format "core side %.3f um, but the scan netlist with %s growth at %s needs %.3f um" \
      [expr {double([$core dy]) / $dbu}] $growth $target_utilization [expr {double($side) / $dbu}]]
  }
}

# the rest on the placed DEF
if {$stage eq "placed"} {
  if {$utilization > $target_utilization} {
    fail [format "utilization %.1f%% is over the %.0f%% target before routing" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }

  # every cell near a tap in its row or a row beside it
  set reach [expr {$tap_reach_um * $dbu}]
  set row_ys [lsort -integer [dict keys $taps]]
  set far 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set index [lsearch -exact $row_ys [$box yMin]]
    set near 0
    foreach neighbour [lrange $row_ys [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
      foreach tap [dict get $taps $neighbour] {
        if {abs($tap - $x) <= $reach} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      incr far
    }
  }
  if {$far} {
    fail "$far cells lie over $tap_reach_um um from a tap"
  }

  # pins, inputs on the south edge and outputs, ring and scan on the east edge
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port $name has no pin"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne $top_supply_layer} {
            fail "supply pin $name on $layer, not $top_supply_layer"
          }
          continue
        }
        if {[level $layer] > [level $top_layer]} {
          fail "pin $name on $layer, above $top_layer"
        }
        set east [expr {[$bterm getIoType] eq "OUTPUT" || [regexp {^(ring_|scan_|test_mode)} $name]}]
        if {$east && [$box xMax] != [$die xMax]} {
          fail "pin $name is not on the east edge"
        } elseif {!$east && [$box yMin] != [$die yMin]} {
          fail "pin $name is not on the south edge"
        }
      }
    }
  }

  # grid wires no higher than the supply layer
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > [level $top_supply_layer]} {
          fail "supply wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }

  # keep-outs lie inside the core
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "a placement blockage reaches outside the core"
    }
  }
  puts "keep-outs: [llength [$block getBlockages]]"

  # chains, traced from each scan input to its scan output, with the links
  # that join two clock-gate branches
  set chained {}
  set branches {}
  set branch_links 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain: no scan input"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set ended 0
    while {!$ended} {
      set next {}
      foreach sink [reached $net] {
        if {[string match *dbBTerm* $sink]} {
          if {[$sink getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
          lappend next [$sink getInst]
        }
      }
      if {$ended && [llength $next]} {
        fail "chain $chain: its scan output also feeds [llength $next] scan inputs"
      }
      if {$ended} {
        break
      }
      if {[llength $next] != 1} {
        fail "chain $chain breaks after [llength $flops] flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $chained $flop]} {
        fail "chain $chain runs into a loop"
        break
      }
      dict set chained $flop $chain
      set branch [clock_branch [$flop findITerm CLK]]
      dict set branches $branch 1
      if {[llength $flops] && $branch ne [clock_branch [[lindex $flops end] findITerm CLK]]} {
        incr branch_links
      }
      lappend flops $flop
      dict set clocks [clock_port [$flop findITerm CLK]] 1
      set net [[$flop findITerm QN] getNet]
    }
    set length [llength $flops]
    puts "chain $chain: $length flops on [join [dict keys $clocks] {, }]"
    if {$length > $max_chain_flops} {
      fail "chain $chain holds $length flops, over $max_chain_flops"
    }
    if {[dict size $clocks] > 1} {
      fail "chain $chain mixes clocks [join [dict keys $clocks] {, }]"
    }
    if {$ended && $length && [is_synchronizer_first_stage [lindex $flops end]]} {
      fail "chain $chain ends on a synchronizer's first stage, [[lindex $flops end] getName]"
    }
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && ![dict exists $chained $inst]} {
      incr unchained
    }
  }
  if {$unchained} {
    fail "$unchained scan flops are on no chain"
  }

  # chains in the order by branches enter each branch at most once a chain
  set link_limit [expr {[dict size $branches] + $chain_count}]
  puts "links between clock-gate branches: $branch_links, over [dict size $branches] branches"
  if {$::env(CHECK_SCAN_ORDER) eq "branches" && $branch_links > $link_limit} {
    fail "$branch_links links join two clock-gate branches, over $link_limit"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOORPLAN CHECK FAILED: $failure"
  }
  exit 1
}
puts "floorplan check passed ($stage)"
exit 0
