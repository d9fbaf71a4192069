source [file join [file dirname [info script]] geometry.tcl]

# notch
# the north-east quarter belongs to the weight-buffer partition, so no cell,
# pin or wire of this block may enter it
set notch [lmap value [list $half $half $side $side] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# rows that reach into the notch stop at its west edge; so does the row
# below its south edge, whose top rail would lie on the edge
lassign $notch notch_x notch_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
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
# each group's distribution stages sit in the arm that its tiles' inputs
# face, and its spine stages in the arm beside their outputs; the hub square
# at the notch corner stays free for the sequencer and the checksum lane
set low [expr {$half - $arm}]
set high [expr {$half + $arm}]
set boxes [dict create \
  u_dist_group0 [list 0 $half $low $high] \
  u_dist_group1 [list 0 $low $low $half] \
  u_dist_group2 [list $high $low $side $half] \
  u_spine_group0 [list $low $high $half $side] \
  u_spine_group1 [list $low 0 $half $low] \
  u_spine_group2 [list $half 0 $high $low]]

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
