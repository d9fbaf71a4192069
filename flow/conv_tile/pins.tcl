# a speed grade keeps the pins of the release that it drops into: each pin
# goes back to its layer, place and size in that release's final DEF
if {[info exists ::env(TILE_PIN_DEF)] && $::env(TILE_PIN_DEF) ne ""} {
  set file [open $::env(TILE_PIN_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu
  regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins
  set placed 0
  foreach entry [split [regsub -all {\n\s*- } $pins "\x01"] "\x01"] {
    if {![regexp {^\s*(\S+) \+ NET .*USE SIGNAL.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> name layer x1 y1 x2 y2 x y]} {
      continue
    }
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $def_dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $def_dbu}]]
    set size [list [expr {double($x2 - $x1) / $def_dbu}] [expr {double($y2 - $y1) / $def_dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    incr placed
  }
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 951 "$placed of $signals pins found in $::env(TILE_PIN_DEF)"
  }
  puts "pins: $placed placed as in $::env(TILE_PIN_DEF)"
  return
}

# inputs face the distribution on the south edge, and outputs, the ring and
# the scan ports face the spine on the east edge
set south {}
set east {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT" || [regexp {^(ring_|scan_|test_mode)} $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# the weight-buffer and activation gates sit over the middle of the datapath
# and take their enables straight from these inputs, whose setup at the gate
# is the tightest in the tile, so they enter beside the gates
set gate_inputs {act_valid wgt_valid wgt_wsel}
set south [lmap name $south {expr {$name in $gate_inputs ? [continue] : $name}}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set_io_pin_constraint -pin_names $gate_inputs -region [format "bottom:%.2f-%.2f" [expr {0.34 * $width}] [expr {0.44 * $width}]]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $east -region right:*
