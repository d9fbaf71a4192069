module dist_group
  import santolina_pkg::*;
#(
  parameter int GROUP_TILES = TILES / 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_acc,
  input  logic [ACT_DATA_W-1:0]     in_act_data,
  input  logic [SLOT_W-1:0]         in_slot,
  input  logic                      in_first,
  input  logic                      in_wsel,
  input  logic                      in_sum,
  input  logic                      in_drain,
  input  logic [1:0]                in_chan,
  input  logic                      in_apply,
  input  logic                      in_apply_take,
  input  logic                      in_rel,
  input  logic [ENTRY_W-1:0]        in_rel_entry,
  input  logic [GROUP_TILES-1:0]  in_wgt_valid,
  input  logic                      in_wgt_wsel,
  input  logic [WGT_DATA_W-1:0]     in_wgt_data,

  output logic                      out_acc,
  output logic [ACT_DATA_W-1:0]     out_act_data,
  output logic [SLOT_W-1:0]         out_slot,
  output logic                      out_first,
  output logic                      out_wsel,
  output logic                      out_sum,
  output logic                      out_drain,
  output logic [1:0]                out_chan,
  output logic                      out_apply,
  output logic                      out_apply_take,
  output logic                      out_rel,
  output logic [ENTRY_W-1:0]        out_rel_entry,
  output logic [GROUP_TILES-1:0]  out_wgt_valid,
  output logic                      out_wgt_wsel,
  output logic [WGT_DATA_W-1:0]     out_wgt_data
);

  localparam int N = DIST_STAGES + 1;

  logic                     acc       [N];
  logic [ACT_DATA_W-1:0]    act_data  [N];
  logic [SLOT_W-1:0]        slot      [N];
  logic                     first     [N];
  logic                     wsel      [N];
  logic                     sum       [N];
  logic                     drain     [N];
  logic [1:0]               chan      [N];
  logic                     apply     [N];
  logic                     apply_take[N];
  logic                     rel       [N];
  logic [ENTRY_W-1:0]       rel_entry [N];
  logic [GROUP_TILES-1:0] wgt_valid [N];
  logic                     wgt_wsel  [N];
  logic [WGT_DATA_W-1:0]    wgt_data  [N];

  assign acc[0] = in_acc;
  assign act_data[0] = in_act_data;
  assign slot[0] = in_slot;
  assign first[0] = in_first;
  assign wsel[0] = in_wsel;
  assign sum[0] = in_sum;
  assign drain[0] = in_drain;
  assign chan[0] = in_chan;
  assign apply[0] = in_apply;
  assign apply_take[0] = in_apply_take;
  assign rel[0] = in_rel;
  assign rel_entry[0] = in_rel_entry;
  assign wgt_valid[0] = in_wgt_valid;
  assign wgt_wsel[0] = in_wgt_wsel;
  assign wgt_data[0] = in_wgt_data;

  for (genvar s = 1; s < N; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc[s] <= 1'b0;
        sum[s] <= 1'b0;
        drain[s] <= 1'b0;
        rel[s] <= 1'b0;
        wgt_valid[s] <= '0;
      end else begin
        acc[s] <= acc[s-1];
        sum[s] <= sum[s-1];
        drain[s] <= drain[s-1];
        rel[s] <= rel[s-1];
        wgt_valid[s] <= wgt_valid[s-1];
      end
    end

    // an issued apply operation reaches the tiles through a core reset
    always_ff @(posedge clk) begin
      apply[s] <= apply[s-1];
    end

    always_ff @(posedge clk) begin
      slot[s] <= slot[s-1];
      first[s] <= first[s-1];
      wsel[s] <= wsel[s-1];
      chan[s] <= chan[s-1];
      apply_take[s] <= apply_take[s-1];
      rel_entry[s] <= rel_entry[s-1];
      wgt_wsel[s] <= wgt_wsel[s-1];
    end

    gated_register #(
      .WIDTH     (ACT_DATA_W),
      .RESETTABLE(1'b0)
    ) u_act_data (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (acc[s-1]),
      .d      (act_data[s-1]),
      .q      (act_data[s])
    );

    gated_register #(
      .WIDTH     (WGT_DATA_W),
      .RESETTABLE(1'b0)
    ) u_wgt_data (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (|wgt_valid[s-1]),
      .d      (wgt_data[s-1]),
      .q      (wgt_data[s])
    );
  end

  assign out_acc = acc[N-1];
  assign out_act_data = act_data[N-1];
  assign out_slot = slot[N-1];
  assign out_first = first[N-1];
  assign out_wsel = wsel[N-1];
  assign out_sum = sum[N-1];
  assign out_drain = drain[N-1];
  assign out_chan = chan[N-1];
  assign out_apply = apply[N-1];
  assign out_apply_take = apply_take[N-1];
  assign out_rel = rel[N-1];
  assign out_rel_entry = rel_entry[N-1];
  assign out_wgt_valid = wgt_valid[N-1];
  assign out_wgt_wsel = wgt_wsel[N-1];
  assign out_wgt_data = wgt_data[N-1];

endmodule
