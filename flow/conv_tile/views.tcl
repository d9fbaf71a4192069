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
  open_extraction $views/conv_tile_$corner.spef
} else {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $views/conv_tile_$corner.spef
}
read_spef $views/conv_tile_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name conv_tile_$corner $views/conv_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/conv_tile.lef
}
