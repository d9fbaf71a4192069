# worst setup slack at the slow corner and worst hold slack at the fast corner
# of every port that has a clocked path, in ps, with the end of each worst
# path; a port without a path of a kind gets a dash
proc port_worst_path {port direction side corner} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $through $port -path_delay $side -corner $corner -format end -digits 2
  }
  set worst ""
  set end "-"
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end $endpoint
      }
    }
  }
  if {$worst eq ""} {
    if {![string match "*No paths found*" $text]} {
      error "port_worst_path: unparsed report for [get_full_name $port]: $text"
    }
    return [list - -]
  }
  return [list $worst $end]
}

proc report_port_slack {file {hold_corner fast} {setup_corner slow}} {
  set out [open $file w]
  puts $out [join {port direction setup_ps setup_end hold_ps hold_end} \t]
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [list [get_full_name $port] input $port]
  }
  foreach port [all_outputs] {
    lappend ports [list [get_full_name $port] output $port]
  }
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name direction port
    set setup [port_worst_path $port $direction max $setup_corner]
    set hold [port_worst_path $port $direction min $hold_corner]
    puts $out [join [concat $name $direction $setup $hold] \t]
  }
  close $out
}
