# the ECO's cells marked on the routed tile: env PICTURE_LEFS, PICTURE_DEF,
# PICTURE_CELLS (the ECO report), PICTURE_PNG, PICTURE_ZOOM_PNG, PICTURE_WIDTH
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set report [open $::env(PICTURE_CELLS)]
set added {}
foreach line [split [read $report] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell"} {
    lappend added [lindex $fields 1]
  }
}
close $report

# the requantizer's corner, 4 um around the new cells
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $added {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set margin [expr {4 * $units}]
set area [list [expr {($x0 - $margin) / $units}] [expr {($y0 - $margin) / $units}] \
               [expr {($x1 + $margin) / $units}] [expr {($y1 + $margin) / $units}]]

# the viewer runs the drawing itself; commands outside it see no window
proc draw {added area} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach name $added {
    gui::highlight_inst $name 0
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_ZOOM_PNG)
  gui::hide
}

gui::show [list draw $added $area] false
