# Greywacke-SRT top: spine registers, merge tree and APB register block around eight sorter tiles
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the 30,000-cell estimate of the top logic

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25x peak power (2.4% at 1.0x: top 1.8, tile 0.6)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_apb"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "obj_*"                     # object buses from the link layer
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "res_*"                     # sorted results to the decision logic
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_event_cycles"      # FIGURE event_cycles: sustained cycles per event in the workload run
max = 4.0

[[goal]]
figure = "die_area_um2"            # 485.784 x 231.12 um: two rows of tiles, channels of at most 10 um, spine; fixed at RTL freeze
max = 112275
