include = ["signoff/gcr_fast_common.toml", "signoff/gcr_fast_power.toml"]
design = "gcr_fast/design.json"
patience = 3
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000

# WORKLOAD PHASES
# The base of gcr_fast's phase configurations under signoff/phases. gcr_fast's locked limits fix the power window
# at the adapted phase, and no locked file has gcr_fast's clocks without that window, so the limits stand here as
# they are locked, less the window and its goal. power/windows.py stops when they differ from the locked file.
[files]
synth = "build/gcr_fast/1_synth.v"
def = "build/gcr_fast/6_final.def"
gds = "build/gcr_fast/6_final.gds"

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
[power]
mode = "func"
