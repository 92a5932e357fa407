# Readout block, eight-tone derivative, 130 MHz grade: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 40,000 cells as placed at eight tones; the ceiling is twice that
cells = 80000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one weight memory, four sum memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# core clock, 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.26]

# register ring clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# west: ADC bus and window strobe
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# east: result bus to the feedback controller
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.9]

# east: trace drain to the host link
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# north: register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]

# latency from a window's last sample to the last tone's result, at eight active tones
[[goal]]
figure = "bench_latency_max_cycles"
max = 17

# the latency is the same in every shot
[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# throughput: back-to-back 2-point shots, one shot of results every 16 cycles
[[goal]]
figure = "bench_shot_interval_cycles"
max = 16

# the host drains one bank while the other fills: no bank is dropped
[[goal]]
figure = "bench_overrun_count"
max = 0

# readout8's outline, frozen with release 1.6's netlist: 1700.64 x 1134.00 um, so that the grade can take readout8's place on the chip
[[goal]]
figure = "die_area_um2"
max = 1928600
