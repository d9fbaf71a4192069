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

  logic [TILE_CHANNELS-1:0][SLOTS-1:0][ACC_W-1:0] stored_sums;
  logic [TILE_CHANNELS-1:0][ACC_W-1:0]            next_data;

  // slot read, shared by accumulate, sum and drain
  always_comb begin
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      read_data[c] = stored_sums[c][slot];
      next_data[c] = (first ? '0 : read_data[c]) + ACC_W'($signed(trees[c]));
    end
  end

  // each slot keeps its own registers under its own gate, because an array
  // written under several gated clocks is left unmapped by the RTL reader
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (accumulate & (slot == SLOT_W'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_bank
      logic [ACC_W-1:0] acc_q;

      always_ff @(posedge slot_clk) begin
        acc_q <= next_data[c];
      end

      assign stored_sums[c][s] = acc_q;
    end
  end

endmodule
