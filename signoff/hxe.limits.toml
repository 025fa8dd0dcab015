kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_lnk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "agg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.2
fakeram7_64x256 = 1.2
fakeram_256x64 = 0.6
fakeregfile_64x64 = 0.6

[[goal]]
figure = "bench_tx_rows_per_kcycle"
min = 443

[[goal]]
figure = "bench_tx_single_peer_rows_per_kcycle"
min = 443

# Outline at RTL freeze: 1.3 : 1 at 54% starting utilization,
# die 283.82 um x 218.16 um.
[[goal]]
figure = "die_area_um2"
max = 61920
