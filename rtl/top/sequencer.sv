module sequencer
  import santolina_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  act_head_valid,
  input  logic [ACT_DATA_W-1:0] act_head_data,
  output logic                  act_pop,
  input  logic                  wgt_head_valid,
  input  logic [3:0]            wgt_head_tile,
  input  logic [WGT_DATA_W-1:0] wgt_head_data,
  output logic                  wgt_pop,

  input  logic                  restart,
  input  logic [BLOCK_W-1:0]    restart_block,
  input  logic                  verdict_pending,
  input  logic                  release_active,
  input  logic [ENTRY_W-1:0]    release_next,
  input  logic                  staged_all,

  input  logic                  apply_request,
  input  logic                  apply_hold,
  input  logic                  apply_transit,
  input  logic [BLOCK_W-1:0]    apply_block,
  input  logic [SET_W-1:0]      apply_depth,
  output logic                  apply_acknowledge,
  output logic [2:0]            apply_result,
  output logic                  configured,

  output logic                  issue_acc,
  output logic [ACT_DATA_W-1:0] issue_act_data,
  output logic [SLOT_W-1:0]     issue_slot,
  output logic                  issue_first,
  output logic                  issue_wsel,
  output logic                  issue_sum,
  output logic                  issue_drain,
  output logic [1:0]            issue_chan,
  output logic                  issue_last,
  output logic                  issue_apply,
  output logic                  issue_apply_take,
  output logic [TILES:0]        issue_wgt_valid,
  output logic                  issue_wgt_wsel,
  output logic [WGT_DATA_W-1:0] issue_wgt_data,

  output logic                  drain_done,
  output logic [BLOCK_W-1:0]    block,
  output logic [BLOCK_W-1:0]    drained_block
);

  typedef enum logic [1:0] {
    ACCUMULATE,
    READ_BACK,
    DRAIN
  } phase_t;

  localparam int BEATS = TILES + 1;
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(SLOTS - 1);

  phase_t             phase_q;
  logic [SLOT_W-1:0]  slot_q;
  logic [1:0]         chan_q;
  logic [SET_W-1:0]   set_q;
  logic [SET_W-1:0]   depth_q;
  logic [BLOCK_W-1:0] block_q;
  logic [BLOCK_W-1:0] next_fresh_q;

  logic               read_buffer_q;
  logic               write_buffer_q;
  logic [1:0]         set_ready_q;
  logic [BEATS-1:0]   mask_q;
  logic [BEATS-1:0]   mask_next;

  logic               slot_last;
  logic               chan_last;
  logic               set_last;
  logic               at_start;
  logic               drain_clear;
  logic               start_hold;
  logic               take_wanted;
  logic               unlock_wanted;
  logic               cancelling;
  logic [SET_W-1:0]   command_depth;
  logic               take_go;
  logic               unlock_go;
  logic               apply_go;
  logic               acc_go;
  logic               sum_go;
  logic               drain_go;
  logic               block_start;
  logic               wgt_for_engine;
  logic               wgt_go;
  logic               set_complete;
  logic               set_used;

  assign slot_last = (slot_q == LAST_SLOT);
  assign chan_last = (chan_q == 2'd3);
  assign set_last = (set_q == depth_q);
  assign at_start = (phase_q == ACCUMULATE) & (set_q == '0) & (slot_q == '0);

  // a drain may overwrite entry i only once the block before has committed
  // and its release has read entry i
  assign drain_clear = !verdict_pending & (!release_active | (release_next > {slot_q, chan_q}));

  apply_control u_apply (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .request      (apply_request),
    .hold         (apply_hold),
    .transit      (apply_transit),
    .request_block(apply_block),
    .request_depth(apply_depth),
    .block        (block_q),
    .next_fresh   (next_fresh_q),
    .apply_issued (apply_go),
    .start_hold   (start_hold),
    .take_wanted  (take_wanted),
    .unlock_wanted(unlock_wanted),
    .cancelling   (cancelling),
    .depth        (command_depth),
    .acknowledge  (apply_acknowledge),
    .result       (apply_result)
  );

  // operation select. a cancel unlocks whatever the tiles' locks, and a
  // tile that is not locked ignores it
  assign take_go = !restart & take_wanted & at_start & !verdict_pending & staged_all;
  assign unlock_go = !restart & unlock_wanted & (staged_all | cancelling) & (phase_q != READ_BACK);
  assign apply_go = take_go | unlock_go;

  assign acc_go = !restart & !apply_go & (phase_q == ACCUMULATE) & act_head_valid
                & set_ready_q[read_buffer_q] & !(at_start & start_hold);
  assign sum_go = !restart & (phase_q == READ_BACK);
  assign drain_go = !restart & !apply_go & (phase_q == DRAIN) & drain_clear;
  assign block_start = acc_go & at_start;

  assign act_pop = acc_go;

  // weight beats
  assign wgt_for_engine = (wgt_head_tile <= 4'(TILES));
  assign wgt_go = !restart & wgt_head_valid & wgt_for_engine & !set_ready_q[write_buffer_q];
  assign wgt_pop = wgt_go | (wgt_head_valid & !wgt_for_engine);

  assign mask_next = mask_q | (BEATS'(1) << wgt_head_tile);
  assign set_complete = wgt_go & (&mask_next);
  assign set_used = acc_go & slot_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer_q <= 1'b0;
      write_buffer_q <= 1'b0;
      set_ready_q <= '0;
    end else if (restart) begin
      read_buffer_q <= 1'b0;
      write_buffer_q <= 1'b0;
      set_ready_q <= '0;
    end else begin
      if (set_complete) begin
        set_ready_q[write_buffer_q] <= 1'b1;
        write_buffer_q <= !write_buffer_q;
      end
      if (set_used) begin
        set_ready_q[read_buffer_q] <= 1'b0;
        read_buffer_q <= !read_buffer_q;
      end
    end
  end

  gated_register #(
    .WIDTH(BEATS)
  ) u_mask (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (wgt_go | restart),
    .d      ((restart | set_complete) ? '0 : mask_next),
    .q      (mask_q)
  );

  // stream position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= ACCUMULATE;
      chan_q <= '0;
    end else if (restart) begin
      phase_q <= ACCUMULATE;
      chan_q <= '0;
    end else begin
      if (acc_go & slot_last & set_last) begin
        phase_q <= READ_BACK;
      end
      if (sum_go & slot_last) begin
        phase_q <= DRAIN;
      end
      if (drain_go) begin
        chan_q <= chan_q + 1'b1;
        if (slot_last & chan_last) begin
          phase_q <= ACCUMULATE;
        end
      end
    end
  end

  gated_register #(
    .WIDTH(SLOT_W)
  ) u_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (restart | acc_go | sum_go | (drain_go & chan_last)),
    .d      ((restart | slot_last) ? '0 : slot_q + 1'b1),
    .q      (slot_q)
  );

  gated_register #(
    .WIDTH(SET_W)
  ) u_set (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (restart | set_used),
    .d      ((restart | set_last) ? '0 : set_q + 1'b1),
    .q      (set_q)
  );

  gated_register #(
    .WIDTH(SET_W)
  ) u_depth (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (take_go),
    .d      (command_depth),
    .q      (depth_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (take_go) begin
      configured <= 1'b1;
    end
  end

  // block numbering
  assign drain_done = drain_go & slot_last & chan_last;

  gated_register #(
    .WIDTH(BLOCK_W)
  ) u_block (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (restart | drain_done),
    .d      (restart ? restart_block : block_q + 1'b1),
    .q      (block_q)
  );

  gated_register #(
    .WIDTH(BLOCK_W)
  ) u_next_fresh (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (block_start & (block_q == next_fresh_q)),
    .d      (block_q + 1'b1),
    .q      (next_fresh_q)
  );

  gated_register #(
    .WIDTH(BLOCK_W)
  ) u_drained_block (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (drain_done),
    .d      (block_q),
    .q      (drained_block)
  );

  assign block = block_q;

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_acc <= 1'b0;
      issue_sum <= 1'b0;
      issue_drain <= 1'b0;
      issue_apply <= 1'b0;
      issue_wgt_valid <= '0;
    end else begin
      issue_acc <= acc_go;
      issue_sum <= sum_go;
      issue_drain <= drain_go;
      issue_apply <= apply_go;
      issue_wgt_valid <= wgt_go ? (TILES + 1)'(1) << wgt_head_tile : '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= slot_q;
    issue_first <= (set_q == '0);
    issue_wsel <= read_buffer_q;
    issue_chan <= chan_q;
    issue_last <= slot_last & (chan_last | (phase_q == READ_BACK));
    issue_apply_take <= take_go;
    issue_wgt_wsel <= write_buffer_q;
  end

  gated_register #(
    .WIDTH     (ACT_DATA_W),
    .RESETTABLE(1'b0)
  ) u_issue_act_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (acc_go),
    .d      (act_head_data),
    .q      (issue_act_data)
  );

  gated_register #(
    .WIDTH     (WGT_DATA_W),
    .RESETTABLE(1'b0)
  ) u_issue_wgt_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (wgt_go),
    .d      (wgt_head_data),
    .q      (issue_wgt_data)
  );

endmodule
