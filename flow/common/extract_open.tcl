# routed wires of a written DEF extracted by the open extractor, in a session
# of its own

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the platform gives via resistance to the estimates alone, in the
# libraries' unit (kilohm); the extractor reads it from the cut layers
set cuts 0
set handle [open $::env(EXTRACT_RC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "extract_open: no cut layer $name"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "cut %s %.2f ohm" $name [$layer getResistance]]
    incr cuts
  }
}
close $handle
if {!$cuts} {
  error "extract_open: no via resistance in $::env(EXTRACT_RC)"
}

# asap7 has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
