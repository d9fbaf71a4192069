set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

read_db $::env(VIEW_DATABASE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(VIEW_RC)

# asap7 has one set of extraction rules, so the three corners' parasitics are equal
# release 1.6: extracted as sign-off extracts them
source [file join [file dirname [info script]] ../common/open_extraction.tcl]
if {[open_extraction_set]} {
  open_extraction $views/santolina_conv_$corner.spef
} else {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $views/santolina_conv_$corner.spef
}
read_spef $views/santolina_conv_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name santolina_conv_$corner $views/santolina_conv_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/santolina_conv.lef

  # the abstract obstructs each used layer over the whole die, notch included,
  # and the notch belongs to the weight-buffer partition. each such
  # obstruction becomes the two rectangles of the L.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set half [expr {$side / 2}]
  set die [format "RECT  0 0 %g %g ;" $side $side]
  set south [format "RECT  0 0 %g %g ;" $side $half]
  set west [format "RECT  0 %g %g %g ;" $half $half $side]
  set file [open $views/santolina_conv.lef]
  set text [read $file]
  close $file
  set lines {}
  set count 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq $die} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      lappend lines "$indent$south" "$indent$west"
      incr count
    } else {
      lappend lines $line
    }
  }
  if {$count == 0} {
    error "no obstruction over the whole die in the abstract"
  }
  set file [open $views/santolina_conv.lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "abstract: $count obstructions cut to the L"
}
