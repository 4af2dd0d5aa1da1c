diff --git a/rtl/chip/atr_host.sv b/rtl/chip/atr_host.sv
index 224527b..df62c16 100644
--- a/rtl/chip/atr_host.sv
+++ b/rtl/chip/atr_host.sv
@@ -39,7 +39,7 @@ module atr_host (
     input  logic [1:0]   lookahead_saturated
 );
 
-    localparam logic [15:0]  CHIP_ID          = 16'hDA71;
+    localparam logic [15:0]  CHIP_ID          = 16'hDA72;
     localparam logic [127:0] PRE_CODE_RESET   = 128'h0106_1479_1675_3E87_126D_6F63_4BB9_957F;
     localparam logic [31:0]  DATA_CODE_RESET  = 32'h0DD4_259F;
     localparam logic [15:0]  THRESHOLD_RESET  = 16'h0100;
@@ -61,6 +61,7 @@ module atr_host (
     localparam logic [6:0] ADDR_PPS_LEN_HI  = 7'h0B;
     localparam logic [6:0] ADDR_PPS_LEN_LO  = 7'h0C;
     localparam logic [6:0] ADDR_LOOKAHEAD   = 7'h0D;
+    localparam logic [6:0] ADDR_DROPPED     = 7'h0E;
     localparam logic [6:0] ADDR_REC_POP     = 7'h4B;
 
     logic [6:0]  reg_addr;
@@ -338,6 +339,17 @@ module atr_host (
         end
     end
 
+    // Dropped records, modulo 256, with no clear and no saturation
+    logic [7:0] dropped_count;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            dropped_count <= 8'd0;
+        end else if (dropped) begin
+            dropped_count <= dropped_count + 8'd1;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             irq <= 1'b0;
@@ -427,6 +439,7 @@ module atr_host (
                     ADDR_PPS_LEN_HI[3:0]:  reg_rdata = {5'd0, pps_last_len[26:16]};
                     ADDR_PPS_LEN_LO[3:0]:  reg_rdata = pps_last_len[15:0];
                     ADDR_LOOKAHEAD[3:0]:   reg_rdata = {ahead_count, saturated_count};
+                    ADDR_DROPPED[3:0]:     reg_rdata = {8'd0, dropped_count};
                     default:               reg_rdata = 16'd0;
                 endcase
             end
