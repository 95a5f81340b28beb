# clocks
create_clock -name core_clk -period 800 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is idle in the functional mode, so the shift path carries no function
set_case_analysis 0 [get_ports scan_en]
# test mode is off, which closes the reset bypass and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_mode]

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

# ingest stream, west
set_input_delay {*}$core -max 445 [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser ingest_tlast ingest_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser ingest_tlast ingest_tvalid}]
set_output_delay {*}$core -max 400 [get_ports ingest_tready]
set_output_delay {*}$core -min 0 [get_ports ingest_tready]

# commands, west
set_input_delay {*}$core -max 445 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$core -max 400 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# event stream, west
set_output_delay {*}$core -max 400 [get_ports {event_tdata[*] event_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {event_tdata[*] event_tvalid}]
set_input_delay {*}$core -max 445 [get_ports event_tready]
set_input_delay {*}$core -min 0 [get_ports event_tready]

# output stream, east
set_output_delay {*}$core -max 320 [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid}]
set_input_delay {*}$core -max 445 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# apb, south
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan, south
# the scan ports carry nothing while scan_en is low and have no budget in this mode, so they get only a bound
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# the chain ends at the scan outputs, bounded alike
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold relation to an outside clock exists for an unbudgeted scan input
set_false_path -hold -from [get_ports {scan_in[*]}]
# nor for an unbudgeted scan output
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# asserted asynchronously and released through a synchronizer, so only the wire is bounded
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the synchronizer flops take the reset on their clear pins, and removal is met by their own release stage
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# core data reaches the apb side only through a synchronizer or held behind the ack toggle
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# apb data reaches the core only through a synchronizer or held behind the request toggle
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no fixed edge to check against, and the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# hold between asynchronous clocks, apb to core
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
