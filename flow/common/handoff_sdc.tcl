foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# the port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_OUT)
set referenced [file rootname $out]_referenced.sdc
write_sdc -no_timestamp $referenced

# one command a line, comments dropped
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

# early or late arrival of the clock's rising edge at a register clock pin
proc tree_arrival {pin_name clock_name side} {
  set clock [get_clocks $clock_name]
  set rise [lindex [$clock waveform] 0]
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock_name} {
      lappend found [expr {[$path arrival] - $rise}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $clock_name edge reaches $pin_name"
  }
  sta::time_sta_ui [tcl::mathfunc::$side {*}$found]
}

# a delay against a register clock pin becomes one against the clock's edge:
# the pin's arrival on the delay's own side (early for -min, late for -max) is
# added to an input delay and taken from an output delay. that is how OpenSTA
# counts a reference pin. the place-and-route tool's timer takes the early
# arrival for an output's setup and the late one for its hold, with
# reconvergence credit, which would hand off outputs tighter by the spread
# between the two arrivals, about 45 ps in the tile.
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set handoff {}
set resolved {}
foreach command [read_commands $referenced] {
  if {![regexp $pattern $command -> name value before pin after]} {
    lappend handoff $command
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock] || [string match "*-clock_fall*" $command]} {
    error "unexpected form: $command"
  }
  set port [lindex [regexp -inline {\[get_ports \{([^\}]+)\}\]} $after] 1]
  set sides [lmap side {min max} { if {![regexp " -${side}( |\$)" $before]} continue; set side }]
  set both [expr {![llength $sides]}]
  if {$both} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [tree_arrival $pin $clock $side]
    set plain [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set words [expr {$both ? "$before -$side -add_delay" : $before}]
    lappend handoff [format "%s %.4f %s %s" $name $plain $words $after]
    lappend resolved [list $name $port $clock $side $value $pin [format %.4f $arrival] [format %.4f $plain]]
  }
}

# a bound with -ignore_clock_latency drops the reference pin's arrival from an
# output delay, but cannot drop it from a plain value, so a port whose output
# delay such a bound reaches gets a bound of its own with the arrival taken off
set arrivals {}
foreach entry $resolved {
  lassign $entry name port clock side value pin arrival plain
  if {$name eq "set_output_delay"} {
    dict lappend arrivals $port $side $arrival
  }
}
proc bound_reaches {side words port} {
  set ends [eval [list find_timing_paths -path_delay $side -group_path_count 1] $words [list -through [get_ports $port]]]
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

set bounds {}
foreach command [lsearch -all -inline -regexp $handoff {^set_(max|min)_delay -ignore_clock_latency }] {
  regexp {^set_(max|min)_delay -ignore_clock_latency (.*) (\S+)$} $command -> side words value
  dict for {port times} $arrivals {
    if {![dict exists $times $side] || ![bound_reaches $side $words $port]} continue
    if {![regexp {^-from (\[.*\])$} $words -> from] || [regexp {get_clocks| -} $from] || [llength [dict get $times $side]] > 1} {
      error "cannot carry over to $port: $command"
    }
    set starts [lmap start [concat {*}[eval list $from]] { get_full_name $start }]
    set names [lmap start $starts { if {![bound_reaches $side "-from [list [get_ports $start]]" $port]} continue; set start }]
    lappend bounds [format "set_%s_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.4f" \
      $side $names $port [expr {$value - [dict get $times $side]}]]
  }
}

set channel [open $out w]
puts $channel "# port delays resolved against the routed clock tree at the slow corner, in ps"
puts $channel [join [concat $handoff $bounds] \n]
close $channel

set channel [open [file rootname $out]_delays.tsv w]
puts $channel [join {command port clock side budget reference_pin reference_arrival plain} \t]
foreach entry $resolved {
  puts $channel [join $entry \t]
}
close $channel

# checks of the written file
set failures {}
set channel [open $out]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|proc)\M} $text -> word]} {
  lappend failures "the hand-off constraints hold a $word command"
}
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff -reference_pin} {
  if {[string first $word $text] >= 0} {
    lappend failures "the hand-off constraints contain '$word'"
  }
}

# the same commands as the mode's constraints, port delays aside, and as many
# port delays. the bounds of their own are counted apart
set before [read_commands $referenced]
set after [read_commands $out]
set kinds {
  clocks create_clock
  uncertainties set_clock_uncertainty
  derates set_timing_derate
  "case analysis" set_case_analysis
  "false paths" set_false_path
  "max delays" set_max_delay
  "min delays" set_min_delay
  multicycles set_multicycle_path
  groups set_clock_groups
  "input delays" set_input_delay
  "output delays" set_output_delay
  drivers set_driving_cell
  loads set_load
}
set after [lmap command $after { if {$command in $bounds} continue; set command }]
foreach {kind command} $kinds {
  set old [lsearch -all -inline -glob $before "$command *"]
  set new [lsearch -all -inline -glob $after "$command *"]
  puts [format "%-14s %5d %5d" $kind [llength $old] [llength $new]]
  if {[llength $old] != [llength $new]} {
    lappend failures "$kind: [llength $old] in the mode's constraints, [llength $new] handed off"
  } elseif {$command ni {set_input_delay set_output_delay} && [lsort $old] ne [lsort $new]} {
    lappend failures "$kind differ from the mode's constraints"
  }
}
set others [lsearch -all -inline -not -regexp $before {^(set_input_delay|set_output_delay) }]
if {[lsort $others] ne [lsort [lsearch -all -inline -not -regexp $after {^(set_input_delay|set_output_delay) }]]} {
  lappend failures "the commands other than port delays differ from the mode's constraints"
}

# an input's plain delay is the arrival that the timer gave the port, where
# the port is not held by case analysis
foreach entry $resolved {
  lassign $entry name port clock side value pin arrival plain
  set port_pin [sta::get_port_pin [get_ports $port]]
  if {$name ne "set_input_delay" || [sta::pin_sim_logic_value $port_pin] in {0 1}} continue
  set vertex [lindex [$port_pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { (\S+) \^ } [$path tag] -> name] && $name eq $clock} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $times] || abs([tcl::mathfunc::$side {*}$times] - $plain) > 0.001} {
    lappend failures "$port $side: the timer has [join $times ,] ps, the hand-off $plain ps"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "HANDOFF SDC FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
foreach bound $bounds {
  puts "bound of its own: $bound"
}
puts "hand-off constraints: [llength $resolved] port delays resolved, [llength [lsort -unique [lmap entry $resolved {lindex $entry 5}]]] reference pins, [llength $bounds] bounds of their own"
