diff -ruN a/rtl/config_tx.sv b/rtl/config_tx.sv
--- a/rtl/config_tx.sv
+++ b/rtl/config_tx.sv
@@ -31,7 +31,8 @@
 );
 
   localparam int BAND_BITS = $clog2(MAX_BANDS);
-  localparam logic [31:0] VERSION = {16'h0001, 8'h00, 8'(NUM_BANDS)};
+  localparam logic [7:0]  METAL_REVISION = 8'd1;  // metal fix 1 over the base layers
+  localparam logic [31:0] VERSION = {16'h0001, METAL_REVISION, 8'(NUM_BANDS)};
   localparam logic [3:0]  LAMBDA_RESET = 4'd8;
   localparam logic [31:0] DELTA_RESET = 32'h0080_0000;
   localparam logic [31:0] P_BOUND_RESET = 32'h4000_0000;
diff -ruN a/tb/bench_registers.svh b/tb/bench_registers.svh
--- a/tb/bench_registers.svh
+++ b/tb/bench_registers.svh
@@ -38,7 +38,7 @@
   endtask
 
   // VERSION
-  localparam logic [7:0] METAL_REVISION = 8'h00;  // 0 on the base layers
+  localparam logic [7:0] METAL_REVISION = 8'h01;  // 1 on metal fix 1
 
   function automatic logic [31:0] version_value();
     return {16'h0001, METAL_REVISION, 8'(bands)};
