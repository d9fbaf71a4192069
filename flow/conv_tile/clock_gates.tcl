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

# with TILE_CTS_ROOT=centroid each gate of the core clock moves to the centroid
# of its registers. the tree above the gates swings with small moves of them
# (half a micron more or less took it from 50 buffers to 74 or 87 on the
# 1.15 GHz tile), so count the buffers of clk again after a change upstream.
if {[info exists ::env(TILE_CTS_ROOT)] && $::env(TILE_CTS_ROOT) eq "centroid"} {
  set moved 0
  foreach gate [get_cells * -filter "is_clock_gate == 1"] {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[get_full_name [get_property $clock_pin clocks]] ne "clk"} {
      continue
    }
    set inst [$block findInst [get_full_name $gate]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    incr moved
  }
  detailed_placement
  puts "clock gates at the centroid of their registers: $moved"
}
