module top_ring_node
  import santolina_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               scan_en,

  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data,
  output logic               entry_valid,
  output logic [RING_W-1:0]  entry_data,

  input  logic               ahead2_valid,
  input  logic               ahead1_valid,
  input  logic [RING_W-1:0]  ahead1_data,
  input  logic               node_in_valid,
  input  logic [RING_W-1:0]  node_in_data,
  output logic               ring_out_valid,
  output logic [RING_W-1:0]  ring_out_data,

  input  logic               clk,
  input  logic               rst_n,
  input  logic               csum_event,
  input  logic               replay_event,
  input  logic               fault_event,

  output logic               apply_request,
  output logic               apply_hold,
  output logic               apply_transit,
  output logic [BLOCK_W-1:0] apply_block,
  output logic [SET_W-1:0]   apply_depth,
  input  logic               apply_acknowledge,
  input  logic [2:0]         apply_result,

  output logic               inject_request,
  output logic [7:0]         inject_slot,
  output logic [7:0]         inject_bit,
  input  logic               inject_acknowledge
);

  logic [1:0]         entry_position_q;
  logic               entry_command;
  logic               entry_apply_q;
  logic               entry_apply;
  logic [4:0]         transit_count_q;
  logic               in_transit;
  logic               incomplete_q;
  logic [1:0]         position_q;
  logic               is_command;
  logic               is_data;
  logic               known_address;
  logic               hit;
  logic               frame_hit_q;
  logic               frame_read_q;
  logic               frame_locked_q;
  logic [RING_W-1:0]  node_data;
  logic [RING_W-1:0]  frame_address_q;
  logic               write;
  logic               write_apply;
  logic [RING_W-1:0]  read_value;

  logic [7:0]         depth_low_q;
  logic               depth_high_q;
  logic [7:0]         apply_low_q;
  logic [7:0]         apply_high_q;
  logic               pending_q;
  logic               request_due_q;
  logic [2:0]         outcome_q;
  logic               refused_q;
  logic               apply_acknowledge_sync;
  logic               apply_done;

  logic               inject_armed_q;
  logic               inject_acknowledge_sync;
  logic               inject_done;

  logic               csum_seen;
  logic               replay_seen;
  logic               fault_seen;
  logic [7:0]         csum_count_q;
  logic [7:0]         replay_count_q;
  logic [7:0]         fault_count_q;

  // entry stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    entry_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_position_q <= '0;
    end else if (!ring_in_valid | (entry_position_q == 2'd2)) begin
      entry_position_q <= '0;
    end else begin
      entry_position_q <= entry_position_q + 1'b1;
    end
  end

  assign entry_command = ring_in_valid & (entry_position_q == 2'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_apply_q <= 1'b0;
    end else if (entry_command) begin
      entry_apply_q <= (ring_in_data[3:0] == TOP_NODE) & !ring_in_data[RING_CMD_READ];
    end else if (ring_in_valid & (entry_position_q == 2'd1)) begin
      entry_apply_q <= entry_apply_q & (ring_in_data == TOP_REG_APPLY);
    end
  end

  assign entry_apply = ring_in_valid & (entry_position_q == 2'd2) & entry_apply_q;

  // an APPLY frame on its way to this node may lock tiles that a pending
  // apply waits for, so such an apply is held off in the core until every
  // APPLY frame in the ring has passed this node, 13 cycles after its data
  // byte entered: the frame is then refused, and its locks serve the pending
  // apply. the count covers the 13 cycles and a relock at tile 11 that lands
  // up to three cycles after the frame passed it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      transit_count_q <= '0;
    end else if (entry_apply) begin
      transit_count_q <= 5'd17;
    end else if (transit_count_q != '0) begin
      transit_count_q <= transit_count_q - 1'b1;
    end
  end

  assign in_transit = entry_apply | (transit_count_q > 5'd1);

  // a cancel waits for every APPLY frame in the ring, whatever the command
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_hold <= 1'b0;
      apply_transit <= 1'b0;
    end else begin
      apply_hold <= pending_q & incomplete_q & in_transit;
      apply_transit <= pending_q & in_transit;
    end
  end

  // frame position of the byte arriving from the last tile
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position_q <= '0;
    end else if (!node_in_valid | (position_q == 2'd2)) begin
      position_q <= '0;
    end else begin
      position_q <= position_q + 1'b1;
    end
  end

  assign is_command = node_in_valid & (position_q == 2'd0);
  assign is_data = node_in_valid & (position_q == 2'd2);

  // the done bit travels in the command byte, which leaves the node before
  // the address and the end of the frame arrive, so the two bytes behind it
  // are taken from the wires into the last two tiles, which never change a
  // frame addressed to this node
  always_comb begin
    unique case (ahead1_data)
      TOP_REG_DEPTH_LO, TOP_REG_DEPTH_HI, TOP_REG_APPLY_LO, TOP_REG_APPLY_HI, TOP_REG_APPLY,
      TOP_REG_APPLY_STATUS, TOP_REG_CSUM_ERRORS, TOP_REG_REPLAYS, TOP_REG_FAULTS,
      TOP_REG_INJ_SLOT, TOP_REG_INJ_BIT, TOP_REG_INJ_ARM, TOP_REG_ID: known_address = 1'b1;
      default: known_address = 1'b0;
    endcase
  end

  assign hit = is_command & (node_in_data[3:0] == TOP_NODE) & ahead1_valid & ahead2_valid
             & known_address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_hit_q <= 1'b0;
    end else if (is_command) begin
      frame_hit_q <= hit;
    end else if (is_data | !node_in_valid) begin
      frame_hit_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_command) begin
      frame_read_q <= node_in_data[RING_CMD_READ];
      frame_locked_q <= node_in_data[RING_CMD_LOCKED];
    end
  end

  gated_register #(
    .WIDTH     (RING_W),
    .RESETTABLE(1'b0)
  ) u_frame_address (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (is_command),
    .d      (ahead1_data),
    .q      (frame_address_q)
  );

  assign write = is_data & frame_hit_q & !frame_read_q;
  assign write_apply = write & (frame_address_q == TOP_REG_APPLY);

  always_comb begin
    unique case (frame_address_q)
      TOP_REG_DEPTH_LO:     read_value = depth_low_q;
      TOP_REG_DEPTH_HI:     read_value = {7'd0, depth_high_q};
      TOP_REG_APPLY_LO:     read_value = apply_low_q;
      TOP_REG_APPLY_HI:     read_value = apply_high_q;
      TOP_REG_APPLY_STATUS: read_value = {3'd0, refused_q, outcome_q, pending_q};
      TOP_REG_CSUM_ERRORS:  read_value = csum_count_q;
      TOP_REG_REPLAYS:      read_value = replay_count_q;
      TOP_REG_FAULTS:       read_value = fault_count_q;
      TOP_REG_INJ_SLOT:     read_value = inject_slot;
      TOP_REG_INJ_BIT:      read_value = inject_bit;
      TOP_REG_INJ_ARM:      read_value = {7'd0, inject_armed_q};
      TOP_REG_ID:           read_value = ID_VALUE;
      default:              read_value = '0;
    endcase
  end

  // node output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_in_valid;
    end
  end

  // the tiles' locked bit leaves the frame here
  always_comb begin
    node_data = node_in_data;
    if (is_command & (node_in_data[3:0] == TOP_NODE)) begin
      node_data[RING_CMD_LOCKED] = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hit) begin
      ring_out_data <= node_data | (RING_W'(1) << RING_CMD_DONE);
    end else if (is_data & frame_hit_q & frame_read_q) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= node_data;
    end
  end

  // staged depth and apply block
  gated_register #(
    .WIDTH      (8),
    .RESET_VALUE(8'h47)
  ) u_depth_low (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (write & (frame_address_q == TOP_REG_DEPTH_LO)),
    .d      (node_in_data),
    .q      (depth_low_q)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      depth_high_q <= 1'b0;
    end else if (write & (frame_address_q == TOP_REG_DEPTH_HI)) begin
      depth_high_q <= node_in_data[0];
    end
  end

  gated_register #(
    .WIDTH(8)
  ) u_apply_low (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (write & (frame_address_q == TOP_REG_APPLY_LO)),
    .d      (node_in_data),
    .q      (apply_low_q)
  );

  gated_register #(
    .WIDTH(8)
  ) u_apply_high (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (write & (frame_address_q == TOP_REG_APPLY_HI)),
    .d      (node_in_data),
    .q      (apply_high_q)
  );

  // apply command, held for the core while the request is up
  gated_register #(
    .WIDTH(BLOCK_W + SET_W)
  ) u_command (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (write_apply & !pending_q),
    .d      ({apply_high_q, apply_low_q, depth_high_q, depth_low_q}),
    .q      ({apply_block, apply_depth})
  );

  sync_2ff u_apply_acknowledge_sync (
    .clk(ring_clk),
    .d  (apply_acknowledge),
    .q  (apply_acknowledge_sync)
  );

  // the result is stable while the acknowledge is high
  assign apply_done = apply_request & apply_acknowledge_sync;

  // a new command whose frame a locked tile dropped is incomplete: it waits
  // for another APPLY frame to lock that tile. the request rises a ring cycle
  // after the hold can have, so that the core sees the hold first, and is not
  // held back while frames travel, so that a core reset finds it and cancels
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      request_due_q <= 1'b0;
      incomplete_q <= 1'b0;
      apply_request <= 1'b0;
      outcome_q <= '0;
      refused_q <= 1'b0;
    end else begin
      request_due_q <= pending_q;
      if (apply_done) begin
        pending_q <= 1'b0;
        apply_request <= 1'b0;
        outcome_q <= apply_result;
      end else if (pending_q & request_due_q & !apply_acknowledge_sync) begin
        apply_request <= 1'b1;
      end
      if (write_apply & !pending_q) begin
        pending_q <= 1'b1;
        incomplete_q <= frame_locked_q;
      end
      if (write & (frame_address_q == TOP_REG_APPLY_STATUS)) begin
        refused_q <= 1'b0;
      end else if (write_apply & pending_q) begin
        refused_q <= 1'b1;
      end
    end
  end

  // injection
  gated_register #(
    .WIDTH(8)
  ) u_inject_slot (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (write & (frame_address_q == TOP_REG_INJ_SLOT) & !inject_armed_q),
    .d      (node_in_data),
    .q      (inject_slot)
  );

  gated_register #(
    .WIDTH(8)
  ) u_inject_bit (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .load   (write & (frame_address_q == TOP_REG_INJ_BIT) & !inject_armed_q),
    .d      (node_in_data),
    .q      (inject_bit)
  );

  sync_2ff u_inject_acknowledge_sync (
    .clk(ring_clk),
    .d  (inject_acknowledge),
    .q  (inject_acknowledge_sync)
  );

  assign inject_done = inject_request & inject_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inject_armed_q <= 1'b0;
      inject_request <= 1'b0;
    end else begin
      if (inject_done) begin
        inject_armed_q <= 1'b0;
        inject_request <= 1'b0;
      end else if (inject_armed_q & !inject_acknowledge_sync) begin
        inject_request <= 1'b1;
      end
      if (write & (frame_address_q == TOP_REG_INJ_ARM) & node_in_data[0]) begin
        inject_armed_q <= 1'b1;
      end
    end
  end

  // event counters
  event_crossing u_csum_crossing (
    .source_clk  (clk),
    .source_rst_n(rst_n),
    .source_event(csum_event),
    .target_clk  (ring_clk),
    .target_rst_n(ring_rst_n),
    .target_event(csum_seen)
  );

  event_crossing u_replay_crossing (
    .source_clk  (clk),
    .source_rst_n(rst_n),
    .source_event(replay_event),
    .target_clk  (ring_clk),
    .target_rst_n(ring_rst_n),
    .target_event(replay_seen)
  );

  event_crossing u_fault_crossing (
    .source_clk  (clk),
    .source_rst_n(rst_n),
    .source_event(fault_event),
    .target_clk  (ring_clk),
    .target_rst_n(ring_rst_n),
    .target_event(fault_seen)
  );

  event_counter u_csum_count (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .clear   (write & (frame_address_q == TOP_REG_CSUM_ERRORS)),
    .event_in(csum_seen),
    .count   (csum_count_q)
  );

  event_counter u_replay_count (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .clear   (write & (frame_address_q == TOP_REG_REPLAYS)),
    .event_in(replay_seen),
    .count   (replay_count_q)
  );

  event_counter u_fault_count (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .clear   (write & (frame_address_q == TOP_REG_FAULTS)),
    .event_in(fault_seen),
    .count   (fault_count_q)
  );

endmodule
