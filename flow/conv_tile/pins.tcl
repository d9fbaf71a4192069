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
