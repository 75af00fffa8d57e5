# Shiojiri-ME compact derivative at 1.12 GHz, flat on ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# twice the 50,000-cell estimate, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 0.893

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.075]

# functional ports, both directions of each handshake
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained rate from the workload run
[[goal]]
figure = "bench_cycles_per_block"
max = 144

# area recovery: 17% under the 45,884 um2 of the 48% outline, about 2:1
[[goal]]
figure = "die_area_um2"
max = 38000
