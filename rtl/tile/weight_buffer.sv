module weight_buffer
  import santolina_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   load_valid,
  input  logic                                   load_select,
  input  logic [WGT_DATA_W-1:0]                  load_data,
  input  logic                                   read_select,
  output logic [TILE_CHANNELS-1:0][INPUTS-1:0][WGT_W-1:0] weights
);

  // verilator lint_off MULTIDRIVEN
  logic [WGT_W-1:0] weight_q [2][TILE_CHANNELS][INPUTS];
  // verilator lint_on MULTIDRIVEN

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load_valid & (load_select == 1'(buffer))),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_channel
      for (genvar k = 0; k < INPUTS; k++) begin : g_input
        always_ff @(posedge buffer_clk) begin
          weight_q[buffer][c][k] <= load_data[(c*INPUTS+k)*WGT_W +: WGT_W];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      for (int k = 0; k < INPUTS; k++) begin
        weights[c][k] = read_select ? weight_q[1][c][k] : weight_q[0][c][k];
      end
    end
  end

endmodule
