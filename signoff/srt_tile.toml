include = "signoff/srt_tile.limits.toml"
design = "designs/srt_tile.json"

[files]
synth = "build/srt_tile/synth/synth.v"
def = "build/srt_tile/final.def"
gds = "build/srt_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srt_tile_shift.sdc"]

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.02, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [-0.02, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [-0.02, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by location in layout, after synthesis"

[power]
workload = "test=workload"
