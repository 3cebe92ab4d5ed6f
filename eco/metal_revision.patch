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
@@ -40,7 +40,7 @@
   task automatic reset_values();
     logic [31:0] value;
 
-    expect_read("VERSION", REG_VERSION, {16'h0001, 8'h00, 8'(bands)});
+    expect_read("VERSION", REG_VERSION, {16'h0001, 8'h01, 8'(bands)});
     expect_read("CONTROL", REG_CONTROL, 32'h0);
     expect_read("STATUS", REG_STATUS, 32'h0);
     expect_read("MISSING_COUNT", REG_MISSING_COUNT, 32'h0);
@@ -116,7 +116,7 @@
     expect_write("VERSION", REG_VERSION, 32'h0, 1'b1);
     expect_write("SYNC_COUNT", REG_SYNC_COUNT, 32'h5, 1'b1);
     expect_write("LATENCY", REG_LATENCY, 32'h0, 1'b1);
-    expect_read("VERSION kept", REG_VERSION, {16'h0001, 8'h00, 8'(bands)});
+    expect_read("VERSION kept", REG_VERSION, {16'h0001, 8'h01, 8'(bands)});
     expect_read("SYNC_COUNT kept", REG_SYNC_COUNT, 32'h0);
     expect_read("LATENCY kept", REG_LATENCY, 32'd230);
     expect_write("OBS_STATUS", REG_OBS_STATUS, 32'h1, 1'b1);
