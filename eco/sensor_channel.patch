diff -ruN a/rtl/top/config_decoder.sv b/rtl/top/config_decoder.sv
--- a/rtl/top/config_decoder.sv
+++ b/rtl/top/config_decoder.sv
@@ -34,6 +34,7 @@
   input  logic             sensor_start_taken,
   output logic             sensor_reset,
   input  logic [11:0]      sensor_code,
+  input  logic [3:0]       sensor_code_channel,
   input  logic             sensor_done,
   input  logic             sensor_busy,
   input  logic             sensor_flush_pending
@@ -128,7 +129,7 @@
         8'h00: read_value[port] = IDENTIFICATION;
         8'h04: read_value[port] = {31'd0, insert_distant};
         8'h08: read_value[port] = {15'd0, sensor_reset, 7'd0, start_pending, 4'd0, channel};
-        8'h0C: read_value[port] = {13'd0, status_flush_pending, sensor_busy, sensor_done, 4'd0, sensor_code};
+        8'h0C: read_value[port] = {13'd0, status_flush_pending, sensor_busy, sensor_done, sensor_code_channel, sensor_code};
         8'h10: read_value[port] = error_counts;
         8'h14: read_value[port] = {21'd0, inject_slice, 1'b0, inject_index, 2'd0, inject_data, 1'b0};
         8'h18: read_value[port] = inject_mask_low;
diff -ruN a/rtl/top/llc_cluster.sv b/rtl/top/llc_cluster.sv
--- a/rtl/top/llc_cluster.sv
+++ b/rtl/top/llc_cluster.sv
@@ -431,6 +431,7 @@
   logic             sensor_start_request;
   logic             sensor_start_taken;
   logic [11:0]      sensor_status_code;
+  logic [3:0]       sensor_status_channel;
   logic             sensor_status_done;
   logic             sensor_status_busy;
   logic             sensor_flush_pending;
@@ -465,6 +466,7 @@
     .sensor_start_taken(sensor_start_taken),
     .sensor_reset(sensor_reset_request),
     .sensor_code(sensor_status_code),
+    .sensor_code_channel(sensor_status_channel),
     .sensor_done(sensor_status_done),
     .sensor_busy(sensor_status_busy),
     .sensor_flush_pending(sensor_flush_pending)
@@ -573,6 +575,7 @@
     .sensor_code(sensor_code),
     .sensor_done(sensor_done),
     .code(sensor_status_code),
+    .code_channel(sensor_status_channel),
     .done(sensor_status_done),
     .busy(sensor_status_busy),
     .flush_pending(sensor_flush_pending)
diff -ruN a/rtl/top/sensor_interface.sv b/rtl/top/sensor_interface.sv
--- a/rtl/top/sensor_interface.sv
+++ b/rtl/top/sensor_interface.sv
@@ -12,6 +12,7 @@
   input  logic        sensor_done,
 
   output logic [11:0] code,
+  output logic [3:0]  code_channel,
   output logic        done,
   output logic        busy,
   output logic        flush_pending
@@ -38,6 +39,7 @@
       sensor_start <= 1'b0;
       start_taken <= 1'b0;
       code <= '0;
+      code_channel <= '0;
       done <= 1'b0;
       busy <= 1'b0;
       flush_pending <= 1'b1;
@@ -76,6 +78,7 @@
             flush_pending <= 1'b0;
           end else begin
             code <= sensor_code;
+            code_channel <= sensor_channel;
             done <= 1'b1;
             busy <= 1'b0;
           end
diff -ruN a/tb/llc_cluster_tb.sv b/tb/llc_cluster_tb.sv
--- a/tb/llc_cluster_tb.sv
+++ b/tb/llc_cluster_tb.sv
@@ -127,6 +127,8 @@
   bit filler_active;
   logic [11:0] last_code;
   bit last_code_valid;
+  logic [3:0] status_channel;
+  bit status_channel_known;
   int done_windows;
 
   // order-free races
@@ -679,6 +681,8 @@
 
   task automatic main_reset(input int pulse);
     reset_released = 1'b0;
+    status_channel = '0;
+    status_channel_known = 1'b1;
     reset_request = pulse;
     while (!reset_released) begin
       @(posedge clk);
@@ -748,10 +752,12 @@
     logic [31:0] status;
     sensor_send(p, OP_CONFIG_READ, REG_SENSOR_STATUS, 0, id);
     sensor_wait(id, status);
-    if (status[16] || status[11:0] != 0 || (flush_pending && !status[18])) begin
-      fail($sformatf("sensor status %h after a reset: expected code and done clear%s", status,
+    if (status[16] || status[15:0] != 0 || (flush_pending && !status[18])) begin
+      fail($sformatf("sensor status %h after a reset: expected code, channel and done clear%s", status,
                      flush_pending ? " and flush pending" : ""));
     end
+    status_channel = '0;
+    status_channel_known = 1'b1;
   endtask
 
   // status read every cycle the port allows, until the conversions end
@@ -798,6 +804,22 @@
         if (status[16] && status[17]) begin
           fail($sformatf("sensor status %h: done and busy together", status));
         end
+
+        // Status [15:12] changes only on the capture edge, to the channel this bench started with.
+        // The sensor model puts the channel in code [11:8] too, so the code is no reference.
+        if (state == 1 && status[16]) begin
+          if (status[15:12] != channels[conversion]) begin
+            fail($sformatf("sensor done with status %h, expected channel %0d in [15:12]", status,
+                           channels[conversion]));
+          end
+          status_channel = channels[conversion];
+          status_channel_known = 1'b1;
+        end else if (status_channel_known && status[15:12] != status_channel) begin
+          fail($sformatf("sensor status %h: channel %0d in [15:12] should stand until the next capture",
+                         status, status_channel));
+          status_channel_known = 1'b0;
+        end
+
         case (state)
           0: begin
             if (status[17]) begin
@@ -856,6 +878,10 @@
     if (busy_id >= 0) begin
       sensor_echo(busy_id, 32'h100 | busy_channel);
     end
+    // a conversion left busy is captured later, unseen, unless a reset drops it first
+    if (stop_when_busy && state != 2) begin
+      status_channel_known = 1'b0;
+    end
     if (test_mode && state == 2) begin
       $display("INFO test mode: conversion on channel %0d done %0d cycles after busy", channel,
                done_cycle - busy_cycle);
@@ -910,6 +936,8 @@
       if (record[16]) begin
         repeat (20) @(posedge clk);
         sensor_cleared(p, 1'b1);
+      end else begin
+        status_channel_known = 1'b0;
       end
     end
     sensor_convert(p, record[3:0], record[8], record[7:4], 1'b0, 1'b0);
@@ -1255,6 +1283,8 @@
     filler_active = 1'b0;
     last_code = '0;
     last_code_valid = 1'b0;
+    status_channel = '0;
+    status_channel_known = 1'b1;
     done_windows = 0;
     barrier_done = -1;
     east_finished = 1'b0;
