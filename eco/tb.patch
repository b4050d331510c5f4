diff -ruN a/tb/ical_tb.sv b/tb/ical_tb.sv
--- a/tb/ical_tb.sv
+++ b/tb/ical_tb.sv
@@ -8,6 +8,7 @@
   localparam int LOG_LIMIT = 60;
   localparam real SEQ_PERIOD = 12.5;
   localparam real MIN_RESET_NS = 16 * SEQ_PERIOD;
+  localparam real PORT_CLEAR_NS = 3.0;
 
   // clocks
   real adc_period = 8.5106;
@@ -38,6 +39,7 @@
   // ports
   logic adc_rst_n = 1'b1;
   logic seq_rst_n = 1'b1;
+  logic test_mode = 1'b0;
   logic [47:0] adc_sample = '0;
   logic adc_chirp = 1'b0;
   logic [11:0] temp_code = '0;
@@ -69,7 +71,7 @@
     .seq_rsp_ready(seq_rsp_ready),
     .seq_rsp_data (seq_rsp_data),
     .temp_code    (temp_code),
-    .test_mode    (1'b0),
+    .test_mode    (test_mode),
     .scan_en      (1'b0),
     .scan_in      (9'b0),
     .scan_out     (scan_out)
@@ -132,7 +134,7 @@
   bit epoch_known = 1'b0;
   longint epoch_first = 0;
   int release_edges = 0;
-  int adc_reset_seq_edges = 0;
+  realtime adc_reset_fell_at = 0.0;
 
   always @(posedge adc_clk) begin
     adc_cycle++;
@@ -346,42 +348,38 @@
   bit stall_low = 1'b0;
   realtime port_changed_at = 0.0;
   realtime seq_reset_fell_at = 0.0;
-  int window_commands [4] = '{0, 0, 0, 0};
-  int window_responses [4] = '{0, 0, 0, 0};
 
-  always @(posedge seq_cmd_ready or negedge seq_cmd_ready or posedge seq_rsp_valid or negedge seq_rsp_valid)
+  always @(posedge seq_cmd_ready or posedge seq_rsp_valid)
     port_changed_at = $realtime;
 
+  // adc_rst_n clears both pins, which may then fall between edges
+  always @(negedge seq_cmd_ready or negedge seq_rsp_valid)
+    if (adc_rst_n || $realtime > adc_reset_fell_at + PORT_CLEAR_NS)
+      port_changed_at = $realtime;
+
+  // the sequencer samples what the pins hold just before the rising edge
+  always @(seq_cmd_ready or seq_rsp_valid)
+    if (!seq_clk) begin
+      command_ready_seen = seq_cmd_ready;
+      response_valid_seen = seq_rsp_valid;
+      response_data_seen = seq_rsp_data;
+    end
+
   always @(negedge seq_rst_n)
     seq_reset_fell_at = $realtime;
 
+  always @(negedge adc_rst_n)
+    adc_reset_fell_at = $realtime;
+
   always @(posedge seq_clk) begin
     seq_cycle++;
 
-    // the port changes only at a seq_clk edge, or at once when seq_rst_n falls
+    // the port changes only at a seq_clk edge, or at once when either reset falls
     if (epoch_known && seq_rst_n && seq_reset_fell_at < last_seq_rise && port_changed_at > last_seq_rise &&
         port_changed_at < $realtime)
       fail($sformatf("seq_cmd_ready or seq_rsp_valid changed at %0.2f ns, between seq_clk edges", port_changed_at));
     last_seq_rise = $realtime;
 
-    if (!adc_rst_n)
-      adc_reset_seq_edges++;
-    else
-      adc_reset_seq_edges = 0;
-
-    // adc_clk reset: a word may still pass at edges 1 to 4 after the fall, none from edge 5 on
-    if (!adc_rst_n && seq_rst_n) begin
-      if (adc_reset_seq_edges >= 5 && (command_ready_seen || response_valid_seen))
-        fail($sformatf("seq_cmd_ready %b, seq_rsp_valid %b at seq_clk edge %0d of the adc_clk reset",
-                       command_ready_seen, response_valid_seen, adc_reset_seq_edges));
-      else if (adc_reset_seq_edges <= 4) begin
-        if (seq_cmd_valid && command_ready_seen)
-          window_commands[adc_reset_seq_edges - 1]++;
-        if (response_valid_seen && seq_rsp_ready)
-          window_responses[adc_reset_seq_edges - 1]++;
-      end
-    end
-
     if (seq_rst_n && seq_cmd_valid && command_ready_seen) begin
       void'(command_queue.pop_front());
       commands_taken++;
@@ -620,7 +618,9 @@
   endtask
 
   task automatic assert_adc_reset();
+    logic [31:0] response_data;
     clear_of_edges();
+    response_data = seq_rsp_data;
     adc_rst_n = 1'b0;
     adc_in_reset = 1'b1;
     epoch_set = 1'b0;
@@ -630,6 +630,8 @@
     #(0.05);
     if (cor_valid !== 1'b0 || cor_chirp !== 1'b0 || cor_sample !== '0)
       fail("cor_valid, cor_chirp or cor_sample is not 0 at once after adc_rst_n falls");
+    if (seq_rsp_data !== response_data)
+      fail($sformatf("seq_rsp_data changed from %h to %h when adc_rst_n fell", response_data, seq_rsp_data));
   endtask
 
   task automatic release_adc_reset();
diff -ruN a/tb/ical_tb_resets.svh b/tb/ical_tb_resets.svh
--- a/tb/ical_tb_resets.svh
+++ b/tb/ical_tb_resets.svh
@@ -4,6 +4,75 @@
   logic [31:0] expected_response [1024];
   int expected_response_count = 0;
 
+  // sequencer port after adc_rst_n falls
+  realtime previous_seq_rise = 0.0;
+  bit previous_command = 1'b0;
+  bit previous_response = 1'b0;
+  bit edge_one_pending = 1'b0;
+  bit port_held = 1'b0;
+  bit racing_after_fall = 1'b0;
+  longint responses_at_adc_fall = 0;
+  int racing_falls [2];
+  int racing_commands [2];
+  int racing_responses [2];
+  int refused_commands [2];
+  int refused_responses [2];
+
+  always @(negedge adc_rst_n) begin
+    edge_one_pending = 1'b1;
+    responses_at_adc_fall = responses_taken;
+    #(PORT_CLEAR_NS);
+    if (!adc_rst_n && (seq_cmd_ready !== 1'b0 || seq_rsp_valid !== 1'b0))
+      fail($sformatf("seq_cmd_ready %b, seq_rsp_valid %b %0.1f ns after adc_rst_n fell", seq_cmd_ready, seq_rsp_valid,
+                     PORT_CLEAR_NS));
+  end
+
+  // edge 1 is the first rising edge at least PORT_CLEAR_NS after the fall, as the bench needs no setup time.
+  // The edge before it is the racing edge.
+  always @(posedge seq_clk) begin
+    bit command;
+    bit response;
+    bit late;
+    command = seq_rst_n && seq_cmd_valid && command_ready_seen;
+    response = seq_rst_n && response_valid_seen && seq_rsp_ready;
+    if (!adc_rst_n && $realtime >= adc_reset_fell_at + PORT_CLEAR_NS) begin
+      if (edge_one_pending) begin
+        edge_one_pending = 1'b0;
+        late = previous_seq_rise > adc_reset_fell_at;
+        racing_after_fall = late;
+        if (seq_rst_n) begin
+          racing_falls[late]++;
+          racing_commands[late] += previous_command;
+          racing_responses[late] += previous_response;
+          refused_commands[late] += previous_command && seq_cmd_valid;
+          refused_responses[late] += previous_response && seq_rsp_ready;
+        end
+      end
+      port_held = 1'b1;
+      if (command_ready_seen !== 1'b0 || response_valid_seen !== 1'b0)
+        fail($sformatf("seq_cmd_ready %b, seq_rsp_valid %b at a seq_clk edge %0.2f ns after adc_rst_n fell",
+                       command_ready_seen, response_valid_seen, $realtime - adc_reset_fell_at));
+    end else if (port_held) begin
+      if (command_ready_seen === 1'b1)
+        port_held = 1'b0;
+      else if (response_valid_seen !== 1'b0)
+        fail("seq_rsp_valid rose before seq_cmd_ready after the adc_clk reset");
+    end
+    previous_seq_rise = $realtime;
+    previous_command = command;
+    previous_response = response;
+  end
+
+  function automatic void clear_racing_counts();
+    for (int late = 0; late < 2; late++) begin
+      racing_falls[late] = 0;
+      racing_commands[late] = 0;
+      racing_responses[late] = 0;
+      refused_commands[late] = 0;
+      refused_responses[late] = 0;
+    end
+  endfunction
+
   function automatic string kind_name(int kind);
     return (kind == RESET_ADC) ? "adc_rst_n" : "seq_rst_n";
   endfunction
@@ -185,7 +254,7 @@
         assert_kind(kind);
         #(MIN_RESET_NS);
         finish_reset(kind, 16'h0000, $sformatf("%s at readback word %0d", kind_name(kind), w));
-        check_response_prefix(w + 1, (kind == RESET_ADC) ? w + 4 : w + 1,
+        check_response_prefix(w + 1, w + 1 + ((kind == RESET_ADC) ? int'(racing_after_fall) : 0),
                               $sformatf("%s at readback word %0d", kind_name(kind), w));
         check_table_range(k, first, 3, $sformatf("after %s at readback word %0d", kind_name(kind), w));
         check_registers(48, $sformatf("after %s at readback word %0d", kind_name(kind), w));
@@ -489,7 +558,6 @@
     logic [63:0] word;
     logic [15:0] value;
     longint base;
-    longint responses_at_fall;
     real delay;
     int position;
     string where;
@@ -498,10 +566,9 @@
     measure_latency();
     source = SOURCE_RANDOM;
     reference_on = 1'b1;
-    window_commands = '{0, 0, 0, 0};
-    window_responses = '{0, 0, 0, 0};
 
     for (int variant = 0; variant < 2; variant++) begin
+      clear_racing_counts();
       for (int step = 0; step < STEPS; step++) begin
         delay = 0.4 + 0.35 * step;
         if (variant == 0)
@@ -527,7 +594,6 @@
           wait (responses_taken >= base + 2 + step % 11);
         end
         #(delay);
-        responses_at_fall = responses_taken;
         assert_adc_reset();
 
         // words keep being offered through the reset and are withdrawn before its release
@@ -539,10 +605,11 @@
               fail($sformatf("response word %h is not the ID (%s)", response_queue[i], where));
           response_queue.delete();
         end else
-          check_response_prefix(int'(responses_at_fall - base), int'(responses_at_fall - base) + 4, where);
+          check_response_prefix(int'(responses_at_adc_fall - base),
+                                int'(responses_at_adc_fall - base) + int'(racing_after_fall), where);
         ready_pattern = READY_ALWAYS;
 
-        // no word of the window may act after the reset
+        // no word taken before the port closed may act after the reset
         command_queue.push_back(reg_header(OP_REG_READ, REG_CONTROL, 16'h0000));
         release_adc_reset();
         check_ready_rises(where);
@@ -559,15 +626,77 @@
         if (variant == 1)
           check_table_range(1, 0, 128, where);
       end
+      report_racing_edges((variant == 0) ? "command" : "response");
     end
     test_cut_blend();
-    $display("port: command words taken at seq_clk edges 1 to 4 of the adc_clk reset: %0d %0d %0d %0d",
-             window_commands[0], window_commands[1], window_commands[2], window_commands[3]);
-    $display("port: response words taken at seq_clk edges 1 to 4 of the adc_clk reset: %0d %0d %0d %0d",
-             window_responses[0], window_responses[1], window_responses[2], window_responses[3]);
+    test_port_scan_mode();
     end_test();
   endtask
 
+  // in scan test mode adc_rst_n reaches the port registers without their synchronizer. The adc_clk domain then
+  // also leaves reset without its own, so its outputs go unchecked until the closing reset in normal mode.
+  task automatic test_port_scan_mode();
+    string where;
+    assert_adc_reset();
+    assert_seq_reset();
+    command_queue.delete();
+    #(MIN_RESET_NS);
+    test_mode = 1'b1;
+    epoch_known = 1'b0;
+    release_seq_reset();
+    release_adc_reset();
+    check_ready_rises("scan test mode");
+    sync_link();
+
+    for (int step = 0; step < 6; step++) begin
+      where = $sformatf("adc_rst_n in scan test mode, step %0d", step);
+      for (int i = 0; i < 16; i++)
+        command_queue.push_back(reg_header(OP_REG_READ, REG_ID, 16'h0000));
+      seq_cycles(4 + step);
+      #(0.6 + 1.9 * step);
+      assert_adc_reset();
+      epoch_known = 1'b0;
+      #(MIN_RESET_NS);
+      command_queue.delete();
+      foreach (response_queue[i])
+        if (!response_ok(response_queue[i], OP_REG_READ, 0) || response_queue[i][15:0] !== ID_VALUE)
+          fail($sformatf("response word %h is not the ID (%s)", response_queue[i], where));
+      response_queue.delete();
+      release_adc_reset();
+      check_ready_rises(where);
+      sync_link();
+    end
+
+    // back to normal mode, changed only while both resets are asserted
+    assert_adc_reset();
+    assert_seq_reset();
+    #(MIN_RESET_NS);
+    test_mode = 1'b0;
+    release_seq_reset();
+    release_adc_reset();
+    check_ready_rises("after scan test mode");
+    adc_cycles(100);
+    check_registers(48, "after scan test mode");
+  endtask
+
+  // the sweep must reach both kinds of fall, and words at the racing edge ahead of an early one
+  function automatic void report_racing_edges(string channel);
+    int taken [2];
+    int refused [2];
+    string fall;
+    for (int late = 0; late < 2; late++) begin
+      taken[late] = (channel == "command") ? racing_commands[late] : racing_responses[late];
+      refused[late] = (channel == "command") ? refused_commands[late] : refused_responses[late];
+      fall = late ? "under 3 ns" : "3 ns or more";
+      $display("port: %s sweep, adc_rst_n %s before an edge: %0d falls, %0d racing words, %0d offered at edge 1",
+               channel, fall, racing_falls[late], taken[late], refused[late]);
+    end
+    if (racing_falls[1] == 0)
+      fail($sformatf("the %s sweep has no fall of adc_rst_n under 3 ns before a seq_clk edge", channel));
+    if (refused[0] == 0)
+      fail($sformatf("the %s sweep has no word taken at the racing edge and another offered at edge 1", channel));
+  endfunction
+
   function automatic bit same_set(coef_set_t set);
     for (int k = 0; k < 4; k++)
       if (read_values[REG_ACTIVE_OFFSET + k] !== set[k].offset || read_values[REG_ACTIVE_GAIN + k] !== set[k].gain ||
