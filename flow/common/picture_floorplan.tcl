foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half [expr {$side / 2}]

gui::show {
  # cells, tiles, regions, the notch blockage and the pins. a pin is drawn
  # only while its net is shown, so the signal nets stay on without their wires.
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Gcell grid" visible false
  gui::set_display_controls "Misc/Manufacturing grid" visible false
  gui::set_display_controls "Misc/Access points" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Rows/*" visible false

  # pin groups, named beside their edges
  set size 11
  gui::add_label -10 [expr {$half + 7}] "act, ring" "right center" white $size west
  gui::add_label -10 [expr {$half - 7}] "clocks" "right center" white $size clocks
  gui::add_label -10 [expr {$half * 1.5}] "scan" "right center" white $size scan_north
  gui::add_label -10 [expr {$half * 0.5}] "scan" "right center" white $size scan_south
  gui::add_label $half -8 "out" "top center" white $size south
  gui::add_label [expr {$half + 4}] [expr {$half + 4}] "wgt" "bottom left" white $size weights
  gui::add_label [expr {$half * 1.5}] [expr {$half * 1.5}] "notch" center white [expr {2 * $size}] notch

  # the pins lie on the die edge, so the view keeps a margin for their names
  set area [list [expr {-0.2 * $side}] [expr {-0.07 * $side}] [expr {1.02 * $side}] [expr {1.02 * $side}]]
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  gui::hide
} false
