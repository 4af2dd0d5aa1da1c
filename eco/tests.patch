diff --git a/model/atr_model_pkg.sv b/model/atr_model_pkg.sv
index 84b7854..c22590a 100644
--- a/model/atr_model_pkg.sv
+++ b/model/atr_model_pkg.sv
@@ -21,7 +21,7 @@ package atr_model_pkg;
     localparam int PEAKS       = 8;
     localparam int QUEUE_SIZE  = 16;
     localparam int NO_FINGER   = 11'h7FF;
-    localparam int CHIP_ID     = 16'hDA71;
+    localparam int CHIP_ID     = 16'hDA72;
 
     // Peak lists: accepted lags 0 to 799, look-ahead lags 800 to 1,794
     localparam int LIST_ACCEPTED = 0;
@@ -49,6 +49,7 @@ package atr_model_pkg;
     localparam int REG_PPS_LEN_HI  = 'h0B;
     localparam int REG_PPS_LEN_LO  = 'h0C;
     localparam int REG_LOOKAHEAD   = 'h0D;
+    localparam int REG_DROPPED     = 'h0E;
     localparam int REG_PRE_CODE    = 'h10;
     localparam int REG_DATA_CODE   = 'h18;
     localparam int REG_DOPPLER     = 'h20;
@@ -657,6 +658,7 @@ package atr_model_pkg;
         int  commit;
         bit  code_written;
         bit  overflow;
+        int  dropped;
         record_t queue[$];
 
         // Frame
@@ -708,6 +710,7 @@ package atr_model_pkg;
         // What the checks may not pin down while a loop runs
         int     queue_before_loop;
         bit     overflow_before_loop;
+        int     dropped_before_loop;
         int     lookahead_before_loop;
         bit     ready;
         longint ready_cycle;
@@ -746,6 +749,7 @@ package atr_model_pkg;
             commit           = 0;
             code_written     = 1'b0;
             overflow         = 1'b0;
+            dropped          = 0;
             queue.delete();
             frame_count      = 249;
             frame_period     = 250;
@@ -780,6 +784,7 @@ package atr_model_pkg;
             reset_cycle      = -1;
             queue_before_loop     = 0;
             overflow_before_loop  = 1'b0;
+            dropped_before_loop   = 0;
             lookahead_before_loop = 0;
             store.full            = 1'b0;
             lookahead_passes      = 0;
@@ -1041,6 +1046,10 @@ package atr_model_pkg;
                 value = lookahead_register();
                 if (loop_active)
                     mask = steady_bits(lookahead_before_loop, value);
+            end else if (address == REG_DROPPED) begin
+                value = dropped;
+                if (loop_active)
+                    mask = steady_bits(dropped_before_loop, value);
             end else if (address >= REG_PRE_CODE && address < REG_PRE_CODE + 8) begin
                 for (int b = 0; b < 16; b++) begin
                     int chip = 16 * (address - REG_PRE_CODE) + b;
@@ -1167,6 +1176,7 @@ package atr_model_pkg;
             window_base           = write_pointer;
             queue_before_loop     = queue.size();
             overflow_before_loop  = overflow;
+            dropped_before_loop   = dropped;
             lookahead_before_loop = lookahead_register();
             loop_active           = 1'b1;
             loop_close_cycle      = cycle;
@@ -1232,10 +1242,12 @@ package atr_model_pkg;
                                  hydro, pass, record.tag_id, record.finger[0], sign8(record.doppler),
                                  record.finger[0], record.finger[1], record.finger[2], record.finger[3],
                                  record.mag, record.exponent);
-                    if (queue.size() < QUEUE_SIZE)
+                    if (queue.size() < QUEUE_SIZE) begin
                         queue.push_back(record);
-                    else
+                    end else begin
                         overflow = 1'b1;
+                        dropped  = (dropped + 1) & 8'hFF;
+                    end
                 end
 
                 // Add-back before the next hydrophone or the move
