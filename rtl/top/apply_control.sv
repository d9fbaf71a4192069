module apply_control
  import santolina_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               request,
  input  logic               hold,
  input  logic               transit,
  input  logic [BLOCK_W-1:0] request_block,
  input  logic [SET_W-1:0]   request_depth,
  input  logic [BLOCK_W-1:0] block,
  input  logic [BLOCK_W-1:0] next_fresh,
  input  logic               apply_issued,
  output logic               start_hold,
  output logic               take_wanted,
  output logic               unlock_wanted,
  output logic               cancelling,
  output logic [SET_W-1:0]   depth,
  output logic               acknowledge,
  output logic [2:0]         result
);

  typedef enum logic [2:0] {
    IDLE,
    EVALUATE,
    WAIT_BLOCK,
    UNLOCK,
    ANSWER
  } state_t;

  localparam logic [2:0] RESULT_TAKEN = 3'b001;
  localparam logic [2:0] RESULT_LATE = 3'b010;
  localparam logic [2:0] RESULT_CANCELLED = 3'b100;

  state_t             state_q;
  state_t             state_next;
  logic               request_sync;
  logic               hold_sync;
  logic               transit_sync;
  logic               low_seen_q;
  logic [BLOCK_W-1:0] block_q;
  logic [BLOCK_W-1:0] ahead;
  logic               latch;
  logic               late;
  logic [2:0]         result_next;
  logic               block_match;

  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  sync_2ff #(.WIDTH(2)) u_hold_sync (
    .clk(clk),
    .d  ({hold, transit}),
    .q  ({hold_sync, transit_sync})
  );

  // a request that is high from reset on was raised before the core could
  // see it, so it is cancelled rather than evaluated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_seen_q <= 1'b0;
    end else if (!request_sync) begin
      low_seen_q <= 1'b1;
    end
  end

  assign latch = (state_q == IDLE) & request_sync & !acknowledge & low_seen_q;

  // block index and depth are stable while the request is high
  gated_register #(
    .WIDTH(BLOCK_W + SET_W)
  ) u_command (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (latch),
    .d      ({request_block, request_depth}),
    .q      ({block_q, depth})
  );

  // late unless the block lies less than 2^15 blocks ahead of the next fresh one
  assign ahead = block_q - next_fresh;
  assign late = ahead[BLOCK_W-1];
  assign block_match = (block == block_q);

  always_comb begin
    state_next = state_q;
    result_next = result;
    unique case (state_q)
      IDLE: begin
        if (request_sync & !acknowledge) begin
          if (low_seen_q) begin
            state_next = EVALUATE;
          end else begin
            state_next = UNLOCK;
            result_next = RESULT_CANCELLED;
          end
        end
      end
      EVALUATE: begin
        if (late) begin
          state_next = UNLOCK;
          result_next = RESULT_LATE;
        end else begin
          state_next = WAIT_BLOCK;
          result_next = RESULT_TAKEN;
        end
      end
      WAIT_BLOCK, UNLOCK: begin
        if (!request_sync) begin
          state_next = IDLE;
        end else if (apply_issued) begin
          state_next = ANSWER;
        end
      end
      ANSWER: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // the ring side ends the apply on the acknowledge and then reads the
  // result, so a core reset clears neither: both hold until the request falls
  always_ff @(posedge clk) begin
    acknowledge <= request_sync & (acknowledge | (rst_n & (state_next == ANSWER)));
    if (rst_n) begin
      result <= result_next;
    end
  end

  assign start_hold = (state_q == EVALUATE) | ((state_q == WAIT_BLOCK) & block_match);
  // a held command waits for an APPLY frame on its way to the ring node,
  // whose locks it may need
  assign take_wanted = (state_q == WAIT_BLOCK) & block_match & !hold_sync;
  // a cancel goes without waiting for every tile's lock, so it also waits
  // until the APPLY frames in the ring have passed every tile, whose relocks
  // land by then
  assign unlock_wanted = (state_q == UNLOCK) & !hold_sync & !(cancelling & transit_sync);
  assign cancelling = (result == RESULT_CANCELLED);

endmodule
