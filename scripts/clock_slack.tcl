# clock arrival at every register of a clock, at each loaded corner, in ps,
# as the port budgets measure it (the mean-arrival procedures that the
# constraints source)
proc report_sink_arrivals {file clock} {
  set sinks [::clock_arrival::sinks $clock]
  set out [open $file w]
  puts $out [join {clock corner pin arrival_ps} \t]
  set count 0
  dict for {corner arrivals} $sinks {
    dict for {pin time} $arrivals {
      puts $out [join [list $clock $corner [get_full_name $pin] [format %.3f $time]] \t]
      incr count
    }
  }
  close $out
  if {!$count} {
    error "report_sink_arrivals: no register of $clock"
  }
  puts "sink arrivals of $clock: $count"
}

# worst hold slack at the fast corner of each named end, in ps
proc report_end_slack {ends_file file {corner fast}} {
  set handle [open $ends_file]
  set ends [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  set out [open $file w]
  puts $out [join {end hold_ps start} \t]
  foreach name $ends {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
    if {$pin eq ""} {
      error "report_end_slack: no pin $name"
    }
    with_output_to_variable text {
      report_checks -to $pin -path_delay min -corner $corner -format end -digits 3
    }
    set worst ""
    foreach line [split $text \n] {
      if {[regexp {^(\S+) .*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      error "report_end_slack: unparsed report for $name: $text"
    }
    puts $out [join [list $name $worst -] \t]
  }
  close $out
  puts "end slacks: [llength $ends]"
}
