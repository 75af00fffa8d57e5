# scan shift mode of shiojiri_me, times in ps and capacitances in fF

# clk_core
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period 5000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# scan_en is high for the whole of a shift, so every scan flop takes its SI input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# scan chains, chain 7 on clk_fabric
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 1000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# functional ports keep their budgets, so that no path is left open while the chains shift
set ref_inputs [get_ports {ref_tvalid ref_tdata[*] ref_tlast}]
set_input_delay {*}$core -max 480 $ref_inputs
set_input_delay {*}$core -min 0 $ref_inputs
set_output_delay {*}$core -max 480 [get_ports ref_tready]
set_output_delay {*}$core -min 0 [get_ports ref_tready]

set col_inputs [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core -max 440 $col_inputs
set_input_delay {*}$core -min 0 $col_inputs
set_output_delay {*}$core -max 440 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

set cur_inputs [get_ports {cur_tvalid cur_tdata[*] cur_tlast}]
set_input_delay {*}$core -max 320 $cur_inputs
set_input_delay {*}$core -min 0 $cur_inputs
set_output_delay {*}$core -max 320 [get_ports cur_tready]
set_output_delay {*}$core -min 0 [get_ports cur_tready]

set_input_delay {*}$core -max 350 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 350 $res_outputs
set_output_delay {*}$core -min 0 $res_outputs

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# reset
# rst_core_n is held high during a shift, but it stays an asynchronous input to the clear pins of the two reset
# synchronizers, whose outputs gate ref_tready, col_ready, cur_tready and res_valid together with the registered
# core reset. The bound covers the path through the clear pins to those ports as in the functional mode, where the
# timer follows the clear arcs.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# clock crossings
# clk_fabric and clk_core stay asynchronous while shifting. Each chain lies in one domain, so the only paths between
# the clocks are the functional synchronizer and held-data crossings, bounded as in the functional mode, by one
# clk_core period of the faster grade.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
