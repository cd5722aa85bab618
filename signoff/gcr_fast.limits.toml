kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.474           # crossings and asynchronous inputs: one clk period, so Gray counts stay one step apart

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.474              # 118 MHz, eight clocks per sample at 14.75 MS/s
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["h*", "irq_update"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
load_ff = 20.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

[[goal]]
figure = "bench_update_cycles"
max = 59999

[[goal]]
figure = "bench_output_delay_cycles"
min = 512
max = 530

# OUTLINE
# Release 1.1's outline, so that the block is a drop-in for gcr: 2664.165 x 1776.110 um.
[[goal]]
figure = "die_area_um2"
min = 4731800
max = 4731900

# POWER
# The workload run over its adapted phase: from the strobe of sample 62,034 (clk cycle 496,337, bench clock
# 8.48 ns) to the end of the run. The goal is gcr_lp's 67.0 mW at the same energy per cycle (x 118/108).
[power]
mode = "func"
from_ns = 4208937.76

[[goal]]
figure = "power_mw"
max = 73.0
