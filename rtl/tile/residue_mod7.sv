module residue_mod7 #(
  parameter int WIDTH = 8,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  output logic [2:0]       residue
);

  localparam int MAGNITUDE_W = SIGNED ? WIDTH - 1 : WIDTH;
  localparam int GROUPS = (MAGNITUDE_W + 2) / 3;
  localparam int TOTAL_W = $clog2(7 * (GROUPS + 1) + 1);

  // the sign bit weighs -2^(WIDTH-1), which is 7 - 2^((WIDTH-1) mod 3) modulo 7
  localparam logic [2:0] SIGN_RESIDUE = 3'(7 - (1 << ((WIDTH - 1) % 3)));

  logic [3*GROUPS-1:0] magnitude;
  logic [TOTAL_W-1:0]  total;
  logic [4:0]          fold_high;
  logic [3:0]          fold_low;

  assign magnitude = (3*GROUPS)'(value[MAGNITUDE_W-1:0]);

  // 2^3 is 1 modulo 7, so three-bit groups add
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + TOTAL_W'(magnitude[3*g +: 3]);
    end
    if (SIGNED && value[WIDTH-1]) begin
      total = total + TOTAL_W'(SIGN_RESIDUE);
    end
  end

  always_comb begin
    logic [8:0] wide;
    wide = 9'(total);
    fold_high = 5'(wide[2:0]) + 5'(wide[5:3]) + 5'(wide[8:6]);
    fold_low = 4'(fold_high[2:0]) + 4'(fold_high[4:3]);
    residue = (fold_low >= 4'd7) ? 3'(fold_low - 4'd7) : fold_low[2:0];
  end

endmodule
