# a clock gate sits above its branch and sees the clock 130 to 170 ps before
# its registers, so a gate whose enable comes from a core port has less time
# than the port budget leaves a flop. those gates take the SLVT flavour, whose
# enable setup is about 20 ps shorter at the slow corner.
set block [ord::get_db_block]
set swapped {}
foreach gate [get_cells * -filter "is_clock_gate == 1"] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  if {[get_full_name [get_property $clock_pin clocks]] ne "clk"} {
    continue
  }
  set ports {}
  foreach start [get_fanin -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend ports [get_full_name $start]
    }
  }
  if {![llength $ports]} {
    continue
  }
  set inst [$block findInst [get_full_name $gate]]
  set name [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _SL]]
  if {$twin eq "NULL"} {
    utl::error FLW 950 "$name has no SLVT twin"
  }
  $inst swapMaster $twin
  lappend swapped "[$inst getName] ($ports)"
}
puts "clock gates enabled from ports, now SLVT: [join $swapped {, }]"
