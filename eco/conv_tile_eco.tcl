read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc register {name} {
  set inst [$::block findInst "u_requantizer.${name}\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "eco: no register u_requantizer.$name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# new cells start at their anchor and are legalized onto free sites later
proc add_cell {name master anchor connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    # scan enable and clock nets are held against repair, not against the change
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    if {$net ni $::touched} {
      lappend ::touched $net
    }
  }
  lappend ::added $inst
  return $inst
}

# the clock leaf and scan enable of the nearest register of a stage
proc stage_neighbour {stage anchor} {
  lassign [$anchor getLocation] x y
  set pattern [format {^u_requantizer\.[a-z_]+_%d(\\?\[[0-9]+\\?\])?\$_DFF_P_$} $stage]
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {$inst in $::added || ![regexp $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of stage $stage"
  }
  return $best
}

set touched {}
set added {}

# fill cells come out where the new cells go; their places are kept
set fillers {}
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master getName] ni $fill_masters} {
      lappend fill_masters [$master getName]
    }
  }
}
remove_fillers
puts $report "fill\tremoved_for_placement\t[llength $fillers]"

set_routing_layers -signal M2-M5
source $::env(ECO_GLOBAL_ROUTE_SETTINGS)
global_route -start_incremental

# registers that the change reads and writes
set flip [register flip_5]
set expected_6 [register expected_6\[0\]]
set expected_7 [register expected_7\[0\]]
set total_7 [register total_7\[0\]]
set offset_sum_9 [register offset_sum_9\[0\]]
set result_10 [register result_10\[0\]]
set flip_n [pin_net $flip QN]
for {set bit 0} {$bit < 6} {incr bit} {
  set code_n($bit) [pin_net [register flip_bit_5\[$bit\]] QN]
}

# code decode at stage 5 from the flops' inverted outputs: flip & code == 0b1011xx
foreach bit {0 1 2} {
  set code($bit) [new_net eco_code_$bit]
  add_cell eco_code_inv_$bit INVx1_ASAP7_75t_R $flip [list A $code_n($bit) Y $code($bit)]
}
set flip_high [new_net eco_flip_high]
add_cell eco_flip_high_nor NOR3x1_ASAP7_75t_R $flip [list A $flip_n B $code_n(5) C $code_n(3) Y $flip_high]
set flip_group [new_net eco_flip_group]
add_cell eco_flip_group_and AND3x1_ASAP7_75t_R $flip [list A $flip_high B $code_n(4) C $code(2) Y $flip_group]
foreach {step select} {check {n n} round {n t} zero {t n} clamp {t t}} {
  lassign $select high low
  set b [expr {$high eq "n" ? $code_n(1) : $code(1)}]
  set c [expr {$low eq "n" ? $code_n(0) : $code(0)}]
  set request($step) [new_net eco_${step}_request]
  add_cell eco_${step}_decode AND3x1_ASAP7_75t_R $flip [list A $flip_group B $b C $c Y $request($step)]
}

# flag registers, carried with the entry from stage 6 to the stage of the flip
set flag_plan {
  check_flip_6 6 check 0 expected_6
  round_flip_6 6 round 0 total_7
  zero_flip_6  6 zero  0 offset_sum_9
  zero_flip_7  7 zero  1 offset_sum_9
  zero_flip_8  8 zero  1 offset_sum_9
  clamp_flip_6 6 clamp 0 result_10
  clamp_flip_7 7 clamp 1 result_10
  clamp_flip_8 8 clamp 1 result_10
  clamp_flip_9 9 clamp 1 result_10
}
set scan_from $flip_n
set scan_to [$flip_n getITerms]
# each flag sits beside the register of its own stage that lies nearest the
# flipped register, on that register's clock leaf, so that no leaf gains a
# long branch; only data runs to the flip
foreach {name stage step chained target_name} $flag_plan {
  set neighbour [stage_neighbour $stage [set $target_name]]
  if {$chained} {
    set d [new_net eco_${name}_d]
    add_cell eco_${name}_inv INVx1_ASAP7_75t_R $neighbour [list A $flag_n($step) Y $d]
  } else {
    set d $request($step)
  }
  # the stage 9 leaf takes the clock about 30 ps after the stage 8 leaf, and
  # the scan link between them kept only 3.2 ps of hold at the fast corner
  if {$name eq "clamp_flip_9"} {
    set delayed [new_net eco_${name}_si]
    add_cell eco_${name}_hold BUFx2_ASAP7_75t_R $neighbour [list A $scan_from Y $delayed]
    set scan_from $delayed
  }
  set q [new_net eco_${name}_qn]
  set flop [add_cell "u_requantizer.${name}\$_DFF_P_" SDFHx1_ASAP7_75t_R $neighbour \
    [list D $d CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] SI $scan_from QN $q]]
  puts $report "clock\t$name\t[[pin_net $neighbour CLK] getName]\t[$neighbour getName]"
  set flag_n($step) $q
  set scan_from $q
}

# the chain from flip_5 now runs through the nine flags to its old successor
set successor ""
foreach iterm $scan_to {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    set successor $iterm
  }
}
if {$successor eq ""} {
  error "eco: flip_5 drives no scan input"
}
$successor disconnect
$successor connect $scan_from
puts $report "scan\t[[$successor getInst] getName]\tSI\tfrom\tclamp_flip_9"

# flips into the data registers' D pins, and into the product compare only
proc flip_into {name register pin flag_n anchor} {
  set iterm [$register findITerm $pin]
  set old [$iterm getNet]
  set new [new_net eco_${name}_flipped]
  $iterm disconnect
  $iterm connect $new
  lappend ::touched $old
  add_cell eco_${name}_flip XNOR2x1_ASAP7_75t_R $anchor [list A $old B $flag_n Y $new]
}

flip_into total_7 $total_7 D $flag_n(round) $total_7
flip_into offset_sum_9 $offset_sum_9 D $flag_n(zero) $offset_sum_9
flip_into result_10 $result_10 D $flag_n(clamp) $result_10

# expected_6[0] also feeds expected_7[0] through one gate, which keeps the true value
set expected_n [pin_net $expected_6 QN]
set keep_driver [[[pin_net $expected_7 D] getFirstOutput] getInst]
set compare [new_net eco_expected_6_flipped]
set moved 0
foreach iterm [$expected_n getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $expected_6 || $inst eq $keep_driver || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  $iterm disconnect
  $iterm connect $compare
  puts $report "compare\t[$inst getName]\t[[$iterm getMTerm] getName]"
  incr moved
}
if {$moved == 0} {
  error "eco: no compare load on expected_6\[0\]"
}
lappend touched $expected_n
add_cell eco_expected_6_flip XNOR2x1_ASAP7_75t_R $expected_6 [list A $expected_n B $flag_n(check) Y $compare]

global_connect

# only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report "cell\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "net\t[$net getName]"
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -droute_end_iter 64 -verbose 1

# fill: the old cells where nothing new stands, new ones in the gaps
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  foreach inst $added {
    set box [$inst getBBox]
    lassign [$inst getLocation] ax ay
    if {$ay == $y && $x < [$box xMax] && $x + $width > [$box xMin]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
puts $report "fill\trestored\t$restored"
puts $report "fill\tnot_restored\t[expr {[llength $fillers] - $restored}]"

close $report
write_db $::env(ECO_DATABASE)
