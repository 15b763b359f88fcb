include = "signoff/upb_tile.limits.toml"
name = "upb_tile-eco"
design = "designs/upb_tile.json"

[files]
synth = "build/upb_tile/synth/upb_tile.v"
def = "build/upb_tile/results/asap7/upb_tile/eco/6_final.def"
gds = "build/upb_tile/results/asap7/upb_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/upb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upb_tile.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[[coverage.exclude]]
module = "upb_lsu"
text = ["assign tail_slot = queue_fill[QUEUE_DEPTH-1]"]
reason = "the request queue never holds four requests, because ld_valid and st_valid come from the one request field of a microword and never rise together, and can_issue holds issue once three requests wait"

# RECOVERY ECO
# Release 1.1 is the released layout of 1.0 with thresholds raised where setup allowed. Only cell
# masters of one footprint change, so every cell, pin and wire stays where it was.
[frozen]
start = "build/upb_tile/results/asap7/upb_tile/base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a leakage recovery on the routed database of release 1.0, which changes thresholds only"

# Leakage at TT, which sign-off's power reads, 30% under release 1.0's 0.01530 mW, and the workload's
# power no higher than 1.0's 6.873 mW (runs/release_4.rst).
[[goal]]
figure = "leakage_power_mw"
max = 0.01071

[[goal]]
figure = "power_mw"
max = 6.873
