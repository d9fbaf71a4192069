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
diff --git a/rtl/tile/tile_control.sv b/rtl/tile/tile_control.sv
index 718f22a..a8de0e3 100644
--- a/rtl/tile/tile_control.sv
+++ b/rtl/tile/tile_control.sv
@@ -56,17 +56,22 @@ module tile_control
       accumulate[0] <= 1'b0;
       sum_stage[0] <= 1'b0;
       drain_stage[0] <= 1'b0;
-      apply <= 1'b0;
       release_valid <= 1'b0;
     end else begin
       accumulate[0] <= act_valid;
       sum_stage[0] <= ctl_sum;
       drain_stage[0] <= ctl_drain;
-      apply <= ctl_apply;
       release_valid <= ctl_rel;
     end
   end
 
+  // an apply operation that has left the top reaches the lock handshake even
+  // through a core reset, because the top's acknowledge may already have
+  // ended the apply on the ring side
+  always_ff @(posedge clk) begin
+    apply <= ctl_apply;
+  end
+
   always_ff @(posedge clk) begin
     slot_stage[0] <= ctl_slot;
     first_stage[0] <= ctl_first;
diff --git a/rtl/tile/tile_parameters.sv b/rtl/tile/tile_parameters.sv
index ab29318..637a6cf 100644
--- a/rtl/tile/tile_parameters.sv
+++ b/rtl/tile/tile_parameters.sv
@@ -48,12 +48,16 @@ module tile_parameters
   assign lock_open = lock_sync & !lock_acknowledge;
   assign copy = apply & apply_take & lock_open;
 
+  // the ring side unlocks on the acknowledge, so a core reset leaves it
+  // to follow the lock
+  always_ff @(posedge clk) begin
+    lock_acknowledge <= lock_sync & (lock_acknowledge | apply);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      lock_acknowledge <= 1'b0;
       res_staged <= 1'b0;
     end else begin
-      lock_acknowledge <= lock_sync & (lock_acknowledge | apply);
       res_staged <= lock_open & !apply;
     end
   end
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
index 18d5b7c..5377e59 100644
--- a/rtl/top/apply_control.sv
+++ b/rtl/top/apply_control.sv
@@ -5,6 +5,8 @@ module apply_control
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic               request,
+  input  logic               hold,
+  input  logic               transit,
   input  logic [BLOCK_W-1:0] request_block,
   input  logic [SET_W-1:0]   request_depth,
   input  logic [BLOCK_W-1:0] block,
@@ -13,6 +15,7 @@ module apply_control
   output logic               start_hold,
   output logic               take_wanted,
   output logic               unlock_wanted,
+  output logic               cancelling,
   output logic [SET_W-1:0]   depth,
   output logic               acknowledge,
   output logic [2:0]         result
@@ -33,6 +36,8 @@ module apply_control
   state_t             state_q;
   state_t             state_next;
   logic               request_sync;
+  logic               hold_sync;
+  logic               transit_sync;
   logic               low_seen_q;
   logic [BLOCK_W-1:0] block_q;
   logic [BLOCK_W-1:0] ahead;
@@ -47,6 +52,12 @@ module apply_control
     .q  (request_sync)
   );
 
+  sync_2ff #(.WIDTH(2)) u_hold_sync (
+    .clk(clk),
+    .d  ({hold, transit}),
+    .q  ({hold_sync, transit_sync})
+  );
+
   // a request that is high from reset on was raised before the core could
   // see it, so it is cancelled rather than evaluated
   always_ff @(posedge clk) begin
@@ -120,17 +131,28 @@ module apply_control
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state_q <= IDLE;
-      acknowledge <= 1'b0;
-      result <= '0;
     end else begin
       state_q <= state_next;
