include = "signoff/upb_tile.limits.toml"
design = "designs/upb_tile.json"

[files]
synth = "build/upb_tile/synth/upb_tile.v"
def = "build/upb_tile/results/asap7/upb_tile/base/6_final.def"
gds = "build/upb_tile/results/asap7/upb_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/upb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upb_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"
