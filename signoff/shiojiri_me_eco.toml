include = "signoff/shiojiri_me.limits.toml"
name = "shiojiri_me"
design = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/eco/netlist/shiojiri_me.v"
def = "build/eco/final/shiojiri_me.def"
gds = "build/eco/final/shiojiri_me.gds"

# the routed release 1.0, which the ECO may change only as listed
[frozen]
start = "build/flow/final/shiojiri_me.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_067842_", "rebuffer3992", "rebuffer3993", "rebuffer3994", "rebuffer3996", "rebuffer6719", "rebuffer6720", "u_config_sync.status_held[18]$_DFF_P_", "u_config_sync.status_held[19]$_DFF_P_", "u_config_sync.status_image[18]$_SDFF_PP0_", "u_config_sync.status_image[19]$_SDFF_PP0_", "u_current.cur_framing$_SDFFE_PP0P_", "u_window.ref_framing$_SDFFE_PP0P_"]
reason = "placement: the release's STATUS read gate of ahb_hrdata[3] (_067842_) and the six inverters that repair had put behind the read gates of ahb_hrdata[3] and [4] read nothing once the patch's cones drive those ports, and are removed as dead. clock_tree: the two framing flags and the two new bits of the status image on each side of the crossing are new sinks, each on a leaf net of its own clock"

# Size of the ECO. The patch's synthesis brings 22 cells (the six new registers and 16 gates of their cones and of
# the STATUS read of ahb_hrdata[4:3]). Beside them the stage adds 3 copies of drivers that repair had replaced in the
# release, 2 port buffers for ref_tlast and cur_tlast, 6 pin buffers on inputs with long port wires, and the repair
# of its own nets on extracted wires, 13 cells in the first run (4 for slew, 2 for setup, 7 for hold): 46 in all,
# and room for 4 more repair cells. Start cells are never resized or moved.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edits touch 69 nets in the first run: the new cells' own nets, the release nets that they load, the scan,
# clock and scan-enable nets of the new registers, the port nets and the released cone. Repair adds the nets of
# its cells, and the router moves some neighbours: 98 in all, and room for 12 more.
[[goal]]
figure = "nets_rerouted"
max = 110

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
names = ["ahb_hreadyout", "ahb_hresp", "res_data[39]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "the register file answers every transfer with zero wait states and OKAY, and the result word's reserved bits are zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned and written whole, SEQ and NONSEQ are taken alike, and no register has bits above 24"
