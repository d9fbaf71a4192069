read_db $::env(BRANCH_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# one branch: the clock buffers and inverters below a root net down to the
# registers and the next clock gates
proc walk {net} {
  set buffers 0
  set sinks {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_gate $inst]} {
        lappend gates $inst
      } elseif {$pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sinks $inst
      } else {
        incr buffers
        lappend queue [output_net $inst]
      }
    }
  }
  list $buffers $sinks $gates
}

set out [open $::env(BRANCH_OUT) w]
puts $out "branch\tgate_x_um\tgate_y_um\tbuffers\tsinks\tsink_width_um\tsink_height_um\tcentroid_x_um\tcentroid_y_um\tgate_to_centroid_um"
set roots {}
foreach name $::env(BRANCH_CLOCKS) {
  lappend roots [list $name [[$block findBTerm $name] getNet] NULL]
}
while {[llength $roots]} {
  set roots [lassign $roots root]
  lassign $root name net gate
  lassign [walk $net] buffers sinks gates
  foreach next $gates {
    lappend roots [list [$next getName] [output_net $next] $next]
  }
  set xs [lmap inst $sinks {lindex [center $inst] 0}]
  set ys [lmap inst $sinks {lindex [center $inst] 1}]
  if {![llength $sinks]} {
    set xs 0
    set ys 0
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / max(1, [llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / max(1, [llength $ys])}]
  if {$gate eq "NULL"} {
    set gx ""
    set gy ""
    set distance ""
  } else {
    lassign [center $gate] gx gy
    set distance [format %.1f [expr {abs($gx - $cx) + abs($gy - $cy)}]]
    set gx [format %.1f $gx]
    set gy [format %.1f $gy]
  }
  puts $out [join [list $name $gx $gy $buffers [llength $sinks] \
    [format %.1f [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [format %.1f [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
    [format %.1f $cx] [format %.1f $cy] $distance] \t]
}
close $out
