# release 1.6: routed wires extracted as sign-off extracts them. the router's
# own extraction read the top's deep spine clock leaves up to 13 ps early at
# the fast corner: it keeps about a quarter less coupling on the long trunk
# wires, and the open extractor lumps a long wire's coupling at one end. the
# design is written as DEF and extracted by the open extractor in a session
# of its own (extract_open.tcl), with the platform's via resistances and
# rules, and the timer reads that file.
set ::open_extraction_script [file join [file dirname [file normalize [info script]]] extract_open.tcl]

proc open_extraction {spef} {
  set def [file rootname $spef]_open.def
  set log [file rootname $spef].log
  write_def $def
  if {[info exists ::env(EXTRACT_LEFS)]} {
    set lefs $::env(EXTRACT_LEFS)
  } else {
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
      lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
  }
  set script $::open_extraction_script
  set start [clock seconds]
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
      EXTRACT_RC=$::env(PLATFORM_DIR)/setRC.tcl EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
      openroad -no_init -no_splash -threads 1 -exit $script > $log 2>@1} message]} {
    error "open_extraction: the extractor failed ($message); see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "open_extraction: no parasitics in $spef; see $log"
  }
  file delete $def
  puts "open extraction: $spef in [expr {[clock seconds] - $start}] s"
}

# extract and read the file at every corner of the session
proc read_open_parasitics {spef corners} {
  open_extraction $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc open_extraction_set {} {
  return [expr {[info exists ::env(ROUTED_EXTRACTION)] && $::env(ROUTED_EXTRACTION) eq "open"}]
}

# the routed wires of a flow stage, extracted by the router or, under
# ROUTED_EXTRACTION=open, by the open extractor
proc extract_routed_wires {} {
  if {[open_extraction_set]} {
    read_open_parasitics $::env(RESULTS_DIR)/routed_open.spef $::env(CORNERS)
  } else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}
