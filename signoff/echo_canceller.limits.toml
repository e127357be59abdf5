# echo_canceller: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling, twice the planned size. The plan's 32,000 cells was corrected
# after trial synthesis to about 78,000 logic cells at four lanes.
cells = 156000

[limits]
# 2% at 1.25 times peak power is 1.6% at the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "bist"]
period_ns      = 7.2338
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

# Ports

[[timing.port]]
name     = "rx_*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "ref_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "out_*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name       = ["tms", "tdi", "tdo", "tdo_en"]
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_2"
load_ff    = 20

# Throughput and latency from the bench

[[goal]]
figure = "bench_cycles_per_sample"
max    = 256

[[goal]]
figure = "bench_latency_cycles"
max    = 4

# Outline fixed at RTL freeze: 3:2 at 54% utilization, die 2,469.6 x 1,651.9 um

[[goal]]
figure = "die_area_um2"
max    = 4080000
