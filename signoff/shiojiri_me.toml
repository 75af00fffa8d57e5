include = "signoff/shiojiri_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/shiojiri_me.v"
def = "build/flow/final/shiojiri_me.def"
gds = "build/flow/final/shiojiri_me.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clocks and the asynchronous reset: driver only, since the limits give them no budget
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = "rst_core_n"
driver = "BUFx4_ASAP7_75t_R"

# functional ports keep their budgets in the shift mode
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "col_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "cur_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.image_valid", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.holding"]
to = ["u_config_sync.image"]
reason = "configuration image held on clk_fabric until the core acknowledges, taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held"]
to = ["u_config_sync.status_image"]
reason = "status held on clk_core until the fabric side acknowledges, taken after the synchronized status request"
