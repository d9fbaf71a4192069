module requantizer
  import santolina_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  drain,
  input  logic [ENTRY_W-1:0]                    entry,
  input  logic [TILE_CHANNELS-1:0][MULT_W-1:0]  multipliers,
  input  logic [TILE_CHANNELS-1:0][SHIFT_W-1:0] shifts,
  input  logic [TILE_CHANNELS-1:0][ZERO_W-1:0]  zero_points,
  input  logic [TILE_CHANNELS-1:0]              relus,
  input  logic [TILE_CHANNELS-1:0][ACC_W-1:0]   read_data,

  input  logic                                  inject_pending,
  input  logic [ENTRY_W-1:0]                    inject_entry,
  input  logic [SHIFT_W-1:0]                    inject_bit,
  output logic                                  inject_taken,

  output logic                                  write_valid,
  output logic [ENTRY_W-1:0]                    write_entry,
  output logic [7:0]                            write_data,
  output logic                                  res_valid,
  output logic                                  res_error
);

  localparam int TOTAL_W = REQ_PRODUCT_W + 2;
  localparam int ROUND_W = REQ_PRODUCT_W;
  localparam int PARTIAL_W = ACC_W + 8;
  localparam int MAX_SHIFT = REQ_PRODUCT_W + 1;

  localparam logic [1:0] PICK_VALUE = 2'd0;
  localparam logic [1:0] PICK_HIGH = 2'd1;
  localparam logic [1:0] PICK_LOW = 2'd2;
  localparam logic [1:0] PICK_ZERO = 2'd3;

  // injection codes past the product's 44 bits, one for each later check
  localparam logic [SHIFT_W-1:0] INJECT_PRODUCT_CHECK = SHIFT_W'(44);
  localparam logic [SHIFT_W-1:0] INJECT_ROUNDING = SHIFT_W'(45);
  localparam logic [SHIFT_W-1:0] INJECT_ZERO_POINT = SHIFT_W'(46);
  localparam logic [SHIFT_W-1:0] INJECT_CLAMP = SHIFT_W'(47);

  function automatic logic [2:0] power_of_two_mod7(input logic [SHIFT_W-1:0] exponent);
    case (exponent % 3)
      0: power_of_two_mod7 = 3'd1;
      1: power_of_two_mod7 = 3'd2;
      default: power_of_two_mod7 = 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] mod7(input logic [5:0] value);
    mod7 = 3'(value % 6'd7);
  endfunction

  logic [10:1] stage;
  logic [10:2] stage_clk;

  assign stage[1] = drain;

  for (genvar e = 2; e <= 10; e++) begin : g_stage
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage[e-1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[e])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[10:2] <= '0;
    end else begin
      stage[10:2] <= stage[9:1];
    end
  end

  // parameters of the channel, taken at edge 2 so that an apply in the
  // next cycle does not reach a drain already issued
  logic [ENTRY_W-1:0]  entry_2;
  logic [MULT_W-1:0]   multiplier_2;
  logic [SHIFT_W-1:0]  shift_2;
  logic [ZERO_W-1:0]   zero_2;
  logic                relu_2;

  always_ff @(posedge stage_clk[2]) begin
    entry_2 <= entry;
    multiplier_2 <= multipliers[entry[1:0]];
    shift_2 <= shifts[entry[1:0]];
    zero_2 <= zero_points[entry[1:0]];
    relu_2 <= relus[entry[1:0]];
  end

  logic [ENTRY_W-1:0]  entry_3;
  logic [MULT_W-1:0]   multiplier_3;
  logic [SHIFT_W-1:0]  shift_3;
  logic [ZERO_W-1:0]   zero_3;
  logic                relu_3;

  always_ff @(posedge stage_clk[3]) begin
    entry_3 <= entry_2;
    multiplier_3 <= multiplier_2;
    shift_3 <= shift_2;
    zero_3 <= zero_2;
    relu_3 <= relu_2;
  end

  // accumulator read at edge 4
  logic [ENTRY_W-1:0]  entry_4;
  logic [ACC_W-1:0]    value_4;
  logic [MULT_W-1:0]   multiplier_4;
  logic [SHIFT_W-1:0]  shift_4;
  logic [ZERO_W-1:0]   zero_4;
  logic                relu_4;

  always_ff @(posedge stage_clk[4]) begin
    entry_4 <= entry_3;
    value_4 <= read_data[entry_3[1:0]];
    multiplier_4 <= multiplier_3;
    // every shift past 45 gives the quotient 0, so the rounding add stays at 46 bits
    shift_4 <= (shift_3 > SHIFT_W'(MAX_SHIFT)) ? SHIFT_W'(MAX_SHIFT) : shift_3;
    zero_4 <= zero_3;
    relu_4 <= relu_3;
  end

  // multiply, first half: two partial products
  logic [2:0]                 value_residue;
  logic [2:0]                 multiplier_residue;
  logic signed [PARTIAL_W-1:0] partial_low;
  logic signed [PARTIAL_W-1:0] partial_high;

  residue_mod7 #(.WIDTH(ACC_W), .SIGNED(1'b1)) u_value_residue (
    .value  (value_4),
    .residue(value_residue)
  );

  residue_mod7 #(.WIDTH(MULT_W), .SIGNED(1'b0)) u_multiplier_residue (
    .value  (multiplier_4),
    .residue(multiplier_residue)
  );

  assign partial_low = $signed(value_4) * $signed({1'b0, multiplier_4[7:0]});
  assign partial_high = $signed(value_4) * $signed({1'b0, multiplier_4[15:8]});
  assign inject_taken = stage[4] & inject_pending & (entry_4 == inject_entry);

  logic [ENTRY_W-1:0]   entry_5;
  logic [PARTIAL_W-1:0] partial_low_5;
  logic [PARTIAL_W-1:0] partial_high_5;
  logic [2:0]           value_residue_5;
  logic [2:0]           multiplier_residue_5;
  logic [SHIFT_W-1:0]   shift_5;
  logic [ZERO_W-1:0]    zero_5;
  logic                 relu_5;
  logic                 flip_5;
  logic [SHIFT_W-1:0]   flip_bit_5;

  always_ff @(posedge stage_clk[5]) begin
    entry_5 <= entry_4;
    partial_low_5 <= partial_low;
    partial_high_5 <= partial_high;
    value_residue_5 <= value_residue;
    multiplier_residue_5 <= multiplier_residue;
    shift_5 <= shift_4;
    zero_5 <= zero_4;
    relu_5 <= relu_4;
    flip_5 <= inject_taken;
    flip_bit_5 <= inject_bit;
  end

  // multiply, second half, and the injected flip
  logic [REQ_PRODUCT_W-1:0] product;
  logic [REQ_PRODUCT_W-1:0] flip_mask;
  logic [ROUND_W-1:0]       round_mask;

  assign product = (REQ_PRODUCT_W'($signed(partial_high_5)) << 8) + REQ_PRODUCT_W'($signed(partial_low_5));
  assign flip_mask = flip_5 ? (REQ_PRODUCT_W'(1) << flip_bit_5) : '0;

  // 2^(n-1) - 1, the carry-in adds the 1 back for a positive product
  assign round_mask = (shift_5 == '0) ? '0 : ((ROUND_W'(1) << (shift_5 - 1'b1)) - 1'b1);

  logic [ENTRY_W-1:0]       entry_6;
  logic [REQ_PRODUCT_W-1:0] product_6;
  logic [ROUND_W-1:0]       round_6;
  logic [2:0]               expected_6;
  logic [SHIFT_W-1:0]       shift_6;
  logic [ZERO_W-1:0]        zero_6;
  logic                     relu_6;
  logic                     check_flip_6;
  logic                     round_flip_6;
  logic                     zero_flip_6;
  logic                     clamp_flip_6;

  always_ff @(posedge stage_clk[6]) begin
    entry_6 <= entry_5;
    product_6 <= product ^ flip_mask;
    round_6 <= round_mask;
    expected_6 <= mod7(6'(value_residue_5) * 6'(multiplier_residue_5));
    shift_6 <= shift_5;
    zero_6 <= zero_5;
    relu_6 <= relu_5;
    check_flip_6 <= flip_5 & (flip_bit_5 == INJECT_PRODUCT_CHECK);
    round_flip_6 <= flip_5 & (flip_bit_5 == INJECT_ROUNDING);
    zero_flip_6 <= flip_5 & (flip_bit_5 == INJECT_ZERO_POINT);
    clamp_flip_6 <= flip_5 & (flip_bit_5 == INJECT_CLAMP);
  end

  // rounding add
  logic                     product_negative;
  logic                     round_carry;
  logic [TOTAL_W-1:0]       total;
  logic [2:0]               product_residue;
  logic [2:0]               offset_residue;

  assign product_negative = product_6[REQ_PRODUCT_W-1];
  assign round_carry = (shift_6 != '0) & !product_negative;
  assign total = TOTAL_W'($signed(product_6)) + TOTAL_W'(round_6) + TOTAL_W'(round_carry);

  residue_mod7 #(.WIDTH(REQ_PRODUCT_W), .SIGNED(1'b1)) u_product_residue (
    .value  (product_6),
    .residue(product_residue)
  );

  // t - p is 2^(n-1) - [p < 0]
  always_comb begin
    if (shift_6 == '0) begin
      offset_residue = 3'd0;
    end else begin
      offset_residue = mod7(6'(power_of_two_mod7(shift_6 - 1'b1)) + 6'd7 - 6'(product_negative));
    end
  end

  logic [ENTRY_W-1:0]  entry_7;
  logic [TOTAL_W-1:0]  total_7;
  logic                product_fail_7;
  logic [2:0]          expected_7;
  logic [2:0]          offset_7;
  logic [SHIFT_W-1:0]  shift_7;
  logic [ZERO_W-1:0]   zero_7;
  logic                relu_7;
  logic                zero_flip_7;
  logic                clamp_flip_7;

  // the product check alone sees its predicted residue flipped, since the
  // shift check compares the recombined quotient with a.m as well
  always_ff @(posedge stage_clk[7]) begin
    entry_7 <= entry_6;
    total_7 <= total ^ TOTAL_W'(round_flip_6);
    product_fail_7 <= product_residue != (expected_6 ^ 3'(check_flip_6));
    expected_7 <= expected_6;
    offset_7 <= offset_residue;
    shift_7 <= shift_6;
    zero_7 <= zero_6;
    relu_7 <= relu_6;
    zero_flip_7 <= zero_flip_6;
    clamp_flip_7 <= clamp_flip_6;
  end

  // barrel shift
  logic [TOTAL_W-1:0]  quotient;
  logic [TOTAL_W-2:0]  remainder;

  assign quotient = TOTAL_W'($signed(total_7) >>> shift_7);
  assign remainder = total_7[TOTAL_W-2:0] & ~({(TOTAL_W-1){1'b1}} << shift_7);

  logic [ENTRY_W-1:0]  entry_8;
  logic [TOTAL_W-1:0]  quotient_8;
  logic [TOTAL_W-2:0]  remainder_8;
  logic                product_fail_8;
  logic [2:0]          expected_8;
  logic [2:0]          offset_8;
  logic [SHIFT_W-1:0]  shift_8;
  logic [ZERO_W-1:0]   zero_8;
  logic                relu_8;
  logic                zero_flip_8;
  logic                clamp_flip_8;

  always_ff @(posedge stage_clk[8]) begin
    entry_8 <= entry_7;
    quotient_8 <= quotient;
    remainder_8 <= remainder;
    product_fail_8 <= product_fail_7;
    expected_8 <= expected_7;
    offset_8 <= offset_7;
    shift_8 <= shift_7;
    zero_8 <= zero_7;
    relu_8 <= relu_7;
    zero_flip_8 <= zero_flip_7;
    clamp_flip_8 <= clamp_flip_7;
  end

  // zero point
  logic [TOTAL_W-1:0]  offset_sum;
  logic [2:0]          quotient_residue;
  logic [2:0]          remainder_residue;

  assign offset_sum = quotient_8 + TOTAL_W'($signed(zero_8));

  residue_mod7 #(.WIDTH(TOTAL_W), .SIGNED(1'b1)) u_quotient_residue (
    .value  (quotient_8),
    .residue(quotient_residue)
  );

  residue_mod7 #(.WIDTH(TOTAL_W-1), .SIGNED(1'b0)) u_remainder_residue (
    .value  (remainder_8),
    .residue(remainder_residue)
  );

  logic [ENTRY_W-1:0]  entry_9;
  logic [TOTAL_W-1:0]  offset_sum_9;
  logic [2:0]          quotient_residue_9;
  logic [2:0]          remainder_residue_9;
  logic                product_fail_9;
  logic [2:0]          expected_9;
  logic [2:0]          offset_9;
  logic [SHIFT_W-1:0]  shift_9;
  logic [ZERO_W-1:0]   zero_9;
  logic                relu_9;
  logic                clamp_flip_9;

  always_ff @(posedge stage_clk[9]) begin
    entry_9 <= entry_8;
    offset_sum_9 <= offset_sum ^ TOTAL_W'(zero_flip_8);
    quotient_residue_9 <= quotient_residue;
    remainder_residue_9 <= remainder_residue;
    product_fail_9 <= product_fail_8;
    expected_9 <= expected_8;
    offset_9 <= offset_8;
    shift_9 <= shift_8;
    zero_9 <= zero_8;
    relu_9 <= relu_8;
    clamp_flip_9 <= clamp_flip_8;
  end

  // saturation and floor, written at edge 10
  logic  above;
  logic  below;
  logic  under_zero;

  assign above = !offset_sum_9[TOTAL_W-1] & (|offset_sum_9[TOTAL_W-2:7]);
  assign below = offset_sum_9[TOTAL_W-1] & !(&offset_sum_9[TOTAL_W-2:7]);
  assign under_zero = below | (!above & ($signed(offset_sum_9[7:0]) < $signed(zero_9)));

  always_comb begin
    if (relu_9 & under_zero) begin
      write_data = zero_9;
    end else if (above) begin
      write_data = 8'h7f;
    end else if (below) begin
      write_data = 8'h80;
    end else begin
      write_data = offset_sum_9[7:0];
    end
  end

  assign write_valid = stage[9];
  assign write_entry = entry_9;

  // residue checks of the shift, the zero point and the clamp
  logic [2:0]  recombined;
  logic [2:0]  zero_residue;
  logic [2:0]  sum_residue;
  logic [1:0]  pick;

  assign recombined = mod7(6'(mod7(6'(quotient_residue_9) * 6'(power_of_two_mod7(shift_9))))
                           + 6'(remainder_residue_9) + 6'd7 - 6'(offset_9));

  residue_mod7 #(.WIDTH(ZERO_W), .SIGNED(1'b1)) u_zero_residue (
    .value  (zero_9),
    .residue(zero_residue)
  );

  residue_mod7 #(.WIDTH(TOTAL_W), .SIGNED(1'b1)) u_sum_residue (
    .value  (offset_sum_9),
    .residue(sum_residue)
  );

  always_comb begin
    if (relu_9 && $signed(offset_sum_9) < TOTAL_W'($signed(zero_9))) begin
      pick = PICK_ZERO;
    end else if ($signed(offset_sum_9) > TOTAL_W'(127)) begin
      pick = PICK_HIGH;
    end else if ($signed(offset_sum_9) < -TOTAL_W'(128)) begin
      pick = PICK_LOW;
    end else begin
      pick = PICK_VALUE;
    end
  end

  logic        product_fail_10;
  logic        shift_fail_10;
  logic [2:0]  sum_residue_10;
  logic [2:0]  offset_expected_10;
  logic [1:0]  pick_10;
  logic [7:0]  result_10;
  logic [ZERO_W-1:0] zero_10;

  always_ff @(posedge stage_clk[10]) begin
    product_fail_10 <= product_fail_9;
    shift_fail_10 <= recombined != expected_9;
    sum_residue_10 <= sum_residue;
    offset_expected_10 <= mod7(6'(quotient_residue_9) + 6'(zero_residue));
    pick_10 <= pick;
    result_10 <= write_data ^ 8'(clamp_flip_9);
    zero_10 <= zero_9;
  end

  // verdict at edge 11
  logic [2:0]  result_residue;
  logic        clamp_fail;

  residue_mod7 #(.WIDTH(8), .SIGNED(1'b1)) u_result_residue (
    .value  (result_10),
    .residue(result_residue)
  );

  always_comb begin
    case (pick_10)
      PICK_HIGH: clamp_fail = result_10 != 8'h7f;
      PICK_LOW: clamp_fail = result_10 != 8'h80;
      PICK_ZERO: clamp_fail = result_10 != zero_10;
      default: clamp_fail = result_residue != sum_residue_10;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_error <= 1'b0;
    end else begin
      res_valid <= stage[10];
      res_error <= stage[10] & (product_fail_10 | shift_fail_10 | clamp_fail
                                | (sum_residue_10 != offset_expected_10));
    end
  end

endmodule
