--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [11:0] ADDR_SCRATCH = 12'h024;
   localparam int COUNTERS = 5;
 
-  localparam logic [31:0] CAPABILITY = {16'h4248, 8'd1, 4'd0, 4'(ENGINES)};
+  localparam logic [31:0] CAPABILITY = {16'h4248, 8'd2, 4'd0, 4'(ENGINES)};
 
   typedef enum logic [1:0] {
     CORE_IDLE,
@@ -256,12 +256,12 @@
     assign counter_clear[i] = accept & core_write_q & (core_addr_q == ADDR_COUNTER + 12'(4 * i));
     assign counter_value[i] = count_q;
 
-    // a write wins over an increment in the same cycle
+    // a write loads the increment of its own cycle, so that none is lost to a clear
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count_q <= 32'd0;
       end else if (counter_clear[i]) begin
-        count_q <= 32'd0;
+        count_q <= {28'd0, increment};
       end else if (sum[32]) begin
         count_q <= 32'hFFFF_FFFF;
       end else begin
