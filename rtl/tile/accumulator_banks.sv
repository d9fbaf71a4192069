module accumulator_banks
  import santolina_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  accumulate,
  input  logic                                  first,
  input  logic [SLOT_W-1:0]                     slot,
  input  logic [TILE_CHANNELS-1:0][TREE_W-1:0]  trees,
  output logic [TILE_CHANNELS-1:0][ACC_W-1:0]   read_data
);

  // verilator lint_off MULTIDRIVEN
  logic [ACC_W-1:0]                           acc_q [TILE_CHANNELS][SLOTS];
  // verilator lint_on MULTIDRIVEN
  logic [TILE_CHANNELS-1:0][ACC_W-1:0]        next_data;

  // slot read, shared by accumulate, sum and drain
  always_comb begin
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      read_data[c] = acc_q[c][slot];
      next_data[c] = (first ? '0 : read_data[c]) + ACC_W'($signed(trees[c]));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (accumulate & (slot == SLOT_W'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_bank
      always_ff @(posedge slot_clk) begin
        acc_q[c][s] <= next_data[c];
      end
    end
  end

endmodule
