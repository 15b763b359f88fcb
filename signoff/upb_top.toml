include = "signoff/upb_top.limits.toml"
design = "designs/upb_top.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/upb_top/synth/upb_top.v"
def = "build/upb_top/results/asap7/upb_top/base/6_final.def"
gds = "build/upb_top/results/asap7/upb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/upb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upb_top.shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "upb_tile"
lef = "build/upb_tile/views/upb_tile.lef"
gds = "build/upb_tile/results/asap7/upb_tile/base/6_final.gds"
lib = { slow = "build/upb_tile/views/upb_tile_slow.lib", typical = "build/upb_tile/views/upb_tile_typical.lib", fast = "build/upb_tile/views/upb_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains 6 and 7 are stitched after global placement; their scan_out is tied low in the RTL"

[[mutants.keep]]
module = "upb_tile"
reason = "a hardened block with its own testbench and mutant run, which judge every module inside it"

[[coverage.exclude]]
module = "upb_lsu"
text = ["assign tail_slot = queue_fill[QUEUE_DEPTH-1]"]
reason = "the request queue never holds four requests, because ld_valid and st_valid come from the one request field of a microword and never rise together, and can_issue holds issue once three requests wait"
