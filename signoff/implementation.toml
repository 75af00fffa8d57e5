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
reason = "asynchronous core reset into two two-stage reset synchronizers, asserted at once and released through them (u_reset_sync for the engine, cur_tready and res_valid, u_north_reset for ref_tready and col_ready)"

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
