# Santolina-CONV tile partition (conv_tile): targets of the specification
kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of one tile
cells = 56000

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

# the tile routes and feeds its grid on M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 1% of the 3% static drop per rail; the top takes the other 2%
[limits]
ir_drop_pct = 1.0

# outline of the frozen RTL: 296 rows, 82.08 um square, the smallest even-row
# tile whose routed utilization stays within 58%
[[goal]]
figure = "die_area_um2"
max = 6737.2
