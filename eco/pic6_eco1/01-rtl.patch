--- a/rtl/pic.sv
+++ b/rtl/pic.sv
@@ -316,6 +316,8 @@
   logic [7:0]        block_weight;
   logic signed [9:0] cancel_i;
   logic signed [9:0] cancel_q;
+  logic              cancel_clamped;
+  logic              saturation;
 
   pic_combiner #(
     .LANES (LANES)
@@ -327,7 +329,8 @@
     .replica_q   (replica_q),
     .weight      (block_weight),
     .cancel_i    (cancel_i),
-    .cancel_q    (cancel_q)
+    .cancel_q    (cancel_q),
+    .clamped     (cancel_clamped)
   );
 
   logic [7:0]  weight;
@@ -366,6 +369,8 @@
     .raw1_dout       (raw1_dout),
     .cancel_i        (cancel_i),
     .cancel_q        (cancel_q),
+    .cancel_clamped  (cancel_clamped),
+    .saturation      (saturation),
     .res_read_valid  (res_read_valid),
     .res_read_buffer (res_read_buffer),
     .res_read_addr   (res_read_addr),
@@ -569,6 +574,7 @@
     .read_data      (read_data),
     .range_event    (range_event),
     .kind_event     (kind_event),
+    .saturation     (saturation),
     .dropped        (dropped),
     .blocks_done    (blocks_done),
     .window_block   (window_block),
--- a/rtl/pic_canceller.sv
+++ b/rtl/pic_canceller.sv
@@ -28,6 +28,8 @@
 
   input  logic signed [9:0] cancel_i,
   input  logic signed [9:0] cancel_q,
+  input  logic             cancel_clamped,
+  output logic             saturation,
 
   input  logic             res_read_valid,
   input  logic             res_read_buffer,
@@ -200,6 +202,9 @@
     end
   end
 
+  // The combiner's pipeline holds its last sums between blocks, so its clamp flag counts only with a selected sample.
+  assign saturation = select_valid & cancel_clamped;
+
   always_ff @(posedge clk) begin
     diff_index <= select_index;
     diff_i <= 11'(16 * select_i) - 11'(cancel_i);
--- a/rtl/pic_combiner.sv
+++ b/rtl/pic_combiner.sv
@@ -2,7 +2,8 @@
 // Each lane is masked with its block enable, so an idle or gated lane adds
 // exactly zero whatever its registers hold. The tree is padded to eight lanes
 // and split over three stages, and the weight multiply has its own stage
-// before the round and saturate to 10 bits.
+// before the round and saturate to 10 bits. clamped marks a cancel value of
+// either channel that saturation has limited.
 module pic_combiner #(
   parameter int LANES = 6
 ) (
@@ -15,7 +16,8 @@
   input  logic [LANES*17-1:0]    replica_q,
   input  logic [7:0]             weight,
   output logic signed [9:0]      cancel_i,
-  output logic signed [9:0]      cancel_q
+  output logic signed [9:0]      cancel_q,
+  output logic                   clamped
 );
 
   // Lane masks
@@ -90,9 +92,18 @@
     end
   endfunction
 
+  function automatic logic out_of_range(input logic [27:0] value);
+    logic [27:0] biased;
+    logic signed [11:0] shifted;
+    biased = value + 28'h000_8000;
+    shifted = biased[27:16];
+    out_of_range = (shifted > 12'sd511) || (shifted < -12'sd512);
+  endfunction
+
   always_ff @(posedge clk) begin
     cancel_i <= round_saturate(scaled_i);
     cancel_q <= round_saturate(scaled_q);
+    clamped <= out_of_range(scaled_i) || out_of_range(scaled_q);
   end
 
 endmodule
--- a/rtl/pic_regs.sv
+++ b/rtl/pic_regs.sv
@@ -20,6 +20,7 @@
 
   input  logic        range_event,
   input  logic        kind_event,
+  input  logic        saturation,
   input  logic [15:0] dropped,
   input  logic [15:0] blocks_done,
   input  logic [15:0] window_block,
@@ -73,7 +74,7 @@
   assign high_half = held_addr[0];
 
   // registers
-  logic [3:0]  status;
+  logic [4:0]  status;
   logic [31:0] staged_low;
   logic        staged_valid;
   logic [31:0] register_value;
@@ -83,7 +84,7 @@
       ADDR_ID: register_value = ID_VALUE;
       ADDR_CONFIG: register_value = {24'd0, 4'(CORRELATOR_LANES), 4'(LANES)};
       ADDR_WEIGHT: register_value = {24'd0, weight};
-      ADDR_STATUS: register_value = {28'd0, status};
+      ADDR_STATUS: register_value = {27'd0, status};
       ADDR_DROPPED: register_value = {16'd0, dropped};
       ADDR_BLOCKS: register_value = {16'd0, blocks_done};
       ADDR_WINDOW: register_value = {31'd0, window_hold};
@@ -197,7 +198,7 @@
       weight <= 8'd0;
       window_hold <= 1'b0;
       staged_valid <= 1'b0;
-      status <= 4'b0100;
+      status <= 5'b00100;
     end else begin
       if (register_write && held_addr == ADDR_WEIGHT) begin
         weight <= held_wdata[7:0];
@@ -208,7 +209,7 @@
       if (start && code_access && held_we) begin
         staged_valid <= !high_half;
       end
-      for (int b = 0; b < 4; b++) begin
+      for (int b = 0; b < 5; b++) begin
         if (register_write && held_addr == ADDR_STATUS && held_wdata[b]) begin
           status[b] <= 1'b0;
         end
@@ -222,6 +223,9 @@
       if (kind_event) begin
         status[3] <= 1'b1;
       end
+      if (saturation) begin
+        status[4] <= 1'b1;
+      end
     end
   end
 
@@ -236,5 +240,7 @@
   a_one_memory: assert property (@(posedge clk) disable iff (!rst_n) !(rep_host_req && cor_host_req));
   a_done_expected: assert property (@(posedge clk) disable iff (!rst_n) memory_done |-> memory_busy);
   a_ack_only_running: assert property (@(posedge clk) disable iff (!rst_n) $rose(ack_level) |-> $past(cfg_running));
+  a_saturated_set: assert property (@(posedge clk) disable iff (!rst_n) saturation |=> status[4]);
+  a_saturated_cause: assert property (@(posedge clk) disable iff (!rst_n) $rose(status[4]) |-> $past(saturation));
 
 endmodule
