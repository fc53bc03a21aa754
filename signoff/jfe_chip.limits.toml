# Enkhuizen-JFE chip: sign-off limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

# Static drop is linear in current: 2% at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sram_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# External SRAM port, against the forwarded clock at its pin
[[timing.port]]
name = ["sram_addr*", "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_bw_n*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "sram_dq*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
against = "pin"

# Configuration ring
[[timing.port]]
name = "ring_rx_*"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_tx_*"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_uops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_cycles_per_stack_entry"
max = 1.0

[[goal]]
figure = "bench_trap_cycles"
max = 7

# Outline fixed at RTL freeze: a 2,430 x 2,430 um die around the core at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 5905000
