include = "signoff/shiojiri_me.limits.toml"
name = "shiojiri_me"
design = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/eco/patched/synth/shiojiri_me.v"
def = "build/eco/final/shiojiri_me.def"
gds = "build/eco/final/shiojiri_me.gds"

# The routed release 1.2, rebuilt from its sources by the flow, which the change may alter in metal alone.
[frozen]
start = "build/flow/final/shiojiri_me.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_c44_sdfh_1", "spare_c44_sdfh_2"]
reason = "clock_tree: the two spare scan flops that hold head[55] and tail[55] become sinks, each on the leaf net of the result buffer's head or tail gated tree that clocks the register beside it (u_result.head[1] and u_result.tail[12]); no tree cell, place or other sink changes"

# Size of the change: no cell of the base layers changes. Its nets, by the mapping table: the five used gates' outputs
# and the two flops' outputs (7), the four nets of the release that the cone reads (both framing flags, the buffer
# select behind its hold buffer and its complement), the clock, scan-enable and scan-in nets of the two flops (6),
# the tie nets of the two clusters that give spares and the tie net that the port buffer of res_data[39] leaves (3):
# 20 nets, and the router moves no other.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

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

# scan ports in functional operation, held to the tightest functional budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# ports that the interface defines as constant or ignored
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "the register file answers every transfer with zero wait states and OKAY, and the result word's reserved bits are zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned and written whole, SEQ and NONSEQ are taken alike, and no register has bits above 24"
