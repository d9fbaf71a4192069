# layout picture of a DEF: env PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