-      acknowledge <= (state_next == ANSWER);
+    end
+  end
+
+  // the ring side ends the apply on the acknowledge and then reads the
+  // result, so a core reset clears neither: both hold until the request falls
+  always_ff @(posedge clk) begin
+    acknowledge <= request_sync & (acknowledge | (rst_n & (state_next == ANSWER)));
+    if (rst_n) begin
       result <= result_next;
     end
   end
 
   assign start_hold = (state_q == EVALUATE) | ((state_q == WAIT_BLOCK) & block_match);
-  assign take_wanted = (state_q == WAIT_BLOCK) & block_match;
-  assign unlock_wanted = (state_q == UNLOCK);
+  // a held command waits for an APPLY frame on its way to the ring node,
+  // whose locks it may need
+  assign take_wanted = (state_q == WAIT_BLOCK) & block_match & !hold_sync;
+  // a cancel goes without waiting for every tile's lock, so it also waits
+  // until the APPLY frames in the ring have passed every tile, whose relocks
+  // land by then
+  assign unlock_wanted = (state_q == UNLOCK) & !hold_sync & !(cancelling & transit_sync);
+  assign cancelling = (result == RESULT_CANCELLED);
 
 endmodule
diff --git a/rtl/top/dist_group.sv b/rtl/top/dist_group.sv
index 06a8809..e844c26 100644
--- a/rtl/top/dist_group.sv
+++ b/rtl/top/dist_group.sv
@@ -80,19 +80,22 @@ module dist_group
         acc[s] <= 1'b0;
         sum[s] <= 1'b0;
         drain[s] <= 1'b0;
-        apply[s] <= 1'b0;
         rel[s] <= 1'b0;
         wgt_valid[s] <= '0;
       end else begin
         acc[s] <= acc[s-1];
         sum[s] <= sum[s-1];
         drain[s] <= drain[s-1];
-        apply[s] <= apply[s-1];
         rel[s] <= rel[s-1];
         wgt_valid[s] <= wgt_valid[s-1];
       end
     end
 
+    // an issued apply operation reaches the tiles through a core reset
+    always_ff @(posedge clk) begin
+      apply[s] <= apply[s-1];
+    end
+
     always_ff @(posedge clk) begin
       slot[s] <= slot[s-1];
       first[s] <= first[s-1];
diff --git a/rtl/top/santolina_conv.sv b/rtl/top/santolina_conv.sv
index 28bcc03..9ab5de1 100644
--- a/rtl/top/santolina_conv.sv
+++ b/rtl/top/santolina_conv.sv
@@ -102,6 +102,8 @@ module santolina_conv
 
   // ring crossings
   logic                                 apply_request;
+  logic                                 apply_hold;
+  logic                                 apply_transit;
   logic [BLOCK_W-1:0]                   apply_block;
   logic [SET_W-1:0]                     apply_depth;
   logic                                 apply_acknowledge;
@@ -225,6 +227,8 @@ module santolina_conv
     .release_next     (release_next),
     .staged_all       (staged_all),
     .apply_request    (apply_request),
+    .apply_hold       (apply_hold),
+    .apply_transit    (apply_transit),
     .apply_block      (apply_block),
     .apply_depth      (apply_depth),
     .apply_acknowledge(apply_acknowledge),
@@ -981,6 +985,8 @@ module santolina_conv
     .replay_event      (replay_event),
     .fault_event       (fault_event),
     .apply_request     (apply_request),
+    .apply_hold        (apply_hold),
+    .apply_transit     (apply_transit),
     .apply_block       (apply_block),
     .apply_depth       (apply_depth),
     .apply_acknowledge (apply_acknowledge),
diff --git a/rtl/top/sequencer.sv b/rtl/top/sequencer.sv
index 635f695..71f7310 100644
--- a/rtl/top/sequencer.sv
+++ b/rtl/top/sequencer.sv
@@ -21,6 +21,8 @@ module sequencer
   input  logic                  staged_all,
 
   input  logic                  apply_request,
+  input  logic                  apply_hold,
+  input  logic                  apply_transit,
   input  logic [BLOCK_W-1:0]    apply_block,
   input  logic [SET_W-1:0]      apply_depth,
   output logic                  apply_acknowledge,
