Release 1.3.1 RTL: delays of 2^39 or more are not counted, and ID revision 0x02

--- a/rtl/ftm_ingress.sv
+++ b/rtl/ftm_ingress.sv
@@ -297,11 +297,13 @@
         shifted_low = 2'(delay_value >> delay_shift);
     end
 
+    // A delay of 2^39 or more (a departure after the arrival, or a corrupt tag) is not
+    // counted. Only the valid bit is dropped, so the packet makes no update request.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             encode_valid <= 1'b0;
         end else begin
-            encode_valid <= delay_valid;
+            encode_valid <= delay_valid & ~delay_value[39];
         end
     end
 
--- a/rtl/ftm_ahb_slave.sv
+++ b/rtl/ftm_ahb_slave.sv
@@ -40,7 +40,7 @@
 );
 
     localparam logic [23:0] ID_PART = 24'h4654_4D;
-    localparam logic [7:0]  ID_REVISION = 8'h01;
+    localparam logic [7:0]  ID_REVISION = 8'h02;
 
     typedef enum logic [1:0] {
         IDLE,
