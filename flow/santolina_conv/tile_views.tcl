# one corner a session: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold at the top
set corner $::env(TILE_CORNER)
set views $::env(TILE_VIEWS_DIR)

read_db $::env(TILE_ODB)
foreach file $::env(TILE_LIB_FILES) {
  read_liberty $file
}

# the tile's constraints without set_driving_cell, whose cell would be
# counted into every arc of the model
read_sdc $::env(TILE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the model carries the tile's own insertion delay, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name conv_tile_$corner $views/conv_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/conv_tile.lef
}
