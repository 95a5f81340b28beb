-nospecify
--top $CHECK_TOP
--seed 1
+incdir+$CHECK_DIR
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
-f $CHECK_SOURCES
