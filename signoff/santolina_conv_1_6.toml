include = ["signoff/santolina_conv.limits.toml", "flow/santolina_conv/power_sources.toml"]
name = "santolina_conv-1.6"
design = "designs/santolina_conv.json"
patience = 4

# release 1.6 at 1.06 GHz: the top of the sources with the apply command's
# repair, laid out with release 1.5's settings and with the routed wires of
# the routed repair, the final report and the views extracted as sign-off
# extracts them
[files]
synth = "build/release_1_6/santolina_conv/synth/santolina_conv.v"
def = "build/release_1_6/santolina_conv/final/santolina_conv.def"
gds = "build/release_1_6/santolina_conv/final/santolina_conv.gds"

# a drop-in for release 1.1: its outline, pins and pin order
[frozen]
start = "build/santolina_conv/eco/santolina_conv.def"
keep = ["pins", "pin_order", "outline"]
reason = "an SoC floorplan built for release 1.1 takes release 1.6 unchanged; placement, clock trees and scan chains are new"

[[goal]]
figure = "period_ns"
max = 0.943

# release 1.4's targets, which release 1.5 keeps: no worse than release 1.3's
# sign-off in setup and hold (+78.7 and +9.5 ps) and workload power
[[goal]]
figure = "setup_slack_ns"
min = 0.0787

[[goal]]
figure = "hold_slack_ns"
min = 0.0095

# release 1.6 keeps these and asks the top's power back to release 1.5's
# 65.43 mW; its hold cells go to release 1.4's limit of 3,069 (make hold-cells)
[[goal]]
figure = "power_mw"
max = 65.43

[[mode]]
name = "func"
sdc = ["constraints/santolina_conv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/santolina_conv_shift.sdc"]

[[macro]]
name = "conv_tile"
lef = "build/release_1_6/conv_tile/final/conv_tile.lef"
gds = "build/release_1_6/conv_tile/final/conv_tile.gds"
lib = { slow = "build/release_1_6/conv_tile/final/conv_tile_slow.lib", typical = "build/release_1_6/conv_tile/final/conv_tile_typical.lib", fast = "build/release_1_6/conv_tile/final/conv_tile_fast.lib" }
report = "build/signoff/release_1_6/conv_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into chains 144 to 160 after the first global placement, each chain ending in a gate held by test_mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is synchronized by u_core_reset.u_sync, two flops with asynchronous reset and set that assert at once and release on clk, followed by two plain reset stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is synchronized by u_ring_reset.u_sync in the same way on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift mode each reset pin reaches the reset stages directly; the tester holds both resets high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.apply_request", "u_ring_node.apply_hold", "u_ring_node.apply_transit", "u_ring_node.inject_request", "u_ring_node.u_csum_crossing.request", "u_ring_node.u_csum_crossing.request_seen", "u_ring_node.u_fault_crossing.request", "u_ring_node.u_fault_crossing.request_seen", "u_ring_node.u_replay_crossing.request", "u_ring_node.u_replay_crossing.request_seen", "u_sequencer.u_apply.acknowledge", "u_verdict.inject_acknowledge"]
reason = "four-phase requests and acknowledges of the apply command, the checksum injection and the three event counters, and the two levels that hold the apply command, or its cancel, while an APPLY frame travels the ring; each enters a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_command.q"]
to = ["u_sequencer.u_apply.u_command.q"]
reason = "block index and depth of an apply are held while its request is up, and the core loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_inject_bit.q", "u_ring_node.u_inject_slot.q"]
to = ["u_verdict.u_target.q"]
reason = "injection slot and bit are held while the injection is armed, and the core loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_apply.result"]
to = ["u_ring_node.outcome_q"]
reason = "the apply outcome is stable while the core's acknowledge is high, and the ring takes it only when the synchronized acknowledge answers its request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan data reaches the tiles' chains only while scan_en is high, so it is static in functional use"
