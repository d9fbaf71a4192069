read_db $::env(LAYOUT_ODB)
foreach file $::env(LAYOUT_LIBS) {
  read_liberty $file
}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(LAYOUT_REPORTS)

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $reports/setup_groups.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# own cells, their area and threshold flavours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt_cells 0
set slvt_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}

# rows exist only in the spine, the channels and the margins; the spine is
# taken as four disjoint boxes around the die's centre lines
set die [$block getDieArea]
set side [$die xMax]
set half [expr {$side / 2}]
set arm [expr {12 * $dbu}]
set spine [list \
  [list 0 [expr {$half - $arm}] [expr {$half + $arm}] [expr {$half + $arm}]] \
  [list [expr {$half - $arm}] 0 [expr {$half + $arm}] [expr {$half - $arm}]] \
  [list [expr {$half - $arm}] [expr {$half + $arm}] $half $side] \
  [list [expr {$half + $arm}] [expr {$half - $arm}] $side $half]]

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set row_area 0.0
set spine_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  foreach part $spine {
    set spine_row_area [expr {$spine_row_area + [overlap $box {*}$part] / ($dbu * $dbu)}]
  }
}
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  foreach part $spine {
    set spine_area [expr {$spine_area + [overlap [$inst getBBox] {*}$part] / ($dbu * $dbu)}]
  }
}

# the notch: nothing of this block may overlap it
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc in_notch {box} {
  upvar notch_x notch_x notch_y notch_y
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}
set notch_cells 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    incr notch_cells
  }
}
set notch_pins 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} {
        incr notch_pins
      }
    }
  }
}
set notch_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        incr notch_wires
      }
    }
  }
}

# tile pins on the tracks of their layer
set tech [[ord::get_db] getTech]
set off_track 0
set tile_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      incr tile_pins
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {$centre ni $tracks} {
        incr off_track
      }
    }
  }
}

# group cells outside their regions
set strays 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
            && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr strays
      }
    }
  }
}

set summary [open $reports/place.txt w]
puts $summary [format "%-40s %s" "setup WNS, slow corner (ps)" [format %.1f $wns]]
puts $summary [format "%-40s %s" "setup TNS, slow corner (ps)" [format %.1f $tns]]
puts $summary [format "%-40s %d" "own cells, taps aside" $cells]
puts $summary [format "%-40s %.1f" "own cell area (um2)" $area]
puts $summary [format "%-40s %d" "tap and end cells" $taps]
puts $summary [format "%-40s %.1f" "row area of spine and channels (um2)" $row_area]
puts $summary [format "%-40s %.1f" "utilization of the rows (%)" [expr {100.0 * $area / $row_area}]]
puts $summary [format "%-40s %.1f" "row area of the spine (um2)" $spine_row_area]
puts $summary [format "%-40s %.1f" "utilization of the spine (%)" [expr {100.0 * $spine_area / $spine_row_area}]]
puts $summary [format "%-40s %.1f" "utilization of channels and margins (%)" [expr {100.0 * ($area - $spine_area) / ($row_area - $spine_row_area)}]]
puts $summary [format "%-40s %.1f" "SLVT cells (% of own cells)" [expr {100.0 * $slvt_cells / max($cells, 1)}]]
puts $summary [format "%-40s %.1f" "SLVT area (% of own area)" [expr {100.0 * $slvt_area / max($area, 1e-9)}]]
if {[catch {check_placement} faults]} {
  set faults "check failed: $faults"
} elseif {$faults eq ""} {
  set faults 0
}
puts $summary [format "%-40s %s" "placement faults" $faults]
puts $summary [format "%-40s %d %d %d" "cells, pins, supply wires in notch" $notch_cells $notch_pins $notch_wires]
puts $summary [format "%-40s %d of %d" "tile pins off track" $off_track $tile_pins]
puts $summary [format "%-40s %d" "group cells outside their regions" $strays]
close $summary
