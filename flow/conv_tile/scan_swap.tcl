source [file join [file dirname [info script]] .. common scan.tcl]

# each flop is rebuilt as its scan twin under the same name, because the
# database swaps masters only between cells with the same pins. scan enable
# goes to the port until the stitching builds its tree.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [is_scan_flop $master]} {
    continue
  }
  if {[is_chain_exempt $master]} {
    incr exempt
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "[$inst getName]: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops, $exempt left out"