@@ -78,6 +80,7 @@ module sequencer
   logic               start_hold;
   logic               take_wanted;
   logic               unlock_wanted;
+  logic               cancelling;
   logic [SET_W-1:0]   command_depth;
   logic               take_go;
   logic               unlock_go;
@@ -105,6 +108,8 @@ module sequencer
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .request      (apply_request),
+    .hold         (apply_hold),
+    .transit      (apply_transit),
     .request_block(apply_block),
     .request_depth(apply_depth),
     .block        (block_q),
@@ -113,14 +118,16 @@ module sequencer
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
index 708eba4..5846fd5 100644
--- a/rtl/top/top_ring_node.sv
+++ b/rtl/top/top_ring_node.sv
@@ -25,6 +25,8 @@ module top_ring_node
   input  logic               fault_event,
 
   output logic               apply_request,
+  output logic               apply_hold,
+  output logic               apply_transit,
   output logic [BLOCK_W-1:0] apply_block,
   output logic [SET_W-1:0]   apply_depth,
   input  logic               apply_acknowledge,
@@ -36,6 +38,13 @@ module top_ring_node
   input  logic               inject_acknowledge
 );
 
+  logic [1:0]         entry_position_q;
+  logic               entry_command;
+  logic               entry_apply_q;
+  logic               entry_apply;
+  logic [4:0]         transit_count_q;
+  logic               in_transit;
+  logic               incomplete_q;
   logic [1:0]         position_q;
   logic               is_command;
   logic               is_data;
@@ -43,6 +52,8 @@ module top_ring_node
   logic               hit;
   logic               frame_hit_q;
   logic               frame_read_q;
+  logic               frame_locked_q;
+  logic [RING_W-1:0]  node_data;
   logic [RING_W-1:0]  frame_address_q;
   logic               write;
   logic               write_apply;
@@ -53,6 +64,7 @@ module top_ring_node
   logic [7:0]         apply_low_q;
   logic [7:0]         apply_high_q;
   logic               pending_q;
+  logic               request_due_q;
   logic [2:0]         outcome_q;
   logic               refused_q;
   logic               apply_acknowledge_sync;
