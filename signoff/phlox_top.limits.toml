# Phlox-FHS top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 as a ceiling

[limits]
ir_drop_pct = 1.0              # top share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.68            # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68               # 115.2 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3%

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "bin*"
modes = ["func"]
input_ns = [0.0, 4.3]          # channelizer across the die
output_ns = [0.0, 4.3]         # bin*_ready crosses the same distance
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 3.5]          # corr_ready from the hop synthesizer
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_dwell_cycles"  # FIGURE dwell_cycles: worst partition, cycles per dwell at full load
max = 2048

[[goal]]
figure = "bench_correction_latency_cycles"  # FIGURE correction_latency_cycles: last bin at the pins to correction at the pins, no contention
max = 40

[[goal]]
figure = "die_area_um2"        # RTL freeze outline, 2,363.04 um square: the smallest square that holds the 2x2 partition cluster, the spines and the keep-out
max = 5584000
