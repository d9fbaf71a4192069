module checksum_lane
  import santolina_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       wgt_valid,
  input  logic                       wgt_wsel,
  input  logic [INPUTS*COLSUM_W-1:0] wgt_data,

  input  logic                       acc_valid,
  input  logic [ACT_DATA_W-1:0]      act_data,
  input  logic [SLOT_W-1:0]          acc_slot,
  input  logic                       acc_first,
  input  logic                       acc_wsel,

  input  logic [SLOT_W-1:0]          read_slot,
  output logic [LANE_W-1:0]          read_value
);

  localparam int MULTIPLE_W = COLSUM_W + 2;
  localparam int COLUMN_W = ACT_W + COLSUM_W;
  localparam int TOTAL_W = COLUMN_W + $clog2(INPUTS);
  localparam int BUFFER_W = INPUTS * (COLSUM_W + MULTIPLE_W);
  localparam int STAGES = 5;

  logic [INPUTS*MULTIPLE_W-1:0]     multiples;
  logic [BUFFER_W-1:0]              column_q [2];

  logic [STAGES-1:0]                valid_q;
  logic [STAGES-1:0][SLOT_W-1:0]    slot_q;
  logic [STAGES-2:0]                first_q;

  logic [ACT_DATA_W-1:0]            act_q;
  logic [BUFFER_W-1:0]              column_sel_q;
  logic signed [COLUMN_W-1:0]       low_q     [INPUTS];
  logic signed [COLUMN_W-1:0]       high_q    [INPUTS];
  logic signed [COLUMN_W-1:0]       product_q [INPUTS];
  logic signed [TOTAL_W-1:0]        total_next;
  logic signed [TOTAL_W-1:0]        total_q;
  logic signed [LANE_W-1:0]         early_read;
  logic signed [LANE_W-1:0]         early_read_q;
  logic signed [LANE_W-1:0]         sum_next;
  logic signed [LANE_W-1:0]         sum_q;
  logic signed [LANE_W-1:0]         lane_q [SLOTS];

  // column sums, the low half of a checksum beat, kept with three times each
  for (genvar k = 0; k < INPUTS; k++) begin : g_triple
    logic signed [MULTIPLE_W-1:0] single;

    assign single = MULTIPLE_W'($signed(wgt_data[k*COLSUM_W +: COLSUM_W]));
    assign multiples[k*MULTIPLE_W +: MULTIPLE_W] = single + (single <<< 1);
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    gated_register #(
      .WIDTH     (BUFFER_W),
      .RESETTABLE(1'b0)
    ) u_column (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (wgt_valid & (wgt_wsel == 1'(b))),
      .d      ({multiples, wgt_data}),
      .q      (column_q[b])
    );
  end

  // operation carried beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], acc_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= {slot_q[STAGES-2:0], acc_slot};
    first_q <= {first_q[STAGES-3:0], acc_first};
  end

  // stage 1, activation and the column sums of its set
  gated_register #(
    .WIDTH     (ACT_DATA_W + BUFFER_W),
    .RESETTABLE(1'b0)
  ) u_operands (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (acc_valid),
    .d      ({act_data, column_q[acc_wsel]}),
    .q      ({act_q, column_sel_q})
  );

  // stage 2, radix-4 digits of the activation select 0, 1, 2 or 3 times
  // the column sum (the top digit is signed), added in pairs
  for (genvar k = 0; k < INPUTS; k++) begin : g_digits
    logic        [ACT_W-1:0]      activation;
    logic signed [MULTIPLE_W-1:0] single;
    logic signed [MULTIPLE_W-1:0] double;
    logic signed [MULTIPLE_W-1:0] three;
    logic signed [COLUMN_W-1:0]   digit [4];
    logic                         negative;

    assign activation = act_q[k*ACT_W +: ACT_W];
    assign single = MULTIPLE_W'($signed(column_sel_q[k*COLSUM_W +: COLSUM_W]));
    assign double = single <<< 1;
    assign three = column_sel_q[INPUTS*COLSUM_W + k*MULTIPLE_W +: MULTIPLE_W];

    for (genvar i = 0; i < 3; i++) begin : g_digit
      always_comb begin
        unique case (activation[2*i +: 2])
          2'd0: digit[i] = '0;
          2'd1: digit[i] = COLUMN_W'(single);
          2'd2: digit[i] = COLUMN_W'(double);
          default: digit[i] = COLUMN_W'(three);
        endcase
      end
    end

    // a negative top digit is inverted here and completed by its carry
    // below, which keeps a carry chain out of the select
    assign negative = activation[7];

    always_comb begin
      unique case (activation[7:6])
        2'd0: digit[3] = '0;
        2'd1: digit[3] = COLUMN_W'(single);
        2'd2: digit[3] = ~COLUMN_W'(double);
        default: digit[3] = ~COLUMN_W'(single);
      endcase
    end

    gated_register #(
      .WIDTH     (2 * COLUMN_W),
      .RESETTABLE(1'b0)
    ) u_pair (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (valid_q[0]),
      .d      ({digit[0] + (digit[1] <<< 2),
                (digit[2] <<< 4) + (digit[3] <<< 6) + (COLUMN_W'(negative) <<< 6)}),
      .q      ({low_q[k], high_q[k]})
    );

    // stage 3, product
    gated_register #(
      .WIDTH     (COLUMN_W),
      .RESETTABLE(1'b0)
    ) u_product (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (valid_q[1]),
      .d      (low_q[k] + high_q[k]),
      .q      (product_q[k])
    );
  end

  // stage 4, eight-input sum
  always_comb begin
    total_next = '0;
    for (int k = 0; k < INPUTS; k++) begin
      total_next = total_next + TOTAL_W'(product_q[k]);
    end
  end

  // the slot is read two stages ahead of its write to keep the S:1 select
  // out of the add, which needs accumulates of one slot to lie at least
  // three cycles apart (they lie S apart)
  always_comb begin
    early_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_q[2] == SLOT_W'(s)) begin
        early_read = lane_q[s];
      end
    end
  end

  gated_register #(
    .WIDTH     (TOTAL_W + LANE_W),
    .RESETTABLE(1'b0)
  ) u_total (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (valid_q[2]),
    .d      ({total_next, early_read}),
    .q      ({total_q, early_read_q})
  );

  // stage 5, slot accumulate, loaded on the first set
  assign sum_next = first_q[3] ? LANE_W'(total_q) : early_read_q + LANE_W'(total_q);

  gated_register #(
    .WIDTH     (LANE_W),
    .RESETTABLE(1'b0)
  ) u_sum (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (valid_q[3]),
    .d      (sum_next),
    .q      (sum_q)
  );

  // stage 6, the sum is copied into its slot from a register, which keeps
  // the add apart from the fanout to every slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    gated_register #(
      .WIDTH     (LANE_W),
      .RESETTABLE(1'b0)
    ) u_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (valid_q[4] & (slot_q[4] == SLOT_W'(s))),
      .d      (sum_q),
      .q      (lane_q[s])
    );
  end

  always_comb begin
    read_value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == SLOT_W'(s)) begin
        read_value = lane_q[s];
      end
    end
  end

endmodule
