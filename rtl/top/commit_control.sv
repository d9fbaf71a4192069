module commit_control
  import santolina_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               csum_check,
  input  logic               csum_fail,
  input  logic               res_check,
  input  logic               res_fail,
  input  logic               drain_done,
  input  logic [BLOCK_W-1:0] block,
  input  logic [BLOCK_W-1:0] drained_block,
  input  logic               replay_ready,

  output logic               reject,
  output logic [BLOCK_W-1:0] restart_block,
  output logic               discard,
  output logic               inputs_open,
  output logic               verdict_pending,
  output logic               commit,

  output logic               replay_valid,
  output logic [BLOCK_W-1:0] replay_block,
  output logic               fault,
  output logic               csum_event,
  output logic               replay_event,
  output logic               fault_event
);

  // longer than the slowest operation in flight at the reject edge
  localparam int FLUSH_CYCLES = 32;
  localparam int FLUSH_W = $clog2(FLUSH_CYCLES + 1);

  logic               current_seen_q;
  logic               current_bad_q;
  logic               drained_passed_q;
  logic               retry_q;
  logic               reject_fault_q;
  logic               reject_csum_q;
  logic [FLUSH_W-1:0] flush_count_q;
  logic               stopped_q;
  logic               replay_done_q;

  logic               current_bad;
  logic               residue_end;
  logic               older_passed;
  logic               older_failed;
  logic               older_clear;
  logic               reject_current;
  logic               reject_now;
  logic [BLOCK_W-1:0] reject_block;
  logic               reject_is_retry;
  logic               handshake;

  // verdicts are taken in block order, so the checksum verdict of the block
  // in its drain phase is kept while the block before still waits for its
  // residue verdicts, and is acted on at that block's commit
  assign current_bad = (current_seen_q & current_bad_q) | (csum_check & csum_fail);
  assign residue_end = res_check & verdict_pending;
  assign older_passed = residue_end & !res_fail & drained_passed_q;
  assign older_failed = residue_end & !older_passed;
  assign older_clear = !verdict_pending | commit | older_passed;
  assign reject_current = !older_failed & older_clear & current_bad;
  assign reject_now = !discard & !fault & (older_failed | reject_current);
  assign reject_block = older_failed ? drained_block : block;

  // the commit on the same edge ends the retry state first, which the block
  // compare gives, because the two verdicts name different blocks
  assign reject_is_retry = retry_q & (replay_block == reject_block)
                         & !(older_passed & (replay_block == drained_block));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_seen_q <= 1'b0;
      current_bad_q <= 1'b0;
      drained_passed_q <= 1'b0;
      verdict_pending <= 1'b0;
      commit <= 1'b0;
    end else if (reject_now) begin
      current_seen_q <= 1'b0;
      current_bad_q <= 1'b0;
      drained_passed_q <= 1'b0;
      verdict_pending <= 1'b0;
      commit <= older_passed;
    end else begin
      if (drain_done) begin
        drained_passed_q <= csum_check ? !csum_fail : (current_seen_q & !current_bad_q);
        current_seen_q <= 1'b0;
        current_bad_q <= 1'b0;
        verdict_pending <= 1'b1;
      end else begin
        if (csum_check) begin
          current_seen_q <= 1'b1;
          current_bad_q <= csum_fail;
        end
        if (commit) begin
          verdict_pending <= 1'b0;
        end
      end
      commit <= older_passed;
    end
  end

  // retry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_q <= 1'b0;
    end else if (reject_now) begin
      retry_q <= !reject_is_retry;
    end else if (older_passed & (replay_block == drained_block)) begin
      retry_q <= 1'b0;
    end
  end

  // also names the block of the retry state
  gated_register #(
    .WIDTH(BLOCK_W)
  ) u_replay_block (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (reject_now),
    .d      (reject_block),
    .q      (replay_block)
  );

  assign restart_block = replay_block;

  // reject register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject <= 1'b0;
      reject_fault_q <= 1'b0;
      reject_csum_q <= 1'b0;
    end else begin
      reject <= reject_now;
      reject_fault_q <= reject_now & reject_is_retry;
      reject_csum_q <= reject_now & (reject_current | (older_failed & !res_fail));
    end
  end

  // flush of the dropped work
  assign discard = (flush_count_q != '0);

  gated_register #(
    .WIDTH(FLUSH_W)
  ) u_flush_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (reject_now | discard),
    .d      (reject_now ? FLUSH_W'(FLUSH_CYCLES) : flush_count_q - 1'b1),
    .q      (flush_count_q)
  );

  // replay request, raised one edge after the reject register
  assign handshake = replay_valid & replay_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_done_q <= 1'b0;
      stopped_q <= 1'b0;
      fault <= 1'b0;
    end else begin
      if (reject & !reject_fault_q) begin
        replay_valid <= 1'b1;
      end else if (handshake) begin
        replay_valid <= 1'b0;
      end

      if (reject_now) begin
        replay_done_q <= 1'b0;
      end else if (handshake) begin
        replay_done_q <= 1'b1;
      end

      if (reject_now) begin
        stopped_q <= 1'b1;
      end else if ((replay_done_q | handshake) & !discard) begin
        stopped_q <= 1'b0;
      end

      if (reject & reject_fault_q) begin
        fault <= 1'b1;
      end
    end
  end

  assign inputs_open = !stopped_q & !fault;

  // counted on the ring side
  assign csum_event = reject & reject_csum_q;
  assign replay_event = reject & !reject_fault_q;
  assign fault_event = reject & reject_fault_q;

endmodule
