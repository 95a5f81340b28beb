--timescale 1ns/1ps
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/belay_pkg.sv
rtl/clock_gate.sv
rtl/rm_gearbox.sv
rtl/rate_match.sv
tb/units/rate_match_tb.sv
