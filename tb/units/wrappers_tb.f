--timescale 1ns/1ps
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
tb/units/wrappers_tb.sv
