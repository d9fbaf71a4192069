source [file join [file dirname [info script]] geometry.tcl]

# notch
# the north-east quarter belongs to the weight-buffer partition, so no cell,
# pin or wire of this block may enter it
set notch [lmap value [list $half $half $side $side] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$notch

# the weight pins end on the notch's edges, M4 pins on its west edge and M3
# pins on its south edge, and an obstruction that touches a pin is a short
# to the router. on those layers the obstruction stands 0.1 um back from the
# edge, which no wire of that layer's direction can run along.
set pin_gap [expr {round(0.1 * $dbu)}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lassign $notch x0 y0 x1 y1
  switch [$layer getName] {
    M4 { incr x0 $pin_gap }
    M3 { incr y0 $pin_gap }
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# rows that reach into the notch stop at its west edge; so does the row
# below its south edge, whose top rail would lie on the edge, and the row
# below that one. the weight pins on the notch's south edge sit on M3 right
# above that row's top rail, so the grid can drop no via onto the rail under
# them, and cells there drew 2.3% of static drop from 30 um of unfed rail.
lassign $notch notch_x notch_y
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y - $row_dbu || [$box xMax] <= $notch_x} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# scan flops, before the regions take their members
source [file join [file dirname [info script]] scan_swap.tcl]

# placement regions
# each group's distribution stages sit in a strip of the arm that its tiles'
# inputs face, and its spine stages in a strip of the arm beside their
# outputs. a region keeps every other cell out, so the strips stay narrow:
# regions that filled the arms left the hub's units and all repair buffers
# only the hub square and the tiles' channels, which then overflowed.
set low [expr {$half - $arm}]
set high [expr {$half + $arm}]
set fence $::env(TOP_FENCE_UM)
set boxes [dict create \
  u_dist_group0 [list 0 [expr {$high - $fence}] $low $high] \
  u_dist_group1 [list 0 $low $low [expr {$low + $fence}]] \
  u_dist_group2 [list $high $low $side [expr {$low + $fence}]] \
  u_spine_group0 [list $low $high [expr {$low + $fence}] $side] \
  u_spine_group1 [list $low 0 [expr {$low + $fence}] $low] \
  u_spine_group2 [list [expr {$high - $fence}] 0 $high $low]]

dict for {name box} $boxes {
  set members [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] "^$name\[./\]"]
  if {![llength $members]} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
  puts "region $name: [llength $members] cells in $box"
}
