# ntt_engine_256x32 limits: ntt_engine built from 256x32 SRAM macros

# The same engine and clock as ntt_engine, with each 256x64 memory built from two
# 256x32 macros. Corners are the ASAP7 defaults: SS 0.63 V 100 C for setup, FF for
# hold, 5% on-chip variation.

kind = "block"
kit = "asap7"

# Planned size: about 39,000 placed cells at four lanes; this is a ceiling at
# twice that.
cells = 78000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No macro power is added: the kit's Liberty of the 256x32 macro already draws
# the specification's 3 mW a macro at this clock (clock energy on a
# free-running clock and leakage), and sign-off counts it.

# Functional clock: 1.0667 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Scan shift clock: 100 MHz on the same port.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress from the memory controller; the reset and the scan inputs share its budget.
[[timing.port]]
name = ["s_axis_*", "rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.420]

# Ingress ready goes back to the memory controller: the ingress budget.
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.420]

# Egress to the hash engine; the scan outputs share its budget.
[[timing.port]]
name = ["m_axis_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.375]

# Scan shift: every port, 40% of the shift period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port, every mode, clock included.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: the tile period is 6400 cycles divided by the lane count.
[[goal]]
figure = "tile_period_lane_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 6400

# Latency: at most the tile period plus 600 cycles.
[[goal]]
figure = "latency_beyond_period_cycles"
value = "bench_max_latency_cycles - 6400 / bench_lanes"
max = 600

# Latency is identical for every tile delivered without gaps, within a run and across runs.
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_run_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# The outline: 1.6 times as wide as tall, sized for 53% starting utilization of
# the synthesized netlist, about 196.4 x 122.7 um on the site and row grid.
[[goal]]
figure = "die_area_um2"
max = 24450

[[goal]]
figure = "die_width_um"
min = 194.6
max = 198.2

[[goal]]
figure = "die_height_um"
min = 121.6
max = 123.9

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
