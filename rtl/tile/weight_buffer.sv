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

  logic [1:0][TILE_CHANNELS-1:0][INPUTS-1:0][WGT_W-1:0] stored_weights;

  // each buffer keeps its own registers under its own gate, because an array
  // written under both gated clocks is left unmapped by the RTL reader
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
        logic [WGT_W-1:0] weight_q;

        always_ff @(posedge buffer_clk) begin
          weight_q <= load_data[(c*INPUTS+k)*WGT_W +: WGT_W];
        end

        assign stored_weights[buffer][c][k] = weight_q;
      end
    end
  end

  assign weights = read_select ? stored_weights[1] : stored_weights[0];

endmodule
