diff --git a/model/atr_model_pkg.sv b/model/atr_model_pkg.sv
index 9426a82..28b8909 100644
--- a/model/atr_model_pkg.sv
+++ b/model/atr_model_pkg.sv
@@ -21,7 +21,7 @@ package atr_model_pkg;
     localparam int PEAKS       = 8;
     localparam int QUEUE_SIZE  = 16;
     localparam int NO_FINGER   = 11'h7FF;
-    localparam int CHIP_ID     = 16'hDA73;
+    localparam int CHIP_ID     = 16'hDA74;
 
     // Peak lists: accepted lags 0 to 799, look-ahead lags 800 to 1,794
     localparam int LIST_ACCEPTED = 0;
@@ -63,9 +63,12 @@ package atr_model_pkg;
     localparam int REG_REC         = 'h40;
     localparam int REG_REC_POP     = 'h4B;
 
-    localparam int CTRL_RUN     = 1;
-    localparam int CTRL_CAPTURE = 2;
-    localparam int CTRL_IRQ_EN  = 4;
+    localparam int CTRL_RUN      = 1;
+    localparam int CTRL_CAPTURE  = 2;
+    localparam int CTRL_IRQ_EN   = 4;
+    localparam int CTRL_PPS_FALL = 8;
+
+    localparam int PPS_CYCLES_MAX = (1 << 27) - 1;
 
     typedef struct packed {
         int re;
@@ -721,8 +724,7 @@ package atr_model_pkg;
         int     pps_seconds;
         int     pps_cycles;
         int     pps_last_len;
-        bit     pps_previous;
-        longint pps_take;
+        bit     pps_history[3];
 
         // Look-ahead store and its counts since reset
         lookahead_store_t store;
@@ -802,8 +804,7 @@ package atr_model_pkg;
             pps_seconds      = 0;
             pps_cycles       = 0;
             pps_last_len     = 0;
-            pps_previous     = 1'b1;
-            pps_take         = -1;
+            pps_history      = '{1'b1, 1'b1, 1'b1};
             ready            = 1'b0;
             ready_pending    = 1'b1;
             ready_exact      = 1'b1;
@@ -852,16 +853,16 @@ package atr_model_pkg;
             end
 
             // Time base
-            if (cycle == pps_take) begin
+            if (pps_edge()) begin
                 pps_seconds  = (pps_seconds + 1) & 16'hFFFF;
-                pps_last_len = pps_cycles + 1;
+                pps_last_len = (pps_cycles < PPS_CYCLES_MAX) ? pps_cycles + 1 : PPS_CYCLES_MAX;
                 pps_cycles   = 0;
-            end else if (pps_cycles < (1 << 27) - 1) begin
+            end else if (pps_cycles < PPS_CYCLES_MAX) begin
                 pps_cycles++;
             end
-            if (pps_level && !pps_previous)
-                pps_take = cycle + 2;
-            pps_previous = pps_level;
+            pps_history[2] = pps_history[1];
+            pps_history[1] = pps_history[0];
+            pps_history[0] = pps_level;
 
             // Window close: host load at the edge that ends the win_close cycle
             if (pending_close >= 0 && cycle == pending_close + 2)
@@ -905,6 +906,18 @@ package atr_model_pkg;
             irq_next    = irq_condition();
         endfunction
 
+        // pps_history holds the pin as sampled at the last three edges, so
+        // the synchronized level of this edge is entry 1 and its value one
+        // cycle earlier entry 2. PPS_FALL acts with its value before the
+        // writes of this edge. The history starts high, so a pulse already
+        // high at the release is not an edge.
+        function bit pps_edge();
+            bit fall     = ctrl[3];
+            bit level    = pps_history[1];
+            bit previous = pps_history[2];
+            return (level ^ fall) & ~(previous ^ fall);
+        endfunction
+
         function void adc_valid(int x0, int x1);
             cplx_t sample[2];
             bit    done;
@@ -990,7 +1003,7 @@ package atr_model_pkg;
         // ------------------------------------------------------------------
         function void host_write(int address, int data);
             if (address == REG_CTRL)
-                ctrl = data & 7;
+                ctrl = data & 15;
             else if (address == REG_FLAGS && data[0])
                 overflow = 1'b0;
             else if (address == REG_CONV_PERIOD)
