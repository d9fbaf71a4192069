# Santolina-CONV top level (santolina_conv): targets of the specification
kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

# core clock, functional mode: 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# register ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# weight stream, from the partition across the notch
[[timing.port]]
name = ["wgt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# activation stream
[[timing.port]]
name = ["act_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# output stream
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# replay request and fault line
[[timing.port]]
name = ["replay_*", "fault"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register ring data, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan data in shift mode, budgeted like the ring: 40% of the 10 ns shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port: a mid-size driver and a 10 fF load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the top routes signals on M1 to M7; M8 and M9 carry only the power grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2% of the 3% static drop per rail; each tile takes the other 1%
[limits]
ir_drop_pct = 2.0

# sustained workload at K = 576: cycles per block within K*S/8 + 5*S + 9
[[goal]]
figure = "bench_depth"
min = 576
max = 576

[[goal]]
figure = "bench_slots"
min = 14
max = 18

[[goal]]
figure = "block_cycles_over_bound"
value = "bench_block_cycles - (bench_depth * bench_slots / 8 + 5 * bench_slots + 9)"
max = 0

# check verdict within S + 9 cycles of the block's last accumulate
[[goal]]
figure = "verdict_cycles_over_bound"
value = "bench_verdict_cycles - (bench_slots + 9)"
max = 0

# outline of the frozen RTL: the bounding box of the L, 386.64 um square,
# four 82.08 um tiles a side with their channels and the spine
[[goal]]
figure = "die_area_um2"
max = 149490.5
