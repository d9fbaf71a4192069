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
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $east -region right:*