diff --git a/scripts/known_outputs.py b/scripts/known_outputs.py
index 4c5cfde..729624b 100644
--- a/scripts/known_outputs.py
+++ b/scripts/known_outputs.py
@@ -10,7 +10,7 @@ from pathlib import Path
 
 RUN_CYCLES = 20000
 FRAME_CYCLES = 250
-CHIP_ID = 0xDA71
+CHIP_ID = 0xDA72
 
 KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
 CELL_MODELS = [
diff --git a/tb/atr_tb.sv b/tb/atr_tb.sv
index 2a13998..b7edddf 100644
--- a/tb/atr_tb.sv
+++ b/tb/atr_tb.sv
@@ -601,6 +601,16 @@ module atr_tb;
         expect_id(ids, 16'h3C96, 1, "weaker overlapping tag");
     endtask
 
+    // DROPPED is read over SPI, so the model judges it. It must also
+    // equal the drops that the run was designed to cause so far.
+    task automatic expect_dropped(string name, int drops);
+        int value;
+        spi_read(REG_DROPPED, value);
+        note($sformatf("%s: DROPPED %04h", name, value));
+        if (value != drops)
+            fail($sformatf("%s: DROPPED %04h, expected %0d drops", name, value, drops));
+    endtask
+
     // ------------------------------------------------------------------
     // late_pass: many passes, late pass of hydrophone 1, full queue
     // ------------------------------------------------------------------
@@ -671,6 +681,7 @@ module atr_tb;
         read_status(status);
         if (((status >> 8) & 31) != 16 || irq !== 1'b1)
             fail($sformatf("queue holds %0d records after two windows, irq %b", (status >> 8) & 31, irq));
+        expect_dropped("full queue", 0);
 
         spi_read_burst(REG_REC, 11, words);
         spi_write(REG_REC_POP, 0);
@@ -685,6 +696,9 @@ module atr_tb;
         read_status(status);
         if (((status >> 8) & 31) != 16 || (status & 16'h2000) == 0)
             fail($sformatf("STATUS %04h after the overflow window", status));
+        expect_dropped("overflow window", 2);
+        spi_write(REG_DROPPED, 16'hFFFF);
+        expect_dropped("write to DROPPED", 2);
         spi_read(REG_FLAGS, flags);
         spi_write(REG_FLAGS, 1);
         spi_read(REG_FLAGS, flags);
@@ -696,6 +710,11 @@ module atr_tb;
             expect_id(all_ids, sent[k], 1, "tag of the first window");
         expect_id(all_ids, 16'hC001, 1, "burst that filled the queue");
         expect_id(all_ids, 16'hC002, 0, "burst dropped by the full queue");
+        expect_id(all_ids, 16'hC003, 0, "burst dropped by the full queue");
+        expect_dropped("OVERFLOW cleared and queue read", 2);
+
+        reset_chip();
+        expect_dropped("reset", 0);
     endtask
 
     // ------------------------------------------------------------------
@@ -1440,12 +1459,13 @@ module atr_tb;
     // first four Doppler entries.
     task automatic check_reset_values();
         int words[$];
-        spi_read_burst(REG_CHIP_ID, 13, words);
+        spi_read_burst(REG_CHIP_ID, 15, words);
         spi_read_burst(REG_PRE_CODE, 10, words);
         spi_read_burst(REG_DOPPLER, 32, words);
         spi_read_burst(REG_REC, 12, words);
         spi_write_burst(REG_CHIP_ID, '{16'h1234, 16'hFFFF, 16'hFFFF});
         spi_write(REG_PPS_SECONDS, 16'hFFFF);
+        spi_write(REG_DROPPED, 16'hFFFF);
         spi_write(7'h0F, 16'hFFFF);
         spi_write(7'h7F, 16'hFFFF);
         spi_write(REG_REC_POP, 0);
