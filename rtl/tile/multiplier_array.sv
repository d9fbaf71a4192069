module multiplier_array
  import santolina_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              scan_en,
  input  logic                                              enable,
  input  logic [INPUTS-1:0][ACT_W-1:0]                      activations,
  input  logic [TILE_CHANNELS-1:0][INPUTS-1:0][WGT_W-1:0]   weights,
  output logic [TILE_CHANNELS-1:0][INPUTS-1:0][PRODUCT_W-1:0] products
);

  logic product_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      for (int k = 0; k < INPUTS; k++) begin
        products[c][k] <= $signed(activations[k]) * $signed(weights[c][k]);
      end
    end
  end

endmodule
