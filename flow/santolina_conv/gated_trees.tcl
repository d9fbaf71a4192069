# the trees behind the clock gates are built first, and the main trees then
# balance each gate by the latency of its own tree. built in one pass, the
# wide gated registers (the weight and activation stages) came 250 ps after
# the rest, and hold repair could not close the difference.
set_dont_use $::env(DONT_USE_CELLS)

# gate copies, and buffers on the enables that now reach them
source [file join [file dirname [info script]] gate_clones.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

# trees behind the gates
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
puts "gated clock nets: [llength $gated]"
clock_tree_synthesis {*}$::env(TOP_GATED_CTS_ARGS) -clk_nets $gated
