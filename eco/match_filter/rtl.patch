--- a/rtl/event_stamp.v
+++ b/rtl/event_stamp.v
@@ -6,6 +6,7 @@
   input              clk,
   input              rst_n,
   input              trace_enable,
+  input              match_filter,
   input      [47:0]  now,
   input      [41:0]  now_upper_minus_one,
 
@@ -51,10 +52,14 @@
   wire [6:0]  flit_difference = {1'b0, now[5:0]} - {1'b0, flit_offset};
   wire [47:0] flit_stamp      = {flit_difference[6] ? now_upper_minus_one : now[47:6], flit_difference[5:0]};
 
+  // With the match filter on, a replay match (code 01) sets no record
+  // valid. The record is still loaded, so that only the valid bit changes.
+  wire flit_record_filtered = match_filter & (shadow_record_code == 3'h1);
+
   always @(posedge clk) begin
     if (!rst_n)
       flit_record_valid <= 1'b0;
-    else if (shadow_record_valid & trace_enable)
+    else if (shadow_record_valid & trace_enable & !flit_record_filtered)
       flit_record_valid <= 1'b1;
     else if (flit_record_taken)
       flit_record_valid <= 1'b0;
--- a/rtl/lmon.v
+++ b/rtl/lmon.v
@@ -211,6 +211,7 @@
   wire [3:0]      cfg_realign;
   wire [31:0]     cfg_stall_limit;
   wire            trace_enable;
+  wire            match_filter;
   wire [47:0]     now;
   wire [41:0]     now_upper_minus_one;
 
@@ -260,7 +261,7 @@
   wire            request_level;
   wire            request_write;
   wire [13:0]     request_address;
-  wire [8:0]      request_write_data;
+  wire [9:0]      request_write_data;
   wire            acknowledge_level;
   wire [31:0]     core_read_data;
 
@@ -364,6 +365,7 @@
     .clk                    (core_clock),
     .rst_n                  (core_reset_n),
     .trace_enable           (trace_enable),
+    .match_filter           (match_filter),
     .now                    (now),
     .now_upper_minus_one    (now_upper_minus_one),
     .shadow_record_valid    (shadow_record_valid[0]),
@@ -490,6 +492,7 @@
     .clk                    (core_clock),
     .rst_n                  (core_reset_n),
     .trace_enable           (trace_enable),
+    .match_filter           (match_filter),
     .now                    (now),
     .now_upper_minus_one    (now_upper_minus_one),
     .shadow_record_valid    (shadow_record_valid[1]),
@@ -616,6 +619,7 @@
     .clk                    (core_clock),
     .rst_n                  (core_reset_n),
     .trace_enable           (trace_enable),
+    .match_filter           (match_filter),
     .now                    (now),
     .now_upper_minus_one    (now_upper_minus_one),
     .shadow_record_valid    (shadow_record_valid[2]),
@@ -742,6 +746,7 @@
     .clk                    (core_clock),
     .rst_n                  (core_reset_n),
     .trace_enable           (trace_enable),
+    .match_filter           (match_filter),
     .now                    (now),
     .now_upper_minus_one    (now_upper_minus_one),
     .shadow_record_valid    (shadow_record_valid[3]),
@@ -836,6 +841,7 @@
     .cfg_realign        (cfg_realign),
     .cfg_stall_limit    (cfg_stall_limit),
     .trace_enable       (trace_enable),
+    .match_filter       (match_filter),
     .now                (now),
     .stat_aligned       (stat_aligned),
     .stat_width         (stat_width),
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -16,7 +16,7 @@
   output reg        request_level,
   output reg        request_write,
   output reg [13:0] request_address,
-  output reg [8:0]  request_write_data,
+  output reg [9:0]  request_write_data,
   input             acknowledge_level,
   input      [31:0] core_read_data
 );
@@ -94,7 +94,7 @@
     if (accept) begin
       request_write      <= reg_write;
       request_address    <= reg_addr[15:2];
-      request_write_data <= reg_wdata[8:0];
+      request_write_data <= reg_wdata[9:0];
     end
   end
 
--- a/rtl/reg_core.v
+++ b/rtl/reg_core.v
@@ -9,7 +9,7 @@
   input              request_level,
   input              request_write,
   input      [13:0]  request_address,
-  input      [8:0]   request_write_data,
+  input      [9:0]   request_write_data,
   output reg         acknowledge_level,
   output reg [31:0]  read_data,
 
@@ -17,6 +17,7 @@
   output reg [3:0]   cfg_realign,
   output reg [31:0]  cfg_stall_limit,
   output reg         trace_enable,
+  output reg         match_filter,
 
   input      [47:0]  now,
   input      [3:0]   stat_aligned,
@@ -70,7 +71,7 @@
   // The reg_clk side holds these stable while its request is up.
   reg        access_write;
   reg [13:0] access_address;
-  reg [8:0]  access_data;
+  reg [9:0]  access_data;
 
   always @(posedge clk) begin
     if (start) begin
@@ -128,7 +129,7 @@
       if (!access_write & global_hit) begin
         case (global_index)
           3'd0    : global_word <= BLOCK_ID;
-          3'd1    : global_word <= {23'd0, trace_enable, 4'd0, port_enable};
+          3'd1    : global_word <= {22'd0, match_filter, trace_enable, 4'd0, port_enable};
           3'd2    : global_word <= {24'd0, stall_limit};
           3'd4    : global_word <= now[31:0];
           3'd5    : global_word <= {16'd0, time_high};
@@ -152,6 +153,7 @@
     if (!rst_n) begin
       port_enable  <= 4'hF;
       trace_enable <= 1'b1;
+      match_filter <= 1'b0;
       stall_limit  <= 8'h04;
       realign      <= 4'd0;
     end
@@ -159,6 +161,7 @@
       if (write_control) begin
         port_enable  <= access_data[3:0];
         trace_enable <= access_data[8];
+        match_filter <= access_data[9];
       end
       if (write_stall_limit)
         stall_limit <= access_data[7:0];
