# functional mode of shiojiri_me, times in ps and capacitances in fF

# clk_core, its period set by the speed grade (1250 or 1120)
set clk_core_period [dict get {1250 800 1120 893} $::env(SPEED_GRADE)]
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# scan_en stays low in functional operation, so every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical timing view, so their own delays get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# reference stream
set ref_inputs [get_ports {ref_tvalid ref_tdata[*] ref_tlast}]
set_input_delay {*}$core -max 480 $ref_inputs
set_input_delay {*}$core -min 0 $ref_inputs
set_output_delay {*}$core -max 480 [get_ports ref_tready]
set_output_delay {*}$core -min 0 [get_ports ref_tready]

# co-located vectors
set col_inputs [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core -max 440 $col_inputs
set_input_delay {*}$core -min 0 $col_inputs
set_output_delay {*}$core -max 440 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

# current blocks
set cur_inputs [get_ports {cur_tvalid cur_tdata[*] cur_tlast}]
set_input_delay {*}$core -max 320 $cur_inputs
set_input_delay {*}$core -min 0 $cur_inputs
set_output_delay {*}$core -max 320 [get_ports cur_tready]
set_output_delay {*}$core -min 0 [get_ports cur_tready]

# results
set_input_delay {*}$core -max 350 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 350 $res_outputs
set_output_delay {*}$core -min 0 $res_outputs

# AHB-Lite, with its reset as a synchronous input
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports, idle in functional operation but still driven by the last flop of each chain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 320 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 320 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 320 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# reset
# rst_core_n is asynchronous to clk_core and reaches only the clear pins of two reset synchronizers, u_reset_sync and
# u_north_reset beside the north pins. Their outputs gate ref_tready, col_ready, cur_tready and res_valid together
# with the registered core reset, so the four fall through the clear pins without waiting for a clock edge. One
# period of the faster grade bounds the wire to the clear pins and the path on to the four ports, less each port's
# output delay. A timer sees that second part only when it follows preset and clear arcs, which it leaves out by
# default. The release is taken through the two stages and needs no other bound.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# clock crossings
# clk_fabric and clk_core are asynchronous. Every path between them ends at a two-stage synchronizer or at a
# register whose value is held until the synchronized request or acknowledge has been seen. The bound of one
# clk_core period of the faster grade keeps the held bits from skewing past the handshake at either grade.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
