kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.78
macro_mw.fakeram_256x64 = 2.97
macro_mw.fakeregfile_128x64 = 2.38

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["chn_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 16800