@@ -82,6 +94,59 @@ module top_ring_node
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
+  // an APPLY frame on its way to this node may lock tiles that a pending
+  // apply waits for, so such an apply is held off in the core until every
+  // APPLY frame in the ring has passed this node, 13 cycles after its data
+  // byte entered: the frame is then refused, and its locks serve the pending
+  // apply. the count covers the 13 cycles and a relock at tile 11 that lands
+  // up to three cycles after the frame passed it.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      transit_count_q <= '0;
+    end else if (entry_apply) begin
+      transit_count_q <= 5'd17;
+    end else if (transit_count_q != '0) begin
+      transit_count_q <= transit_count_q - 1'b1;
+    end
+  end
+
+  assign in_transit = entry_apply | (transit_count_q > 5'd1);
+
+  // a cancel waits for every APPLY frame in the ring, whatever the command
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      apply_hold <= 1'b0;
+      apply_transit <= 1'b0;
+    end else begin
+      apply_hold <= pending_q & incomplete_q & in_transit;
+      apply_transit <= pending_q & in_transit;
+    end
+  end
+
   // frame position of the byte arriving from the last tile
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -125,6 +190,7 @@ module top_ring_node
   always_ff @(posedge ring_clk) begin
     if (is_command) begin
       frame_read_q <= node_in_data[RING_CMD_READ];
+      frame_locked_q <= node_in_data[RING_CMD_LOCKED];
     end
   end
 
@@ -170,13 +236,21 @@ module top_ring_node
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
 
@@ -244,22 +318,30 @@ module top_ring_node
   // the result is stable while the acknowledge is high
   assign apply_done = apply_request & apply_acknowledge_sync;
 
+  // a new command whose frame a locked tile dropped is incomplete: it waits
+  // for another APPLY frame to lock that tile. the request rises a ring cycle
+  // after the hold can have, so that the core sees the hold first, and is not
+  // held back while frames travel, so that a core reset finds it and cancels
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       pending_q <= 1'b0;
+      request_due_q <= 1'b0;
+      incomplete_q <= 1'b0;
       apply_request <= 1'b0;
       outcome_q <= '0;
       refused_q <= 1'b0;
     end else begin
+      request_due_q <= pending_q;
       if (apply_done) begin
         pending_q <= 1'b0;
         apply_request <= 1'b0;
         outcome_q <= apply_result;
-      end else if (pending_q & !apply_acknowledge_sync) begin
+      end else if (pending_q & request_due_q & !apply_acknowledge_sync) begin
         apply_request <= 1'b1;
       end
       if (write_apply & !pending_q) begin
         pending_q <= 1'b1;
+        incomplete_q <= frame_locked_q;
       end
       if (write & (frame_address_q == TOP_REG_APPLY_STATUS)) begin
         refused_q <= 1'b0;
diff --git a/tb/santolina_conv_tb.sv b/tb/santolina_conv_tb.sv
index 2d2ee12..74081d6 100644
--- a/tb/santolina_conv_tb.sv
+++ b/tb/santolina_conv_tb.sv
@@ -1278,6 +1278,347 @@ module santolina_conv_tb;
     if (window_rounds == 0) fail("no second APPLY reached tile 0 in the cycle of its unlock or the next");
   endtask
 
+  // apply frames that meet an ending apply with take
+
+  // a new zero point for one channel of each tile, so that a tile that
+  // misses a take shows in the outputs, in one ring write per tile
+  function automatic void move_zero_points(layer_setting layer, int tiles);
+    for (int t = 0; t < tiles; t++) begin
+      int channel;
+      int zero;
+      channel = TILE_CHANNELS * t + $urandom_range(TILE_CHANNELS - 1);
+      do zero = random_signed(-40, 40); while (zero == layer.channel[channel].zero);
+      layer.channel[channel].zero = zero;
+    end
+  endfunction
+
+  function automatic layer_setting every_tile_layer(int depth);
+    layer_setting layer;
+    layer = current_layer.copy();
+    layer.depth = depth;
+    move_zero_points(layer, TILES);
+    return layer;
+  endfunction
+
+  task automatic write_apply_block(int block);
+    ring_frame_t frames[$];
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_LO, block & 8'hff));
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_HI, (block >> 8) & 8'hff));
+    ring_writes(frames);
+  endtask
+
+  // APPLY_STATUS first, then the STATUS of tiles 0 to 11
+  task automatic read_apply_state(output int values[$]);
+    ring_frame_t frames[$];
+    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_APPLY_STATUS, 0));
+    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
+    ring_reads(frames, values);
+  endtask
+
+  // a pending command with tile 0 unlocked is the third case
+  function automatic bit third_case(int values[$]);
+    return values[0] >= 0 && values[0][0] && values[1] == 8'h00;
+  endfunction
+
+  // the tiles that the frame passed while they were still locked read 0, the rest 1
+  function automatic int unlocked_tiles(string what, int values[$], int status);
+    int missed;
+    missed = 0;
+    expect_value({what, ": APPLY_STATUS with tiles left unlocked"}, values[0], status);
+    while (missed < TILES && values[missed + 1] == 8'h00) missed++;
+    for (int t = missed; t < TILES; t++)
+      expect_value($sformatf("%s: tile %0d STATUS behind %0d unlocked tiles", what, t, missed), values[t + 1], 8'h01);
+    return missed;
+  endfunction
+
+  // bit 0 must fall within the given number of reads, with the outcome and
+  // refused bit expected, and every tile then unlocks
+  task automatic await_outcome(int expected, int reads, string what);
+    int value;
+    int tries;
+    int values[$];
+    tries = 0;
+    do begin
+      ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
+      tries++;
+    end while (value >= 0 && value[0] && tries < reads);
+    if (value >= 0 && expected[4] && !value[4])
+      fail($sformatf("%s: APPLY frame not refused, APPLY_STATUS %02h", what, value));
+    if (value < 0 || value[0]) begin
+      string text;
+      fail($sformatf("%s: apply still pending after %0d reads, APPLY_STATUS %02h", what, tries, value));
+      read_apply_state(values);
+      text = "";
+      for (int t = 0; t < TILES; t++) text = {text, $sformatf(" %02h", values[t + 1])};
+      note($sformatf("%s: STATUS of tiles 0 to 11:%s", what, text));
+      return;
+    end
+    if (value != expected)
+      fail($sformatf("%s: APPLY_STATUS %02h as bit 0 fell, expected %02h", what, value, expected));
+
+    // tiles unlock in the ring cycle in which bit 0 falls or in the next
+    read_apply_state(values);
+    for (int t = 0; t < TILES; t++)
+      expect_value($sformatf("%s: tile %0d STATUS after the apply ended", what, t), values[t + 1], 8'h00);
+  endtask
+
+  // new staged values in one channel of each unlocked tile, which the command copies at its take
+  task automatic stage_unlocked_tiles(int missed);
+    layer_setting layer;
+    layer = staged_layer.copy();
+    move_zero_points(layer, missed);
+    stage_layer(layer);
+  endtask
+
+  localparam int SECOND_REFUSED = 0;
+  localparam int SECOND_NEW = 1;
+  localparam int SECOND_THIRD_CASE = 2;
+
+  // checks what became of frame B, which met a command for a block that had
+  // not started. With take that block is still to come and B's own command
+  // is taken, else it has started and B's command is late.
+  task automatic second_frame_outcome(input int values[$], input bit take, input string what, output int outcome);
+    int missed;
+    if (third_case(values)) begin
+      outcome = SECOND_THIRD_CASE;
+      missed = unlocked_tiles(what, values, 8'h03);
+      note($sformatf("%s: third case, %0d tiles left unlocked", what, missed));
+      stage_unlocked_tiles(missed);
+      if (take) current_layer = staged_layer.copy();
+
+      // one more APPLY locks them and is refused, and only then does the command end
+      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
+      await_outcome(take ? 8'h12 : 8'h14, 40, {what, ", one more APPLY"});
+    end else if (values[0] >= 0 && values[0][4]) begin
+      outcome = SECOND_REFUSED;
+      note($sformatf("%s: refused", what));
+      await_outcome(8'h12, 40, what);
+    end else begin
+      outcome = SECOND_NEW;
+      if (values[0] >= 0 && values[0][0])
+        for (int t = 0; t < TILES; t++)
+          expect_value($sformatf("%s: tile %0d STATUS while the new command is pending", what, t), values[t + 1],
+                       8'h01);
+      note($sformatf("%s: new command with every tile locked", what));
+      await_outcome(take ? 8'h02 : 8'h04, 40, what);
+    end
+    ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
+  endtask
+
+  // frames A and B for block next, B "spacing" ring cycles after A, with the
+  // engine idle and block next not yet sent
+  task automatic apply_pair(layer_setting layer, int spacing, output int values[$]);
+    ring_frame_t frames[$];
+    int gaps[$];
+    int replies[$];
+    stage_layer(layer);
+    write_apply_block(blocks.size());
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
+    gaps.push_back(spacing - 3);
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
+    gaps.push_back(1);
+    ring_sequence(frames, gaps, replies);
+    read_apply_state(values);
+  endtask
+
+  int taken_rounds[3];
+
+  task automatic apply_taken_round(int spacing);
+    layer_setting layer;
+    int values[$];
+    int outcome;
+    string what;
+    what = $sformatf("APPLY %0d ring cycles behind an APPLY taken at once", spacing);
+    layer = every_tile_layer(current_layer.depth == 8 ? 16 : 8);
+    apply_pair(layer, spacing, values);
+    current_layer = layer.copy();
+
+    second_frame_outcome(values, 1, what, outcome);
+    taken_rounds[outcome]++;
+    void'(add_blocks(2));
+    wait_drained(what, 8000);
+  endtask
+
+  // a core reset while a command waits for tiles that its frame passed locked
+  task automatic apply_reset_round(int spacing);
+    layer_setting layer;
+    int values[$];
+    int missed;
+    bit act_seen;
+    bit wgt_seen;
+    longint deadline;
+    string what;
+    what = $sformatf("core reset with APPLY %0d ring cycles behind an APPLY taken at once", spacing);
+    layer = every_tile_layer(current_layer.depth == 8 ? 16 : 8);
+    apply_pair(layer, spacing, values);
+    current_layer = layer.copy();
+    if (!third_case(values)) begin
+      fail($sformatf("%s: APPLY_STATUS %02h and tile 0 STATUS %02h, no tile left unlocked", what, values[0],
+                     values[1]));
+      return;
+    end
+    missed = unlocked_tiles(what, values, 8'h03);
+    note($sformatf("%s: %0d tiles left unlocked", what, missed));
+
+    // core reset of six cycles
+    core_reset_start();
+    while (core_reset_edges < 6) @(posedge clk);
+    #(clk_high * 0.5);
+    rst_n = 1'b1;
+    await_outcome(8'h08, 40, what);
+
+    // apply for block 0, with new values in every tile
+    current_layer = every_tile_layer(8);
+    stage_layer(current_layer);
+    issue_apply(0);
+    await_outcome(8'h02, 40, {what, ", apply for block 0"});
+    act_seen = 0;
+    wgt_seen = 0;
+    deadline = clk_edge + 2000;
+    while (!(act_seen && wgt_seen) && clk_edge < deadline) begin
+      @(posedge clk);
+      act_seen |= act_ready === 1'b1;
+      wgt_seen |= wgt_ready === 1'b1;
+    end
+    if (!act_seen || !wgt_seen)
+      fail($sformatf("%s: act_ready %0s and wgt_ready %0s within 2000 cycles of the apply for block 0", what,
+                     act_seen ? "rose" : "stayed low", wgt_seen ? "rose" : "stayed low"));
+    void'(add_blocks(3));
+    wait_drained(what, 8000);
+  endtask
+
+  int late_rounds[3];
+
+  // frame A names block next while the source sends block next - 3. Frame B
+  // is sent "offset" cycles from the edge that took the source's last beat
+  // of block next - 1, and the take of block next follows that edge by about
+  // the verdict time.
+  task automatic apply_late_round(int offset);
+    layer_setting layer;
+    int values[$];
+    int next;
+    int outcome;
+    int beats;
+    longint deadline;
+    string what;
+    what = $sformatf("APPLY %0d cycles from the last beat before a take", offset);
+    layer = every_tile_layer(current_layer.depth);
+    stage_layer(layer);
+
+    while (blocks.size() < act_block + 10) void'(add_blocks(1));
+    next = blocks.size();
+    write_apply_block(next);
+    current_layer = layer.copy();
+    void'(add_blocks(6));
+
+    deadline = clk_edge + 20000;
+    while (act_block < next - 3 && clk_edge < deadline) @(posedge clk);
+    if (act_block != next - 3) begin
+      fail($sformatf("%s: the source was at block %0d, not %0d, as frame A was due", what, act_block, next - 3));
+      return;
+    end
+    ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
+
+    // frame B
+    beats = blocks[next - 1].record.activation_beats();
+    if (act_block > next - 1 || (act_block == next - 1 && act_beat >= beats + offset)) begin
+      fail($sformatf("%s: the source was at block %0d beat %0d when frame A came back", what, act_block, act_beat));
+      return;
+    end
+    if (offset < 0) begin
+      while (act_block < next - 1 || (act_block == next - 1 && act_beat < beats + offset)) @(posedge clk);
+    end else begin
+      while (act_block < next) @(posedge clk);
+      while (clk_edge < blocks[next - 1].last_activation_edge + offset) @(posedge clk);
+    end
+    ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
+    read_apply_state(values);
+
+    second_frame_outcome(values, 0, what, outcome);
+    late_rounds[outcome]++;
+  endtask
+
+  // frame A3 behind frames A and X of an apply pair
+  localparam int THIRD_WAITED = 3;
+
+  int third_rounds[4];
+  int in_flight_rounds = 0;
+
+  // A3 enters "follow" ring cycles after X. From follow 6 on, a write of tile
+  // 0's staged zero point with the value it holds goes between X and A3. Tile
+  // 0 takes it only if it dropped X and unlocked within three cycles, so a
+  // clear STATUS bit 1 shows that X's command waits for tile 0.
+  task automatic apply_third_round(int spacing, int follow);
+    layer_setting layer;
+    ring_frame_t frames[$];
+    int gaps[$];
+    int replies[$];
+    int values[$];
+    int status;
+    int missed;
+    int outcome;
+    bit marked;
+    bit waited;
+    string what;
+    what = $sformatf("APPLY %0d ring cycles behind an APPLY %0d cycles behind an APPLY taken at once", follow,
+                     spacing);
+    layer = every_tile_layer(current_layer.depth == 8 ? 16 : 8);
+    stage_layer(layer);
+    write_apply_block(blocks.size());
+    ring_write(0, TILE_REG_STATUS, 0);
+    current_layer = layer.copy();
+
+    // frames A, X, the marking write and A3
+    marked = follow >= 6;
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
+    gaps.push_back(spacing - 3);
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
+    gaps.push_back(marked ? 0 : follow - 3);
+    if (marked) begin
+      frames.push_back(ring_frame(0, 0, TILE_REG_ZERO, layer.channel[0].zero & 8'hff));
+      gaps.push_back(follow - 6);
+    end
+    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
+    gaps.push_back(1);
+    ring_sequence(frames, gaps, replies);
+
+    ring_read(0, TILE_REG_STATUS, status);
+    waited = marked && status >= 0 && !status[1];
+    ring_write(0, TILE_REG_STATUS, 0);
+    read_apply_state(values);
+
+    if (waited) begin
+      // A3 locks tile 0 on its way, so it must be refused and the command then ends
+      outcome = THIRD_WAITED;
+      if (follow <= 13) in_flight_rounds++;
+      if (values[0] >= 0 && !values[0][4]) begin
+        missed = 0;
+        while (missed < TILES && values[missed + 1] == 8'h00) missed++;
+        fail($sformatf("%s: X waited for tile 0, yet A3 was not refused (APPLY_STATUS %02h, %0d tiles unlocked)",
+                       what, values[0], missed));
+      end else begin
+        note($sformatf("%s: X waited for tile 0, A3 refused", what));
+      end
+      await_outcome(8'h12, 20, what);
+      ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
+    end else if (third_case(values) && values[0][4]) begin
+      // A3 also passed tile 0 still locked, so one more APPLY locks it
+      outcome = SECOND_THIRD_CASE;
+      missed = unlocked_tiles(what, values, 8'h13);
+      note($sformatf("%s: X waits for %0d tiles, A3 refused", what, missed));
+      stage_unlocked_tiles(missed);
+      current_layer = staged_layer.copy();
+      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
+      await_outcome(8'h12, 40, {what, ", one more APPLY"});
+      ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
+    end else begin
+      second_frame_outcome(values, 1, what, outcome);
+    end
+    third_rounds[outcome]++;
+    void'(add_blocks(2));
+    wait_drained(what, 8000);
+  endtask
+
   function automatic longint block_interval(int first, int last);
     longint worst;
     worst = 0;
@@ -1864,6 +2205,59 @@ module santolina_conv_tb;
     expect_counters("resets", 0, 0, 0);
   endtask
 
+  task automatic test_apply_taken();
+    out_mode = OUT_ALWAYS;
+    start_run(random_layer(8, 0));
+    void'(add_blocks(2));
+    wait_drained("before the applies");
+    for (int spacing = 3; spacing <= 18 && errors == 0; spacing++) apply_taken_round(spacing);
+    note($sformatf("APPLY behind a taken apply: %0d rounds refused, %0d new commands, %0d third cases",
+                   taken_rounds[SECOND_REFUSED], taken_rounds[SECOND_NEW], taken_rounds[SECOND_THIRD_CASE]));
+    if (taken_rounds[SECOND_THIRD_CASE] == 0) fail("no spacing left a tile unlocked behind the taken apply");
+  endtask
+
+  task automatic test_apply_late();
+    out_mode = OUT_ALWAYS;
+    start_run(random_layer(32, 0));
+    void'(add_blocks(4));
+    for (int offset = -48; offset <= 104 && errors == 0; offset += 8) apply_late_round(offset);
+    wait_drained("after the late applies");
+    note($sformatf("APPLY behind a take in running streams: %0d rounds refused, %0d new commands, %0d third cases",
+                   late_rounds[SECOND_REFUSED], late_rounds[SECOND_NEW], late_rounds[SECOND_THIRD_CASE]));
+    if (late_rounds[SECOND_THIRD_CASE] == 0) fail("no timing left a tile unlocked behind the take");
+  endtask
+
+  task automatic test_apply_reset();
+    out_mode = OUT_ALWAYS;
+    start_run(random_layer(8, 0));
+    void'(add_blocks(2));
+    wait_drained("before the apply");
+    apply_reset_round(9);
+  endtask
+
+  task automatic test_apply_third();
+    int spacing;
+    int counted;
+
+    // the largest A-to-X spacing that leaves tiles unlocked leaves the fewest
+    spacing = 0;
+    for (int s = 17; s >= 12 && spacing == 0 && errors == 0; s--) begin
+      counted = taken_rounds[SECOND_THIRD_CASE];
+      apply_taken_round(s);
+      if (taken_rounds[SECOND_THIRD_CASE] != counted) spacing = s;
+    end
+    if (spacing == 0) begin
+      fail("no A-to-X spacing from 17 down to 12 left a tile unlocked");
+      return;
+    end
+
+    for (int follow = 3; follow <= 16 && errors == 0; follow++) apply_third_round(spacing, follow);
+    note($sformatf("A3 behind X: %0d waited for tile 0, %0d with A3 in the ring, %0d refused, %0d new, %0d third cases",
+                   third_rounds[THIRD_WAITED], in_flight_rounds, third_rounds[SECOND_REFUSED],
+                   third_rounds[SECOND_NEW], third_rounds[SECOND_THIRD_CASE]));
+    if (in_flight_rounds == 0) fail("no round had X's command wait for tile 0 with A3 in the ring");
+  endtask
+
   // a value in every staged register that differs from its neighbours' in the
   // same tile, so that a decode that reads one register for another shows
   task automatic staged_pattern_check();
@@ -1995,6 +2389,7 @@ module santolina_conv_tb;
     wait (run_started);
     if (test_name == "reject_busy") begin
       test_reject_busy();
+      test_apply_third();
       run_ended = 1;
     end
   end
@@ -2020,6 +2415,7 @@ module santolina_conv_tb;
     wait (run_started);
     if (test_name == "counters") begin
       test_counters();
+      test_apply_late();
       run_ended = 1;
     end
   end
@@ -2028,6 +2424,8 @@ module santolina_conv_tb;
     wait (run_started);
     if (test_name == "resets") begin
       test_resets();
+      test_apply_taken();
+      test_apply_reset();
       run_ended = 1;
     end
   end
