module santolina_conv
  import santolina_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   act_valid,
  output logic                   act_ready,
  input  logic [ACT_DATA_W-1:0]  act_data,
  input  logic                   wgt_valid,
  output logic                   wgt_ready,
  input  logic [3:0]             wgt_tile,
  input  logic [WGT_DATA_W-1:0]  wgt_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [OUT_DATA_W-1:0]  out_data,
  output logic                   replay_valid,
  input  logic                   replay_ready,
  output logic [BLOCK_W-1:0]     replay_block,
  output logic                   fault,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUPS = 3;
  localparam int GROUP_TILES = TILES / GROUPS;
  localparam int WGT_BEAT_W = 4 + WGT_DATA_W;

  // resets
  logic                                 rst_core_n;
  logic                                 core_output_enable;
  logic                                 rst_ring_n;
  logic                                 ring_output_enable;

  // input buffers
  logic                                 inputs_open;
  logic                                 act_ready_q;
  logic                                 act_head_valid;
  logic [ACT_DATA_W-1:0]                act_head_data;
  logic                                 act_pop;
  logic                                 wgt_ready_q;
  logic                                 wgt_head_valid;
  logic [WGT_BEAT_W-1:0]                wgt_head;
  logic                                 wgt_pop;

  // issue register
  logic                                 issue_acc;
  logic [ACT_DATA_W-1:0]                issue_act_data;
  logic [SLOT_W-1:0]                    issue_slot;
  logic                                 issue_first;
  logic                                 issue_wsel;
  logic                                 issue_sum;
  logic                                 issue_drain;
  logic [1:0]                           issue_chan;
  logic                                 issue_last;
  logic                                 issue_apply;
  logic                                 issue_apply_take;
  logic                                 issue_rel;
  logic [ENTRY_W-1:0]                   issue_rel_entry;
  logic [TILES:0]                       issue_wgt_valid;
  logic                                 issue_wgt_wsel;
  logic [WGT_DATA_W-1:0]                issue_wgt_data;

  // sequencer and commit
  logic                                 configured;
  logic                                 reject;
  logic [BLOCK_W-1:0]                   restart_block;
  logic                                 discard;
  logic                                 commit_open;
  logic                                 verdict_pending;
  logic                                 commit;
  logic                                 drain_done;
  logic [BLOCK_W-1:0]                   block;
  logic [BLOCK_W-1:0]                   drained_block;
  logic                                 release_active;
  logic [ENTRY_W-1:0]                   release_next;
  logic                                 staged_all;
  logic                                 replay_valid_q;
  logic                                 fault_q;
  logic                                 out_valid_q;
  logic                                 csum_event;
  logic                                 replay_event;
  logic                                 fault_event;

  // checks
  logic [SLOT_W-1:0]                    lane_slot;
  logic [LANE_W-1:0]                    lane_value;
  logic                                 csum_check;
  logic                                 csum_fail;
  logic                                 res_check;
  logic                                 res_fail;

  // ring crossings
  logic                                 apply_request;
  logic                                 apply_hold;
  logic                                 apply_transit;
  logic [BLOCK_W-1:0]                   apply_block;
  logic [SET_W-1:0]                     apply_depth;
  logic                                 apply_acknowledge;
  logic [2:0]                           apply_result;
  logic                                 inject_request;
  logic [7:0]                           inject_slot;
  logic [7:0]                           inject_bit;
  logic                                 inject_acknowledge;

  // distribution outputs, one copy per tile group
  logic                                 dist_acc       [GROUPS];
  logic [ACT_DATA_W-1:0]                dist_act_data  [GROUPS];
  logic [SLOT_W-1:0]                    dist_slot      [GROUPS];
  logic                                 dist_first     [GROUPS];
  logic                                 dist_wsel      [GROUPS];
  logic                                 dist_sum       [GROUPS];
  logic                                 dist_drain     [GROUPS];
  logic [1:0]                           dist_chan      [GROUPS];
  logic                                 dist_apply     [GROUPS];
  logic                                 dist_apply_take[GROUPS];
  logic                                 dist_rel       [GROUPS];
  logic [ENTRY_W-1:0]                   dist_rel_entry [GROUPS];
  logic [GROUP_TILES-1:0]               dist_wgt_valid [GROUPS];
  logic                                 dist_wgt_wsel  [GROUPS];
  logic [WGT_DATA_W-1:0]                dist_wgt_data  [GROUPS];

  // tile outputs and their spine copies
  logic [TILES-1:0]                     tile_sum_valid;
  logic [TILES-1:0][SLOT_SUM_W-1:0]     tile_sum_data;
  logic [TILES-1:0]                     tile_res_valid;
  logic [TILES-1:0]                     tile_res_error;
  logic [TILES-1:0]                     tile_out_valid;
  logic [TILES-1:0][7:0]                tile_out_data;
  logic [TILES-1:0]                     tile_res_staged;
  logic [TILES-1:0]                     spine_sum_valid;
  logic [TILES-1:0][SLOT_SUM_W-1:0]     spine_sum_data;
  logic [TILES-1:0]                     spine_res_valid;
  logic [TILES-1:0]                     spine_res_error;
  logic [TILES-1:0]                     spine_out_valid;
  logic [TILES-1:0][7:0]                spine_out_data;
  logic [TILES-1:0]                     spine_res_staged;

  // ring chain from the entry stage through the tiles to the top's node
  logic [TILES:0]                       ring_valid;
  logic [TILES:0][RING_W-1:0]           ring_data;
  logic                                 ring_out_valid_q;

  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic                                 unused_scan_in;

  // resets
  reset_stages u_core_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_stage_n  (rst_core_n),
    .output_enable(core_output_enable)
  );

  reset_stages u_ring_reset (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .test_mode    (test_mode),
    .rst_stage_n  (rst_ring_n),
    .output_enable(ring_output_enable)
  );

  // input buffers at the pins
  assign inputs_open = configured & commit_open;

  input_fifo #(
    .WIDTH(ACT_DATA_W),
    .DEPTH(ACT_FIFO_DEPTH)
  ) u_act_fifo (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .open     (inputs_open),
    .in_valid (act_valid),
    .in_data  (act_data),
    .in_ready (act_ready_q),
    .out_valid(act_head_valid),
    .out_data (act_head_data),
    .out_pop  (act_pop)
  );

  input_fifo #(
    .WIDTH(WGT_BEAT_W),
    .DEPTH(WGT_FIFO_DEPTH)
  ) u_wgt_fifo (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .open     (inputs_open),
    .in_valid (wgt_valid),
    .in_data  ({wgt_tile, wgt_data}),
    .in_ready (wgt_ready_q),
    .out_valid(wgt_head_valid),
    .out_data (wgt_head),
    .out_pop  (wgt_pop)
  );

  // operation stream
  assign staged_all = &spine_res_staged;

  sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .act_head_valid   (act_head_valid),
    .act_head_data    (act_head_data),
    .act_pop          (act_pop),
    .wgt_head_valid   (wgt_head_valid),
    .wgt_head_tile    (wgt_head[WGT_DATA_W +: 4]),
    .wgt_head_data    (wgt_head[WGT_DATA_W-1:0]),
    .wgt_pop          (wgt_pop),
    .restart          (reject),
    .restart_block    (restart_block),
    .verdict_pending  (verdict_pending),
    .release_active   (release_active),
    .release_next     (release_next),
    .staged_all       (staged_all),
    .apply_request    (apply_request),
    .apply_hold       (apply_hold),
    .apply_transit    (apply_transit),
    .apply_block      (apply_block),
    .apply_depth      (apply_depth),
    .apply_acknowledge(apply_acknowledge),
    .apply_result     (apply_result),
    .configured       (configured),
    .issue_acc        (issue_acc),
    .issue_act_data   (issue_act_data),
    .issue_slot       (issue_slot),
    .issue_first      (issue_first),
    .issue_wsel       (issue_wsel),
    .issue_sum        (issue_sum),
    .issue_drain      (issue_drain),
    .issue_chan       (issue_chan),
    .issue_last       (issue_last),
    .issue_apply      (issue_apply),
    .issue_apply_take (issue_apply_take),
    .issue_wgt_valid  (issue_wgt_valid),
    .issue_wgt_wsel   (issue_wgt_wsel),
    .issue_wgt_data   (issue_wgt_data),
    .drain_done       (drain_done),
    .block            (block),
    .drained_block    (drained_block)
  );

  // distribution
  dist_group u_dist_group0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_acc        (issue_acc),
    .in_act_data   (issue_act_data),
    .in_slot       (issue_slot),
    .in_first      (issue_first),
    .in_wsel       (issue_wsel),
    .in_sum        (issue_sum),
    .in_drain      (issue_drain),
    .in_chan       (issue_chan),
    .in_apply      (issue_apply),
    .in_apply_take (issue_apply_take),
    .in_rel        (issue_rel),
    .in_rel_entry  (issue_rel_entry),
    .in_wgt_valid  (issue_wgt_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .in_wgt_wsel   (issue_wgt_wsel),
    .in_wgt_data   (issue_wgt_data),
    .out_acc       (dist_acc[0]),
    .out_act_data  (dist_act_data[0]),
    .out_slot      (dist_slot[0]),
    .out_first     (dist_first[0]),
    .out_wsel      (dist_wsel[0]),
    .out_sum       (dist_sum[0]),
    .out_drain     (dist_drain[0]),
    .out_chan      (dist_chan[0]),
    .out_apply     (dist_apply[0]),
    .out_apply_take(dist_apply_take[0]),
    .out_rel       (dist_rel[0]),
    .out_rel_entry (dist_rel_entry[0]),
    .out_wgt_valid (dist_wgt_valid[0]),
    .out_wgt_wsel  (dist_wgt_wsel[0]),
    .out_wgt_data  (dist_wgt_data[0])
  );

  dist_group u_dist_group1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_acc        (issue_acc),
    .in_act_data   (issue_act_data),
    .in_slot       (issue_slot),
    .in_first      (issue_first),
    .in_wsel       (issue_wsel),
    .in_sum        (issue_sum),
    .in_drain      (issue_drain),
    .in_chan       (issue_chan),
    .in_apply      (issue_apply),
    .in_apply_take (issue_apply_take),
    .in_rel        (issue_rel),
    .in_rel_entry  (issue_rel_entry),
    .in_wgt_valid  (issue_wgt_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .in_wgt_wsel   (issue_wgt_wsel),
    .in_wgt_data   (issue_wgt_data),
    .out_acc       (dist_acc[1]),
    .out_act_data  (dist_act_data[1]),
    .out_slot      (dist_slot[1]),
    .out_first     (dist_first[1]),
    .out_wsel      (dist_wsel[1]),
    .out_sum       (dist_sum[1]),
    .out_drain     (dist_drain[1]),
    .out_chan      (dist_chan[1]),
    .out_apply     (dist_apply[1]),
    .out_apply_take(dist_apply_take[1]),
    .out_rel       (dist_rel[1]),
    .out_rel_entry (dist_rel_entry[1]),
    .out_wgt_valid (dist_wgt_valid[1]),
    .out_wgt_wsel  (dist_wgt_wsel[1]),
    .out_wgt_data  (dist_wgt_data[1])
  );

  dist_group u_dist_group2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_acc        (issue_acc),
    .in_act_data   (issue_act_data),
    .in_slot       (issue_slot),
    .in_first      (issue_first),
    .in_wsel       (issue_wsel),
    .in_sum        (issue_sum),
    .in_drain      (issue_drain),
    .in_chan       (issue_chan),
    .in_apply      (issue_apply),
    .in_apply_take (issue_apply_take),
    .in_rel        (issue_rel),
    .in_rel_entry  (issue_rel_entry),
    .in_wgt_valid  (issue_wgt_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .in_wgt_wsel   (issue_wgt_wsel),
    .in_wgt_data   (issue_wgt_data),
    .out_acc       (dist_acc[2]),
    .out_act_data  (dist_act_data[2]),
    .out_slot      (dist_slot[2]),
    .out_first     (dist_first[2]),
    .out_wsel      (dist_wsel[2]),
    .out_sum       (dist_sum[2]),
    .out_drain     (dist_drain[2]),
    .out_chan      (dist_chan[2]),
    .out_apply     (dist_apply[2]),
    .out_apply_take(dist_apply_take[2]),
    .out_rel       (dist_rel[2]),
    .out_rel_entry (dist_rel_entry[2]),
    .out_wgt_valid (dist_wgt_valid[2]),
    .out_wgt_wsel  (dist_wgt_wsel[2]),
    .out_wgt_data  (dist_wgt_data[2])
  );

  // tiles
  conv_tile u_tile_0 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd0),
    .act_valid     (dist_acc[0]),
    .act_data      (dist_act_data[0]),
    .ctl_slot      (dist_slot[0]),
    .ctl_first     (dist_first[0]),
    .ctl_wsel      (dist_wsel[0]),
    .ctl_sum       (dist_sum[0]),
    .ctl_drain     (dist_drain[0]),
    .ctl_chan      (dist_chan[0]),
    .ctl_apply     (dist_apply[0]),
    .ctl_apply_take(dist_apply_take[0]),
    .ctl_rel       (dist_rel[0]),
    .ctl_rel_entry (dist_rel_entry[0]),
    .wgt_valid     (dist_wgt_valid[0][0]),
    .wgt_wsel      (dist_wgt_wsel[0]),
    .wgt_data      (dist_wgt_data[0]),
    .sum_valid     (tile_sum_valid[0]),
    .sum_data      (tile_sum_data[0]),
    .res_valid     (tile_res_valid[0]),
    .res_error     (tile_res_error[0]),
    .out_valid     (tile_out_valid[0]),
    .out_data      (tile_out_data[0]),
    .res_staged    (tile_res_staged[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[0])
  );

  conv_tile u_tile_1 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd1),
    .act_valid     (dist_acc[0]),
    .act_data      (dist_act_data[0]),
    .ctl_slot      (dist_slot[0]),
    .ctl_first     (dist_first[0]),
    .ctl_wsel      (dist_wsel[0]),
    .ctl_sum       (dist_sum[0]),
    .ctl_drain     (dist_drain[0]),
    .ctl_chan      (dist_chan[0]),
    .ctl_apply     (dist_apply[0]),
    .ctl_apply_take(dist_apply_take[0]),
    .ctl_rel       (dist_rel[0]),
    .ctl_rel_entry (dist_rel_entry[0]),
    .wgt_valid     (dist_wgt_valid[0][1]),
    .wgt_wsel      (dist_wgt_wsel[0]),
    .wgt_data      (dist_wgt_data[0]),
    .sum_valid     (tile_sum_valid[1]),
    .sum_data      (tile_sum_data[1]),
    .res_valid     (tile_res_valid[1]),
    .res_error     (tile_res_error[1]),
    .out_valid     (tile_out_valid[1]),
    .out_data      (tile_out_data[1]),
    .res_staged    (tile_res_staged[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[1])
  );

  conv_tile u_tile_2 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd2),
    .act_valid     (dist_acc[0]),
    .act_data      (dist_act_data[0]),
    .ctl_slot      (dist_slot[0]),
    .ctl_first     (dist_first[0]),
    .ctl_wsel      (dist_wsel[0]),
    .ctl_sum       (dist_sum[0]),
    .ctl_drain     (dist_drain[0]),
    .ctl_chan      (dist_chan[0]),
    .ctl_apply     (dist_apply[0]),
    .ctl_apply_take(dist_apply_take[0]),
    .ctl_rel       (dist_rel[0]),
    .ctl_rel_entry (dist_rel_entry[0]),
    .wgt_valid     (dist_wgt_valid[0][2]),
    .wgt_wsel      (dist_wgt_wsel[0]),
    .wgt_data      (dist_wgt_data[0]),
    .sum_valid     (tile_sum_valid[2]),
    .sum_data      (tile_sum_data[2]),
    .res_valid     (tile_res_valid[2]),
    .res_error     (tile_res_error[2]),
    .out_valid     (tile_out_valid[2]),
    .out_data      (tile_out_data[2]),
    .res_staged    (tile_res_staged[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[2])
  );

  conv_tile u_tile_3 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd3),
    .act_valid     (dist_acc[0]),
    .act_data      (dist_act_data[0]),
    .ctl_slot      (dist_slot[0]),
    .ctl_first     (dist_first[0]),
    .ctl_wsel      (dist_wsel[0]),
    .ctl_sum       (dist_sum[0]),
    .ctl_drain     (dist_drain[0]),
    .ctl_chan      (dist_chan[0]),
    .ctl_apply     (dist_apply[0]),
    .ctl_apply_take(dist_apply_take[0]),
    .ctl_rel       (dist_rel[0]),
    .ctl_rel_entry (dist_rel_entry[0]),
    .wgt_valid     (dist_wgt_valid[0][3]),
    .wgt_wsel      (dist_wgt_wsel[0]),
    .wgt_data      (dist_wgt_data[0]),
    .sum_valid     (tile_sum_valid[3]),
    .sum_data      (tile_sum_data[3]),
    .res_valid     (tile_res_valid[3]),
    .res_error     (tile_res_error[3]),
    .out_valid     (tile_out_valid[3]),
    .out_data      (tile_out_data[3]),
    .res_staged    (tile_res_staged[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_data[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[3])
  );

  conv_tile u_tile_4 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd4),
    .act_valid     (dist_acc[1]),
    .act_data      (dist_act_data[1]),
    .ctl_slot      (dist_slot[1]),
    .ctl_first     (dist_first[1]),
    .ctl_wsel      (dist_wsel[1]),
    .ctl_sum       (dist_sum[1]),
    .ctl_drain     (dist_drain[1]),
    .ctl_chan      (dist_chan[1]),
    .ctl_apply     (dist_apply[1]),
    .ctl_apply_take(dist_apply_take[1]),
    .ctl_rel       (dist_rel[1]),
    .ctl_rel_entry (dist_rel_entry[1]),
    .wgt_valid     (dist_wgt_valid[1][0]),
    .wgt_wsel      (dist_wgt_wsel[1]),
    .wgt_data      (dist_wgt_data[1]),
    .sum_valid     (tile_sum_valid[4]),
    .sum_data      (tile_sum_data[4]),
    .res_valid     (tile_res_valid[4]),
    .res_error     (tile_res_error[4]),
    .out_valid     (tile_out_valid[4]),
    .out_data      (tile_out_data[4]),
    .res_staged    (tile_res_staged[4]),
    .ring_in_valid (ring_valid[4]),
    .ring_in_data  (ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data (ring_data[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[4])
  );

  conv_tile u_tile_5 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd5),
    .act_valid     (dist_acc[1]),
    .act_data      (dist_act_data[1]),
    .ctl_slot      (dist_slot[1]),
    .ctl_first     (dist_first[1]),
    .ctl_wsel      (dist_wsel[1]),
    .ctl_sum       (dist_sum[1]),
    .ctl_drain     (dist_drain[1]),
    .ctl_chan      (dist_chan[1]),
    .ctl_apply     (dist_apply[1]),
    .ctl_apply_take(dist_apply_take[1]),
    .ctl_rel       (dist_rel[1]),
    .ctl_rel_entry (dist_rel_entry[1]),
    .wgt_valid     (dist_wgt_valid[1][1]),
    .wgt_wsel      (dist_wgt_wsel[1]),
    .wgt_data      (dist_wgt_data[1]),
    .sum_valid     (tile_sum_valid[5]),
    .sum_data      (tile_sum_data[5]),
    .res_valid     (tile_res_valid[5]),
    .res_error     (tile_res_error[5]),
    .out_valid     (tile_out_valid[5]),
    .out_data      (tile_out_data[5]),
    .res_staged    (tile_res_staged[5]),
    .ring_in_valid (ring_valid[5]),
    .ring_in_data  (ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data (ring_data[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[5])
  );

  conv_tile u_tile_6 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd6),
    .act_valid     (dist_acc[1]),
    .act_data      (dist_act_data[1]),
    .ctl_slot      (dist_slot[1]),
    .ctl_first     (dist_first[1]),
    .ctl_wsel      (dist_wsel[1]),
    .ctl_sum       (dist_sum[1]),
    .ctl_drain     (dist_drain[1]),
    .ctl_chan      (dist_chan[1]),
    .ctl_apply     (dist_apply[1]),
    .ctl_apply_take(dist_apply_take[1]),
    .ctl_rel       (dist_rel[1]),
    .ctl_rel_entry (dist_rel_entry[1]),
    .wgt_valid     (dist_wgt_valid[1][2]),
    .wgt_wsel      (dist_wgt_wsel[1]),
    .wgt_data      (dist_wgt_data[1]),
    .sum_valid     (tile_sum_valid[6]),
    .sum_data      (tile_sum_data[6]),
    .res_valid     (tile_res_valid[6]),
    .res_error     (tile_res_error[6]),
    .out_valid     (tile_out_valid[6]),
    .out_data      (tile_out_data[6]),
    .res_staged    (tile_res_staged[6]),
    .ring_in_valid (ring_valid[6]),
    .ring_in_data  (ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data (ring_data[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[6])
  );

  conv_tile u_tile_7 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd7),
    .act_valid     (dist_acc[1]),
    .act_data      (dist_act_data[1]),
    .ctl_slot      (dist_slot[1]),
    .ctl_first     (dist_first[1]),
    .ctl_wsel      (dist_wsel[1]),
    .ctl_sum       (dist_sum[1]),
    .ctl_drain     (dist_drain[1]),
    .ctl_chan      (dist_chan[1]),
    .ctl_apply     (dist_apply[1]),
    .ctl_apply_take(dist_apply_take[1]),
    .ctl_rel       (dist_rel[1]),
    .ctl_rel_entry (dist_rel_entry[1]),
    .wgt_valid     (dist_wgt_valid[1][3]),
    .wgt_wsel      (dist_wgt_wsel[1]),
    .wgt_data      (dist_wgt_data[1]),
    .sum_valid     (tile_sum_valid[7]),
    .sum_data      (tile_sum_data[7]),
    .res_valid     (tile_res_valid[7]),
    .res_error     (tile_res_error[7]),
    .out_valid     (tile_out_valid[7]),
    .out_data      (tile_out_data[7]),
    .res_staged    (tile_res_staged[7]),
    .ring_in_valid (ring_valid[7]),
    .ring_in_data  (ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data (ring_data[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[7])
  );

  conv_tile u_tile_8 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd8),
    .act_valid     (dist_acc[2]),
    .act_data      (dist_act_data[2]),
    .ctl_slot      (dist_slot[2]),
    .ctl_first     (dist_first[2]),
    .ctl_wsel      (dist_wsel[2]),
    .ctl_sum       (dist_sum[2]),
    .ctl_drain     (dist_drain[2]),
    .ctl_chan      (dist_chan[2]),
    .ctl_apply     (dist_apply[2]),
    .ctl_apply_take(dist_apply_take[2]),
    .ctl_rel       (dist_rel[2]),
    .ctl_rel_entry (dist_rel_entry[2]),
    .wgt_valid     (dist_wgt_valid[2][0]),
    .wgt_wsel      (dist_wgt_wsel[2]),
    .wgt_data      (dist_wgt_data[2]),
    .sum_valid     (tile_sum_valid[8]),
    .sum_data      (tile_sum_data[8]),
    .res_valid     (tile_res_valid[8]),
    .res_error     (tile_res_error[8]),
    .out_valid     (tile_out_valid[8]),
    .out_data      (tile_out_data[8]),
    .res_staged    (tile_res_staged[8]),
    .ring_in_valid (ring_valid[8]),
    .ring_in_data  (ring_data[8]),
    .ring_out_valid(ring_valid[9]),
    .ring_out_data (ring_data[9]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[8])
  );

  conv_tile u_tile_9 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd9),
    .act_valid     (dist_acc[2]),
    .act_data      (dist_act_data[2]),
    .ctl_slot      (dist_slot[2]),
    .ctl_first     (dist_first[2]),
    .ctl_wsel      (dist_wsel[2]),
    .ctl_sum       (dist_sum[2]),
    .ctl_drain     (dist_drain[2]),
    .ctl_chan      (dist_chan[2]),
    .ctl_apply     (dist_apply[2]),
    .ctl_apply_take(dist_apply_take[2]),
    .ctl_rel       (dist_rel[2]),
    .ctl_rel_entry (dist_rel_entry[2]),
    .wgt_valid     (dist_wgt_valid[2][1]),
    .wgt_wsel      (dist_wgt_wsel[2]),
    .wgt_data      (dist_wgt_data[2]),
    .sum_valid     (tile_sum_valid[9]),
    .sum_data      (tile_sum_data[9]),
    .res_valid     (tile_res_valid[9]),
    .res_error     (tile_res_error[9]),
    .out_valid     (tile_out_valid[9]),
    .out_data      (tile_out_data[9]),
    .res_staged    (tile_res_staged[9]),
    .ring_in_valid (ring_valid[9]),
    .ring_in_data  (ring_data[9]),
    .ring_out_valid(ring_valid[10]),
    .ring_out_data (ring_data[10]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[9])
  );

  conv_tile u_tile_10 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd10),
    .act_valid     (dist_acc[2]),
    .act_data      (dist_act_data[2]),
    .ctl_slot      (dist_slot[2]),
    .ctl_first     (dist_first[2]),
    .ctl_wsel      (dist_wsel[2]),
    .ctl_sum       (dist_sum[2]),
    .ctl_drain     (dist_drain[2]),
    .ctl_chan      (dist_chan[2]),
    .ctl_apply     (dist_apply[2]),
    .ctl_apply_take(dist_apply_take[2]),
    .ctl_rel       (dist_rel[2]),
    .ctl_rel_entry (dist_rel_entry[2]),
    .wgt_valid     (dist_wgt_valid[2][2]),
    .wgt_wsel      (dist_wgt_wsel[2]),
    .wgt_data      (dist_wgt_data[2]),
    .sum_valid     (tile_sum_valid[10]),
    .sum_data      (tile_sum_data[10]),
    .res_valid     (tile_res_valid[10]),
    .res_error     (tile_res_error[10]),
    .out_valid     (tile_out_valid[10]),
    .out_data      (tile_out_data[10]),
    .res_staged    (tile_res_staged[10]),
    .ring_in_valid (ring_valid[10]),
    .ring_in_data  (ring_data[10]),
    .ring_out_valid(ring_valid[11]),
    .ring_out_data (ring_data[11]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[10 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[10])
  );

  conv_tile u_tile_11 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_core_n),
    .ring_rst_n    (rst_ring_n),
    .tile_id       (4'd11),
    .act_valid     (dist_acc[2]),
    .act_data      (dist_act_data[2]),
    .ctl_slot      (dist_slot[2]),
    .ctl_first     (dist_first[2]),
    .ctl_wsel      (dist_wsel[2]),
    .ctl_sum       (dist_sum[2]),
    .ctl_drain     (dist_drain[2]),
    .ctl_chan      (dist_chan[2]),
    .ctl_apply     (dist_apply[2]),
    .ctl_apply_take(dist_apply_take[2]),
    .ctl_rel       (dist_rel[2]),
    .ctl_rel_entry (dist_rel_entry[2]),
    .wgt_valid     (dist_wgt_valid[2][3]),
    .wgt_wsel      (dist_wgt_wsel[2]),
    .wgt_data      (dist_wgt_data[2]),
    .sum_valid     (tile_sum_valid[11]),
    .sum_data      (tile_sum_data[11]),
    .res_valid     (tile_res_valid[11]),
    .res_error     (tile_res_error[11]),
    .out_valid     (tile_out_valid[11]),
    .out_data      (tile_out_data[11]),
    .res_staged    (tile_res_staged[11]),
    .ring_in_valid (ring_valid[11]),
    .ring_in_data  (ring_data[11]),
    .ring_out_valid(ring_valid[12]),
    .ring_out_data (ring_data[12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (tile_scan_out[11])
  );

  // spine return
  spine_group u_spine_group0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .in_sum_valid  (tile_sum_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .in_sum_data   (tile_sum_data[0 * GROUP_TILES +: GROUP_TILES]),
    .in_res_valid  (tile_res_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .in_res_error  (tile_res_error[0 * GROUP_TILES +: GROUP_TILES]),
    .in_out_valid  (tile_out_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .in_out_data   (tile_out_data[0 * GROUP_TILES +: GROUP_TILES]),
    .in_res_staged (tile_res_staged[0 * GROUP_TILES +: GROUP_TILES]),
    .out_sum_valid (spine_sum_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .out_sum_data  (spine_sum_data[0 * GROUP_TILES +: GROUP_TILES]),
    .out_res_valid (spine_res_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .out_res_error (spine_res_error[0 * GROUP_TILES +: GROUP_TILES]),
    .out_out_valid (spine_out_valid[0 * GROUP_TILES +: GROUP_TILES]),
    .out_out_data  (spine_out_data[0 * GROUP_TILES +: GROUP_TILES]),
    .out_res_staged(spine_res_staged[0 * GROUP_TILES +: GROUP_TILES])
  );

  spine_group u_spine_group1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .in_sum_valid  (tile_sum_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .in_sum_data   (tile_sum_data[1 * GROUP_TILES +: GROUP_TILES]),
    .in_res_valid  (tile_res_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .in_res_error  (tile_res_error[1 * GROUP_TILES +: GROUP_TILES]),
    .in_out_valid  (tile_out_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .in_out_data   (tile_out_data[1 * GROUP_TILES +: GROUP_TILES]),
    .in_res_staged (tile_res_staged[1 * GROUP_TILES +: GROUP_TILES]),
    .out_sum_valid (spine_sum_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .out_sum_data  (spine_sum_data[1 * GROUP_TILES +: GROUP_TILES]),
    .out_res_valid (spine_res_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .out_res_error (spine_res_error[1 * GROUP_TILES +: GROUP_TILES]),
    .out_out_valid (spine_out_valid[1 * GROUP_TILES +: GROUP_TILES]),
    .out_out_data  (spine_out_data[1 * GROUP_TILES +: GROUP_TILES]),
    .out_res_staged(spine_res_staged[1 * GROUP_TILES +: GROUP_TILES])
  );

  spine_group u_spine_group2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .in_sum_valid  (tile_sum_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .in_sum_data   (tile_sum_data[2 * GROUP_TILES +: GROUP_TILES]),
    .in_res_valid  (tile_res_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .in_res_error  (tile_res_error[2 * GROUP_TILES +: GROUP_TILES]),
    .in_out_valid  (tile_out_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .in_out_data   (tile_out_data[2 * GROUP_TILES +: GROUP_TILES]),
    .in_res_staged (tile_res_staged[2 * GROUP_TILES +: GROUP_TILES]),
    .out_sum_valid (spine_sum_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .out_sum_data  (spine_sum_data[2 * GROUP_TILES +: GROUP_TILES]),
    .out_res_valid (spine_res_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .out_res_error (spine_res_error[2 * GROUP_TILES +: GROUP_TILES]),
    .out_out_valid (spine_out_valid[2 * GROUP_TILES +: GROUP_TILES]),
    .out_out_data  (spine_out_data[2 * GROUP_TILES +: GROUP_TILES]),
    .out_res_staged(spine_res_staged[2 * GROUP_TILES +: GROUP_TILES])
  );

  // checksum lane and verdict
  checksum_lane u_checksum_lane (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .wgt_valid (issue_wgt_valid[CHECKSUM_TILE]),
    .wgt_wsel  (issue_wgt_wsel),
    .wgt_data  (issue_wgt_data[INPUTS*COLSUM_W-1:0]),
    .acc_valid (issue_acc),
    .act_data  (issue_act_data),
    .acc_slot  (issue_slot),
    .acc_first (issue_first),
    .acc_wsel  (issue_wsel),
    .read_slot (lane_slot),
    .read_value(lane_value)
  );

  verdict_unit u_verdict (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .discard           (discard),
    .issue_sum         (issue_sum),
    .issue_drain       (issue_drain),
    .issue_slot        (issue_slot),
    .issue_last        (issue_last),
    .sum_valid         (spine_sum_valid),
    .sum_data          (spine_sum_data),
    .res_valid         (spine_res_valid),
    .res_error         (spine_res_error),
    .lane_slot         (lane_slot),
    .lane_value        (lane_value),
    .inject_request    (inject_request),
    .inject_slot       (inject_slot),
    .inject_bit        (inject_bit),
    .inject_acknowledge(inject_acknowledge),
    .csum_check        (csum_check),
    .csum_fail         (csum_fail),
    .res_check         (res_check),
    .res_fail          (res_fail)
  );

  // commit, reject and replay
  commit_control u_commit (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .csum_check     (csum_check),
    .csum_fail      (csum_fail),
    .res_check      (res_check),
    .res_fail       (res_fail),
    .drain_done     (drain_done),
    .block          (block),
    .drained_block  (drained_block),
    .replay_ready   (replay_ready),
    .reject         (reject),
    .restart_block  (restart_block),
    .discard        (discard),
    .inputs_open    (commit_open),
    .verdict_pending(verdict_pending),
    .commit         (commit),
    .replay_valid   (replay_valid_q),
    .replay_block   (replay_block),
    .fault          (fault_q),
    .csum_event     (csum_event),
    .replay_event   (replay_event),
    .fault_event    (fault_event)
  );

  // output collector
  output_collector u_collector (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .commit         (commit),
    .release_active (release_active),
    .release_next   (release_next),
    .issue_rel      (issue_rel),
    .issue_rel_entry(issue_rel_entry),
    .return_valid   (spine_out_valid),
    .return_data    (spine_out_data),
    .out_valid      (out_valid_q),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  // register ring
  top_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (rst_ring_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .entry_valid       (ring_valid[0]),
    .entry_data        (ring_data[0]),
    .ahead2_valid      (ring_valid[TILES-2]),
    .ahead1_valid      (ring_valid[TILES-1]),
    .ahead1_data       (ring_data[TILES-1]),
    .node_in_valid     (ring_valid[TILES]),
    .node_in_data      (ring_data[TILES]),
    .ring_out_valid    (ring_out_valid_q),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .rst_n             (rst_core_n),
    .csum_event        (csum_event),
    .replay_event      (replay_event),
    .fault_event       (fault_event),
    .apply_request     (apply_request),
    .apply_hold        (apply_hold),
    .apply_transit     (apply_transit),
    .apply_block       (apply_block),
    .apply_depth       (apply_depth),
    .apply_acknowledge (apply_acknowledge),
    .apply_result      (apply_result),
    .inject_request    (inject_request),
    .inject_slot       (inject_slot),
    .inject_bit        (inject_bit),
    .inject_acknowledge(inject_acknowledge)
  );

  // control outputs, low from reset assertion
  assign act_ready = act_ready_q & core_output_enable;
  assign wgt_ready = wgt_ready_q & core_output_enable;
  assign out_valid = out_valid_q & core_output_enable;
  assign replay_valid = replay_valid_q & core_output_enable;
  assign fault = fault_q & core_output_enable;
  assign ring_out_valid = ring_out_valid_q & ring_output_enable;

  // scan outputs, with the top's own chains stitched in the layout
  for (genvar t = 0; t < TILES; t++) begin : g_scan
    assign scan_out[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[t] & {TILE_SCAN_CHAINS{test_mode}};
  end

  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS];

endmodule
