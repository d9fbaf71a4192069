set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

proc read_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

set budget_commands {at_mean_arrival mean_clock_arrival}
foreach command $budget_commands {
  if {[info commands $command] ne ""} {
    fail "$command is defined before the constraints are read"
  }
}
set commands [read_commands $check_sdc]
foreach word {source proc} {
  if {[llength [lsearch -all -glob $commands "$word *"]]} {
    fail "the constraints hold a $word command"
  }
}

foreach lib $check_libs {
  read_liberty $lib
}
read_verilog $check_netlist
link_design $check_level
read_spef $check_spef
if {[catch {read_sdc $check_sdc} message]} {
  fail "the constraints do not read: $message"
}
foreach command $budget_commands {
  if {[info commands $command] ne ""} {
    fail "$command is defined after the constraints are read"
  }
}
if {[namespace exists ::clock_arrival]} {
  fail "the constraints load the clock arrival procedures"
}

# constraints as the timer holds them, against the file. the timer keeps
# times as single floats, so a value may come back 0.0001 ps off
proc number_templates {commands} {
  set templates {}
  foreach command $commands {
    set numbers [regexp -all -inline { -?\d+\.\d+(?= |$)} $command]
    regsub -all { -?\d+\.\d+(?= |$)} $command { #} template
    dict lappend templates $template [lmap number $numbers { string trim $number }]
  }
  return $templates
}

set read_back [file rootname $check_report]_read.sdc
write_sdc -no_timestamp $read_back
set held [read_commands $read_back]
set written [number_templates $commands]
set timed [number_templates $held]
set differ 0
if {[lsort [dict keys $written]] ne [lsort [dict keys $timed]]} {
  fail "the timer holds [llength $held] commands, the file [llength $commands], and they differ by more than their values"
} else {
  dict for {template values} $written {
    foreach old [lsort $values] new [lsort [dict get $timed $template]] {
      foreach a $old b $new {
        if {abs($a - $b) > 0.001} {
          incr differ
        }
      }
    }
  }
}
if {$differ} {
  fail "$differ values of the file are held otherwise by the timer"
}
foreach {kind pattern} {
  clocks create_clock uncertainties set_clock_uncertainty derates set_timing_derate
  "case analysis" set_case_analysis exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
  "input delays" set_input_delay "output delays" set_output_delay
} {
  set count 0
  foreach command $pattern {
    incr count [llength [lsearch -all -glob $held "$command *"]]
  }
  puts [format "%-14s %5d" $kind $count]
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "[get_name $clock] is not propagated"
  }
}

# worst slack of each port group, from the worst path to every endpoint.
# a group is the port name up to its first underscore, or its second for the
# ring ports, and an input counts where it starts an endpoint's worst path
proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  regexp {^(ring_[a-z]+|[a-z]+)} $name group
  return $group
}

set worst {}
foreach {check side} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set keys {}
    if {[$start is_top_level_port]} {
      lappend keys [list input [port_group [get_full_name $start]] $check]
    }
    if {[$finish is_top_level_port]} {
      lappend keys [list output [port_group [get_full_name $finish]] $check]
    }
    foreach key $keys {
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $start] [get_full_name $finish]]
      }
    }
  }
}
if {![dict size $worst]} {
  fail "no path starts or ends at a port"
}

set report [open $check_report w]
puts $report [join {direction group check slack_ps startpoint endpoint} \t]
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 -decreasing [dict keys $worst]]]] {
  lassign [dict get $worst $key] slack start finish
  puts $report [join [concat $key [format %.4f $slack] $start $finish] \t]
}
close $report

foreach failure $failures {
  puts "HANDOFF CHECK FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "hand-off check passed: $check_sdc reads without the sign-off procedures, [dict size $worst] port group slacks in $check_report"
