set tolerance_um 1.0

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sites [split [string trim [read [open $::env(CHECK_SITES)]]] \n]
set checked 0
set misses {}
foreach line [lrange $sites 1 end] {
  lassign [split $line \t] name x y
  incr checked
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misses "$name is missing"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {hypot(double($inst_x) / $dbu - $x, double($inst_y) / $dbu - $y)}]
  if {$distance > $tolerance_um} {
    lappend misses [format "%s lies %.2f um from its site (%.3f, %.3f)" $name $distance $x $y]
  }
}

if {!$checked} {
  puts "SLICING CHECK FAILED: the site list is empty"
  exit 1
}
foreach miss [lrange $misses 0 19] {
  puts "SLICING CHECK FAILED: $miss"
}
if {[llength $misses]} {
  puts "SLICING CHECK FAILED: [llength $misses] of $checked flops are off their sites"
  exit 1
}
puts "slicing check passed: $checked flops within $tolerance_um um of their sites"
exit 0
