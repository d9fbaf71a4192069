# core clock: 943 ps, or the speed grade's period in ps from CLK_PERIOD_PS
set clk_period 943
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode: no shift, reset synchronizers in use, scan outputs held low
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# scan_in is static in functional mode and reaches the tiles' chains without
# a register, so it is bounded like an asynchronous input to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_in*]
# no hold check on static scan data
set_false_path -hold -from [get_ports scan_in*]

# asynchronous resets
# each reset asserts at any time, gates its domain's control outputs at once
# and releases through its synchronizer, so it is bounded to one period of
# its own clock, output delay included
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# the same for the ring reset
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the clocks are asynchronous and every crossing ends in a two-flop
# synchronizer or in data held behind one, so it is bounded to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring into the core
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# nor from the ring into the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
