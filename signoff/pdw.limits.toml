kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # planned size: the first synthesis at TRACKS = 8 gave about 61,000 logic cells against an early estimate of 32,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name = ["clk_env"]
modes = ["func", "shift", "capture"]
period_ns = 7.273                  # 137.5 MHz
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = ["clk_pri"]
modes = ["func", "shift", "capture"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift", "capture"]
period_ns = 16.667                 # 60 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS
# Functional interfaces keep their budgets in capture, where the fast domains run at their own periods.

[[timing.port]]
name = ["smp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["dsc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["trg_*"]
modes = ["func", "capture"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func", "capture"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# Scan ports and, in shift, every other port run on tck from the test controller.

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port in every mode.

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# THROUGHPUT AND LATENCY
# FIGURE lines printed by the bench's workload run.

[[goal]]
figure = "bench_pri_cycles_per_descriptor"   # worst clk_pri cycles per descriptor with the queue never empty, acquisition candidates included
max = 2.0

[[goal]]
figure = "bench_burst_lost"                  # descriptors lost by the queue in a 256-pulse burst at the highest pulse rate
max = 0

[[goal]]
figure = "bench_env_latency_cycles"          # worst clk_env cycles, trailing-edge sample at the pins to queue write
max = 16

[[goal]]
figure = "bench_pri_latency_cycles"          # worst clk_pri cycles, queue head to trigger strobe, heads queued behind acquisition scans included
max = 8

[[goal]]
figure = "die_area_um2"                       # outline at 53% starting utilization, frozen RTL: die 1,543.68 x 2,309.58 um
max = 3566000
