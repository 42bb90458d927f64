# Greywacke-SRT sorter tile (one hardened block, placed eight times)
kind = "block"
kit = "asap7"
cells = 76000                      # ceiling: twice the 38,000-cell estimate at N = 32

[limits]
ir_drop_pct = 0.6                  # tile share of 3% at 1.25x peak power (2.4% at 1.0x: top 1.8, tile 0.6)

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "bench_event_cycles"      # FIGURE event_cycles: sustained cycles per event in the workload run
max = 4.0

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: last input beat at the port to sorted output at the port
max = 6

[[goal]]
figure = "die_area_um2"            # outline at 60% starting utilization: 108.0 x 54.0 um, fixed at RTL freeze
max = 5832
