# flow settings for shiojiri_me, by stage

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACROS := fakeram7_256x256 fakeram_256x64 fakeregfile_64x64

# threshold flavours, the first gives the flip-flops and clock buffers
VT_FLAVORS := RVT LVT SLVT
VT_TAG_RVT := R
VT_TAG_LVT := L
VT_TAG_SLVT := SL

cell_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)

# corners where the flow repairs; the SRAMs have one typical view for both
CORNERS := slow fast
SLOW_LIB_FILES := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIB_FILES := $(call cell_libs,FF) $(MACRO_LIBS)

# cells left out: the smallest sizes crowd the pins, DFFHQx4 has no scan twin, scan flops come by swap
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*

# synthesis
SYNTH_LIB_FILES := $(SLOW_LIB_FILES)

# resets, both active low
RESET_PORTS := rst_core_n ahb_hresetn

# ports without a delay in the functional mode: the asynchronous reset, bounded by set_max_delay alone,
# and the scan ports, which only the shift mode times
UNTIMED_PORTS := rst_core_n scan_in* scan_out*

# floorplan
PLACE_SITE := asap7sc7p5t
CORE_UTILIZATION := 48
CORE_ASPECT := 2.0
CORE_MARGIN := 2.16
# outline frozen with the RTL, from 48% of the first synthesis at POSITIONS = 15
CORE_WIDTH := 296.46
CORE_HEIGHT := 148.23
NORTH_STRIP := 8
BANK_CHANNEL := 20
SEQUENCER_GAP := 16
MACRO_HALO := 2
CURRENT_COLUMN_X := 16
CURRENT_COLUMN_GAP := 1
MACRO_PLACEMENT := flow/macros_landscape.tcl
TAP_DISTANCE := 25
TAP_CELL := TAPCELL_ASAP7_75t_R
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M5-M7
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
# the pins of release 1.1, placed from this table (written by scripts/pin_table.py) and held to it by the floorplan check
PIN_TABLE := flow/pins.tsv

# scan
SCAN_CHAINS := 8
SCAN_FABRIC_CHAIN := 7

# placement
PLACE_DENSITY := 0.62

# scan chains stitched by location after global placement
SCAN_STITCH := flow/scan_stitch.tcl

# spare cells after the stitch: a cluster in each tile of the grid, pitch and margin in um, and one beside each
# control unit (a comma joins the units of one cluster)
SPARE_PITCH := 30
SPARE_EDGE_MARGIN := 10
SPARE_UNITS := u_sequencer u_decision u_regs,u_config_sync u_candidate
SPARE_CELLS := INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 \
  OAI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2
SPARE_TIE_CELL := TIELOx1_ASAP7_75t_R
# The tie cell has no capacitance limit in the library, so its net is held to that of the x1 gates, in fF.
SPARE_TIE_LOAD := 46

# port buffers: the longest wire, in um, from an input pin's centre to the input pin of its first cell, held at the
# clock-tree and final stages (flow/port_buffers.tcl); the timing model lumps a longer wire into one pin capacitance
PORT_WIRE_LIMIT := 40
# the flow's own port buffer, on scan_en, as buffer_ports picks its cells: the smallest usable buffer, the strongest
PORT_BUFFER_CELL := BUFx3_ASAP7_75t_SL

# clock tree: LVT trunk and H-tree, register trees below the four taps
CLOCK_TREE := flow/clock_landscape.tcl
# clock gates stay whole, one under each tap
CLOCK_GATE_SPLIT := 0
CLOCK_WIRE_LAYER := M5
TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TRUNK_WIDTHS := M5 0.12 M6 0.16 M7 0.16
TRUNK_SPACING := M5:M7 *2
# one clock gate on each SRAM clock pin: a window bank, a vector RAM, a read or a write port of a current-block RAM
SRAM_CLOCK_PINS := 14
SRAM_GATE_CELL := ICGx8DC_ASAP7_75t_L
# margin inside sign-off's window of 5% of the period around the mean arrival, for registers on port paths, in ps
PORT_SKEW_MARGIN := 10

# repair after the tree, in ps
# Detailed routing took back up to 14 ps of the hold that was repaired on global routes, hence the hold margin.
SETUP_MARGIN := 10
HOLD_MARGIN := 20
# The library's hold buffers, for hold repair alone. They are of the small sizes that DONT_USE_CELLS leaves out, and
# the detailed routes took them without a violation.
HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)

# decap after the tree, weighted to the SAD array, the decision unit and the clock tree cells
# A stretch of free sites takes decaps over FILL times its weight, its weight being the share of its 10 um bin
# held by the units' cells, or 1 in a row beside a clock cell. MARGIN sites stay free at both ends.
DECAP_CELLS := $(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_R)
DECAP_UNITS := u_sad.* u_decision.*
DECAP_BIN := 10
DECAP_FILL := 0.9
DECAP_MARGIN := 1

# routing; adjustments as pairs of layer and share of capacity held back, slack limit in ps
ROUTE_ADJUSTMENTS :=
ROUTE_SLACK_LIMIT := 30

# fill and GDS
FILL_CELLS := $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# picture of the routed design for the README
PICTURE_FILE := doc/layout.png
PICTURE_WIDTH := 640
