release 1.6's change of the sources, written by make apply-patch
diff --git a/rtl/santolina_pkg.sv b/rtl/santolina_pkg.sv
index 49bce82..8a481d1 100644
--- a/rtl/santolina_pkg.sv
+++ b/rtl/santolina_pkg.sv
@@ -59,6 +59,9 @@ package santolina_pkg;
   // ring command byte
   localparam int RING_CMD_READ = 7;
   localparam int RING_CMD_DONE = 6;
+  // set by a tile that is locked for an apply it has not yet acknowledged
+  // as a frame to the top's node passes, and cleared by the top's node
+  localparam int RING_CMD_LOCKED = 5;
 
   // top node registers
   localparam logic [7:0] TOP_REG_DEPTH_LO = 8'h00;
diff --git a/rtl/tile/tile_ring_node.sv b/rtl/tile/tile_ring_node.sv
index 1fe5042..1c7a87e 100644
--- a/rtl/tile/tile_ring_node.sv
+++ b/rtl/tile/tile_ring_node.sv
@@ -91,10 +91,16 @@ module tile_ring_node
     end
   end
 
-  // the done bit goes out with the command byte, before the address is known
+  // the done bit goes out with the command byte, before the address is known.
+  // a frame to the top's node that passes while the lock waits for its
+  // acknowledge is dropped here if it is an APPLY, so its command byte tells
+  // the top's node so
   always_ff @(posedge ring_clk) begin
     if (ring_in_valid && position == 2'd0 && ring_in_data[3:0] == tile_id) begin
       ring_out_data <= ring_in_data | (RING_W'(1) << RING_CMD_DONE);
+    end else if (ring_in_valid && position == 2'd0 && ring_in_data[3:0] == TOP_NODE && lock
+                 && !lock_acknowledge_sync) begin
+      ring_out_data <= ring_in_data | (RING_W'(1) << RING_CMD_LOCKED);
     end else if (read && read_hit) begin
       ring_out_data <= read_value;
     end else begin
diff --git a/rtl/top/apply_control.sv b/rtl/top/apply_control.sv
index 18d5b7c..8a97b71 100644
--- a/rtl/top/apply_control.sv
+++ b/rtl/top/apply_control.sv
@@ -5,6 +5,7 @@ module apply_control
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic               request,
+  input  logic               hold,
   input  logic [BLOCK_W-1:0] request_block,
   input  logic [SET_W-1:0]   request_depth,
   input  logic [BLOCK_W-1:0] block,
@@ -13,6 +14,7 @@ module apply_control
   output logic               start_hold,
   output logic               take_wanted,
   output logic               unlock_wanted,
+  output logic               cancelling,
   output logic [SET_W-1:0]   depth,
   output logic               acknowledge,
   output logic [2:0]         result
@@ -33,6 +35,7 @@ module apply_control
   state_t             state_q;
   state_t             state_next;
   logic               request_sync;
+  logic               hold_sync;
   logic               low_seen_q;
   logic [BLOCK_W-1:0] block_q;
   logic [BLOCK_W-1:0] ahead;
@@ -47,6 +50,12 @@ module apply_control
     .q  (request_sync)
   );
 
+  sync_2ff u_hold_sync (
+    .clk(clk),
+    .d  (hold),
+    .q  (hold_sync)
+  );
+
   // a request that is high from reset on was raised before the core could
   // see it, so it is cancelled rather than evaluated
   always_ff @(posedge clk) begin
@@ -130,7 +139,10 @@ module apply_control
   end
 
   assign start_hold = (state_q == EVALUATE) | ((state_q == WAIT_BLOCK) & block_match);
-  assign take_wanted = (state_q == WAIT_BLOCK) & block_match;
-  assign unlock_wanted = (state_q == UNLOCK);
+  // a held command waits for an APPLY frame on its way to the ring node,
+  // whose locks it may need
+  assign take_wanted = (state_q == WAIT_BLOCK) & block_match & !hold_sync;
+  assign unlock_wanted = (state_q == UNLOCK) & !hold_sync;
+  assign cancelling = (result == RESULT_CANCELLED);
 
 endmodule
diff --git a/rtl/top/santolina_conv.sv b/rtl/top/santolina_conv.sv
index 28bcc03..7c776fe 100644
--- a/rtl/top/santolina_conv.sv
+++ b/rtl/top/santolina_conv.sv
@@ -102,6 +102,7 @@ module santolina_conv
 
   // ring crossings
   logic                                 apply_request;
+  logic                                 apply_hold;
   logic [BLOCK_W-1:0]                   apply_block;
   logic [SET_W-1:0]                     apply_depth;
   logic                                 apply_acknowledge;
@@ -225,6 +226,7 @@ module santolina_conv
     .release_next     (release_next),
     .staged_all       (staged_all),
     .apply_request    (apply_request),
+    .apply_hold       (apply_hold),
     .apply_block      (apply_block),
     .apply_depth      (apply_depth),
     .apply_acknowledge(apply_acknowledge),
@@ -981,6 +983,7 @@ module santolina_conv
     .replay_event      (replay_event),
     .fault_event       (fault_event),
     .apply_request     (apply_request),
+    .apply_hold        (apply_hold),
     .apply_block       (apply_block),
     .apply_depth       (apply_depth),
     .apply_acknowledge (apply_acknowledge),
diff --git a/rtl/top/sequencer.sv b/rtl/top/sequencer.sv
index 635f695..bfb1efa 100644
--- a/rtl/top/sequencer.sv
+++ b/rtl/top/sequencer.sv
@@ -21,6 +21,7 @@ module sequencer
   input  logic                  staged_all,
 
   input  logic                  apply_request,
+  input  logic                  apply_hold,
   input  logic [BLOCK_W-1:0]    apply_block,
   input  logic [SET_W-1:0]      apply_depth,
   output logic                  apply_acknowledge,
@@ -78,6 +79,7 @@ module sequencer
   logic               start_hold;
   logic               take_wanted;
   logic               unlock_wanted;
+  logic               cancelling;
   logic [SET_W-1:0]   command_depth;
   logic               take_go;
   logic               unlock_go;
@@ -105,6 +107,7 @@ module sequencer
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .request      (apply_request),
+    .hold         (apply_hold),
     .request_block(apply_block),
     .request_depth(apply_depth),
     .block        (block_q),
@@ -113,14 +116,16 @@ module sequencer
     .start_hold   (start_hold),
     .take_wanted  (take_wanted),
     .unlock_wanted(unlock_wanted),
+    .cancelling   (cancelling),
     .depth        (command_depth),
     .acknowledge  (apply_acknowledge),
     .result       (apply_result)
   );
 
-  // operation select
+  // operation select. a cancel unlocks whatever the tiles' locks, and a
+  // tile that is not locked ignores it
   assign take_go = !restart & take_wanted & at_start & !verdict_pending & staged_all;
-  assign unlock_go = !restart & unlock_wanted & staged_all & (phase_q != READ_BACK);
+  assign unlock_go = !restart & unlock_wanted & (staged_all | cancelling) & (phase_q != READ_BACK);
   assign apply_go = take_go | unlock_go;
 
   assign acc_go = !restart & !apply_go & (phase_q == ACCUMULATE) & act_head_valid
diff --git a/rtl/top/top_ring_node.sv b/rtl/top/top_ring_node.sv
index 708eba4..dacdf56 100644
--- a/rtl/top/top_ring_node.sv
+++ b/rtl/top/top_ring_node.sv
@@ -25,6 +25,7 @@ module top_ring_node
   input  logic               fault_event,
 
   output logic               apply_request,
+  output logic               apply_hold,
   output logic [BLOCK_W-1:0] apply_block,
   output logic [SET_W-1:0]   apply_depth,
   input  logic               apply_acknowledge,
@@ -36,6 +37,12 @@ module top_ring_node
   input  logic               inject_acknowledge
 );
 
