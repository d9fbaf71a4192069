module tile_control
  import santolina_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       act_valid,
  input  logic [ACT_DATA_W-1:0]      act_data,
  input  logic [SLOT_W-1:0]          ctl_slot,
  input  logic                       ctl_first,
  input  logic                       ctl_wsel,
  input  logic                       ctl_sum,
  input  logic                       ctl_drain,
  input  logic [1:0]                 ctl_chan,
  input  logic                       ctl_apply,
  input  logic                       ctl_apply_take,
  input  logic                       ctl_rel,
  input  logic [ENTRY_W-1:0]         ctl_rel_entry,

  output logic [ACT_DATA_W-1:0]      activations,
  output logic                       weight_select,
  output logic [3:0]                 accumulate,
  output logic                       first,
  output logic                       sum,
  output logic [SLOT_W-1:0]          read_slot,
  output logic                       drain,
  output logic [ENTRY_W-1:0]         drain_entry,
  output logic                       apply,
  output logic                       apply_take,
  output logic                       release_valid,
  output logic [ENTRY_W-1:0]         release_entry
);

  logic [3:0]               sum_stage;
  logic [1:0]               drain_stage;
  logic [3:0][SLOT_W-1:0]   slot_stage;
  logic [3:0]               first_stage;
  logic [1:0][1:0]          chan_stage;
  logic                     activation_clk;

  // input registers
  clock_gate u_activation_gate (
    .clk        (clk),
    .enable     (act_valid),
    .test_enable(scan_en),
    .gated_clk  (activation_clk)
  );

  always_ff @(posedge activation_clk) begin
    activations <= act_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate[0] <= 1'b0;
      sum_stage[0] <= 1'b0;
      drain_stage[0] <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      accumulate[0] <= act_valid;
      sum_stage[0] <= ctl_sum;
      drain_stage[0] <= ctl_drain;
      release_valid <= ctl_rel;
    end
  end

  // an apply operation that has left the top reaches the lock handshake even
  // through a core reset, because the top's acknowledge may already have
  // ended the apply on the ring side
  always_ff @(posedge clk) begin
    apply <= ctl_apply;
  end

  always_ff @(posedge clk) begin
    slot_stage[0] <= ctl_slot;
    first_stage[0] <= ctl_first;
    weight_select <= ctl_wsel;
    chan_stage[0] <= ctl_chan;
    apply_take <= ctl_apply_take;
    release_entry <= ctl_rel_entry;
  end

  // operation pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate[3:1] <= '0;
      sum_stage[3:1] <= '0;
      drain_stage[1] <= 1'b0;
    end else begin
      accumulate[3:1] <= accumulate[2:0];
      sum_stage[3:1] <= sum_stage[2:0];
      drain_stage[1] <= drain_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    slot_stage[3:1] <= slot_stage[2:0];
    first_stage[3:1] <= first_stage[2:0];
    chan_stage[1] <= chan_stage[0];
  end

  assign first = first_stage[3];
  assign sum = sum_stage[3];
  assign read_slot = slot_stage[3];
  assign drain = drain_stage[1];
  assign drain_entry = {slot_stage[1], chan_stage[1]};

endmodule
