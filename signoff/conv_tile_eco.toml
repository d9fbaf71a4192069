include = "signoff/conv_tile.limits.toml"
name = "conv_tile"
design = "designs/release_1_1/conv_tile.json"

# release 1.1: the requantizer ECO on the routed release 1.0 tile
[files]
synth = "build/conv_tile/eco_synth/conv_tile.v"
def = "build/conv_tile/eco/conv_tile.def"
gds = "build/conv_tile/eco/conv_tile.gds"

[frozen]
start = "build/conv_tile/results/asap7/conv_tile/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_requantizer.check_flip_6*", "u_requantizer.round_flip_6*", "u_requantizer.zero_flip_*", "u_requantizer.clamp_flip_*"]
reason = "the nine flag registers of the change are new scan flops and new sinks of their stages' clock leaves"

# the change's own targets: nothing of release 1.0 moved or removed, the
# cells of the plan (27, at most 40 with hold buffers), and both slacks
# within 2 ps of release 1.0's sign-off (+14.1 and +5.1 ps)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "setup_slack_ns"
min = 0.0121

[[goal]]
figure = "hold_slack_ns"
min = 0.0031

[[mode]]
name = "func"
sdc = ["constraints/conv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_tile_shift.sdc"]

# the top drives every tile input from a distribution flop and takes every
# output into a spine flop, so 70% of the period is the top's wire
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
