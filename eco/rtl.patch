diff -ruN a/rtl/ical_seq_link.sv b/rtl/ical_seq_link.sv
--- a/rtl/ical_seq_link.sv
+++ b/rtl/ical_seq_link.sv
@@ -2,6 +2,7 @@
   // sequencer side
   input  logic              seq_clk,
   input  logic              seq_rst_n,
+  input  logic              port_rst_n,
   input  logic              seq_cmd_valid,
   output logic              seq_cmd_ready,
   input  logic [31:0]       seq_cmd_data,
@@ -57,6 +58,11 @@
 
   assign link_clear = ~seq_running;
 
+  // the port registers also clear at once on the sample-clock reset
+  logic port_clear_n;
+
+  assign port_clear_n = seq_rst_n & port_rst_n;
+
   // pointers
   logic [3:0]       cmd_wptr_q;
   logic [3:0]       cmd_rptr_q;
@@ -151,14 +157,20 @@
   assign cmd_claimed    = 5'(cmd_used) + 5'(cmd_push) + 5'(seq_cmd_ready);
   assign cmd_ready_next = adc_running & (cmd_claimed < 5'd8);
 
+  always_ff @(posedge seq_clk or negedge port_clear_n) begin
+    if (!port_clear_n) begin
+      seq_cmd_ready <= 1'b0;
+    end else begin
+      seq_cmd_ready <= cmd_ready_next;
+    end
+  end
+
   always_ff @(posedge seq_clk or negedge seq_rst_n) begin
     if (!seq_rst_n) begin
       cmd_offered_q <= 1'b0;
-      seq_cmd_ready <= 1'b0;
       cmd_wptr_q    <= '0;
     end else begin
       cmd_offered_q <= seq_cmd_ready;
-      seq_cmd_ready <= cmd_ready_next;
 
       if (!adc_running) begin
         cmd_wptr_q <= '0;
@@ -443,23 +455,32 @@
     endcase
   end
 
+  always_ff @(posedge seq_clk or negedge port_clear_n) begin
+    if (!port_clear_n) begin
+      seq_rsp_valid <= 1'b0;
+    end else begin
+      if (!adc_running) begin
+        seq_rsp_valid <= 1'b0;
+      end else if (rsp_load) begin
+        seq_rsp_valid <= 1'b1;
+      end else if (seq_rsp_ready) begin
+        seq_rsp_valid <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge seq_clk or negedge seq_rst_n) begin
     if (!seq_rst_n) begin
       rsp_wptr_seen_q <= '0;
       rsp_rptr_q      <= '0;
-      seq_rsp_valid   <= 1'b0;
       seq_rsp_data    <= '0;
     end else begin
       rsp_wptr_seen_q <= rsp_wptr_sync;
 
       if (!adc_running) begin
-        rsp_rptr_q    <= '0;
-        seq_rsp_valid <= 1'b0;
+        rsp_rptr_q <= '0;
       end else if (rsp_load) begin
-        rsp_rptr_q    <= to_gray(rsp_read_count + 4'd1);
-        seq_rsp_valid <= 1'b1;
-      end else if (seq_rsp_ready) begin
-        seq_rsp_valid <= 1'b0;
+        rsp_rptr_q <= to_gray(rsp_read_count + 4'd1);
       end
 
       if (rsp_load) begin
diff -ruN a/rtl/ical_top.sv b/rtl/ical_top.sv
--- a/rtl/ical_top.sv
+++ b/rtl/ical_top.sv
@@ -35,6 +35,7 @@
   // resets
   logic adc_rst_sync_n;
   logic seq_rst_sync_n;
+  logic adc_rst_seq_n;
 
   ical_reset_sync u_adc_reset (
     .clk       (adc_clk),
@@ -50,6 +51,14 @@
     .rst_n     (seq_rst_sync_n)
   );
 
+  // adc_rst_n in the seq_clk domain, for the sequencer port registers only
+  ical_reset_sync u_adc_seq_reset (
+    .clk       (seq_clk),
+    .arst_n    (adc_rst_n),
+    .test_mode (test_mode),
+    .rst_n     (adc_rst_seq_n)
+  );
+
   // west and north boundary registers shared by the lanes
   logic        chirp_q;
   logic [11:0] temp_q;
@@ -373,6 +382,7 @@
   ical_seq_link u_link (
     .seq_clk       (seq_clk),
     .seq_rst_n     (seq_rst_sync_n),
+    .port_rst_n    (adc_rst_seq_n),
     .seq_cmd_valid (seq_cmd_valid),
     .seq_cmd_ready (seq_cmd_ready),
     .seq_cmd_data  (seq_cmd_data),
