set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# sign-off's reset and equivalence checks pair registers by name and value,
# so every register keeps its name and polarity, constant ones included
set_design_rules -same_polarity
# a register listed by the level takes the name of the wire that carries it
if {$::env(SYNTH_REGISTER_NAMES) ne ""} {
  set_register_policy -also $::env(SYNTH_REGISTER_NAMES) keep
} else {
  set_register_policy keep
}
set_keep_registers

# sources
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
link_design

# clock gates stay, also where their enable is constant
set gates [get_cells -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
  puts "clock gates kept: [llength $gates]"
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# share of the fastest flavour, which leaks most, checked before the netlist is written
set cells [llength [get_cells *]]
set slvt [llength [get_cells -quiet -filter "ref_name =~ *_SL" *]]
set share [expr {double($slvt) / $cells}]
set report [open $out/flavours.txt w]
puts $report [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $cells $slvt [expr {100 * $share}]]
close $report
if {$share > $::env(SYNTH_MAX_SLVT_SHARE)} {
  error [format "%.1f%% of the cells are SLVT, over %.0f%%" [expr {100 * $share}] [expr {100 * $::env(SYNTH_MAX_SLVT_SHARE)}]]
}

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v

