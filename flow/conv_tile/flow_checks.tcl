set block [ord::get_db_block]
set failures {}

# the committed constraints are read again, and a name that matches nothing
# fails here instead of passing as the timer's warning
foreach sdc $::env(TILE_SDC_FILES) {
  if {[catch {with_output_to_variable text { read_sdc $sdc }} message]} {
    lappend failures "$sdc: $message"
    continue
  }
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[string match -nocase "*not found*" $line]} {
      lappend failures "[file tail $sdc]: $line"
    }
  }
}
read_sdc [lindex $::env(TILE_SDC_FILES) 0]

# every endpoint timed, with the functional constraints
with_output_to_variable text { set clean [check_setup -verbose] }
puts -nonewline $text
if {!$clean} {
  lappend failures "check_setup: [lindex [split $text \n] 0]"
}

# every supply pin on its net, and each net's grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

# macros fixed inside the core, on the grid, apart from one another
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAILED: $failure"
  }
  utl::error FLW 920 "[llength $failures] flow checks failed after global placement"
}
puts "flow checks passed: constraints, endpoints, supplies and macros"
