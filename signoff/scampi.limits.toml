# SCAMPI-SRT sign-off limits
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 32,000-cell estimate
cells = 64000

# 2% static drop per rail at 1.25 times peak power, measured at peak
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to TopMetal1, TopMetal2 for power only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# slow corner with OCV, hold at the fast corner too
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# filled chip
[decks]
density = true

# crossings and asynchronous inputs: one core clock period
[timing]
max_delay_ns = 10.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sort_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# event port, against the forwarded clock at its pad
[[timing.port]]
name = ["ev_data*", "ev_valid", "ev_first"]
modes = ["func"]
input_ns = [1.5, 6.5]
driver = "sg13g2_buf_4"
against = "pin"

# sort port, against the forwarded sort_clk at its pad
[[timing.port]]
name = ["sort_valid", "sort_left", "sort_right", "sort_tag*"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5000
against = "pin"

# readout port, system-synchronous on rd_clk
[[timing.port]]
name = ["rd_ready"]
modes = ["func"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["rd_valid", "rd_last", "rd_data*"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 5000
against = "pin"

# SPI, 22 ns each way
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 22.0]
load_ff = 5000
against = "pin"

# scan ports in shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 5000
against = "pin"

# board drivers and loads on every other pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput: one event per 1,024/LANES cycles
[[goal]]
figure = "event_time_by_lanes"
value = "bench_event_cycles * bench_lanes"
max = 1024

# sort decision at most 64 cycles beyond the event time
[[goal]]
figure = "sort_latency_beyond_event_time_by_lanes"
value = "(bench_max_sort_latency_cycles - 64) * bench_lanes"
max = 1024

# sort decision the same for every event
[[goal]]
figure = "sort_latency_spread_cycles"
value = "bench_max_sort_latency_cycles - bench_min_sort_latency_cycles"
max = 0

# square die with the core at 53% utilization: 1.47 mm2 of standard cells
# on the routed chip and 2.393 mm2 of SRAM macros give a core of 2.70 mm,
# and the pad ring adds 0.362 mm on each side
[[goal]]
figure = "die_area_um2"
max = 11800000
