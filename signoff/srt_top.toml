include = "signoff/srt_top.limits.toml"
design = "design.json"

[files]
synth = "build/srt_top/synth/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/srt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srt_top_shift.sdc"]

[[macro]]
name = "srt_tile"
lef = "build/srt_tile/views/srt_tile.lef"
lib = { slow = "build/srt_tile/views/srt_tile_SS.lib", typical = "build/srt_tile/views/srt_tile_TT.lib", fast = "build/srt_tile/views/srt_tile_FF.lib" }

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "obj_*"
modes = ["shift"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by location in layout, after synthesis"

[power]
workload = "test=workload"
