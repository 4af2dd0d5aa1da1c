diff --git a/rtl/chip/atr_host.sv b/rtl/chip/atr_host.sv
index c856d2d..0914914 100644
--- a/rtl/chip/atr_host.sv
+++ b/rtl/chip/atr_host.sv
@@ -39,7 +39,7 @@ module atr_host (
     input  logic [1:0]   lookahead_saturated
 );
 
-    localparam logic [15:0]  CHIP_ID          = 16'hDA73;
+    localparam logic [15:0]  CHIP_ID          = 16'hDA74;
     localparam logic [127:0] PRE_CODE_RESET   = 128'h0106_1479_1675_3E87_126D_6F63_4BB9_957F;
     localparam logic [31:0]  DATA_CODE_RESET  = 32'h0DD4_259F;
     localparam logic [15:0]  THRESHOLD_RESET  = 16'h0100;
@@ -68,6 +68,7 @@ module atr_host (
     logic        reg_write;
     logic [15:0] reg_wdata;
     logic [15:0] reg_rdata;
+    logic        cfg_pps_fall;
 
     // ==============================================================
     // SPI slave and time base
@@ -90,6 +91,7 @@ module atr_host (
         .clk          (clk),
         .rst_n        (rst_n),
         .pps          (pps),
+        .pps_fall     (cfg_pps_fall),
         .pps_seconds  (pps_seconds),
         .pps_cycles   (pps_cycles),
         .pps_last_len (pps_last_len)
@@ -111,12 +113,14 @@ module atr_host (
             cfg_run         <= 1'b0;
             cfg_capture     <= 1'b0;
             irq_enable      <= 1'b0;
+            cfg_pps_fall    <= 1'b0;
             cfg_conv_period <= PERIOD_RESET;
         end else if (reg_write) begin
             if (reg_addr == ADDR_CTRL) begin
-                cfg_run     <= reg_wdata[0];
-                cfg_capture <= reg_wdata[1];
-                irq_enable  <= reg_wdata[2];
+                cfg_run      <= reg_wdata[0];
+                cfg_capture  <= reg_wdata[1];
+                irq_enable   <= reg_wdata[2];
+                cfg_pps_fall <= reg_wdata[3];
             end
             if (reg_addr == ADDR_CONV_PERIOD) begin
                 cfg_conv_period <= reg_wdata[7:0];
@@ -435,7 +439,7 @@ module atr_host (
             3'h0: begin
                 case (reg_addr[3:0])
                     ADDR_CHIP_ID[3:0]:     reg_rdata = {CHIP_ID[15:8], revision};
-                    ADDR_CTRL[3:0]:        reg_rdata = {13'd0, irq_enable, cfg_capture, cfg_run};
+                    ADDR_CTRL[3:0]:        reg_rdata = {12'd0, cfg_pps_fall, irq_enable, cfg_capture, cfg_run};
                     ADDR_STATUS[3:0]:      reg_rdata = {2'd0, overflow, record_count, 5'd0, commit_pending, acq_pre_ready, acq_busy};
                     ADDR_FLAGS[3:0]:       reg_rdata = {15'd0, overflow};
                     ADDR_CONV_PERIOD[3:0]: reg_rdata = {8'd0, cfg_conv_period};
diff --git a/rtl/chip/atr_host_pps.sv b/rtl/chip/atr_host_pps.sv
index 3cd8020..f6af905 100644
--- a/rtl/chip/atr_host_pps.sv
+++ b/rtl/chip/atr_host_pps.sv
@@ -5,6 +5,7 @@ module atr_host_pps (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        pps,
+    input  logic        pps_fall,
 
     output logic [15:0] pps_seconds,
     output logic [26:0] pps_cycles,
@@ -18,7 +19,8 @@ module atr_host_pps (
 
     // Like the SPI inputs, pps is sampled through reset. pps_last
     // starts high, so a pulse already high at the release is not
-    // taken as an edge.
+    // taken as an edge while the rising edge is counted (pps_fall 0,
+    // its reset value).
     atr_sync2 #(
         .RESET_VALUE (1'b0)
     ) u_pps_sync (
@@ -28,7 +30,11 @@ module atr_host_pps (
         .q     (pps_sync)
     );
 
-    assign pps_edge    = pps_sync & ~pps_last;
+    // pps_fall selects the counted edge: 0 the rising edge of pps,
+    // 1 the falling edge. The synchronized level and its copy of one
+    // cycle earlier pass through the same select, so a write of
+    // pps_fall makes no edge by itself, whatever level pps has.
+    assign pps_edge    = (pps_sync ^ pps_fall) & ~(pps_last ^ pps_fall);
     assign next_cycles = (&pps_cycles) ? pps_cycles : pps_cycles + 27'd1;
 
     always_ff @(posedge clk or negedge rst_n) begin
