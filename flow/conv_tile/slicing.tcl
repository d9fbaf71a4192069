# data enters on the south edge, so each channel gets a band of the core with
# its weights at the bottom and its accumulator bank above the multipliers and
# adder tree, which the placer puts between them. the east strip is left to the
# requantizer, the output buffer and the ring.

# the flow sources hooks inside a procedure, so shared state lives in a namespace
namespace eval slicing {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable core_x [$core xMin]
  variable core_y [$core yMin]
  variable core_w [expr {[$core xMax] - $core_x}]
  variable core_h [expr {[$core yMax] - $core_y}]

  # share of the core width for the four channel bands
  variable datapath_share 0.76
  variable channels 4
  variable rows {}
  variable taken {}
  variable sites {}
}

# rows, and the cells already fixed in them (taps)
namespace eval slicing {
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  variable row_height [[[lindex $rows 0 1] getSite] getHeight]
  variable site_width [[[lindex $rows 0 1] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc slicing::free_at {y x0 x1} {
  variable taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# puts one flop at the free site nearest to (x, row), on the row's orientation
proc slicing::place_flop {inst x row_index} {
  variable rows
  if {$row_index >= [llength $rows]} {
    utl::error FLW 932 "[$inst getName] falls above the core, in row $row_index"
  }
  variable taken
  variable core_x
  variable site_width
  variable sites
  variable dbu
  lassign [lindex $rows $row_index] y row
  set width [[$inst getMaster] getWidth]
  set x [expr {$core_x + (($x - $core_x) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    set left [expr {$x + $shift}]
    set bounds [[$row getBBox] xMin]
    if {$left < $bounds || $left + $width > [[$row getBBox] xMax]} {
      continue
    }
    if {[free_at $y $left [expr {$left + $width}]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $left [expr {$left + $width}]]
      lappend sites [list [$inst getName] [expr {double($left) / $dbu}] [expr {double($y) / $dbu}]]
      return
    }
  }
  utl::error FLW 930 "no free site for [$inst getName] near row $row_index"
}

proc slicing::row_at {share} {
  variable core_y
  variable core_h
  variable row_height
  variable rows
  set index [expr {int(($core_y + $share * $core_h - [lindex $rows 0 0]) / $row_height)}]
  expr {max(0, min($index, [llength $rows] - 1))}
}

proc slicing::column_x {band columns column} {
  variable core_x
  variable core_w
  variable datapath_share
  variable channels
  set band_w [expr {$core_w * $datapath_share / $channels}]
  expr {int($core_x + $band * $band_w + ($column + 0.5) * $band_w / $columns)}
}

# flops of each family, by the indices in their names
set families {
  weights      {^u_weights\.g_buffer\[(\d+)\]\.g_channel\[(\d+)\]\.g_input\[(\d+)\]\.weight_q\[(\d+)\]}
  accumulators {^u_accumulators\.g_slot\[(\d+)\]\.g_bank\[(\d+)\]\.acc_q\[(\d+)\]}
  slot_sum     {^u_slot_sum\.sum_q\[(\d+)\]}
}
set members {}
foreach inst [$slicing::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {family pattern} $families {
    set indices [lrange [regexp -inline $pattern $name] 1 end]
    if {[llength $indices]} {
      dict lappend members $family [list $inst {*}$indices]
      break
    }
  }
}
foreach {family pattern} $families {
  if {![dict exists $members $family]} {
    utl::error FLW 931 "no $family flops match $pattern"
  }
}

# the number of values that each index takes in a family
proc slicing::extent {members position} {
  set largest 0
  foreach member $members {
    set largest [expr {max($largest, [lindex $member $position])}]
  }
  expr {$largest + 1}
}

# weights: a column for each bit, a row for each buffer and input, at the south edge
set weights [dict get $members weights]
set inputs [slicing::extent $weights 3]
set weight_bits [slicing::extent $weights 4]
set weight_row [slicing::row_at 0.03]
foreach member $weights {
  lassign $member inst buffer channel input bit
  slicing::place_flop $inst [slicing::column_x $channel $weight_bits $bit] [expr {$weight_row + $buffer * $inputs + $input}]
}

# accumulators: the bits of a bank in four tiers of columns, a row for each slot
set banks [dict get $members accumulators]
set slots [slicing::extent $banks 1]
set tier_bits [expr {([slicing::extent $banks 3] + 3) / 4}]
set bank_row [slicing::row_at 0.56]
foreach member $banks {
  lassign $member inst slot channel bit
  set tier [expr {$bit / $tier_bits}]
  slicing::place_flop $inst [slicing::column_x $channel $tier_bits [expr {$bit % $tier_bits}]] [expr {$bank_row + $tier * ($slots + 2) + $slot}]
}

# slot sum: one column in bit order at the west side of the east strip
set sum_x [expr {int($slicing::core_x + ($slicing::datapath_share + 0.03) * $slicing::core_w)}]
foreach member [dict get $members slot_sum] {
  lassign $member inst bit
  slicing::place_flop $inst $sum_x [expr {$bank_row + $bit}]
}

set file [open $::env(RESULTS_DIR)/slicing_sites.tsv w]
puts $file "instance\tx_um\ty_um"
foreach site $slicing::sites {
  puts $file [format "%s\t%.3f\t%.3f" {*}$site]
}
close $file
foreach family [dict keys $members] {
  puts "slicing: [llength [dict get $members $family]] $family flops fixed"
}
