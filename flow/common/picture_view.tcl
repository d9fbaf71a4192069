gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# routed layouts show their wires, which tracks and blockages would cover
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/*" visible false
}
gui::fit

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
gui::hide
