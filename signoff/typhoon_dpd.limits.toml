kind = "block"
kit = "asap7"
# Planned size: about 137,000 cells, the frozen RTL synthesized with
# GENERATORS at 1. Set at twice that, since synthesis settings alone move
# the count by about half.
cells = 275000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_128x64 = 1.2
fakeram7_256x32 = 0.8

[[timing.clock]]
name = "clk_wb"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_nb"
period_ns = 1.3563
uncertainty_ns = [0.008, 0.0407]

[[timing.clock]]
name = "clk_orx"
modes = ["wideband"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_orx"
modes = ["narrowband"]
period_ns = 2.7126
uncertainty_ns = [0.008, 0.0814]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["wideband"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_*"
modes = ["narrowband"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = "ft_*"
modes = ["wideband"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ft_*"
modes = ["narrowband"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "dac_*"
modes = ["wideband"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dac_*"
modes = ["narrowband"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "orx_*"
modes = ["wideband", "narrowband"]
input_pct = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "apb_*"
modes = ["wideband", "narrowband"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_latency_cycles"
max = 80

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_reduce_cycles"
max = 70000

# Outline of the frozen RTL at 52% starting utilization and aspect 1.25:
# 186.01 x 231.43 um, with a little room for the site grid.
[[goal]]
figure = "die_area_um2"
max = 43100

# Power of the workload run, kept at release 1.1's level while the area is
# recovered: its 68.2 mW with room for the layout to move, at the same
# function, modes and outline (release 1.0 drew 94.03 mW).
[[goal]]
figure = "power_mw"
max = 70.0
