module verdict_unit
  import santolina_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             discard,

  input  logic                             issue_sum,
  input  logic                             issue_drain,
  input  logic [SLOT_W-1:0]                issue_slot,
  input  logic                             issue_last,

  input  logic [TILES-1:0]                 sum_valid,
  input  logic [TILES-1:0][SLOT_SUM_W-1:0] sum_data,
  input  logic [TILES-1:0]                 res_valid,
  input  logic [TILES-1:0]                 res_error,

  output logic [SLOT_W-1:0]                lane_slot,
  input  logic [LANE_W-1:0]                lane_value,

  input  logic                             inject_request,
  input  logic [7:0]                       inject_slot,
  input  logic [7:0]                       inject_bit,
  output logic                             inject_acknowledge,

  output logic                             csum_check,
  output logic                             csum_fail,
  output logic                             res_check,
  output logic                             res_fail
);

  localparam int PAIRS = TILES / 2;
  localparam int PAIR_W = SLOT_SUM_W + 1;
  localparam int SUM_RETURN = DIST_STAGES + 1 + TILE_SUM_LAT + SPINE_STAGES;
  localparam int DRAIN_RETURN = DIST_STAGES + 1 + TILE_DRAIN_LAT + SPINE_STAGES;

  logic [SUM_RETURN-1:0]             sum_mark_q;
  logic [SUM_RETURN-1:0][SLOT_W-1:0] sum_slot_q;
  logic [DRAIN_RETURN-1:0]           drain_mark_q;
  logic [DRAIN_RETURN-1:0]           drain_last_q;
  logic                              sum_here;
  logic [SLOT_W-1:0]                 sum_slot;
  logic                              drain_here;

  logic                              inject_sync;
  logic                              inject_armed_q;
  logic [7:0]                        target_slot_q;
  logic [7:0]                        target_bit_q;
  logic                              flip;
  logic [LANE_W-1:0]                 flip_mask;

  logic                              stage1_valid_q;
  logic                              stage1_last_q;
  logic                              stage1_present_q;
  logic signed [PAIR_W-1:0]          pair_q [PAIRS];
  logic [LANE_W-1:0]                 expected_q;
  logic [LANE_W-1:0]                 sum_row;
  logic [LANE_W-1:0]                 carry_row;
  logic                              mismatch;
  logic                              csum_sticky_q;

  logic                              drain_last;
  logic                              drain_error;
  logic                              res_sticky_q;

  // operation markers, delayed to meet the returns at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_mark_q <= '0;
      drain_mark_q <= '0;
    end else begin
      sum_mark_q <= {sum_mark_q[SUM_RETURN-2:0], issue_sum};
      drain_mark_q <= {drain_mark_q[DRAIN_RETURN-2:0], issue_drain};
    end
  end

  always_ff @(posedge clk) begin
    sum_slot_q <= {sum_slot_q[SUM_RETURN-2:0], issue_slot};
    drain_last_q <= {drain_last_q[DRAIN_RETURN-2:0], issue_last};
  end

  assign sum_here = sum_mark_q[SUM_RETURN-1] & !discard;
  assign sum_slot = sum_slot_q[SUM_RETURN-1];
  assign drain_here = drain_mark_q[DRAIN_RETURN-1] & !discard;
  assign drain_last = drain_last_q[DRAIN_RETURN-1];
  assign lane_slot = sum_slot;

  // injection, four-phase with the ring, which holds slot and bit while armed
  sync_2ff u_inject_sync (
    .clk(clk),
    .d  (inject_request),
    .q  (inject_sync)
  );

  gated_register #(
    .WIDTH(16)
  ) u_target (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (inject_sync & !inject_armed_q & !inject_acknowledge),
    .d      ({inject_slot, inject_bit}),
    .q      ({target_slot_q, target_bit_q})
  );

  assign flip = inject_armed_q & sum_here & (target_slot_q == 8'(sum_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
      inject_acknowledge <= 1'b0;
    end else if (!inject_sync) begin
      inject_armed_q <= 1'b0;
      inject_acknowledge <= 1'b0;
    end else if (flip) begin
      inject_armed_q <= 1'b0;
      inject_acknowledge <= 1'b1;
    end else if (!inject_acknowledge) begin
      inject_armed_q <= 1'b1;
    end
  end

  for (genvar i = 0; i < LANE_W; i++) begin : g_flip
    assign flip_mask[i] = flip & (target_bit_q == 8'(i));
  end

  // stage 1, sums of tile pairs and the lane slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= sum_here;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last_q <= (sum_slot == SLOT_W'(SLOTS - 1));
    stage1_present_q <= &sum_valid;
    expected_q <= lane_value ^ flip_mask;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_q[p] <= PAIR_W'($signed(sum_data[2*p])) + PAIR_W'($signed(sum_data[2*p+1]));
    end
  end

  // stage 2, the pair sums less the lane value must come to zero, which is
  // tested in carry-save form without a carry chain (two rows x and y add
  // up to -1 exactly when x ^ y is all ones)
  always_comb begin
    logic [LANE_W-1:0] row;
    logic [LANE_W-1:0] carry;

    sum_row = ~expected_q;
    carry_row = LANE_W'(pair_q[0]);
    for (int j = 1; j < PAIRS; j++) begin
      row = LANE_W'(pair_q[j]);
      carry = ((sum_row & carry_row) | (sum_row & row) | (carry_row & row)) << 1;
      sum_row = sum_row ^ carry_row ^ row;
      carry_row = carry;
    end
  end

  assign mismatch = !stage1_present_q | !(&(sum_row ^ carry_row));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csum_check <= 1'b0;
      csum_fail <= 1'b0;
      csum_sticky_q <= 1'b0;
    end else begin
      csum_check <= stage1_valid_q & stage1_last_q & !discard;
      csum_fail <= mismatch | csum_sticky_q;
      if (discard) begin
        csum_sticky_q <= 1'b0;
      end else if (stage1_valid_q) begin
        csum_sticky_q <= !stage1_last_q & (csum_sticky_q | mismatch);
      end
    end
  end

  // residue verdicts of the drained entries, judged as they reach the hub
  assign drain_error = (|res_error) | !(&res_valid);
  assign res_check = drain_here & drain_last;
  assign res_fail = drain_error | res_sticky_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_sticky_q <= 1'b0;
    end else if (discard) begin
      res_sticky_q <= 1'b0;
    end else if (drain_here) begin
      res_sticky_q <= !drain_last & (res_sticky_q | drain_error);
    end
  end

endmodule
