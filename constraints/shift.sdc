# clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chains shift with the scan enable held high
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate while shifting
set_case_analysis 1 [get_ports scan_mode]
# resets stay released while the chains shift, so the synchronizer bypass carries no edge
set_case_analysis 1 [get_ports rst_n]
# the apb reset stays released too
set_case_analysis 1 [get_ports presetn]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# scan chains, with chain 15 on the apb clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# core interfaces, held quiet by the tester
set core_inputs [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser ingest_tlast ingest_tvalid cmd_data[*] cmd_valid event_tready out_tready}]
set core_outputs [get_ports {ingest_tready cmd_ready event_tdata[*] event_tvalid out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# functional crossings stay bounded as in the functional mode, since no chain crosses between the clocks
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# apb to core crossings
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks, core to apb
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# hold between asynchronous clocks, apb to core
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
