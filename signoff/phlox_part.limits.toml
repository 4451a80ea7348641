# Phlox-FHS correlator partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000 as a ceiling

[limits]
ir_drop_pct = 2.0              # partition share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[goal]]
figure = "bench_dwell_cycles"  # FIGURE dwell_cycles: worst partition, cycles per dwell at full load
max = 2048

[[goal]]
figure = "die_area_um2"        # RTL freeze outline, 1,131.36 x 884.52 um: 52% of the frozen cells and SRAMs, aspect 1.28
max = 1001000
