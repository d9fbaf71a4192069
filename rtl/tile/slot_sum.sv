module slot_sum
  import santolina_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 sum,
  input  logic [TILE_CHANNELS-1:0][ACC_W-1:0]  read_data,
  output logic                                 sum_valid,
  output logic [SLOT_SUM_W-1:0]                sum_data
);

  logic                                 read_clk;
  logic                                 sum_clk;
  logic                                 read_valid;
  logic [TILE_CHANNELS-1:0][ACC_W-1:0]  read_q;
  logic [SLOT_SUM_W-1:0]                total;
  logic [SLOT_SUM_W-1:0]                sum_q;

  // slot read at edge 4
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (sum),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
  end

  // four banks added at edge 5
  always_comb begin
    total = '0;
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      total = total + SLOT_SUM_W'($signed(read_q[c]));
    end
  end

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= sum;
      sum_valid <= read_valid;
    end
  end

  assign sum_data = sum_q;

endmodule
