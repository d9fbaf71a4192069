include = "signoff/conv_tile.limits.toml"
name = "conv_tile-1150"
design = "designs/release_1_1_1150/conv_tile.json"

# the 1.15 GHz grade: release 1.1's RTL laid out again at 869.5 ps
[files]
synth = "build/grade_1150/conv_tile/synth/conv_tile.v"
def = "build/grade_1150/conv_tile/final/conv_tile.def"
gds = "build/grade_1150/conv_tile/final/conv_tile.gds"

# a drop-in for release 1.1: its outline, pins and pin order
[frozen]
start = "build/conv_tile/eco/conv_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "an SoC floorplan built for release 1.1 takes the 1.15 GHz grade unchanged; placement and clock trees are new"

[[goal]]
figure = "period_ns"
max = 0.8695

# the constraints take the grade's period and the budget of the clock-gate
# enable inputs from these variables
[[mode]]
name = "func"
sdc = ["constraints/conv_tile_func.sdc"]
vars = { CLK_PERIOD_PS = "869.5", TILE_GATE_OUTSIDE_PCT = "60" }

[[mode]]
name = "shift"
sdc = ["constraints/conv_tile_shift.sdc"]

# the clock-gate enables leave the top 60% of the period (specification,
# 1.15 GHz grade), the other core ports 70% as at 1.06 GHz, so the budgets
# move with the period
[[timing.port]]
name = ["act_valid", "wgt_valid", "wgt_wsel"]
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["rst_n", "act_*", "ctl_*", "wgt_*", "scan_en", "test_mode", "sum_*", "res_*", "out_*"]
modes = ["func", "shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["ring_rst_n", "tile_id*", "ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in functional mode the ring's chain 11 takes the ring ports' 4.0 ns, and
# chains 0 to 10 on the core clock the core ports' 70% of the period; the
# chain 11 entry comes first, since the first entry that matches binds
[[timing.port]]
name = ["scan_in[11]", "scan_out[11]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.lock", "u_ring_node.arm"]
reason = "four-phase levels from the ring node into u_parameters.u_request_sync, each held until its acknowledge has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_parameters.lock_acknowledge", "u_parameters.arm_acknowledge"]
reason = "acknowledges of the lock and arm handshakes into u_ring_node.u_acknowledge_sync, each held until the ring side drops its request"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_crossing.request", "u_error_crossing.request_seen"]
reason = "request and acknowledge of the four-phase residue event crossing; the request stays high until the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_channel[*].u_multiplier_low.value", "u_ring_node.g_channel[*].u_multiplier_high.value", "u_ring_node.g_channel[*].u_shift.value", "u_ring_node.g_channel[*].u_zero.value", "u_ring_node.staged_relus"]
to = ["u_parameters.multipliers", "u_parameters.shifts", "u_parameters.zero_points", "u_parameters.relus"]
reason = "staged parameters, held by the lock from the APPLY frame until the copy is acknowledged; the active registers are clocked through u_parameters.u_active_gate, whose enable needs the synchronized lock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_inject_entry.value", "u_ring_node.u_inject_bit.value"]
to = ["u_parameters.inject_entry", "u_parameters.inject_bit"]
reason = "injection entry and bit, whose writes the ring node drops while armed; the core copies are clocked through u_parameters.u_inject_gate, whose enable needs the synchronized arm"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass and the top gates the scan outputs, so test_mode is an interface port that the tile does not read"
