set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free during repair, so that the shift paths into the scan
# inputs get hold buffers; sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]

# the functional constraints leave the scan inputs without a hold check, so
# the shift budgets of the scan ports are added here for hold repair alone:
# the last chain of every tile and the top's last chain run on ring_clk
unset_path_exceptions -hold -from [get_ports scan_in*]
set chains [llength [get_ports scan_in*]]
set ring_chains [list [expr {$chains - 1}]]
for {set tile 0} {$tile < 12} {incr tile} {
  lappend ring_chains [expr {12 * $tile + 11}]
}
set arrival(clk) [at_mean_arrival clk]
set arrival(ring_clk) [at_mean_arrival ring_clk]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain in $ring_chains ? "ring_clk" : "clk"}]
  set_input_delay {*}$arrival($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}
