include = "signoff/santolina_conv.limits.toml"
design = "designs/santolina_conv.json"
patience = 4

[files]
synth = "build/santolina_conv/synth/santolina_conv.v"
def = "build/santolina_conv/final/santolina_conv.def"
gds = "build/santolina_conv/final/santolina_conv.gds"

[[mode]]
name = "func"
sdc = ["constraints/santolina_conv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/santolina_conv_shift.sdc"]

[[macro]]
name = "conv_tile"
lef = "build/conv_tile/final/conv_tile.lef"
gds = "build/conv_tile/final/conv_tile.gds"
lib = { slow = "build/conv_tile/final/conv_tile_slow.lib", typical = "build/conv_tile/final/conv_tile_typical.lib", fast = "build/conv_tile/final/conv_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
