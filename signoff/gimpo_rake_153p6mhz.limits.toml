kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 52.083
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cqi_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "tpc_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "harq_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_symbol_cycles"
max = 576

[[goal]]
figure = "die_area_um2"
min = 3368522
max = 3368524
