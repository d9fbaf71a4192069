module conv_tile
  import santolina_pkg::*;
(
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic [3:0]                   tile_id,

  input  logic                         act_valid,
  input  logic [ACT_DATA_W-1:0]        act_data,
  input  logic [SLOT_W-1:0]            ctl_slot,
  input  logic                         ctl_first,
  input  logic                         ctl_wsel,
  input  logic                         ctl_sum,
  input  logic                         ctl_drain,
  input  logic [1:0]                   ctl_chan,
  input  logic                         ctl_apply,
  input  logic                         ctl_apply_take,
  input  logic                         ctl_rel,
  input  logic [ENTRY_W-1:0]           ctl_rel_entry,
  input  logic                         wgt_valid,
  input  logic                         wgt_wsel,
  input  logic [WGT_DATA_W-1:0]        wgt_data,

  output logic                         sum_valid,
  output logic [SLOT_SUM_W-1:0]        sum_data,
  output logic                         res_valid,
  output logic                         res_error,
  output logic                         out_valid,
  output logic [7:0]                   out_data,
  output logic                         res_staged,

  input  logic                         ring_in_valid,
  input  logic [RING_W-1:0]            ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_W-1:0]            ring_out_data,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out
);

  logic                                         core_rst_n;
  logic                                         node_rst_n;

  logic [ACT_DATA_W-1:0]                        activations;
  logic                                         weight_select;
  logic [3:0]                                   accumulate;
  logic                                         first;
  logic                                         sum;
  logic [SLOT_W-1:0]                            read_slot;
  logic                                         drain;
  logic [ENTRY_W-1:0]                           drain_entry;
  logic                                         apply;
  logic                                         apply_take;
  logic                                         release_valid;
  logic [ENTRY_W-1:0]                           release_entry;

  logic [TILE_CHANNELS-1:0][INPUTS-1:0][WGT_W-1:0]     weights;
  logic [TILE_CHANNELS-1:0][INPUTS-1:0][PRODUCT_W-1:0] products;
  logic [TILE_CHANNELS-1:0][TREE_W-1:0]                trees;
  logic [TILE_CHANNELS-1:0][ACC_W-1:0]                 read_data;

  logic [TILE_CHANNELS-1:0][MULT_W-1:0]         staged_multipliers;
  logic [TILE_CHANNELS-1:0][SHIFT_W-1:0]        staged_shifts;
  logic [TILE_CHANNELS-1:0][ZERO_W-1:0]         staged_zero_points;
  logic [TILE_CHANNELS-1:0]                     staged_relus;
  logic [TILE_CHANNELS-1:0][MULT_W-1:0]         multipliers;
  logic [TILE_CHANNELS-1:0][SHIFT_W-1:0]        shifts;
  logic [TILE_CHANNELS-1:0][ZERO_W-1:0]         zero_points;
  logic [TILE_CHANNELS-1:0]                     relus;
  logic                                         lock;
  logic                                         lock_acknowledge;
  logic                                         arm;
  logic                                         arm_acknowledge;
  logic [ENTRY_W-1:0]                           staged_inject_entry;
  logic [SHIFT_W-1:0]                           staged_inject_bit;
  logic                                         inject_pending;
  logic [ENTRY_W-1:0]                           inject_entry;
  logic [SHIFT_W-1:0]                           inject_bit;
  logic                                         inject_taken;
  logic                                         error_event;

  logic                                         write_valid;
  logic [ENTRY_W-1:0]                           write_entry;
  logic [7:0]                                   write_data;

  // local reset stages
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    node_rst_n <= ring_rst_n;
  end

  tile_control u_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .ctl_slot      (ctl_slot),
    .ctl_first     (ctl_first),
    .ctl_wsel      (ctl_wsel),
    .ctl_sum       (ctl_sum),
    .ctl_drain     (ctl_drain),
    .ctl_chan      (ctl_chan),
    .ctl_apply     (ctl_apply),
    .ctl_apply_take(ctl_apply_take),
    .ctl_rel       (ctl_rel),
    .ctl_rel_entry (ctl_rel_entry),
    .activations   (activations),
    .weight_select (weight_select),
    .accumulate    (accumulate),
    .first         (first),
    .sum           (sum),
    .read_slot     (read_slot),
    .drain         (drain),
    .drain_entry   (drain_entry),
    .apply         (apply),
    .apply_take    (apply_take),
    .release_valid (release_valid),
    .release_entry (release_entry)
  );

  // accumulate datapath
  weight_buffer u_weights (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_valid (wgt_valid),
    .load_select(wgt_wsel),
    .load_data  (wgt_data),
    .read_select(weight_select),
    .weights    (weights)
  );

  multiplier_array u_multipliers (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (accumulate[0]),
    .activations(activations),
    .weights    (weights),
    .products   (products)
  );

  adder_trees u_trees (
    .clk        (clk),
    .scan_en    (scan_en),
    .half_enable(accumulate[1]),
    .tree_enable(accumulate[2]),
    .products   (products),
    .trees      (trees)
  );

  accumulator_banks u_accumulators (
    .clk       (clk),
    .scan_en   (scan_en),
    .accumulate(accumulate[3]),
    .first     (first),
    .slot      (read_slot),
    .trees     (trees),
    .read_data (read_data)
  );

  slot_sum u_slot_sum (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .sum      (sum),
    .read_data(read_data),
    .sum_valid(sum_valid),
    .sum_data (sum_data)
  );

  // drain and release
  requantizer u_requantizer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drain         (drain),
    .entry         (drain_entry),
    .multipliers   (multipliers),
    .shifts        (shifts),
    .zero_points   (zero_points),
    .relus         (relus),
    .read_data     (read_data),
    .inject_pending(inject_pending),
    .inject_entry  (inject_entry),
    .inject_bit    (inject_bit),
    .inject_taken  (inject_taken),
    .write_valid   (write_valid),
    .write_entry   (write_entry),
    .write_data    (write_data),
    .res_valid     (res_valid),
    .res_error     (res_error)
  );

  output_buffer u_output_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data (write_data),
    .read_valid (release_valid),
    .read_entry (release_entry),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  // parameters and the register ring
  tile_parameters u_parameters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .apply              (apply),
    .apply_take         (apply_take),
    .lock               (lock),
    .lock_acknowledge   (lock_acknowledge),
    .res_staged         (res_staged),
    .staged_multipliers (staged_multipliers),
    .staged_shifts      (staged_shifts),
    .staged_zero_points (staged_zero_points),
    .staged_relus       (staged_relus),
    .multipliers        (multipliers),
    .shifts             (shifts),
    .zero_points        (zero_points),
    .relus              (relus),
    .arm                (arm),
    .staged_inject_entry(staged_inject_entry),
    .staged_inject_bit  (staged_inject_bit),
    .arm_acknowledge    (arm_acknowledge),
    .inject_pending     (inject_pending),
    .inject_entry       (inject_entry),
    .inject_bit         (inject_bit),
    .inject_taken       (inject_taken)
  );

  event_crossing u_error_crossing (
    .source_clk  (clk),
    .source_rst_n(core_rst_n),
    .source_event(res_valid & res_error),
    .target_clk  (ring_clk),
    .target_rst_n(node_rst_n),
    .target_event(error_event)
  );

  tile_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (node_rst_n),
    .scan_en           (scan_en),
    .tile_id           (tile_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .staged_multipliers(staged_multipliers),
    .staged_shifts     (staged_shifts),
    .staged_zero_points(staged_zero_points),
    .staged_relus      (staged_relus),
    .lock              (lock),
    .lock_acknowledge  (lock_acknowledge),
    .inject_entry      (staged_inject_entry),
    .inject_bit        (staged_inject_bit),
    .arm               (arm),
    .arm_acknowledge   (arm_acknowledge),
    .error_event       (error_event)
  );

  // chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out = '0;

endmodule
