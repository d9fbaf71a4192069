module spine_group
  import santolina_pkg::*;
#(
  parameter int GROUP_TILES = TILES / 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [GROUP_TILES-1:0]                in_sum_valid,
  input  logic [GROUP_TILES-1:0][SLOT_SUM_W-1:0] in_sum_data,
  input  logic [GROUP_TILES-1:0]                in_res_valid,
  input  logic [GROUP_TILES-1:0]                in_res_error,
  input  logic [GROUP_TILES-1:0]                in_out_valid,
  input  logic [GROUP_TILES-1:0][7:0]           in_out_data,
  input  logic [GROUP_TILES-1:0]                in_res_staged,

  output logic [GROUP_TILES-1:0]                out_sum_valid,
  output logic [GROUP_TILES-1:0][SLOT_SUM_W-1:0] out_sum_data,
  output logic [GROUP_TILES-1:0]                out_res_valid,
  output logic [GROUP_TILES-1:0]                out_res_error,
  output logic [GROUP_TILES-1:0]                out_out_valid,
  output logic [GROUP_TILES-1:0][7:0]           out_out_data,
  output logic [GROUP_TILES-1:0]                out_res_staged
);

  localparam int N = SPINE_STAGES + 1;

  for (genvar t = 0; t < GROUP_TILES; t++) begin : g_tile
    logic                  sum_valid [N];
    logic [SLOT_SUM_W-1:0] sum_data  [N];
    logic                  res_valid [N];
    logic                  res_error [N];
    logic                  out_valid [N];
    logic [7:0]            out_data  [N];
    logic                  res_staged[N];

    assign sum_valid[0] = in_sum_valid[t];
    assign sum_data[0] = in_sum_data[t];
    assign res_valid[0] = in_res_valid[t];
    assign res_error[0] = in_res_error[t];
    assign out_valid[0] = in_out_valid[t];
    assign out_data[0] = in_out_data[t];
    assign res_staged[0] = in_res_staged[t];

    for (genvar s = 1; s < N; s++) begin : g_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sum_valid[s] <= 1'b0;
          res_valid[s] <= 1'b0;
          out_valid[s] <= 1'b0;
          res_staged[s] <= 1'b0;
        end else begin
          sum_valid[s] <= sum_valid[s-1];
          res_valid[s] <= res_valid[s-1];
          out_valid[s] <= out_valid[s-1];
          res_staged[s] <= res_staged[s-1];
        end
      end

      always_ff @(posedge clk) begin
        sum_data[s] <= sum_data[s-1];
        res_error[s] <= res_error[s-1];
        out_data[s] <= out_data[s-1];
      end
    end

    assign out_sum_valid[t] = sum_valid[N-1];
    assign out_sum_data[t] = sum_data[N-1];
    assign out_res_valid[t] = res_valid[N-1];
    assign out_res_error[t] = res_error[N-1];
    assign out_out_valid[t] = out_valid[N-1];
    assign out_out_data[t] = out_data[N-1];
    assign out_res_staged[t] = res_staged[N-1];
  end

endmodule
