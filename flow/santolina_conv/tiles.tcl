source [file join [file dirname [info script]] geometry.tcl]

# each group is the north-west one turned to face the spine: row 0 runs
# along the west arm or the notch arm, column 1 along the south arm or the
# notch arm, and tile 3 of every group stands next to the hub
set slots {{0 0} {0 1} {1 1} {1 0}}

# per group: orientation, the way out from the spine in x and in y, and
# the spine's edges that the group must keep clear of
set groups [list \
  [list R0 -1 1 [expr {$half - $arm}] [expr {$half + $arm}]] \
  [list MX -1 -1 [expr {$half - $arm}] [expr {$half - $arm}]] \
  [list R180 1 -1 [expr {$half + $arm}] [expr {$half - $arm}]]]

# place_macro moves a tile onto the site grid with its pins on tracks, so
# every tile is checked against its bounds and stepped outwards until it fits
proc place_tile {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc clears {low high bound way} {
  expr {$way < 0 ? $high <= $bound + 1e-6 : $low >= $bound - 1e-6}
}

foreach group {0 1 2} {
  lassign [lindex $groups $group] orient way_x way_y spine_x spine_y
  set placed [dict create]
  foreach slot {3 2 0 1} {
    lassign [lindex $slots $slot] column row
    set name u_tile_[expr {4 * $group + $slot}]

    # spine or channel edge that this tile must stay beyond
    if {$column == 1} {
      set bound_x $spine_x
    } else {
      set inner [dict get $placed "1 $row"]
      set far [expr {$way_x < 0 ? [lindex $inner 0] : [lindex $inner 2]}]
      set bound_x [expr {$far + $way_x * $channel}]
    }
    if {$row == 0} {
      set bound_y $spine_y
    } else {
      set inner [dict get $placed "$column 0"]
      set far [expr {$way_y < 0 ? [lindex $inner 1] : [lindex $inner 3]}]
      set bound_y [expr {$far + $way_y * $channel}]
    }

    set x [expr {$way_x < 0 ? $bound_x - $tile_width : $bound_x}]
    set y [expr {$way_y < 0 ? $bound_y - $tile_height : $bound_y}]
    for {set attempt 0} {$attempt < 40} {incr attempt} {
      set box [place_tile $name $x $y $orient]
      lassign $box x0 y0 x1 y1
      set clear_x [clears $x0 $x1 $bound_x $way_x]
      set clear_y [clears $y0 $y1 $bound_y $way_y]
      if {$clear_x && $clear_y} {
        break
      }
      if {!$clear_x} {
        set x [expr {$x + $way_x * $site_width}]
      }
      if {!$clear_y} {
        set y [expr {$y + $way_y * $row_height}]
      }
    }
    if {$attempt == 40} {
      error "$name does not clear the spine or channel at $box"
    }
    [$block findInst $name] setPlacementStatus FIRM
    dict set placed "$column $row" $box
    puts [format "%s %s at %.3f %.3f" $name $orient $x0 $y0]
  }
}
