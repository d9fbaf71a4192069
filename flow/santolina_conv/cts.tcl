source [file join [file dirname [info script]] corners.tcl]

# the port delays count from the mean arrival at the registers, which exists
# only once the tree stands, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free during repair, so that the shift paths into the scan
# inputs get hold buffers; sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_corners 4_cts_before_repair

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_corners 4_cts
