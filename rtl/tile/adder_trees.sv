module adder_trees
  import santolina_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                scan_en,
  input  logic                                                half_enable,
  input  logic                                                tree_enable,
  input  logic [TILE_CHANNELS-1:0][INPUTS-1:0][PRODUCT_W-1:0] products,
  output logic [TILE_CHANNELS-1:0][TREE_W-1:0]                trees
);

  localparam int HALF_INPUTS = INPUTS / 2;
  localparam int HALF_W = TREE_W - 1;

  logic                                       half_clk;
  logic                                       tree_clk;
  logic [TILE_CHANNELS-1:0][1:0][HALF_W-1:0]  half_sums;
  logic [TILE_CHANNELS-1:0][1:0][HALF_W-1:0]  halves;

  clock_gate u_half_gate (
    .clk        (clk),
    .enable     (half_enable),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (tree_enable),
    .test_enable(scan_en),
    .gated_clk  (tree_clk)
  );

  // four products each
  always_comb begin
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      for (int h = 0; h < 2; h++) begin
        half_sums[c][h] = '0;
        for (int k = 0; k < HALF_INPUTS; k++) begin
          half_sums[c][h] = half_sums[c][h] + HALF_W'($signed(products[c][h*HALF_INPUTS+k]));
        end
      end
    end
  end

  always_ff @(posedge half_clk) begin
    halves <= half_sums;
  end

  always_ff @(posedge tree_clk) begin
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      trees[c] <= TREE_W'($signed(halves[c][0])) + TREE_W'($signed(halves[c][1]));
    end
  end

endmodule
