include = "signoff/conv_tile.limits.toml"
design = "designs/release_1_0/conv_tile.json"

# release 1.0: the layout flow's database, built from release 1.0's sources
[files]
synth = "build/conv_tile/synth/conv_tile.v"
def = "build/conv_tile/final/conv_tile.def"
gds = "build/conv_tile/final/conv_tile.gds"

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