diff --git a/scripts/known_outputs.py b/scripts/known_outputs.py
index b7b5695..385715f 100644
--- a/scripts/known_outputs.py
+++ b/scripts/known_outputs.py
@@ -10,7 +10,7 @@ from pathlib import Path
 
 RUN_CYCLES = 20000
 FRAME_CYCLES = 250
-CHIP_ID = 0xDA73
+CHIP_ID = 0xDA74
 
 KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
 CELL_MODELS = [
diff --git a/tb/atr_host_tb.sv b/tb/atr_host_tb.sv
index 1210a8a..17a5a0c 100644
--- a/tb/atr_host_tb.sv
+++ b/tb/atr_host_tb.sv
@@ -10,7 +10,7 @@ module atr_host_tb;
     localparam int  QUEUE_SIZE     = 16;
     localparam int  TIMEOUT_CYCLES = 100000;
 
-    localparam int CHIP_ID     = 16'hDA73;
+    localparam int CHIP_ID     = 16'hDA74;
     localparam int REG_CHIP_ID = 'h00;
     localparam int REG_STATUS  = 'h02;
     localparam int REG_FLAGS   = 'h03;
diff --git a/tb/atr_tb.sv b/tb/atr_tb.sv
index 276686a..321db12 100644
--- a/tb/atr_tb.sv
+++ b/tb/atr_tb.sv
@@ -1495,46 +1495,140 @@ module atr_tb;
     endtask
 
     // ------------------------------------------------------------------
-    // pps: PPS edge between a burst and its window close
+    // pps: counted edge of either polarity, bursts across PPS edges
     // ------------------------------------------------------------------
-    task automatic pulse_pps();
-        @(negedge clk);
-        pps = 1'b1;
-        repeat (20) @(negedge clk);
-        pps = 1'b0;
+    // The pulse is active low, as on the boards that count the falling
+    // edge: pps idles high and falls for PPS_LOW cycles of every
+    // PPS_PERIOD. The bench's seconds are short, so no interval comes near
+    // the ceiling of the cycle count.
+    localparam int PPS_PERIOD = 20000;
+    localparam int PPS_LOW    = 2000;
+
+    bit pps_running = 1'b0;
+
+    task automatic start_pps_pulses();
+        pps_running = 1'b1;
+        fork
+            while (pps_running) begin
+                repeat (PPS_PERIOD - PPS_LOW) @(negedge clk);
+                pps = 1'b0;
+                repeat (PPS_LOW) @(negedge clk);
+                pps = 1'b1;
+            end
+        join_none
+    endtask
+
+    // PPS_SECONDS and PPS_LEN are judged against the model. PPS_LEN must
+    // also equal the interval that the pulses give (0 for none).
+    task automatic read_time_base(string name, int expected_length);
+        int words[$];
+        int length;
+        spi_read_burst(REG_PPS_SECONDS, 3, words);
+        length = (words[1] << 16) | words[2];
+        note($sformatf("%s: PPS_SECONDS %0d PPS_LEN %0d", name, words[0], length));
+        if (expected_length > 0 && length != expected_length)
+            fail($sformatf("%s: PPS_LEN %0d, the pulses give %0d", name, length, expected_length));
+    endtask
+
+    // The host reads PPS_SECONDS until it steps, for three periods at most.
+    task automatic wait_seconds_step();
+        int     first;
+        int     value;
+        longint give_up = cycle + 3 * PPS_PERIOD;
+        spi_read(REG_PPS_SECONDS, first);
+        do
+            spi_read(REG_PPS_SECONDS, value);
+        while (value == first && cycle < give_up);
+        if (value == first)
+            fail($sformatf("PPS_SECONDS still %0d after three periods of pulses", value));
+    endtask
+
+    // CTRL write that changes PPS_FALL, with pps at one level from the
+    // start of the frame to its end, and CTRL read back
+    task automatic write_pps_fall(int ctrl_value, logic level, string name);
+        int value;
+        note($sformatf("%s: CTRL %04h written with pps %b", name, ctrl_value, level));
+        if (pps !== level)
+            fail($sformatf("%s: pps %b at the start of the CTRL write, meant %b", name, pps, level));
+        spi_write(REG_CTRL, ctrl_value);
+        if (pps !== level)
+            fail($sformatf("%s: pps %b at the end of the CTRL write, meant %b", name, pps, level));
+        spi_read(REG_CTRL, value);
     endtask
 
     task automatic run_pps();
         int ids[$];
         int value;
         int start = window_start(3);
+        int ctrl_rise = CTRL_RUN | CTRL_IRQ_EN;
+        int ctrl_fall = CTRL_RUN | CTRL_IRQ_EN | CTRL_PPS_FALL;
 
         scene.noise = 150.0;
         void'(scene.add(0, 16'hB0B0, start + 100, 0.0, 0.0, 3000.0, 0.5));
         void'(scene.add(1, 16'hB1B1, start + 790, 0.0, 0.0, 3000.0, 1.5));
 
