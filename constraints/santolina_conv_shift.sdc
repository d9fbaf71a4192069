# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# shift mode: chains shifting, reset synchronizers bypassed, scan outputs on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# activation stream
set_input_delay {*}$core -max 470 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 470 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# weight stream
set_input_delay {*}$core -max 330 [get_ports {wgt_valid wgt_tile[*] wgt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wgt_valid wgt_tile[*] wgt_data[*]}]
set_output_delay {*}$core -max 330 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# output stream
set_input_delay {*}$core -max 425 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 425 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]

# replay and fault
set_input_delay {*}$core -max 470 [get_ports replay_ready]
set_input_delay {*}$core -min 0 [get_ports replay_ready]
set_output_delay {*}$core -max 470 [get_ports {replay_valid replay_block[*] fault}]
set_output_delay {*}$core -min 0 [get_ports {replay_valid replay_block[*] fault}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains
# the last chain of every tile and the top's chain 160 run on ring_clk
set ring_chains {160}
for {set tile 0} {$tile < 12} {incr tile} {
  lappend ring_chains [expr {12 * $tile + 11}]
}
set core_chains {}
for {set chain 0} {$chain < 161} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_chains $chain
  }
}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set ring_scan_in [get_ports [lmap chain $ring_chains { format {scan_in[%d]} $chain }]]
set ring_scan_out [get_ports [lmap chain $ring_chains { format {scan_out[%d]} $chain }]]

# shift data, budgeted like the ring
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# asynchronous resets
# each reset asserts at any time, gates its domain's control outputs at once
# and releases through its synchronizer, so it is bounded to one period of
# its own clock, output delay included
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# the same for the ring reset
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the clocks are asynchronous and every crossing ends in a two-flop
# synchronizer or in data held behind one, so it is bounded to one core period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring into the core
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# nor from the ring into the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
