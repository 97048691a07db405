# Times in ps, loads in fF.

# CLOCKS
# Both clocks come from one source, so they are timed together. cfg_clk
# rises with every other clk edge.
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so they get a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# MODE
# Functional mode holds the scan enable low, so the scan data inputs of
# the flops and the clock gates' test enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# input stream, west
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_edge -max 450 $stream_in
set_input_delay {*}$clk_edge -min 0 $stream_in
set_output_delay {*}$clk_edge -max 450 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]

# output stream and hold, east
set_input_delay {*}$clk_edge -max 500 [get_ports res_hold]
set_input_delay {*}$clk_edge -min 0 [get_ports res_hold]
set result_out [get_ports {res_data[*] res_valid}]
set_output_delay {*}$clk_edge -max 400 $result_out
set_output_delay {*}$clk_edge -min 0 $result_out

# configuration and its reset, south
set cfg_in [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready cfg_rst_n}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_input_delay {*}$cfg_edge -max 1000 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 1000 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# core reset and scan, south
set_input_delay {*}$clk_edge -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$clk_edge -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]
