kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["ck_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["ck_dram*"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["ck_cfg*"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = ["ck_link"]
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ck_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["tsv*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.56]
against = "pin"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.76]
output_ns = [0.0, 1.76]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_stream_gbps"
min = 10.0

[[goal]]
figure = "die_area_um2"
max = 122610.0