+        // Reset with pps high, which is not an edge at the release
+        pps = 1'b1;
         reset_chip();
+        start_pps_pulses();
         wait_ready();
         configure(7500, 15, 1, 2, '{0});
-        spi_write(REG_CONV_PERIOD, 40);
-        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_IRQ_EN);
-        wait_accepted(200);
-        pulse_pps();
-        wait_accepted(1000);
-        pulse_pps();
-        spi_read(REG_PPS_SECONDS, value);
-        spi_read(REG_PPS_LEN_HI, value);
-        spi_read(REG_PPS_LEN_LO, value);
-        wait_accepted(2400);
-        spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN);
-        spi_write(REG_CONV_PERIOD, 250);
-        repeat (3000) @(negedge clk);
-        pulse_pps();
+        wait_seconds_step();
+        read_time_base("rising edge after reset", 0);
+
+        // 0 to 1 right after the seconds step, with pps high. The interval
+        // runs from the last rising edge to the next falling edge.
+        write_pps_fall(ctrl_fall, 1'b1, "PPS_FALL 0 to 1 after the step");
+        wait_seconds_step();
+        read_time_base("first falling edge", PPS_PERIOD - PPS_LOW);
+
+        // Window 3 at the capture setting spans about four seconds, with
+        // falling edges between the bursts and between the last burst
+        // and the close.
+        fill_window(2400, CTRL_IRQ_EN | CTRL_PPS_FALL);
         wait_loop_end(5000);
-        spi_read(REG_PPS_SECONDS, value);
+        read_time_base("falling edges", PPS_PERIOD);
         read_records(2, ids);
-        expect_id(ids, 16'hB0B0, 1, "burst before the PPS edge");
-        expect_id(ids, 16'hB1B1, 1, "burst after the PPS edge");
+        expect_id(ids, 16'hB0B0, 1, "burst early in the window");
+        expect_id(ids, 16'hB1B1, 1, "burst two falling edges later");
+
+        // 1 to 0 right after the step, inside the pulse. The rising edge
+        // that ends the pulse is counted.
+        wait_seconds_step();
+        write_pps_fall(ctrl_rise, 1'b0, "PPS_FALL 1 to 0 inside the pulse");
+        wait_seconds_step();
+        read_time_base("rising edge of the same pulse", PPS_LOW);
+
+        // 0 to 1 inside the next pulse, against the host's sequence: its
+        // rising edge is not counted, and the next falling edge is.
+        @(negedge pps);
+        repeat (100) @(negedge clk);
+        write_pps_fall(ctrl_fall, 1'b0, "PPS_FALL 0 to 1 inside the pulse");
+        wait_seconds_step();
+        read_time_base("falling edge after a write inside the pulse", 2 * PPS_PERIOD - PPS_LOW);
+
+        // 1 to 0 once the pulse has ended, with pps high
+        @(posedge pps);
+        repeat (100) @(negedge clk);
+        write_pps_fall(ctrl_rise, 1'b1, "PPS_FALL 1 to 0 after the pulse");
+        wait_seconds_step();
+        read_time_base("rising edge after the pulse", PPS_PERIOD + PPS_LOW);
+
+        // Reset with PPS_FALL set and pps high: CTRL reads 0 again and
+        // the next rising edge is counted. rst_n falls 1 ns after the
+        // falling clk edge, because the pin checks at that edge would race
+        // the reset of an ADC frame in progress.
+        write_pps_fall(ctrl_fall, 1'b1, "PPS_FALL 0 to 1 before a reset");
+        repeat (1000) @(negedge clk);
+        #1;
+        rst_n = 1'b0;
+        repeat (8) @(negedge clk);
+        rst_n = 1'b1;
+        repeat (3) @(negedge clk);
+        spi_read(REG_CTRL, value);
+        wait_seconds_step();
+        read_time_base("rising edge after the reset", 0);
+        pps_running = 1'b0;
     endtask
 
     // ------------------------------------------------------------------
