include = "signoff/conv_tile.limits.toml"
name = "conv_tile-1.6-1150"
design = "designs/grade_1150/conv_tile.json"

# release 1.6 at 1.15 GHz: the tile of the sources with the apply command's
# repair, laid out with release 1.5's settings but a setup repair margin of
# 24 ps, and with the routed wires of the routed repair, the final report and
# the views extracted as sign-off extracts them
[files]
synth = "build/release_1_6_1150/conv_tile/synth/conv_tile.v"
def = "build/release_1_6_1150/conv_tile/final/conv_tile.def"
gds = "build/release_1_6_1150/conv_tile/final/conv_tile.gds"

# a drop-in for release 1.1: its outline, pins and pin order
[frozen]
start = "build/conv_tile/eco/conv_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "an SoC floorplan built for release 1.1 takes release 1.6 unchanged; placement, clock trees and scan chains are new"

[[goal]]
figure = "period_ns"
max = 0.8695

# release 1.4's targets, which release 1.5 keeps: release 1.3's for this
# grade, no worse than release 1.2's sign-off in setup and hold (+17.7 and
# +5.0 ps), utilization and workload power
[[goal]]
figure = "setup_slack_ns"
min = 0.0177

[[goal]]
figure = "hold_slack_ns"
min = 0.0050

[[goal]]
figure = "utilisation_pct"
max = 57.66

[[goal]]
figure = "power_mw"
max = 4.64

# the constraints take the period, the budget of the clock-gate enable inputs
# and the input hold budget from these variables
[[mode]]
name = "func"
sdc = ["constraints/conv_tile_func.sdc"]
vars = { CLK_PERIOD_PS = "869.5", TILE_GATE_OUTSIDE_PCT = "60", TILE_INPUT_MIN_PCT = "5" }

[[mode]]
name = "shift"
sdc = ["constraints/conv_tile_shift.sdc"]
vars = { CLK_PERIOD_PS = "869.5", TILE_INPUT_MIN_PCT = "5" }

# the clock-gate enables leave the top 60% of the period (specification, 1.15
# GHz grade), the other core ports 70% as at 1.06 GHz, so the budgets move
# with the period. the top delivers core data at least 69 ps after the tile's
# mean clock arrival at the fast corner (specification, Hold recovery), so
# their hold budget is 5% of the period, in shift too.
[[timing.port]]
name = ["act_valid", "wgt_valid", "wgt_wsel"]
modes = ["func"]
input_pct = [5.0, 60.0]

[[timing.port]]
name = ["rst_n", "act_*", "ctl_*", "wgt_*"]
modes = ["func"]
input_pct = [5.0, 70.0]

[[timing.port]]
name = ["rst_n", "act_*", "ctl_*", "wgt_*"]
modes = ["shift"]
input_ns = [0.0434, 7.0]

[[timing.port]]
name = ["scan_en", "test_mode", "sum_*", "res_*", "out_*"]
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

# each of the four residue checks disabled in turn: the run of its own step
# must fail, since no other check sees that step's injection
[[fault]]
patch = "tests/faults/no_product_check.patch"
fails = "bench:run/test=product"

[[fault]]
patch = "tests/faults/no_shift_check.patch"
fails = "bench:run/test=shift"

[[fault]]
patch = "tests/faults/no_zero_point_check.patch"
fails = "bench:run/test=zero_point"

[[fault]]
patch = "tests/faults/no_clamp_check.patch"
fails = "bench:run/test=clamp"
