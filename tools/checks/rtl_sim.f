--timescale 1ns/1ps
--top $CHECK_TOP
--seed 1
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-f $CHECK_SOURCES