+  logic [1:0]         entry_position_q;
+  logic               entry_command;
+  logic               entry_apply_q;
+  logic               entry_apply;
+  logic [3:0]         hold_count_q;
+  logic               incomplete_q;
   logic [1:0]         position_q;
   logic               is_command;
   logic               is_data;
@@ -43,6 +50,8 @@ module top_ring_node
   logic               hit;
   logic               frame_hit_q;
   logic               frame_read_q;
+  logic               frame_locked_q;
+  logic [RING_W-1:0]  node_data;
   logic [RING_W-1:0]  frame_address_q;
   logic               write;
   logic               write_apply;
@@ -82,6 +91,53 @@ module top_ring_node
     entry_data <= ring_in_data;
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      entry_position_q <= '0;
+    end else if (!ring_in_valid | (entry_position_q == 2'd2)) begin
+      entry_position_q <= '0;
+    end else begin
+      entry_position_q <= entry_position_q + 1'b1;
+    end
+  end
+
+  assign entry_command = ring_in_valid & (entry_position_q == 2'd0);
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      entry_apply_q <= 1'b0;
+    end else if (entry_command) begin
+      entry_apply_q <= (ring_in_data[3:0] == TOP_NODE) & !ring_in_data[RING_CMD_READ];
+    end else if (ring_in_valid & (entry_position_q == 2'd1)) begin
+      entry_apply_q <= entry_apply_q & (ring_in_data == TOP_REG_APPLY);
+    end
+  end
+
+  assign entry_apply = ring_in_valid & (entry_position_q == 2'd2) & entry_apply_q;
+
+  // an APPLY frame that enters while the pending apply waits for tiles that
+  // its own frame passed locked holds the core off that apply until the
+  // frame has passed this node. Its locks then serve the pending apply, which
+  // cannot end before the frame arrives, so the frame is refused. The count
+  // covers the 13 cycles to this node and two more.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      hold_count_q <= '0;
+    end else if (entry_apply & pending_q & incomplete_q) begin
+      hold_count_q <= 4'd15;
+    end else if (hold_count_q != '0) begin
+      hold_count_q <= hold_count_q - 1'b1;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      apply_hold <= 1'b0;
+    end else begin
+      apply_hold <= (entry_apply & pending_q & incomplete_q) | (hold_count_q > 4'd1);
+    end
+  end
+
   // frame position of the byte arriving from the last tile
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -125,6 +181,7 @@ module top_ring_node
   always_ff @(posedge ring_clk) begin
     if (is_command) begin
       frame_read_q <= node_in_data[RING_CMD_READ];
+      frame_locked_q <= node_in_data[RING_CMD_LOCKED];
     end
   end
 
@@ -170,13 +227,21 @@ module top_ring_node
     end
   end
 
+  // the tiles' locked bit leaves the frame here
+  always_comb begin
+    node_data = node_in_data;
+    if (is_command & (node_in_data[3:0] == TOP_NODE)) begin
+      node_data[RING_CMD_LOCKED] = 1'b0;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (hit) begin
-      ring_out_data <= node_in_data | (RING_W'(1) << RING_CMD_DONE);
+      ring_out_data <= node_data | (RING_W'(1) << RING_CMD_DONE);
     end else if (is_data & frame_hit_q & frame_read_q) begin
       ring_out_data <= read_value;
     end else begin
-      ring_out_data <= node_in_data;
+      ring_out_data <= node_data;
     end
   end
 
@@ -244,9 +309,12 @@ module top_ring_node
   // the result is stable while the acknowledge is high
   assign apply_done = apply_request & apply_acknowledge_sync;
 
+  // a new command whose frame a locked tile dropped is incomplete: it waits
+  // for another APPLY frame to lock that tile
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       pending_q <= 1'b0;
+      incomplete_q <= 1'b0;
       apply_request <= 1'b0;
       outcome_q <= '0;
       refused_q <= 1'b0;
@@ -260,6 +328,7 @@ module top_ring_node
       end
       if (write_apply & !pending_q) begin
         pending_q <= 1'b1;
+        incomplete_q <= frame_locked_q;
       end
       if (write & (frame_address_q == TOP_REG_APPLY_STATUS)) begin
         refused_q <= 1'b0;
