# hold cells marked on a routed level: env PICTURE_LEFS, PICTURE_DEF,
# PICTURE_CELLS (the cells file of make hold-cells), PICTURE_PNG, PICTURE_WIDTH
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set report [open $::env(PICTURE_CELLS)]
set marked {}
foreach line [lrange [split [read $report] \n] 1 end] {
  if {$line ne ""} {
    lappend marked [lindex [split $line \t] 0]
  }
}
close $report
puts "hold cells marked: [llength $marked]"

# the viewer runs the drawing itself; commands outside it see no window
proc draw {marked} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach name $marked {
    gui::highlight_inst $name 0
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  gui::hide
}

gui::show [list draw $marked] false
