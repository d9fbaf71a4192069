# hooks are sourced inside a procedure, so these are made global for the
# procedures of the scripts that read them
global block tech dbu side half arm channel
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# die and spine, in microns
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half [expr {$side / 2.0}]
set arm $::env(TOP_ARM_UM)
set channel 10.0

set tile [[ord::get_db] findMaster conv_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
