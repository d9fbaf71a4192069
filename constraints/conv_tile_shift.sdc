# times in ps, capacitance in fF

# core clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# scan_en is high while the chains shift, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, which enables the scan outputs and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# core ports
# every core input comes from a distribution flop and every output goes to a
# spine flop, so 70% of the period belongs to the top's wire
set core_clock [at_mean_arrival clk]
set core_outside [expr {0.7 * $clk_period}]
set core_inputs [get_ports {rst_n act_* ctl_* wgt_* scan_en test_mode}]
set core_outputs [get_ports {sum_* res_valid res_error res_staged out_*}]
set_input_delay {*}$core_clock -max $core_outside $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# the top clocks its distribution flops after the tile's registers, so core
# data reaches the tile at least 69 ps after their mean arrival at the fast
# corner. a layout that sets TILE_INPUT_MIN_PCT counts on that share of the
# functional period, rounded down to 0.1 ps, in shift too, and leaves the rest of the hold check to the top.
if {[info exists ::env(TILE_INPUT_MIN_PCT)]} {
  set func_period 943
  if {[info exists ::env(CLK_PERIOD_PS)]} {
    set func_period $::env(CLK_PERIOD_PS)
  }
  set core_inside [expr {$::env(TILE_INPUT_MIN_PCT) / 100.0 * $func_period}]
  set core_inside [expr {floor($core_inside * 10) / 10}]
  set_input_delay {*}$core_clock -min $core_inside [get_ports {rst_n act_* ctl_* wgt_*}]
}
set_output_delay {*}$core_clock -max $core_outside $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# scan chains on the core clock, all but the last
set scan_outside 4000
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $scan_outside $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_outside $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# ring ports, with the tile's address and the last scan chain
set ring_clock [at_mean_arrival ring_clk]
set ring_outside 4000
set ring_inputs [concat [get_ports {ring_rst_n tile_id* ring_in_*}] [get_ports "scan_in\[$ring_chain\]"]]
set ring_outputs [concat [get_ports ring_out_*] [get_ports "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clock crossings
# the clocks are asynchronous. staged parameters and the lock pass from the
# ring to the core, and residue events from the core to the ring, each through
# a synchronizer or behind a synchronized qualifier, so one core period bounds
# the skew between the bits of a crossing and hold has no meaning across it.
# ring to core: bounded by one core period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# ring to core: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring: bounded by one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# core to ring: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
