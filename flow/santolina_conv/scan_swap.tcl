source [file join [file dirname [info script]] .. common scan.tcl]

# the database swaps masters only between cells with the same pins, so each
# flop is rebuilt as its scan twin under its own name. this runs ahead of the
# placement regions, because a rebuilt cell leaves its group.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set exempt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [is_scan_flop $master]} {
    continue
  }
  if {[is_chain_exempt $master]} {
    lappend exempt [$inst getName]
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

# only the four reset synchronizer stages may stay plain
foreach name $exempt {
  if {![regexp {^u_(core|ring)_reset[./]u_sync[./]u_stage[01]$} $name]} {
    utl::error FLW 902 "$name has an asynchronous reset but is no reset synchronizer stage"
  }
}
puts "scan swap: $swapped flops replaced by scan flops, [llength $exempt] reset synchronizer stages left out"
