set reports $::env(FLAT_REPORTS)
file mkdir $reports

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

proc finish {} {
  upvar #0 failures failures
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FLAT TIMING FAILED: $failure"
    }
    exit 1
  }
  puts "flat timing passed"
  exit 0
}

# every input present before anything is read
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set block_lib $::env(FLAT_BLOCK_LIB)
set inputs [concat $::env(FLAT_LIBS) $netlists $block_lib [list $::env(FLAT_SPEF) $::env(FLAT_SDC)]]
foreach {instance spef} $::env(FLAT_PARTS) {
  lappend inputs $spef
}
foreach input [lsort -unique $inputs] {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "input $input is missing or empty"
  }
}
if {![llength $netlists]} {
  fail "no netlist given"
}
if {[llength $failures]} {
  finish
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog [lindex $netlists 0]

# port budgets
# the constraints count the port budgets from the mean clock arrival at the
# registers, and on the flat design that mean would take in every block's
# registers, which moves the reference well away from the top's own. so the
# budgets are resolved first on the top alone, with the blocks by their timing
# models as at the top's sign-off, and carried over as written.
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
if {$block_lib ne ""} {
  read_liberty $block_lib
  link_design $top
  read_spef $::env(FLAT_SPEF)
  read_sdc $sdc
  set sdc [file join $reports budgets.sdc]
  write_sdc $sdc
}

# flat design, the blocks as modules from their netlists. the top's netlist
# is read again, since a timer may drop a netlist once it is linked
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
foreach {instance spef} $::env(FLAT_PARTS) {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is no module of the flat design"
  }
}
if {[llength $failures]} {
  finish
}

# parasitics, the top's own and one file for each block instance
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_PARTS) {
  read_spef -path $instance $spef
}

# constraints
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  fail "the constraints define no clock"
}

# register clocks
# a register counts as clocked when its active edge arrives at its clock pin.
# a clock that reaches the pin with the other edge alone, as through a clock
# gate whose arc the case analysis disables, leaves the register in no check.
set active_edges {}
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set cell_name [get_full_name $cell]
  if {![dict exists $active_edges $cell_name]} {
    set edges {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        foreach arc [$arc_set timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    dict set active_edges $cell_name [lsort -unique $edges]
  }
  set edges [dict get $active_edges $cell_name]
  set clocked [llength $edges]
  foreach edge $edges {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      set clocked 0
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
if {!$registers} {
  fail "the design holds no edge-triggered register"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] of $registers register clock pins see no active clock edge, among them [join [lrange $unclocked 0 4] {, }]"
}

# annotation
# a cell output whose net reaches no other pin and no port has no wire to
# extract, so it is counted apart and passes. every other unannotated driver
# fails, top ports among them, whose pins carry no net of their own.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts [regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
  $annotation -> unannotated unannotated_list partial partial_list]
set dangling 0
set missing {}
if {!$counts} {
  fail "the annotation report could not be read"
} else {
  set names [concat [split [string trim $unannotated_list] \n] [split [string trim $partial_list] \n]]
  if {[llength $names] != $unannotated + $partial} {
    fail "the annotation report lists [llength $names] drivers, not [expr {$unannotated + $partial}]"
  }
  foreach name $names {
    set name [string trim $name]
    if {[loaded $name]} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers lack parasitics in whole or in part, among them [join [lrange $missing 0 4] {, }]"
}

# slack
set figures {}
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e6} {
    fail "$check slack reads '$wns', so no path was timed"
    continue
  }
  dict set figures ${check}_wns_ps [format %.1f $wns]
  dict set figures ${check}_tns_ps [format %.1f $tns]
  if {$wns < 0} {
    fail [format "%s slack %.1f ps, total %.1f ps" $check $wns $tns]
  } elseif {$check eq "hold" && $wns < $::env(FLAT_HOLD_MIN_PS)} {
    fail [format "hold slack %.1f ps, under the %s ps asked for" $wns $::env(FLAT_HOLD_MIN_PS)]
  }
}

# endpoints with a timed path
set endpoints 0
set timed_setup 0
set timed_hold 0
foreach pin [sta::endpoints] {
  incr endpoints
  foreach {side count} {max timed_setup min timed_hold} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr $count
    }
  }
}

# summary
set summary [open [file join $reports summary.txt] w]
puts $summary "top $top"
puts $summary "instances [llength [get_cells -hierarchical *]]"
puts $summary "blocks [expr {[llength $::env(FLAT_PARTS)] / 2}]"
puts $summary "unannotated_drivers [llength $missing]"
puts $summary "unloaded_drivers $dangling"
puts $summary "registers $registers"
puts $summary "unclocked_registers [llength $unclocked]"
puts $summary "endpoints $endpoints"
puts $summary "setup_endpoints $timed_setup"
puts $summary "hold_endpoints $timed_hold"
dict for {name value} $figures {
  puts $summary "$name $value"
}
puts $summary "failures [llength $failures]"
close $summary

# worst paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > [file join $reports hold.rpt]
if {[llength $missing]} {
  set list [open [file join $reports unannotated.txt] w]
  puts $list [join $missing \n]
  close $list
}
if {[llength $unclocked]} {
  set list [open [file join $reports unclocked.txt] w]
  puts $list [join $unclocked \n]
  close $list
}

finish
