include = "signoff/conv_tile.limits.toml"
design = "designs/conv_tile.json"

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
