module tile_ring_node
  import santolina_pkg::*;
(
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  scan_en,
  input  logic [3:0]                            tile_id,

  input  logic                                  ring_in_valid,
  input  logic [RING_W-1:0]                     ring_in_data,
  output logic                                  ring_out_valid,
  output logic [RING_W-1:0]                     ring_out_data,

  output logic [TILE_CHANNELS-1:0][MULT_W-1:0]  staged_multipliers,
  output logic [TILE_CHANNELS-1:0][SHIFT_W-1:0] staged_shifts,
  output logic [TILE_CHANNELS-1:0][ZERO_W-1:0]  staged_zero_points,
  output logic [TILE_CHANNELS-1:0]              staged_relus,
  output logic                                  lock,
  input  logic                                  lock_acknowledge,

  output logic [ENTRY_W-1:0]                    inject_entry,
  output logic [SHIFT_W-1:0]                    inject_bit,
  output logic                                  arm,
  input  logic                                  arm_acknowledge,

  input  logic                                  error_event
);

  logic [1:0]         position;
  logic               frame_read;
  logic               frame_here;
  logic               frame_top;
  logic               lock_acknowledge_sync;
  logic               arm_acknowledge_sync;
  logic               relock;
  logic               arm_waiting;
  logic               write_dropped;
  logic [7:0]         errors;

  logic               data_byte;
  logic [RING_W-1:0]  address;
  logic               write;
  logic               read;
  logic               apply_frame;
  logic               locked;
  logic               armed;
  logic               staged_hit;
  logic               read_hit;
  logic [RING_W-1:0]  read_value;

  sync_2ff #(.WIDTH(2)) u_acknowledge_sync (
    .clk(ring_clk),
    .d  ({lock_acknowledge, arm_acknowledge}),
    .q  ({lock_acknowledge_sync, arm_acknowledge_sync})
  );

  // frame position: command, address, data
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (!ring_in_valid || position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 2'd0) begin
      frame_read <= ring_in_data[RING_CMD_READ];
      frame_here <= ring_in_data[3:0] == tile_id;
      frame_top <= ring_in_data[3:0] == TOP_NODE;
    end
  end

  // the address byte is still in the output register when the data byte arrives
  assign data_byte = ring_in_valid && position == 2'd2;
  assign address = ring_out_data;
  assign write = data_byte & frame_here & !frame_read;
  assign read = data_byte & frame_here & frame_read;
  assign apply_frame = data_byte & frame_top & !frame_read & (address == TOP_REG_APPLY);
  assign locked = lock | relock;
  assign armed = arm | arm_waiting;

  // ring stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // the done bit goes out with the command byte, before the address is known.
  // a frame to the top's node that passes while the lock waits for its
  // acknowledge is dropped here if it is an APPLY, so its command byte tells
  // the top's node so
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 2'd0 && ring_in_data[3:0] == tile_id) begin
      ring_out_data <= ring_in_data | (RING_W'(1) << RING_CMD_DONE);
    end else if (ring_in_valid && position == 2'd0 && ring_in_data[3:0] == TOP_NODE && lock
                 && !lock_acknowledge_sync) begin
      ring_out_data <= ring_in_data | (RING_W'(1) << RING_CMD_LOCKED);
    end else if (read && read_hit) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // staged parameters
  always_comb begin
    staged_hit = 1'b0;
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      if (address == 8'(8 * c) + TILE_REG_MULT_LO || address == 8'(8 * c) + TILE_REG_MULT_HI
          || address == 8'(8 * c) + TILE_REG_SHIFT || address == 8'(8 * c) + TILE_REG_ZERO
          || address == 8'(8 * c) + TILE_REG_RELU) begin
        staged_hit = 1'b1;
      end
    end
  end

  for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_channel
    localparam logic [7:0] BASE = 8'(8 * c);

    ring_register #(.WIDTH(8)) u_multiplier_low (
      .clk    (ring_clk),
      .rst_n  (ring_rst_n),
      .scan_en(scan_en),
      .write  (write & !locked & (address == BASE + TILE_REG_MULT_LO)),
      .data   (ring_in_data),
      .value  (staged_multipliers[c][7:0])
    );

    ring_register #(.WIDTH(8)) u_multiplier_high (
      .clk    (ring_clk),
      .rst_n  (ring_rst_n),
      .scan_en(scan_en),
      .write  (write & !locked & (address == BASE + TILE_REG_MULT_HI)),
      .data   (ring_in_data),
      .value  (staged_multipliers[c][15:8])
    );

    ring_register #(.WIDTH(SHIFT_W)) u_shift (
      .clk    (ring_clk),
      .rst_n  (ring_rst_n),
      .scan_en(scan_en),
      .write  (write & !locked & (address == BASE + TILE_REG_SHIFT)),
      .data   (ring_in_data[SHIFT_W-1:0]),
      .value  (staged_shifts[c])
    );

    ring_register #(.WIDTH(ZERO_W)) u_zero (
      .clk    (ring_clk),
      .rst_n  (ring_rst_n),
      .scan_en(scan_en),
      .write  (write & !locked & (address == BASE + TILE_REG_ZERO)),
      .data   (ring_in_data),
      .value  (staged_zero_points[c])
    );

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        staged_relus[c] <= 1'b0;
      end else if (write & !locked & (address == BASE + TILE_REG_RELU)) begin
        staged_relus[c] <= ring_in_data[0];
      end
    end
  end

  // lock, set by the apply frame on its way to the top node; an apply that
  // passes while the previous handshake returns to zero locks again after it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      lock <= 1'b0;
      relock <= 1'b0;
    end else if (lock & lock_acknowledge_sync) begin
      lock <= 1'b0;
      relock <= relock | apply_frame;
    end else if (!lock & !lock_acknowledge_sync) begin
      lock <= apply_frame | relock;
      relock <= 1'b0;
    end else if (!lock) begin
      relock <= relock | apply_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_dropped <= 1'b0;
    end else if (write && address == TILE_REG_STATUS) begin
      write_dropped <= 1'b0;
    end else if (write & locked & staged_hit) begin
      write_dropped <= 1'b1;
    end
  end

  // injection
  ring_register #(.WIDTH(ENTRY_W)) u_inject_entry (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .write  (write & !armed & (address == TILE_REG_INJ_ENTRY)),
    .data   (ring_in_data[ENTRY_W-1:0]),
    .value  (inject_entry)
  );

  ring_register #(.WIDTH(SHIFT_W)) u_inject_bit (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .scan_en(scan_en),
    .write  (write & !armed & (address == TILE_REG_INJ_BIT)),
    .data   (ring_in_data[SHIFT_W-1:0]),
    .value  (inject_bit)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      arm <= 1'b0;
      arm_waiting <= 1'b0;
    end else if (arm & arm_acknowledge_sync) begin
      arm <= 1'b0;
    end else if (!arm & !arm_acknowledge_sync) begin
      arm <= arm_waiting | (write & ring_in_data[0] & (address == TILE_REG_INJ_ARM));
      arm_waiting <= 1'b0;
    end else if (!arm) begin
      arm_waiting <= arm_waiting | (write & ring_in_data[0] & (address == TILE_REG_INJ_ARM));
    end
  end

  // residue error count
  logic errors_clear;
  logic errors_clk;

  assign errors_clear = write && address == TILE_REG_RES_ERRORS;

  clock_gate u_errors_gate (
    .clk        (ring_clk),
    .enable     (errors_clear | error_event | !ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (!ring_rst_n || errors_clear) begin
      errors <= '0;
    end else if (error_event && errors != 8'hff) begin
      errors <= errors + 8'd1;
    end
  end

  // read back
  always_comb begin
    read_hit = 1'b1;
    read_value = '0;
    case (address)
      TILE_REG_INJ_ENTRY: read_value = RING_W'(inject_entry);
      TILE_REG_INJ_BIT: read_value = RING_W'(inject_bit);
      TILE_REG_INJ_ARM: read_value = RING_W'(armed);
      TILE_REG_RES_ERRORS: read_value = errors;
      TILE_REG_STATUS: read_value = RING_W'({write_dropped, locked});
      TILE_REG_ID: read_value = ID_VALUE;
      default: read_hit = 1'b0;
    endcase
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      if (address == 8'(8 * c) + TILE_REG_MULT_LO) begin
        read_hit = 1'b1;
        read_value = staged_multipliers[c][7:0];
      end
      if (address == 8'(8 * c) + TILE_REG_MULT_HI) begin
        read_hit = 1'b1;
        read_value = staged_multipliers[c][15:8];
      end
      if (address == 8'(8 * c) + TILE_REG_SHIFT) begin
        read_hit = 1'b1;
        read_value = RING_W'(staged_shifts[c]);
      end
      if (address == 8'(8 * c) + TILE_REG_ZERO) begin
        read_hit = 1'b1;
        read_value = staged_zero_points[c];
      end
      if (address == 8'(8 * c) + TILE_REG_RELU) begin
        read_hit = 1'b1;
        read_value = RING_W'(staged_relus[c]);
      end
    end
  end

endmodule
