kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_line_symbol_cycles"
max = 44

[[goal]]
figure = "line_symbol_overhead"
value = "bench_line_symbol_cycles - 144.0 / bench_lanes"
max = 8

# Outline fixed at RTL freeze: 53% starting utilization of the frozen
# synthesis, 2:1 with the long edge south (1890 x 945 um).
[[goal]]
figure = "die_area_um2"
max = 1786050.0

[[goal]]
figure = "die_width_um"
max = 1890.0

[[goal]]
figure = "die_height_um"
max = 945.0
